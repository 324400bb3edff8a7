=============
Design review
=============

The plan was checked against the specification's targets by working concrete
cases through it before the units were written, and only faults that could be shown with a failing case are
listed. R1 to R14 come from the review of the plan. S1 to S6 come from a
second review of the interface decisions taken when the units were split.
Every fix is in the design specification and the interface specification. The covering tests
are planned runs of the testbench (named by their ``+test`` value), proofs of
the schedule generator and sign-off checks. None of them has run yet.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - With no logic before the port flops, ``pose_tready`` reaches a flop
       only at the edge where beat 0 is taken, so beat 0 is sent twice or
       lost. ``ahb_hreadyout`` in the first data-phase cycle is a fixed
       default, so a read ends without data or an IDLE gets a wait state.
     - Outputs come from flops, and handshake inputs may feed the port flops'
       next-state logic within their budgets. ``ahb_hreadyout`` is high and
       OKAY in reset.
     - ``workload`` and ``frames`` with random ``pose_tready`` stalls,
       ``ahb`` with IDLE, back-to-back and burst traffic, the protocol
       assertions, and sign-off port budgets
   * - R2
     - serious
     - With a two-flop synchronizer on ``hresetn`` the slave is still in
       reset at the first two ``hclk`` edges after release. A NONSEQ that
       the master issues at the first edge is dropped and its write is lost.
     - ``hresetn`` is used directly as a synchronous reset.
     - ``fabric_reset``, accesses in the first, second and third ``hclk``
       cycle after ``hresetn``, alone and with ``rst_n``
   * - R3
     - moderate
     - A core reset just after the core raises the acknowledge clears the
       read-data holding register. The fabric sees the acknowledge first and
       ends the read OKAY with data 0.
     - The holding register has no reset. Only the acknowledge is reset.
     - ``read_crossing``, ``rst_n`` in each ``clk`` cycle of a read crossing
   * - R4
     - moderate
     - The stopping-table index reaches 128 on an outlier-free frame (always
       with N = 3). Entry 128 reads a candidate pose word as an iteration
       limit.
     - The index is clamped to 127.
     - model tests, and ``frames`` with N = 3 and an outlier-free frame
   * - R5
     - moderate
     - A seed of 0 locks xorshift32 at 0, so every draw is 0. A zero reset
       value would break every frame after a core reset.
     - A written 0 is replaced by a fixed nonzero seed, and the reset value
       is nonzero.
     - ``ahb`` (seed written as 0) and ``frames`` (seed at its reset value)
   * - R6
     - moderate
     - After a core reset in mid-frame the rest of the frame is taken as a
       frame. When the cut falls on a correspondence boundary the engine
       returns a wrong pose with status OK.
     - ``match_tuser`` marks the first beat. After a core reset beats are
       discarded until one with ``tuser``, and a ``tuser`` inside a frame ends
       it as malformed.
     - ``core_reset``, cuts at and between correspondence boundaries, and
       ``malformed``
   * - R7
     - moderate
     - The solve needs more than 32 registers. The 21 words shared by all
       poses and the 11 of the pose being built fill the file, and the other
       pending depth triples add 9.
     - The solver spills register pairs to rows 0x60 to 0x6F, scheduled by
       the generator against the load and RAM ports.
     - generator proof for every cycle, and its failure on a deliberately
       over-full routine
   * - R8
     - moderate
     - A reject that only stops new points lets the rejected pose's started
       points issue for 44 more cycles. They collide with the next pose's
       (4 FMAs on 3 lanes, 11 reads on 8 ports, 5 writes on 4 ports).
     - A reject squashes every unissued operation and load of the pose. Only
       the FMA pipes and the compare drain.
     - generator proof at every reject residue, and ``workload`` with the
       register file's same-address assertion active
   * - R9
     - moderate
     - A scoring rate measured over a whole pose includes about 60 cycles of
       loads, fill and drain, so it reads 5.06 to 5.58 and never meets 5.
     - The figure is the steady-state interval of a surviving pose, and the
       per-pose overhead is reported on its own.
     - ``workload`` figures, goal checked at sign-off
   * - R10
     - minor
     - A ``match_tready`` flop lets the first beat of the next frame in one
       cycle after ``tlast``.
     - The ``tlast`` handshake clears the tready flop in the same cycle.
     - ``frames``, next frame offered back to back with ``tlast``
   * - R11
     - minor
     - If the hypothesis RAM window closes when the next frame's ingest
       starts, back-to-back frames leave the log unreadable and the table
       unwritable.
     - The RAM is busy only from frame completion to the result, and HOLD
       keeps the next frame out until ``irq`` is cleared.
     - ``window``, accesses during ingest, during a job and with HOLD
   * - R12
     - minor
     - A 40 ps early SRAM clock at SS is about 24 ps at FF, which leaves no
       hold slack against the macros' 50 ps on about 920 inputs.
     - The lead is at least 35 ps at FF, set by script and read at FF.
     - sign-off hold at FF, and the count of hold buffers on SRAM inputs in
       the run record
   * - R13
     - minor
     - ``LANES`` chosen on the synthesized count misses the placed-cell
       target, since scan, hold and repair add 10 to 15%.
     - Cells are counted at synthesis and at first placement, and ``LANES``
       is set on the placed count.
     - run record of the trial netlist with both counts
   * - R14
     - moderate
     - A job before software writes the stopping table reads an unwritten
       row, which is X in four-state simulation. A 32-bit write cannot update
       half of a 64-bit row without a write mask.
     - TABLE_LOADED, cleared by ``rst_n``, keeps the limit at MAX_ITER until
       set. Window writes are read-modify-write.
     - ``frames`` (job before the table is loaded), the four-state simulation
       after reset, and ``ahb`` (each half of a row)
   * - S1
     - moderate
     - A core reset cuts a result packet after beat 3. A tracker that counts
       beats takes the first beats of the next packet as the missing ones
       and accepts a wrong pose.
     - ``pose_tuser`` marks beat 0, so the tracker drops an unfinished
       packet.
     - ``core_reset``, reset in mid-packet and the next packet's
       ``pose_tuser``
   * - S2
     - serious
     - ``hresetn`` used directly but left untimed reaches some fabric flops
       before the release edge and others after it. The first address phase
       after release is then taken by half the slave.
     - ``hresetn`` is a synchronous input, timed with the AHB input budget to
       every fabric flop.
     - sign-off timing of ``hresetn``, and ``fabric_reset`` first-cycle
       accesses
   * - S3
     - moderate
     - ``hresetn`` during a write crossing clears the address and data
       registers while the core half, still seeing the request, performs the
       access. It writes 0 to CTRL instead of the addressed register.
     - The request registers have no reset and are loaded only for a new
       request.
     - ``fabric_reset``, ``hresetn`` in each cycle of a register write and of
       a RAM read-modify-write
   * - S4
     - moderate
     - An asynchronously asserted ``rst`` reaches the synchronous reset logic
       of every flop. An ``rst_n`` edge near a ``clk`` edge resets some flops
       a cycle before others, and the asynchronous gating of ``match_tready``
       and ``pose_tvalid`` puts a path from ``rst_n`` onto output ports.
     - ``reset_sync`` synchronizes both edges, and the port flops are cleared
       by the synchronized reset.
     - ``core_reset`` and ``min_resets``, and sign-off timing and crossing
       checks
   * - S5
     - minor
     - A THR2 or SPRT write during a job changes the threshold between two
       poses, so the result matches neither setting.
     - The job settings are copied at the frame-ending handshake, and writes
       apply to the next frame.
     - ``frames``, configuration written during a job
   * - S6
     - moderate
     - With the RAM's owner decided per cycle, a table write that starts just
       before the frame completes is cut between its read and its write. Half
       the row is lost while the response is OKAY.
     - Ownership is decided at the edge at which the core applies an access
       (interface specification, Requests that meet). An access applied
       before the claim finishes, read-modify-write included, and the
       sequencer takes the RAM after it.
     - ``window``, table write just before the frame completes

The review found these parts sound: the scoring slot budget, the register-file
read and FMA stage budgets at SS, the one-cycle SPRT loop, the SRAM read path,
the load path from the bank channels, utilization and aspect ratio, the pin
counts per edge, and both resets alone through the four-phase handshake. The
IR drop could be shown neither to pass nor to fail from the plan, so the
strap pitches are derived in the design specification (section Power
grid).

Changes after the review
========================

Three changes of the datapath schedule came from the generator's proofs after
the review. They change no port, but they change the architecture, so they
need the same review by reviewers who had no part in them. That review has not
been held, and the table lists them for it.

- The solve also spills to the candidate rows 0x40 to 0x57 before it writes
  its candidates there, since 70 live values exceed the registers and the 16
  spill rows. Covered by the generator's proof that each candidate is the last
  write to its row, and by the bench's packet and log comparisons.
- Each scoring point is read from its bank four times, addressed by a history
  of point indices in the sequencer, which keeps the kernel at 26 registers.
  Covered by the generator's per-cycle proof and the bench.
- A reject kills every operation in the FMA and compare pipes at once, rather
  than letting them drain with their results tagged and discarded. Covered by
  the generator's proof of the reject switch at every residue and the bench's
  rejects.

These three changes were then reviewed by reading the requirements, the
specification, the interface specification and the generator's per-cycle
listing, with no simulation. The findings:

.. list-table::
   :header-rows: 1
   :widths: 6 10 38 26 20

   * - Id
     - Severity
     - Failing case
     - Fix, or reason for none
     - Covered by
   * - C1
     - moderate
     - With three lanes the depth flags of the five points after a rejecting
       point are already queued when the kill acts, since the compare pipe
       is empty by then. If the queue kept them, the next pose's first five
       test flags would pair with them and a true pose could be rejected.
     - The SPRT unit already empties its depth-flag queue on a reject and at
       every pose start. The specification now says so.
     - ``sprt_unit`` unit bench (kill and reset in mid-pose), and the
       ``frames`` case ``stale_depth``: a pose rejected at its 19th point is
       followed by one whose first five points lie behind the camera, and
       any stale flag would change the packet.
   * - C2
     - minor
     - A core reset during the solve can leave solver intermediates in the
       candidate rows, which the window then reads as candidate words.
     - The interface specification now states that rows 0x40 to 0x57 may
       hold intermediates after a core reset that cuts a job.
     - specification only
   * - C3
     - minor
     - A spill written after an invalid candidate changes neither the packet
       nor the log, so the bench's comparisons cannot see it.
     - The bench now reads rows 0x40 to 0x57 through the window after eight
       frames and compares them with the model's candidates of the last
       iteration, invalid ones included.
     - ``frames`` (valid masks 0000 to 1111 in the read-back cases) and the
       generator proof
   * - C4
     - minor
     - The squash rule named operations and loads but not memory requests.
       Left unsent, the rejected pose's bank requests would collide with the
       next pose's hypothesis-RAM requests.
     - The sequencer leaves the kernel on a reject, so no request of the
       rejected pose is sent. The specification now names requests.
     - generator proof of the reject switch at every residue

Compact derivative
==================

The plan of the compact derivative (release 2.0) was reviewed by reading it
against the budgets: area and geometry, utilization arithmetic, congestion,
timing and hold, IR drop, the locked limits and the mechanics of the flow.
D1 to D5 are its findings. D6 to D9 are risks found while the derivative was
laid out, each with the run that showed it.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - D1
     - serious
     - A die goal of 22,800 um2 sat 42 um2 above the planned die. With S one
       part in a thousand above the estimate the core rounds up to 484 rows
       and the die passes the goal, and resynthesis of the 1.1 RTL had
       already moved the cell count by about 1%.
     - The goal is at most 23,000 um2. S is measured on the 1.1 scan netlist
       (6,341.5 um2) and the outline fixed from it on the grid: 169.506 x
       130.41 um, 69.99%, die 22,757.8 um2. The floorplan script and the
       floorplan check hold 70% after rounding and an aspect of 1.25 to 1.35.
     - ``make compact-check-floorplan``, seen failing on the 1.0 outline
       (``tests/scripts/run.sh``); the die goal in run r15
   * - D2
     - serious
     - With four 126 um columns in a 130.4 um core the strip that held the
       AHB slave, the crossing, ``cfg_regs`` and the 1.1 cells shrinks to
       4 um, and the east region's cells go from 42% to over 70%, pushing
       lane and sequencer logic into the bank channels.
     - An area budget by region and unit in the plan (section Compact
       derivative): the fabric units as a strip along the north of the east
       region, the sampler and the stream slice in the channels, the
       register-file box at 55% and a placement density of 0.70. The first
       region plan put the fabric units in the east channel and failed
       global routing on the nets across the east bank column.
     - placement and global route of r15; density and congestion maps of the
       east region; the register-file report against 1.1 (+183.7 ps and 7.9%
       wire against +164.1 ps and 5.9%)
   * - D3
     - serious
     - The 1.0 rule for the SRAM clock lead derated only the flop's branch and
       measured the lead against the register mean. With the SRAM's branch D
       derated late, ``0.95 (D + L) + 27.4 >= 1.05 D + 58`` asks about 40 ps,
       and hold sees each macro's own input flops.
     - The floor ``(0.10 D + 30.6) / 0.95`` is set per macro and read against
       its earliest input flop, with the SRAM input hold slack at FF, on the
       tree stage with and without the repair buffers and on the routed
       layout.
     - ``make compact-sram-hold``: routed, every macro meets its floor; at the
       tree stage bank 0's bearing bank misses it (34.0 against 44.9 ps) with
       +31.8 ps of hold slack, listed in ``signoff/pending`` until 2.1 (E3)
   * - D4
     - serious
     - Building both outlines with the same stage scripts means editing 1.0's
       scripts, and the record's 2% would let 23 ps of slack move unseen.
     - The 1.0 scripts are unchanged. The derivative has its own floorplan,
       macro, pin, region, placement and repair scripts and shares the tree,
       routing and finishing stages. A digest of the 1.0 final DEF is
       committed and compared at every ``make signoff``.
     - ``make def-digest-check`` (seen failing on a DEF with one cell moved);
       1.0 and 1.1 sign-offs with their records compared in run r16
   * - D5
     - moderate
     - The 1.0 limits budget ``ahb_*`` only, and ``hresetn`` is held to
       1,250 ps only by the project's own configuration.
     - The derivative's locked limits put ``hresetn`` in the AHB entry, and
       its configuration sets no budget of its own for it.
     - sign-off timing of the derivative (AHB interface, hold +10.6 ps and
       setup +870.3 ps in r15)
   * - D6
     - serious
     - Hold repair builds the scan enable's buffer tree in shift mode, where
       ``scan_en`` is held by case analysis, so no stage sees its slew. One
       INVx1 drove six buffers at 351 ps against 320 ps at SS.
     - The derivative's repair stage lifts the case analysis and mends slew on
       the routed, extracted database.
     - sign-off electrical check in r15
   * - D7
     - serious
     - The tree builder clustered one leaf across the east bank column, and
       15 register clock pins read 74 ps at TT against 60 ps. A larger leaf
       buffer left 68 ps.
     - The repair stage gives sinks more than 15 um from their leaf buffer a
       buffer of their own and repairs hold again (95 buffers).
     - sign-off clocks check in r15
   * - D8
     - moderate
     - The register skew of ``clk`` grew from 30 to 70 ps at SS in the denser
       layout, and setup fell from +66.9 to +35.3 ps.
     - None in 2.0, which shared the 1.0 tree script. Release 2.1 has the
       derivative's own tree (E1, E2).
     - clock-tree report and worst paths of r15; r20 for 2.1
   * - D9
     - moderate
     - The early IR estimate with probabilistic activities reads 4.18% on VDD
       for the placed derivative (2.79% for 1.0 with the same script).
     - The grid is kept: sign-off reads 1.27% at the workload's power. The
       early figure was traced and the script mended in 2.1 (E9).
     - early IR run and sign-off IR check of r15

Bench round of 1.1
==================

Two findings came from the sign-off of 1.1 rather than from a review of a
plan. Both are faults of the testbench, not of the design, and neither
changed the RTL, a patch's RTL or a layout.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - moderate
     - The register-block mutant draw of 1.1 caught 24 of 30 (bar 26). The
       survivors were 1.0 logic that no run could show: the frame-end enable
       of the job copy of THR2, SPRT_INLIER, SPRT_OUTLIER and PROSAC_GROWTH,
       ``scan_en`` at the register file's clock gates, the reset of the job
       copy of SEED and the reset value of the register block's error flag.
       The bench's settings never set the mutated bits, and a write landing
       within a cycle of the frame end was left as "order free".
     - The interface specification now gives the ``clk`` edge at which the
       core applies a write and takes the job copy, and what ``scan_en``
       does at the clock gates. Two runs were added: ``job_settings`` (five
       frames from the reference model whose packets show each mutated bit,
       each case's settings written during the job before it, and a
       PROSAC_GROWTH write applied two edges and one edge before the copy
       and at it) and ``scan_enable``. The two reset survivors change no
       output after a reset. Their proof at the top level gave no answer, so
       they are proved on the register block seen through the top level's
       read conditions.
     - register-block draw of runs r17 and r18: 29 of 30 and 19 of 20; each
       new run seen failing on its mutants (``runs/r17_bench_round.rst``);
       gate-level simulation of both runs in r18; ``make eco-mutant-proofs``
   * - B2
     - minor
     - The unit benches of ``cfg_regs`` and ``ahb_slave`` stayed at the 1.0
       map. On the 1.1 RTL the AHB slave's bench failed twice at 0x034 and the
       register block's bench did not build, and ``make eco-unit-test`` was
       outside ``make check``.
     - ``eco/unit.patch`` brings both benches to the 1.1 map, and
       ``make eco-unit-test`` joins ``make check``. The 1.0 benches stay as
       they are for 1.0's RTL.
     - ``make eco-unit-test`` and ``make unit-test`` in run r17;
       ``make eco-unit-mutants``: 14 mutants of the FRAME_SIZE decode, all
       caught

Clock tree and regions of release 2.1
=====================================

Release 2.1 rebuilds the derivative's clock tree and register-file region for its
own floorplan. E1 to E9 come from the traces of 2.0 in run r19 and from the
builds of 2.1 that followed. Each is answered by run r20, the sign-off of the
2.1 layout, unless the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - The ``clk`` register skew of 2.0 was 70.2 ps at SS (D8). The detailed
       placer keeps every cell outside a region's group out of the region's
       box, so the register file's 32 entry gates and the gated tree buffers
       under them stood on the box's edges, 13 to 28 um from their registers,
       and entries 5 and 12 came 48 to 54 ps after the register mean. A leaf
       split by the repair stage gave one bank flop a seventh level.
     - The derivative's own tree script removes the regions before the tree,
       moves each clock gate to the centre of its registers and keeps leaves
       within 16 um.
     - ``make clock-trace`` on 2.0 (r19) and 2.1 (r20); clock-tree report:
       23.5 ps in r20
   * - E2
     - moderate
     - ``clk`` setup fell from +66.9 ps (1.1) to +35.3 ps. The trace shows the
       lane paths' launch and capture share the lane's gated tree down to one
       level above the registers, so skew cost them about 8 ps in both
       layouts; the 31 ps came from the data path, where a high-fanout net of
       the sticky logic was rebuffered.
     - Setup is repaired to a 60 ps margin at the tree stage, whose estimate
       was within 0.2 ps of sign-off's in 2.0.
     - worst paths and clock trace of r19 and r20: +89.2 ps in r20
   * - E3
     - moderate
     - Bank 0's bearing bank led its input flops by 34.0 ps at FF at the tree
       stage, under its floor of 44.9 ps (D3). Its clock buffer was legalized
       49 um from its pin, in the east channel, because the west channel was
       the stream slice's region.
     - Each SRAM gets a driver beside the clock port and a buffer in the row
       beside its pin once the regions are gone; the script reads each lead
       against its floor as the SRAM input report does and stops under it.
     - ``make compact-sram-hold``: +4.5 ps over the floor at the least at
       the tree stage and +10.2 ps routed in r20; the row left
       ``signoff/pending``
   * - E4
     - moderate
     - The register-file box read 10 to 40% on the density map while the south
       third of the east region and the column beside the banks were packed,
       seven 10 um tiles at 100%. Only the register file's flops were held in
       the box, and its read muxes went to the lanes.
     - The whole register file is held in a box sized for a 55% fill
       (47.6 um), with the placer's cap at 65%.
     - density and congestion maps of the east region (``make compact-maps``):
       no tile at 100% off the macro, the box at 57 to 70%
   * - E5
     - moderate
     - ``match_tready`` left the 2.0 models 206 to 226 ps later at SS than
       1.1's. The stream slice's region covered the whole west channel, so
       its port buffers and the tready driver were placed in the east channel
       or above the bank columns, and the output crossed the banks twice
       (239 um of wire against 132 um).
     - The regions go before the port buffers are placed; every match port
       cell of 2.1 stands beside its pin.
     - port timing and boundary comparison with 2.0 (``make
       compact-boundary-2-0``): 211 to 216 ps earlier than 2.0 at SS
   * - E6
     - moderate
     - With the register file's muxes in its box, the pose stream's result
       registers followed their data to the box's corner, 95 um from their
       pins, and the pose outputs came 92 ps later at SS than in 2.0. Holding
       them in a region at the east edge changed the first placement, on
       which the chains are stitched, and added about 400 scan links under the
       hold margin.
     - The tree script moves the 68 result registers beside their pins, with
       the inverters on the way to their ports, before the port buffers are
       placed. The chains were stitched before the move, and a register's
       scan link along the edge loaded its output (``pose_tdata[0]`` 558 ps at
       SS), so the repair stage buffers each link beside its register.
     - boundary comparison with 2.0; hold buffer counts in r20
   * - E7
     - minor
     - Hold repair on the routed database of a 2.1 build put in 984 buffers
       and 117 resizes for nine ends within 2.3 ps of the 10 ps margin, since
       it also pads the ends that meet the margin narrowly.
     - Hold is repaired only at the ends under the margin, at the tree stage
       and after routing.
     - hold buffer counts by stage in r20: 29 after routing, 647 in all
   * - E8
     - minor
     - The first 2.1 build met hold at ``match_tdata[40]`` by 2.1 ps at FF in
       sign-off and by 7.7 ps in the layout tool. Sign-off takes the register
       nearest the mean clock arrival as the port budgets' reference, and its
       choice stood 5.6 ps earlier at FF.
     - The repair stage lowers the data inputs' minimum delay by 8 ps for its
       hold repair.
     - sign-off hold of the match stream in r20: +18.6 ps
   * - E9
     - minor
     - The early IR estimate of 2.0 read 4.18% on VDD (D9). It read the drop
       against the slow corner's 0.63 V, while the 3% budget is 21 mV of the
       nominal 0.70 V, and its propagated transition density in the lanes'
       adder trees was about seven times the workload's. The specification
       allows probabilistic activities only before the workload run exists,
       and the 1.1 workload run has the derivative's netlist.
     - The early script reads the drop against 0.70 V and takes a workload
       run's activities where one exists (the derivative), stopping on a line
       it cannot read or under 80% coverage.
     - ``make compact-early-ir`` in r19: 1.29% and 1.45% on 2.1;
       script-test case with a garbled activity line

Speed grade 3.0 at 1 GHz
========================

The plan of the 1 GHz grade (the 1.1 function and outline at 1.000 ns on
``clk``) was reviewed against its budgets: the worst core paths, the register
file, the port budgets at the neighbours' 850 MHz delays, the SRAM paths, hold
at FF, the SLVT cap, power, static IR drop and the locked limits. Run r22 is
the trace of 1.1 at 1 GHz and run r23 the grade's layouts and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - Synthesis given both libraries maps SLVT over every cone that its own
       timer sees failing. At 1.176 ns it already estimated -82.6 ps where
       the layout met +67 ps, so at 1.000 ns it would see about -259 ps on
       the lane path, and nothing counts the SLVT cells until the routed DEF.
       An SLVT flop that it picks has no entry in the scan map and leaves
       every chain.
     - Synthesis at 1.000 ns maps to LVT alone. SLVT is placed in the layout
       by ``flow/ghz/slvt.tcl``, which ranks the cells of failing paths by
       slack and stops at 34%. The scan map holds the SLVT scan masters, and
       every repair step keeps to LVT with the swapped cells held.
     - ``make ghz-slvt-share`` at placement, tree stage and routed in r23:
       12 SLVT cells of 48,213 (0.02%), all placed at placement; the
       synthesized netlist has none. ``make ghz-equiv`` proves the placed
       netlist equal to the 1.1 RTL; the scan shift simulation passes the
       grade's eight chains (947 to 949 flops on ``clk``, 100 on ``hclk``)
   * - G2
     - serious
     - The cap was checked against the lanes only. At 1.000 ns the divider,
       the sampler's multiply-high, the SPRT loop, the register file's reads
       and entry enables and the match slice fail too, in units of about
       23,600 cells, 1.4 times the cap.
     - The 1.1 layout is timed at 1.000 ns with both libraries before any
       layout of the grade, and the cells of the failing ends are counted by
       unit against 35% of the placed cells.
     - r22 (``make ghz-trace``): the cones hold 18,008 cells, 1,295 over the
       cap of 16,713; the cells on failing paths are 9,498 (19.9%). Every
       group is bound by its cells, so the grade synthesizes again at
       1.000 ns first, and that netlist closed with 12 SLVT cells (r23). On
       the 1.1 layout the swap alone reaches -9.3 ps with 857 cells (``make
       ghz-slvt-probe``, r23)
   * - G3
     - serious
     - The derivative's tree stage repairs setup to a 60 ps margin. At
       1.000 ns that asks 172 ps of the worst lane path and upsizes every path
       below +236 ps at 850 MHz, with no cap.
     - The grade repairs setup to 10 ps at the tree stage and on global
       routes (``ghz_setup_margin``).
     - r23: slack after each repair step in the stage logs; sign-off setup
       +60.2 ps at SS with 12 SLVT cells
   * - G4
     - minor
     - The register-file budget left out the entry clock-gate enables
       (+156.7 ps in 1.1 at 850 MHz, -19.3 ps at 1.000 ns, worse than the
       reads).
     - The enables are in the plan's budget and in the register-file report.
       The swap may take a gate to its SLVT twin where its enable is the
       failing end.
     - the grade's register-file report on the routed database (r23):
       worst enable setup +144.7 ps, worst read +143.1 ps at SS; no gate
       needed its twin

Spare cells of release 3.1
==========================

The plan of release 3.1 (spare cells in the base layers of the 1 GHz grade)
was reviewed by reading, in one pass: the spare flops against the clock tree,
scan shift and hold, the delay of a spare gate on a fix path, the area and
coverage figures, and the tie arrangement against the electrical rules. Run
r27 holds the layout attempts and the sign-off of 3.1.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - serious
     - Spare flops hung on the root of ``clk`` outside the balanced tree see
       their clock 35 to 47 ps early at FF and about 60 ps at SS. A scan
       link from a spare to its neighbour then falls from +9.2 to about
       -38 ps in shift at FF, and a used spare takes all of 3.0's setup
       slack from the path it captures.
     - Spare flops are ordinary sinks of the ungated ``clk`` tree, or of the
       ``hclk`` tree near the AHB slave, balanced by the tree builder. They
       carry no dont-touch mark, are stitched by location and get hold
       repair at their neighbours' scan inputs like any link.
     - r27: the builder counted 6,753 ``clk`` sinks (3.0: 6,637) and 102 on
       ``hclk``; the spare check finds every spare flop an ungated sink of
       its cluster's tree and on its chain; sign-off hold at FF in both
       modes and the register skew, in the record against 3.0
   * - S2
     - serious
     - A NOR2xp33 driving 20 um adds 48 ps at SS for the load alone, so one
       inserted gate on an ingest path costs more than 3.0's +60.2 ps. The
       xp sizes are also on the dont-use list.
     - x1 sizes throughout, and the plan states the cost of a gate (35 to
       40 ps at SS) and the units that are not metal-fixable at 1 GHz.
     - ``make ghz-spare-cost`` (NOR2xp33 +49.4 ps for 20 um, NOR2x1
       +16.7 ps); the spare check's count by kind: only the listed x1 and
       x2 LVT masters, and SDFHx1 as the scan map's twin of DFFHQNx1
   * - S3
     - moderate
     - The placeable area was taken as 11,360 um2 where about 18,500 um2 is
       free, and 40 clusters over it stand 21.5 um apart, which breaks the
       20 um coverage.
     - The count follows from the free area the insertion finds for each
       unit (one cluster per 280 um2 over control logic, 900 um2 over the
       datapath), with clusters added where a control cell is out of reach.
     - r27: 15,589.7 um2 free outside halos and the register-file box, 39
       clusters by area and 20 for reach; the spare check: every control
       cell within 18.6 um routed, starting utilization +0.42 points
   * - S4
     - moderate
     - One TIELO per cluster drives 26 or 27 inputs, over a usual fanout
       limit, and repair cannot split a tie net that it must not touch.
     - Two TIELOx1 a cluster, 14 and 13 inputs.
     - the spare check's tie fanout (59 nets of 14 loads, 59 of 13);
       sign-off's electrical check

Metal-only change of release 3.2
================================

The plan of release 3.2 (CTRL.IRQ_MASK built from 3.1's spares in metal alone,
signed off with 3.1's base layers frozen) was reviewed by reading, in one
pass: completions and mask writes in ordinary operation, each reset alone and
together, scan shift, the spare gate count, timing through spare gates at SS
and FF, the frozen layer rules and the equivalence references. No serious
fault was found. Run r29 holds the trace of 3.1 and run r30 the change and its
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - moderate
     - With the port register fed by the mask's present value, a CTRL write
       of 0x4 that applies at the edge of a completion sets both the mask
       and ``irq``, so ``irq`` is high for one cycle while CTRL reads the
       mask as 1.
     - The port register takes the mask's next value (the mask flop's D
       net), so after every edge ``irq`` equals IRQ bit 0 AND NOT IRQ_MASK.
     - the bench's ``irq_mask`` run (mask write at a completion, swept over
       the edges around it, and a per-edge check of ``irq``); the model's
       E1 test; the pose emitter's unit bench
   * - E2
     - moderate
     - Every used spare pin needs a new V1 cut, and a tie branch or a net
       to be cut may carry M1 in 3.1, which the M1 freeze forbids.
     - Shared masks are the base layers and M1, and V1 is the first changed
       mask. The 3.1 routes are queried for M1 on every net to cut or join
       and on the candidate clusters' tie nets, and a cluster with M1 is
       passed over.
     - r29: no net of 3.1 carries an M1 wire; r30: ``[frozen]`` with M1,
       V7, M8, V8 and M9 kept (the new VIA12s lie inside the cell pins and
       are listed under ``except``) and the GDS comparison by layer
   * - E3
     - moderate
     - A second synthesis as the only reference can resolve don't-cares and
       polarity differently from 3.0's, and proves nothing against the 3.2
       RTL that the bench checks.
     - The routed change is proved against the 3.2 RTL (sign-off's ``rtl``
       and the project's own proof with a register map of the used spares)
       as well as against the resynthesized netlist (``equiv``).
     - r30: sign-off's ``equiv`` and ``rtl`` of ``p3p_ransac_1ghz_eco``;
       ``make mask-equiv``
   * - E4
     - minor
     - "The 3.1 bench runs unchanged" does not follow from writes with bit 2
       at 0: a test that writes 1s to CTRL's reserved bits would read 0x7
       and lose later interrupts.
     - The bench's CTRL writes, directed and random, are listed before the
       claim, and the 3.2 bench models IRQ_MASK.
     - r30: the list of the bench's CTRL writes; the 3.2 bench run
   * - E5
     - minor
     - "Every untouched path keeps its parasitics" is false: a new wire beside
       an untouched net adds coupling, and ``clk`` hold is +8.8 ps.
     - Untouched nets keep their wiring, not their parasitics. The whole
       block is extracted and timed again, and every untouched end that
       moves by more than 5 ps is traced.
     - r30: sign-off in every mode and corner; the table of ends that moved
       against 3.1 (``make mask-moves``)

Faults of release 3.2, mended in 3.3
====================================

Three faults of the delivered 3.2 design were found after its release, each
with a failing case at the ports. Release 3.3 mends them in the RTL and the
reference model and lays the grade out again, since the solve's change
reaches the microcode ROM. Run r33 holds the runs of the layout and r34 its
release run.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 25 25

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - F1
     - minor
     - A frame cut by a tuser beat that also carries tlast: the kept beat is
       a one-beat frame, and ``match_tready`` rose for one cycle as the
       ingest left RELEASE, taking the first beat of the next frame before
       the one-beat frame's packet.
     - ``match_ingest`` closes ``match_tready`` for a kept last beat that
       is not consumed.
     - the bench's ``frame_gap`` run (three beat shapes, HOLD 0 and 1, a
       per-edge check of ``match_tready``); the ingest's unit bench
   * - F2
     - minor
     - A write of 1 to IRQ applied at the edge that takes beat 6: bit 0 set
       at that edge and the registered clear took it at the next, so the
       completion was never signalled.
     - ``pose_emit`` drops the clear in the cycle after a completion edge,
       and the ``irq`` port register follows the same next value.
     - the bench's ``irq_clear`` run (the completion from two edges before
       to three after the apply edge, IRQ_MASK 0 and 1); the unit benches
       of the interrupt and the pose emitter; the IRQ model's tests
   * - F3
     - minor
     - About 1 in 300 exact, well-conditioned triples gave four NaN
       candidates: the line directions, of seventh degree in the
       unnormalized eigenvectors, overflowed when squared.
     - Each eigenvector is scaled by an exact power of two, so no other
       result changes; the microcode is generated again.
     - the bench's ``exact_triple`` run; the model's range tests (the
       failing triple and 2,000 seeded triples); the sequencer's seventh
       job
