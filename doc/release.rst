==========================
p3p_ransac releases
==========================

Release 3.3
===========

Release 3.3 is the 1 GHz grade laid out again from RTL (level
``p3p_ransac_1ghz``) with three mends of 3.2:

- A tuser beat that ends a frame and also carries tlast is kept as a one-beat
  frame. ``match_tready`` rose for one cycle before that frame's packet and
  took the first beat of the frame behind it. It now stays low until the
  packet's last beat has been accepted, as the interface specification says.
- A write of 1 to IRQ applied at the edge of a completion cleared that
  completion at the next edge, so neither IRQ bit 0 nor ``irq`` showed it.
  A completion taken at the apply edge or the edge after it now keeps bit 0
  set.
- The solve gave four NaN candidates for about 1 in 300 exact,
  well-conditioned triples, since the line directions, of seventh degree in
  the unnormalized eigenvectors, overflowed when squared. Each eigenvector is
  now scaled by an exact power of two. Results keep their bits wherever the
  old solve stayed in range, and the solve is 59 cycles longer (1,486 with
  three lanes, 1,491 with two).

The patches are in ``eco/fixes_3_3`` and apply after those of 1.1 and 3.2.
Since the microcode ROM changes, the grade's stages run again on the new
netlist: spares, outline, pins, clocks, modes, limits and port budgets are
those of 3.1, and the abstract equals the 1.1 table. The stages now keep
every control cell that timing repair moves within reach of a spare cluster,
clock each cluster as its unit, and place the interrupt's port register
``irq_port`` beside its pin.

Against 3.2 (run r33 against r30): setup +54.7 ps at SS (+66.8), hold +8.4 ps
at FF (+8.8), register skew 21.1 ps (17.1), power 66.07 mW (66.19), static
drop 1.29% (1.29%), one SLVT cell (none), 49,336 placed cells (48,418), 65
spare clusters (59), register file +113.8 ps read and +86.4 ps enable setup
(+125.8 and +118.7). The workload takes 223,224 cycles (217,796) and a job
30,703 (29,838), since the solve is longer; the other bench figures are
3.2's.

Release 3.3's design and flow files are those of commit ``151929a``. Run r33
on the session's build wrote its record (``runs/r33_fixes_3_3.rst``), and the
release run r34, from a fresh clone of ``151929a``, gave SIGNOFF PASS with the
release bars, the DEF digest and record compared, and every own check and
views check passed (``runs/r34_release.rst``). Earlier releases are built
from their release commits: ``5ac60db`` holds the files of 1.0 to 3.2.

For the integrator
------------------

- The footprint, abstract, pins, limits and port budgets are 3.1's and
  3.2's. The netlist, the placement and both clock trees are new, so the
  timing models move at every port (integration notes, Release 3.3).
- IRQ, ``irq`` and ``match_tready`` behave as the interface specification
  says in the two cases above. Nothing else at the ports or registers
  changes.
- The spare map of 3.3 lists 65 whole clusters.

Release 3.2
===========

Release 3.2 adds the interrupt mask, CTRL bit 2 (IRQ_MASK), to the 1 GHz grade
as a metal-only revision of 3.1 (level ``p3p_ransac_1ghz_eco``). While the
mask is 1 the ``irq`` port is low, and after every ``clk`` edge ``irq`` equals
IRQ bit 0 AND NOT IRQ_MASK. IRQ bit 0, its read and clear and the match
stream's HOLD wait are 3.1's. The change is built from 12 of 3.1's spares (10
gates and 2 flops in clusters 10 and 54) on 3.1's routed and filled database.
Cells, places, fill, the clock tree, the scan chains, the ports, pins and
outline, M1 and the supply layers are 3.1's, and only the 24 nets whose pins
the change touches are drawn again, so the first changed mask is V1 (12 masks,
V1 to M7). The 3.2 RTL, model and benches are patches in ``eco/irq_mask``.

Against 3.1 (run r30 against r27): setup +66.8 ps at SS (+66.8), hold +8.8 ps
at FF (+8.8), register skew 17.1 ps (17.1), power 66.19 mW (66.19), static
drop 1.29% (1.29%), no SLVT cell, 48,418 placed cells (48,418), wire
468,820 um (468,554). Every bench figure equals 3.1's.

Release 3.2 is commit ``5ac60db``. Its design and flow files are those of
``7398977`` with ``4bc0065``, which makes the sign-off target build the 3.2
sources and their resynthesis in a clean tree. Run r30 on the session's build
wrote its record (``runs/r30_irq_mask_3_2.rst``). The release run r32, from a
fresh clone of ``5ac60db`` in one piece, gave SIGNOFF PASS on 1.0, 1.1, the
register-block configuration of 1.1, 2.1, 3.1 and ``p3p_ransac_1ghz_eco``
with the release bars, every digest and record compared
(``runs/r32_release.rst``). The earlier run r31 reached the same verdicts
only after that fix was pulled into its clone (``runs/r31_release.rst``).

The two survivors of the changed-module draw (the reset of ``pose_tuser`` and
of the SEED job copy) change nothing that the ports define. Each is proved
equal on its block seen through the port rules (``make
mask-mutant-proofs``), which was added to ``make signoff`` after run r32.

For the integrator
------------------

- The footprint, abstract and pins are 3.1's. The timing models move only at
  ``pose_tready`` (up to 35 ps more setup asked at SS, from the port
  register's two added gates) and ``irq`` (up to 9 ps later at SS); the
  integration notes list them.
- Software that writes 1s to CTRL's reserved bits masks the interrupt.
- The spare map of 3.2 marks the 12 used spares.

Release 3.1
===========

Release 3.1 is the production base of the 1 GHz grade: 3.0's netlist,
function, bench, outline, pins and locked limits (level ``p3p_ransac_1ghz``),
with 59 clusters of spare cells in its base layers for metal-only changes. A
cluster holds two scan flops, eight gates of x1 and x2 size, a buffer and two
ties, 15 cells and 1.954 um2. The spare stage (``flow/ghz/spares.tcl``) runs
on the timing-driven placement: it counts one cluster per 280 um2 of free
area over control logic and one per 900 um2 over the datapath (39), adds
clusters until every control cell and pin is within 18 um (20), places them
at legal sites and fixes them, and the chains are stitched after it. The
spare flops are ordinary sinks of ``clk`` (58 clusters) or ``hclk`` (one,
beside the AHB slave). The spare map is a hand-off view. 3.0 is superseded
and is built from its release commit.

Against 3.0 (run r27 against r23): setup +66.8 ps at SS (+60.2), hold
+8.8 ps (+7.6), register skew 17.1 ps (20.3), the smallest SRAM lead +1.8 ps
over its floor at the tree stage (+14.3), 1,019 hold buffers (1,323), no SLVT
cell (12), power 66.19 mW (66.17), static drop 1.29% (1.29%), register file
+125.8 ps read and +118.7 ps enable setup (+143.1 and +144.7), 48,418 placed
cells (48,213), starting utilization 56.53% (56.11%). Every control cell is
within 18.6 um of a full cluster. Every bench figure equals 3.0's.

Release 3.1 is commit ``4c91fe6``. Run r27 on the session's build wrote its
record (``runs/r27_spares_3_1.rst``). Its release run r28, from a fresh
clone, gave SIGNOFF PASS on 1.0, 1.1, the register-block configuration of
1.1, 2.1 and 3.1 (the last two with the release bars), each with its DEF
digest and record compared, and every own check and views check passed
(``runs/r28_release.rst``). The workload's cycle count, 217,796 against 1.1's
217,273, is traced in run r25 (``runs/r25_cycle_trace.rst``): the 523 cycles
are the configuration loads before the first frame, counted in the faster
core clock. The SRAMs are memories, not macros, to the timer, which moves no
lead (run r26).

For the integrator
------------------

- The footprint is 1.1's and 3.0's. The timing models move against 3.0 mostly
  with the clock trees (``clk`` 23 ps shorter at SS, ``hclk`` 26 ps longer);
  the integration notes list each interface.
- A metal-only change takes spares from the spare map and is signed off with
  the base layers frozen; the integration notes give the steps and what a
  spare gate can reach at 1 GHz.

Open
----

- No metal-only change has been made on the spares, so the frozen sign-off
  of one has not run.
- The bearing bank of bank 0 leads its input flops by only 1.8 ps over its
  floor at the tree stage (4.2 ps routed).

Release 3.0
===========

Release 3.0 is the 1 GHz grade of the macro: the 1.1 function, bench and job
cycle counts at 1 GHz on ``clk``, in the outline and pins of 1.1, with its own
locked limits (level ``p3p_ransac_1ghz``). Its netlist is the 1.1 RTL
synthesized again for 1.000 ns with LVT cells alone (43,201 cells), proved
equal to the 1.1 RTL. The floorplan is the 1.0 script run in the grade's
folder, and the later stages are the grade's own (``flow/ghz``): SLVT twins
are placed by slack within the cap, every repair step keeps to LVT, and the
tree follows 2.1's (the register-file region removed before the tree, gates
at their registers, a driver and a buffer for each SRAM, the result registers
beside their pins). The trace of 1.1 at 1 GHz (run r22) found 814 failing ends
at -109.1 ps, all bound by their cells; the new synthesis shortened the worst
lane path from 1,056 to 875 ps, and the layout closed with 12 SLVT cells.

Against 1.1 (run r23 against r13): setup +60.2 ps at 1.000 ns (+66.9 ps at
1.176 ns), hold +7.6 ps (+8.4), register skew of ``clk`` 20.3 ps (30.5), every
SRAM's lead over its floor by at least 14.3 ps at the tree stage, 1,323 hold
buffers (1,611), power at the workload 66.17 mW (55.84), static drop 1.29%
(1.10%), register file +143.1 ps read and +144.7 ps enable setup, 48,213
placed cells (47,753).

Release 3.0 is commit ``e83034b``, with the include-order fix ``edaf5a5``;
later commits change only documents, records, script tests and a probe
target. Its release run r24, from a fresh clone, gave SIGNOFF PASS on 1.0,
1.1, the register-block configuration of 1.1, 2.1 and 3.0 (the last two with
the release bars), each with its DEF digest and record compared, and every
own check and views check passed (``runs/r24_release.rst``). The run stopped
once at the 3.0 digest rule and finished the recipe after the fix. Run r23, on
the session's build, wrote the record (``runs/r23_ghz_3_0.rst``), and the trace
of 1.1 at 1 GHz is ``runs/r22_ghz_trace.rst``.

For the integrator
------------------

- The footprint is 1.1's: the abstract matches a committed table of 1.1's
  (``make ghz-lef-check``), and the pin table of 1.1 matches the routed DEF.
- The timing models move at the pose stream, whose result registers now stand
  beside their pins (outputs up to 193 ps earlier at SS, bits 8, 16 and 24 up
  to 49 ps later), at ``pose_tready`` (up to 88 ps more setup) and at the match
  inputs (up to 157 ps less setup). The integration notes list each group.
- Leakage at TT is 1.22 mW, of which the SLVT cells give 0.16 uW.

Open
----

- The workload's total cycle count is 217,796 against 1.1's 217,273, with the
  job, per-point and per-pose counts equal; the configuration loads cross into
  a faster core clock. This reading was not traced in a run.
- The grade's layout met nothing harder than a 19.4 ps miss at placement. The
  swap's reach and its stop at the cap were run on the 1.1 layout only
  (``make ghz-slvt-probe``: -112.0 to -9.3 ps with 1.8% SLVT).

Release 2.1
===========

Release 2.1 is the compact derivative with its own clock tree and
register-file region. The function, netlist, die, pins and locked limits are
those of 2.0. The derivative's tree script (``flow/compact/cts.tcl``) removes
the placement regions before the tree, moves each clock gate to the centre of
its registers, keeps leaves within 16 um, moves the pose stream's result
registers beside their pins and gives each SRAM a driver at the clock port and
a buffer beside its pin. The register-file box now holds the whole register
file at a 55% fill. Against 2.0 (run r20 against r15): register skew of
``clk`` at SS 23.5 ps (70.2), setup +89.2 ps (+35.3), hold +9.8 ps (+7.4),
every SRAM's lead at or over its floor at the tree stage and routed, 647 hold
buffers (1,158), no 10 um tile of the east region at 100% (seven), and 9% less
wire at 56.18 mW. The SRAM lead row has left ``signoff/pending``, which held
nothing else and is removed. The early IR estimate reads the drop against the nominal 0.70 V and, for
the derivative, takes the workload run's activities (1.29% and 1.45%).

Release 2.1 is commit ``99790db``; later commits change only documents,
records and comments. Its release run r21 built 1.0, 1.1 and 2.1 from a fresh
clone of that commit with ``make signoff COMPACT_SIGNOFF_FLAGS=--release`` and
gave SIGNOFF PASS on 1.0, 1.1, the register-block configuration of 1.1 and
2.1 with the release bars, each with its DEF digest and record compared, and
every own check and views check passed (``runs/r21_release.rst``). Run r20, on the session's build, wrote the record
(``runs/r20_compact_2_1.rst``), and the traces of 2.0 that led to the new tree
are in ``runs/r19_compact_trace.rst``. Release 2.0 stays buildable from its
release commit ``43cc969``, and its final DEF digest stays in
``runs/final_def_digest.txt``.

For the integrator
------------------

- Same abstract as 2.0: ``make compact-lef-check`` holds the 2.1 LEF to a
  table of the 2.0 LEF, and the pin table is unchanged.
- New timing models: ``clk`` insertion 268.2 ps at SS (282.3 ps in 2.0);
  ``match_tready``, the pose outputs and ``irq`` leave up to 216 ps earlier,
  and ``pose_tready`` asks up to 220 ps more setup at SS
  (``runs/r20_boundary_compare_2_0.txt``). The integration notes give the
  table.
- Function and register map as 1.1.

Open
----

- The bearing bank of bank 0 leads its input flops by 4.5 ps over its floor
  at the tree stage (10.2 ps routed), the least of the nine SRAMs.
- Pose stream setup at SS fell from +350.5 to +275.9 ps, since the pose
  emitter's control logic stays west of the result registers.

Bench round of 1.1
==================

After release 2.0 the 1.1 bench was extended, with no change to any design
file, patch RTL, flow script or layout. Two bench runs answer the survivors
of the register-block mutant draw: ``job_settings`` (settings written while
the job before runs, frames whose packets show the mutated bits of THR2 and
the SPRT increments, and a PROSAC_GROWTH write applied at the edges around
the job copy) and ``scan_enable``. The draw now catches 29 of 30 and 19 of 20
in control logic (24 of 30 before), and its configuration is signed off whole.
The interface specification gives the ``clk`` edge at which a register write
is applied and the job copy taken, and what ``scan_en`` does at the clock
gates. The unit benches of the register block and the AHB slave follow the
1.1 map and run in ``make check``. The final DEF digests of 1.1 and 2.0 stand
beside 1.0's, and ``make signoff`` compares all three. Run r18, ``make
signoff`` from a fresh clone of commit ``cf9ee83``, gave SIGNOFF PASS on 1.0,
1.1, the register-block configuration and 2.0, each with its DEF digest and
record compared (``runs/r18_bench_round_signoff.rst``). The two survivors
left, which change no output after a reset, are proved equal on the register
block seen through the top level's read conditions (``make
eco-mutant-proofs``); the proof of the whole top gave no answer.

Release 2.0
===========

Release 2.0 is the compact derivative: the 1.1 function, bench and ports in a
die of 22,758 um2 (171.666 x 132.57 um) at 70% starting utilization, 20%
smaller than 1.1. It is signed off against its own locked limits
(``signoff/p3p_ransac_compact.limits.toml``: the 1.0 limits with ``hresetn``
in the AHB budget and a die of at most 23,000 um2). 1.1 stays the macro at
the specification's 56% outline. The 1.0 scripts are unchanged, and each
``make signoff`` compares the rebuilt 1.0 DEF with its committed digest.

Release 2.0 is commit ``43cc969``. Its release run r16 built 1.0, 1.1 and 2.0
from a fresh clone with ``make signoff COMPACT_SIGNOFF_FLAGS=--release`` and
gave SIGNOFF PASS on all three: 1.0 with its DEF digest and record compared,
1.1 with its record compared, and 2.0 with the release bars and its record
compared (``runs/r16_release.rst``). Run r15, on the session's build, wrote
the record; its layout is byte for byte r16's (``runs/r15_compact.rst``). The
2.0 views stopped at the chain table in r16 on a clock inverter in a scan
link; commit ``4ada888`` fixed the walk, and the views rerun on r16's
databases passed both checks.

For the integrator
------------------

- New outline and pin coordinates; pin order, edges and layers as 1.1. The
  integration notes give the 2.0 pin table.
- New timing models: ``clk`` insertion 282.3 ps at SS (239.4 ps in 1.1), and
  ``match_tready`` leaves up to 224 ps later at SS than in the 1.1 model
  (``runs/r16_boundary_compare.txt``).
- Function and register map as 1.1.

Open
----

- ``signoff/pending`` lists the SRAM lead of bank 0's bearing bank at the
  clock-tree stage (34.0 ps against a floor of 44.9 ps; met once routed) and,
  as before, the register-block mutant draw of 1.1 (closed by the bench round
  above).
- The ``clk`` register skew is 70.2 ps at SS, and setup slack +35.3 ps
  (+66.9 ps in 1.1).
- The unit benches of the register block and the AHB slave are 1.0's: on the
  1.1 RTL the AHB slave's bench fails twice at 0x034 and the register block's
  bench does not build (``make eco-unit-test``; closed by the bench round
  above).

Release 1.1
===========

Release 1.1 adds the read-only register FRAME_SIZE at 0x034, which gives N of
the frame behind the last result packet, so that software can turn the inlier
count into an inlier ratio (interface specification, sections Result packet
and Register map). It was made as an ECO on the routed 1.0 database: every 1.0
cell kept its place, and the ports, pins, outline and supply straps are those
of 1.0. The release is commit ``e3b4799``. Its release run r14 built 1.0 and
the ECO with ``make signoff ECO_SIGNOFF_FLAGS=--release`` from a clean
checkout. The sign-off command gave SIGNOFF PASS on 1.0 with its record
compared and on the ECO with the release bars and its record compared
(``runs/r14_release.rst``; the first release run r13 of commit ``880ae32``
gave the same figures, ``runs/r13_release.rst``). ``signoff/pending`` holds
one row, for the register-block mutant draw, and ``tb/pending`` is empty.

For the integrator
------------------

- Register map: FRAME_SIZE at 0x034, reset 0 by the core reset, written
  together with ITER_COUNT and BEST_INLIERS. The unmapped range is now
  0x038 to 0x7FC.
- Pins, abstract, outline and supply are unchanged. The 1.1 abstract equals
  the 1.0 abstract, and the pin table is checked against both layouts.
- Timing models: the match and pose streams are within 0.1 ps of 1.0, apart
  from ``irq``, which leaves up to 8.6 ps earlier at SS. The AHB inputs
  moved by up to 80 ps at SS, because the AHB slave's address decode was
  rebuilt. The integration notes give the table. The AHB budgets still hold
  with room.
- Scan chain 3 holds the eleven new flops (958 flops), so it no longer
  inverts end to end.

Figures
-------

All from run r13, repeated exactly by r14, against 1.0 (run r08, repeated in
r13 and r14).

==========================================  ================================
Figure                                      1.1
==========================================  ================================
setup, ``clk`` at SS, functional mode       +66.9 ps (1.0: +66.9 ps)
hold at FF, worst of all modes              +8.4 ps (1.0: +8.9 ps)
port interfaces, setup at SS / hold at FF   match +130.5 / +22.8 ps,
                                            pose +330.7 / +43.3 ps,
                                            AHB +889.8 / +9.8 ps
cells added, removed, moved, resized        183, 102, 0, 0
nets rerouted                               550
cells placed                                47,753 (1.0: 47,672)
power, workload at TT                       55.8 mW
static IR drop, worst rail                  1.10%
register file                               8,528 cells, 1,349.48 um2,
                                            worst read +164.1 ps, 5.9% wire
==========================================  ================================

Not run or not covered
----------------------

Everything listed for 1.0 below still applies. In addition:

- 1.0 holds no spare cells, so the change is an all-layer ECO and every
  mask changes.
- The AHB hold slack at FF fell from +15.6 to +9.8 ps, since the rebuilt
  decode is faster. It meets the specification and the flow's 10 ps hold
  target, but no longer with 1.0's room.
- The unit benches of the register block and the AHB slave were not rerun on
  the patched RTL. The top-level bench and the sign-off command's mutants
  cover the change.
- The ECO's own mutant draw caught 26 of 30 and 17 of 20, with the 1.0
  survivors and none on the changed lines. A draw kept to the register block
  and the AHB slave misses the 85% bar in its default draw (24 of 30) on
  survivors in 1.0 logic, held in ``signoff/pending``
  (``runs/r14_release.rst``).

Release 1.0
===========

Release 1.0 hands ``p3p_ransac`` to chip integration as a signed-off hard macro
of 191.65 x 147.96 um in ASAP7, for a core clock of 850 MHz and a fabric clock of
400 MHz. The release is commit ``03a3c3d``. Its release run r10 built it with
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, and the
sign-off command gave SIGNOFF PASS with the release bars and the record
compared (``runs/r10_release.rst``). Nothing stands in ``signoff/pending`` or
``tb/pending``.

Delivered views
---------------

``make views`` builds every view from the routed database after the sign-off
run. The integration notes describe each one and how to use it.

- GDS of the macro, with the SRAMs as abstracts to be merged at the SoC
- LEF abstract with the 252 signal pins and the M9 supply pins
- timing models at SS, TT and FF, one corner a session
- logical and physical netlists
- scan definition and a table of the eight chains
- SPEF of each corner, the sign-off extraction
- self-contained constraints of each mode (``func``, ``shift``) and corner
- register-file report

The views check times the delivered netlist, SPEF and constraints with the
kit's Liberty alone and compares the result with the sign-off run, and compares
every boundary arc of the models with the full timer.

Figures
-------

All figures are from run r08 (commit ``b139bf1``). Runs r09 and r10 repeated
them with the record compared.

==========================================  ================================
Figure                                      Result
==========================================  ================================
setup, ``clk`` at SS, functional mode       +66.9 ps
setup, ``hclk`` at SS                       +879.2 ps
hold at FF, worst of all modes              +8.9 ps
port interfaces, setup at SS / hold at FF   match +128.2 / +22.8 ps,
                                            pose +324.3 / +43.4 ps,
                                            AHB +879.2 / +15.6 ps
``clk`` insertion, skew at SS               239.0 ps mean, 31.1 ps
``clk`` insertion, skew at FF               145.1 ps mean, 29.8 ps
cells, synthesized and placed               42,877 and 47,672
die, goal 28,300 to 28,400 um2              28,356 um2
power, workload at TT                       55.8 mW
static IR drop, worst rail                  1.10%
scoring interval                            5.000 cycles per point and pose
register file                               8,528 cells, 1,349.48 um2
register file, worst read slack, wire       +164.1 ps, 5.9%
==========================================  ================================

Not run or not covered
----------------------

- The SRAMs have a typical-only timing view, derated by 10%, so every path
  through them is an estimate. They have no layout, so DRC and LVS see only
  their LEF pins.
- DRC reads 60 of the die's 300 windows, and 42,309 markers in 12 rules that
  stock blocks break too are not judged.
- The kit has no antenna rules.
- Seven mutants survive (26 of 30 and 17 of 20 caught). Each changes nothing
  that the interface specification defines at the ports.
- Scan capture has no constraints, and no test patterns were generated.
- The delivered constraints are compared with sign-off in the functional mode
  at SS and FF only. The models' arcs are compared at one input slew and load.
- Connecting the SoC grid to the M9 supply pins through the abstract's
  obstruction has not been tried.
