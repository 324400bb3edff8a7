==================================
p3p_ransac design specification
==================================

``p3p_ransac`` is the P3P pose RANSAC engine of the headset SoC, built as one
flat hard macro in ASAP7 for a core clock of 850 MHz. When tracking is lost
it relocalizes the headset against the stored map within one frame. It stores
up to 1,024 correspondences, draws PROSAC triples, solves P3P on a statically
scheduled FP32 datapath, scores every candidate pose under SPRT and sends the
best pose to the tracker. The ports, registers, packet and memory map are
specified in the interface specification, and the faults found in the plan
are kept in the design review.

The macro is flat. The register file and the lanes form one region of the
layout, so every register-file path is timed as a plain flop-to-flop path
with no boundary budget. Synthesis keeps the register file as a level of its
own and writes the netlist flat with the level's name in every cell name, so
that its cells can be counted in the routed database.

Units
=====

================================================  ====================================================================
Unit                                              Function
================================================  ====================================================================
``match_ingest``                                  stream slave, port register slice, beat assembly, bank writes, frame checks
``corr_store``                                    four 256x64 bearing banks and four 256x128 point banks
``prosac_sampler``                                xorshift32, multiply-high, draw-set growth, triples, scoring order
``sequencer``                                     microcode ROM, loop counters, issue, branches on compare and SPRT flags
``regfile``                                       32 x 32-bit standard-cell register file, 8 read and 4 write ports
``fma_lane`` (``LANES`` copies)                   FP32 fused multiply-add, four execute stages
``fdivsqrt``                                      FP32 divide and square root, one operation in flight
``fcmp``                                          compare, min, max, select, absolute value, float to integer
``sprt_unit``                                     Q8.16 log-likelihood ratio, inlier count, early reject
``hyp_store``                                     256x64 SRAM for the stopping table, poses, spill rows and log
``pose_emit``                                     stream master for the result packet, ``irq``
``ahb_slave``, ``cdc_handshake``, ``cfg_regs``    AHB-Lite slave, the one crossing, configuration and job copy
================================================  ====================================================================

Technology cells are reached only through wrappers: ``sram_sp_256x64`` and
``sram_sp_256x128`` around ``fakeram_256x64`` and ``fakeram_256x128``,
``clock_gate``, ``sync_2ff`` and ``reset_sync``.

``LANES`` sets the size. Three lanes are planned and two are accepted. We
count cells at the first synthesis and again at the first placement, which
adds scan, hold and repair buffers (10 to 15%), and set ``LANES`` to come
nearest 50,000 placed cells. The floorplan is drawn for the value chosen.

Job algorithm
=============

A job starts at the frame-ending handshake of a well-formed frame of N
correspondences (3 to 1,024) and uses the job copy of the settings. The
reference model implements this section bit for bit.

Random numbers come from a 32-bit xorshift generator. The state is loaded
from SEED, which is never 0. Each use advances the state once with
``x ^= x << 13``, ``x ^= x >> 17``, ``x ^= x << 5`` and returns the new
state. An index is reduced with ``mulhi(r, m) = (r * m) >> 32``.

At frame start the scoring stride is computed as ``s0 = (N * 633) >> 10``,
and s is the first value at or above ``max(s0, 1)`` with ``gcd(s, N) = 1``.
The draw-set accumulator ``acc`` starts at 0.

Iteration t runs these steps:

1. Stop before the iteration if ``t >= MAX_ITER`` (stop reason 1), else if
   ``t >= limit`` (reason 0, so the table gave a limit below MAX_ITER), else
   if the core cycles since the frame-ending handshake have reached
   CYCLE_BUDGET (reason 2).
2. The draw set is ``n = min(N, 3 + (acc >> 8))``, after which
   ``acc = min(acc + PROSAC_GROWTH, 2**24)``.
3. The triple is ``i0 = n - 1``, ``i1 = mulhi(next, n - 1)``, then
   ``i2 = mulhi(next, n - 2)``, and ``i2`` is incremented when ``i2 >= i1``.
4. The solve yields four candidate poses and a valid mask, and writes every
   candidate to its rows whether valid or not.
5. Each valid pose p, in order 0 to 3, draws ``b = mulhi(next, N)`` and is
   scored on the points ``a_0 = b``, ``a_(j+1) = a_j + s`` (less N when the
   sum reaches N), for j from 0 to N - 1, until it is rejected.
6. The log row of the iteration is written, and t is incremented.

For map point X and bearing (bx, by) a point is scored with these FMA
operations, in this order:

* ``p_i = fma(R_i2, X2, t_i)``, ``q_i = fma(R_i1, X1, p_i)``,
  ``c_i = fma(R_i0, X0, q_i)`` for each row i, giving (Xc, Yc, Zc)
* ``ux = fma(-bx, Zc, Xc)``, ``uy = fma(-by, Zc, Yc)``, ``zz = Zc * Zc``
* ``e = ux * ux``, ``r = THR2 * zz``, ``d = fma(uy, uy, e)``
* the point is an inlier when ``Zc > 0`` and ``d < r``

The SPRT ratio of a pose is a 24-bit signed Q8.16 value that starts at 0. Each
point adds SPRT_INLIER or SPRT_OUTLIER, and the sum saturates to the range
-2**23 to 2**23 - 1. The pose is rejected as soon as the ratio exceeds
SPRT_LIMIT. The test follows each point's increment, so every pose scores at
least one point. A pose that is not rejected after N points survives with its
inlier count.

A survivor with more inliers than the best so far (strictly more) becomes the
best pose and is copied to the best-pose rows. If the job's TABLE_LOADED is
set, the limit becomes the stopping-table entry
``min(127, (128 * inliers) // N)``. The clamp is needed because an
outlier-free frame gives 128. At job start the best inlier count is 0, the
best-pose rows are zero and the limit is MAX_ITER.

The packet carries the best pose, its inliers and the iteration count t at
the stop. The error code is NO_POSE when the best inlier count is 0.

Arithmetic
==========

Every unit works on IEEE binary32 with round to nearest even.

* A subnormal input is read as a zero of the same sign.
* A result whose magnitude, rounded to 24 bits with an unbounded exponent, is
  below 2**-126 is returned as a zero with the sign of the exact result
  (flush after rounding).
* Every NaN result is the quiet NaN 0x7FC00000, and overflow gives infinity.
* The FMA computes ``(-1)**neg_prod * a * b + (-1)**neg_add * c`` with one
  rounding. An exact zero result is +0 unless both terms are -0. inf * 0 and
  inf - inf give NaN. A multiply is an FMA whose addend is the +0.0 constant
  negated, which keeps the sign of a zero product.
* Divide and square root are correctly rounded. x / 0 gives a signed infinity
  and 0 / 0 gives NaN. ``sqrt(-0)`` is -0 and the root of a negative number is
  NaN.

The compare unit reads its operands with the same subnormal and NaN rules.

=========  =====================================================================
Operation  Result
=========  =====================================================================
LT LE EQ   1.0 or +0.0 when written, and a flag. A NaN operand compares false.
MIN MAX    the other operand if one is NaN, NaN if both are. -0 is below +0.
SEL        a when c is neither +0 nor -0, else b
ABS        the operand with its sign cleared
F2I        truncation toward zero to int32, saturating. NaN gives 0.
=========  =====================================================================

Datapath and schedule
=====================

All operands and results pass through ``regfile``. The read address comes
from the microword register, and the selected value reaches the unit's
operand flop in the same cycle. Operand selects also offer +0.0, 1.0 and a
negate flag, so a multiply uses no port for its addend. Two operands of one
cycle that name the same register share a port. Write ports 0 to ``LANES`` - 1
belong to the lanes, and port 3 is shared by loads, ``fdivsqrt`` and ``fcmp``.
Cycle 0 below is the cycle in which the microword issues the operation.

=====================  ====================  =======================================
Unit                   Readable in cycle     Notes
=====================  ====================  =======================================
FMA lane               6                     written at the end of cycle 5
compare                3                     flags go straight to the sequencer and SPRT
divide, square root    16                    not pipelined
memory load            load + 1              a load issues 3 or more cycles after its request
=====================  ====================  =======================================

The FMA turnaround of 6 cycles is inside the 8-cycle bound that the P3P
schedule is built on. The solve (Lambda Twist, as in the reference model) has
no data-dependent branch. Every branch is computed and masked by validity
flags. Four poses (48 words) do not fit beside the solver's shared values in
32 registers, so candidates are stored as soon as they are complete and the
solver spills register pairs to rows 0x60 to 0x6F. The solve holds up to 70
live values, more than the registers and those 16 rows take, so it also
spills to the candidate rows 0x40 to 0x57 before it writes its candidates
there. The generator proves that each candidate is the last write to its
row. Each eigenvector of the degenerate conic is scaled by a power of two to a
largest component between 0.5 and 1 before the lines are formed, since the
line directions are of seventh degree in it and their squares would leave the
FP32 range. The scale is exact, so no other result changes. The solve takes
1,486 cycles with three lanes and 1,491 with two.

Scoring is a modulo schedule with an initiation interval of 5 cycles for
three lanes (8 for two). Per point and pose it issues 15 FMA operations and
two compares.

=====  ========================================  =====  =====  ====
Group  Operations                                Reads  Cycle  Slot
=====  ========================================  =====  =====  ====
A      ``p_i``, three FMAs                       7      0      0
B      ``q_i``, three FMAs                       7      6      1
C      ``c_i``, three FMAs                       7      12     2
D      ``ux``, ``uy``, ``zz``, compare Zc > 0    5      18     3
E, F   ``e``, ``r``, then ``d``                  5      24/34  4
G      compare d < r                             2      44     4
=====  ========================================  =====  =====  ====

Reads per slot are 7, 7, 7, 5 and 7 against 8 ports. Every cycle writes three
FMA results and one load against 4 ports, and the five loads per point fill
the load port. The 12 pose words and THR2 stay resident and the temporaries
rotate through the rest. Each point is read from its bank four times, at
four slots of the kernel, and a short history of point indices in the
sequencer addresses the later reads, so the loaded words live only a few
cycles and the kernel holds 26 registers with pose and THR2 included. A reject
squashes every operation, memory request and load of the pose that has not
issued, kills the operations already in the FMA and compare pipes, so none of
them writes, and empties the SPRT unit's queue of depth flags, which holds
each point's Zc > 0 result until its residual test arrives.

The schedule generator proves, for every cycle of every routine, the read
and write port counts, the absence of same-address writes, the live register
count, one memory request and one load per cycle, the divider's occupancy,
every dependence against these latencies, and the reject switch at every
residue of the interval. It emits the microcode as a generated package and
reports the solve's cycle count and the per-pose overhead (67 cycles from
the pose loads to the last drain, 94 measured at the ports with the start
draw and the best-pose check). The steady-state scoring rate is
(last point issue - first point issue) / (N - 1) for a pose that survives all
N points.

Memories
========

================  ===============  ==========  ========================================
Memory            Macro            Words       Use
================  ===============  ==========  ========================================
bearing banks     fakeram_256x64   4 x 256     (x, y) of correspondence k
point banks       fakeram_256x128  4 x 256     (X, Y, Z, quality and ID)
hypothesis RAM    fakeram_256x64   256         stopping table, poses, spill rows, log
================  ===============  ==========  ========================================

A read request in cycle t is registered at the end of t, the macro reads at
the end of t + 1 and the data are captured in flops beside the macro at the
end of t + 2, valid in t + 3. A sequencer write is registered at the end of t
and written at the end of t + 1. No macro has a reset value or a write mask,
so an AHB write to the hypothesis RAM is a read-modify-write. The macros have
only a typical timing view, so their timing is derated by 10% and every figure
that rests on it is an estimate.

Clocks, resets and test
=======================

The core domain runs on ``clk`` (1.176 ns) and the fabric domain on ``hclk``
(2.5 ns). The only crossing is ``cdc_handshake``, a four-phase handshake with
``sync_2ff`` in both directions. The fabric half raises its request only
while the synchronized acknowledge is low, and its address, data and
direction registers have no reset and are loaded only for a new request. The
core half performs the access, latches read data into a holding register
without reset and raises the acknowledge. After a core reset it accepts a
request only once it has seen the request low. The core reset state is
synchronized into ``hclk`` for the ERROR rule.

``reset_sync`` is two plain flops on ``clk`` whose first input is ``rst_n``,
so both edges of the reset are synchronized. Every core flop that needs a
reset uses the synchronous reset ``rst``, because the ASAP7 scan flops have
no asynchronous reset. Pure datapath flops have no reset. ``hresetn`` is used
directly as a synchronous reset and timed with the AHB input budget, so that
the slave can take an address phase in the first cycle after release.

Reset lengths
-------------

The core reset must last until the fabric domain has seen it. Otherwise a
request pending at the reset waits for an acknowledge that the core half,
which waits to see the request low, never gives. Two successive ``hclk``
edges must sample ``rst`` high, one of which may go metastable, so ``rst``
must stay high for 2 x 2.5 = 5.0 ns, which is 5 ``clk`` cycles. ``rst``
follows ``rst_n`` through two flops and can lose one cycle when the falling
edge resolves late, so ``rst_n`` needs 6 cycles (7.1 ns). The minimum in
the interface specification, 16 cycles, still covers this floor at the
longest ``hclk`` period that it allows, 6 ``clk`` periods, where ``rst_n``
needs 2 x 6 + 1 = 13 cycles.

The fabric reset must outlast the access that the core half may still be
performing. At the release the fabric's synchronized acknowledge reads low
from reset, so the core's acknowledge must already be low. In ``clk`` cycles
from the reset edge:

==================================================  ======
Step                                                Cycles
==================================================  ======
request seen through the synchronizer               3
longest access, a hypothesis RAM read-modify-write  6
acknowledge raised                                  1
request low seen through the synchronizer           3
acknowledge cleared                                 1
total (16.5 ns)                                     14
==================================================  ======

Rounded up to whole ``hclk`` cycles this is 7 (17.5 ns), and it is also 7 at
the shortest ``hclk`` period that the interface specification allows, 2
``clk`` periods. The minimum there adds one cycle of margin.

Clock gating and scan
---------------------

Clock gates stop every lane, ``fdivsqrt``, each register-file entry (enabled
by any write to it) and each bank interface when idle. The modes are ``func``
and ``shift``. In ``shift`` both clocks run at 100 MHz, ``scan_en`` and
``test_mode`` are 1, clock gates are open through their test enable and
``test_mode`` bypasses the reset synchronizer. All flops but the reset
synchronizer are scanned in 8 chains that never mix clocks and never end on a
synchronizer's first stage, stitched by location after the first global
placement. The ASAP7 scan flop has only an inverted output, so the chains
invert.

Floorplan
=========

Outline
-------

The core area is ``A = (S + M) / 0.56`` for standard-cell area S and macro
area M, at an aspect of 1.3:1.

=================  ==============================  ===========
Item               Calculation                     Area (um2)
=================  ==============================  ===========
fakeram_256x64     16.72 x 42.0                    702.24
fakeram_256x128    16.72 x 84.0                    1,404.48
macros M           5 x 702.24 + 4 x 1,404.48       9,129
cells S            first estimate                  5,400
core A             14,529 / 0.56                   25,945
=================  ==============================  ===========

The width is ``sqrt(1.3 A)`` = 184 um and the height ``sqrt(A / 1.3)`` =
141 um. This is a first estimate, and the outline is fixed at RTL freeze from
the cell area of the scan netlist.

At RTL freeze (run r04) the scan netlist holds 6,329.6 um2 of cells, so
``A = 15,458.7 / 0.56 = 27,605 um2``. Rounded up to the site and row grid the
core is 189.486 x 145.8 um (1.30:1, 56.0%), and the die, with 1.08 um on each
side, is 191.65 x 147.96 um. The flow now takes this outline as given. The bank columns are 126 um tall, so with
at least 4 um of rows above and below them the height must reach 134 um. That
holds while S is at least 3,940 um2. Below that the columns set the height.

Macros and channels
-------------------

The eight correspondence banks stand in the west in four columns, each a point
bank above a bearing bank. Every fakeram pin is on one edge, on M4, so the
columns face each other in pairs with their pins across a shared channel, and
the backs of the two pairs abut. Each column brings 406 signal pins to its
channel (267 for the point bank, 139 for the bearing bank). A channel holds
the read-data capture flops and the address and write flops of two columns,
about 810 scan flops or 295 um2, and the 812 pins use well under the
2,625 M4 tracks of 126 um. Neither sets the width. The width comes from the
taps, because rows under 14 um beside a macro get no taps:

``channel = 14 um + 2 h = 16 um`` for a placement halo h of 1 um

The banks then take ``4 x 16.72 + 2 x 16 = 98.9 um`` of the width, which
leaves 85 um for the logic. A gap between macros narrower than 14 um is
closed by a placement blockage. The match-stream slice sits at the west edge
with its pins on M6 over the first column.

``regfile`` sits in the centre of the east part with the lanes on three sides
and ``fdivsqrt``, ``fcmp`` and the load port on the fourth. The region's
density is capped below the core average, because its read muxes and operand
buses are where the design will congest. The sequencer, SPRT, sampler and
``pose_emit`` sit east of the lanes with the result registers on the east
edge. ``u_hyp_store/u_hyp_ram`` stands at the north-east with its pins toward
the sequencer, and the AHB slave, crossing and ``cfg_regs`` form a strip along
the north edge.

===== ==== ==================================================
Edge  Pins Signals
===== ==== ==================================================
west  68   match stream
east  69   pose stream, ``irq``
north 97   clocks, resets, AHB
south 18   test
===== ==== ==================================================

Clocking
--------

The SRAM clock pins are taken from an earlier point of the tree than the flops
that drive them, so the macros' 50 ps input hold (the same at every corner,
from the typical view) is met at FF without delay cells on their 922 inputs.
At FF a scan flop driving a pin beside it gives 28.8 ps from clock to output,
27.4 ps with the 5% early derate. With L the lead and the flop branch derated
early:

``0.95 L + 27.4 >= 50 + 8``, so ``L >= 32.2 ps``

We set the lead to at least 35 ps at FF. A buffer of the tree is 1.79 times
slower at SS (24.4 against 43.7 ps for BUFx12 at 46 fF), so the same lead is
about 60 ps at SS.

Each SRAM clock pin has its own buffer, driven on a private wire from a driver
beside the root buffer, so it does not wait for the die-wide root net. After
routing the lead is 54 to 66 ps at FF and 98 to 114 ps at SS, more than the
minimum, and 10 SRAM inputs keep a hold buffer. The SRAM inputs then keep over 700 ps of setup slack at SS,
and read data gain the lead. The lead is set by script and read at FF, and
the run record counts the hold buffers left on SRAM inputs.

Power grid
----------

The grid has M1 and M2 followpin rails, M5 straps that also reach the SRAMs'
M4 supply pins, stacked vias from M5 to M8, and an M8 and M9 mesh whose M9
straps are the block's supply pins. Signals stay on M1 to M7.

The budget is 3% of 0.7 V, so 21 mV per rail. The power estimate is 24 mW for
the SRAMs (4 x 2.0 + 4 x 3.5 + 2.0) and a first estimate of 15 mW for the
standard cells, 39 mW in all or 56 mA per rail. The cell figure assumes about
10,000 flops, whose clock pins and tree switch 12 pF every cycle (5 mW), and
40,000 other cells of 1.5 fF at 0.3 transitions per cycle (3.8 mW). Flop
internal power and leakage take the total to 15 mW. Transition densities of this kind are
the early activities described in Probabilistic Power Analysis (section
Transition density signal model), and the workload run replaces them.

The average current density is 2.1 uA/um2. Over a bearing bank it is
4.1 uA/um2, so we size the grid for 4.5 uA/um2 everywhere. Sheet resistances
are those of the extraction rules, M1 at 1.27, M2 at 0.83 and M5 at
0.46 ohm/sq, with 0.4 ohm/sq taken for M8 and M9. A strap of pitch p and sheet
resistance R_s over width w, fed at both ends over a span L, drops
``J p (R_s / w) L**2 / 8``.

=====================  ============================  ========
Level                  Geometry                      Drop, mV
=====================  ============================  ========
followpin rails        M1 and M2, fed every 5.4 um   0.1
V2 to V4               one stack per rail crossing   0.3
M5 straps              0.12 um wide, 5.4 um pitch    4.7
V5 to V7               12 cuts a level, 0.49 mA      1.1
M8 straps              1.0 um wide, 20 um pitch      4.1
V8                     arrays at each crossing       0.3
M9 straps              2.0 um wide, 30 um pitch      0
total                                                10.6
=====================  ============================  ========

The M8 pitch is set by the M5 straps. For 6 mV on M5 it may reach 22.6 um,
and we take 20 um. M9 counts as zero because the SoC grid lands on the pins
along their length. If it landed only every 50 um, M9 would add 8.4 mV, still
inside the budget. The total of 1.5% is an estimate that leaves half the
budget for local peaks above the design density and for the simple strip
model. The early IR run on the placed design checks it.

The built grid differs from this first sizing in two places, each for a cause
that a run showed:

- The early IR run found 3.6% beside the SRAM columns, where the M5 straps
  carry the macros' current as well, so the M5 strap pitch is halved.
- Stacks of 20 cut rows from M5 to M8 left M6 pads 1.54 um wide, which breaks
  the M6 width rule, so each stack is limited to 8 rows (0.60 um pads).

The M8 and M9 straps are 1.6 um wide at a 20 um pitch, in VDD and VSS pairs.
The early estimate on the placed design, read against the nominal 0.70 V, is
then 2.26% on VDD and 1.93% on VSS (run r19), and the sign-off run reads the
drop at the workload's power.

Compact derivative
==================

Release 2.0 is the 1.1 function laid out again in a die about 20% smaller, for
die cost. It departs on purpose from the 56% starting utilization that the
specification sets for this macro: 1.1 stays the macro at the specification's
outline, and 2.0 is a derivative with its own locked limits (the 1.0 limits
with ``hresetn`` in the AHB budget and a die of at most 23,000 um2). The RTL,
bench, ports, pin order, edges and every timing target are those of 1.1. The
1.0 flow scripts stay as they are, and the derivative has its own floorplan,
macro, pin, region, placement, clock-tree and repair scripts under
``flow/compact``. The routing and finishing stages are the 1.0 scripts. Release
2.1 keeps the outline, pins and netlist of 2.0 and replaces its clock tree,
which was the 1.0 script, and its register-file region.

Outline
-------

The scan netlist of the 1.1 RTL holds S = 6,341.5 um2 of cells (each flop at
its scan twin's area) and the SRAMs M = 9,129.1 um2.

=================  ===================================  ===========
Item               Calculation                          Value
=================  ===================================  ===========
core area          (6,341.5 + 9,129.1) / 0.70           22,100.9 um2
width, height      sqrt(1.3 A), sqrt(A / 1.3)           169.50, 130.39 um
on the grid        3,139 sites of 0.054, 483 rows       169.506 x 130.41 um
utilization        15,470.6 / 22,105.3                  69.99%
aspect             169.506 / 130.41                     1.300
die                171.666 x 132.57 (1.08 um margin)    22,757.8 um2
=================  ===================================  ===========

The die is 242 um2 under the 23,000 um2 goal, which is about 1% of S. The
floorplan script measures S again and stops if the starting utilization no
longer rounds to 70% or the aspect leaves 1.25 to 1.35.

Macros and channels
-------------------

A column of point bank over bearing bank is 126 um tall and still fits the
130.4 um core, so the eight banks keep the four columns of 1.0 on the south
edge, with the same channels of 15.12 um between facing columns and the same
pin edges. The bank block is 97.2 um wide, and 4.29 um of rows remain above it.
Those rows run the full width of the core, so they get taps at the tap distance
like any row, and they hold cells (about 60% at placement). The hypothesis RAM
stays at the north-east corner with its pins toward the sequencer. The east
region, from the banks to the east edge, is 72.3 um wide.

Area budget
-----------

The budget comes from the floorplan of the 1.1 netlist (``make
compact-unit-area``). Synthesis names only the registers and the register
file's cells, so each other gate is counted with the unit that most of its
loads belong to.

=========================================  ===========  ==================  ==============
Unit                                       Cells, um2   Region              Region, um2
=========================================  ===========  ==================  ==============
``regfile``                                1,321        register-file box   2,266
three ``fma_lane``                         1,902        east region
``sequencer``                              814          east region
``fdivsqrt``, ``fcmp``                     420          east region
``hyp_store``, ``pose_emit``, ``sprt``     264          east region
``ahb_slave``, ``cdc_handshake``,          397          fabric strip        735
``cfg_regs``
``prosac_sampler``                         343          east channel
``corr_store`` (bank flops, load port)     763          channels, east
``match_ingest``                           116          west channel
total                                      6,341
=========================================  ===========  ==================  ==============

The east region holds 8,719 um2 of rows beside the hypothesis RAM, and the
two channels 1,974 um2 each. With the sampler in the east channel and the
fabric strip along the north edge, the east region takes about 5,400 um2 of
cells at placement, 62%, and the channels the rest. The placement density is
set to 0.70, the starting utilization, so that the east region can reach its
share without pushing lane or sequencer cells over the bank column. The
register-file box holds the whole register file, flops, read muxes, write logic
and entry clock gates (1,245.5 um2 on the floorplan), at a fill of 55%:
``sqrt(1,245.5 / 0.55)`` = 47.6 um on a side, at the centre of the east region,
so that the lanes, ``fdivsqrt``, ``fcmp`` and the load port gather around it as
in 1.0, the load port on the west side toward the channels. The placer's cap
over the box is 65%, which leaves room for the clock tree and repair buffers.
In 2.0 the box held only the flops, sized from their area with the 1.0 logic
factor of 3.5 and a cap of 55%; the read muxes then went out to the lanes, the
box read 10 to 40% on the density map, and the rows south of it and beside the
bank column were packed to 100%. The operand buses are left to the router on
M2 to M7. Only M6 (and M5 and M7 across it) passes over a bank column, because
the macros block M1 to M4, so every net between the channels and the east
region crosses on those layers.

The region plan was judged at placement and global route:

- With the fabric units in the north of the east channel, 1,643 nets crossed
  the east bank column at placement, 868 of them from the fabric units, against
  1,539 tracks across it, and global routing failed with 15% of the die over
  capacity. The fabric units then moved to the strip along the north edge of
  the east region, and the sampler, with 309 nets to other units, took their
  place. 774 nets cross the column now, and global routing leaves no edge over
  its full capacity.
- Holding each bank's flops in the channel that its pins face, as in 1.0, sent
  3,550 nets across the east column, because the load port's logic stays in
  the east. Left to the placer, the flops of banks 0 and 1 join those of banks 2
  and 3 in the east channel, next to the load port, and the west channel holds
  the stream slice. The SRAM read paths keep over 700 ps of slack, so the
  longer wire from the west banks costs nothing.

Clocking and hold
-----------------

The 1.0 rule for the SRAM clock lead derated only the flop's branch. With the
SRAM's own branch D derated late and the flop's branch ``D + L`` early, hold at
an SRAM input needs

``0.95 (D + L) + 27.4 >= 1.05 D + 58``, so ``L >= (0.10 D + 30.6) / 0.95``

for each macro, against the earliest of its own input flops rather than the
mean of the registers. D from the clock port is 85 to 121 ps at FF in this
layout, which gives floors of 41 to 45 ps. ``make compact-sram-hold`` reads D,
L, the floor and the hold slack of each macro's inputs at FF on the tree
stage's database, with and without the hold repair buffers in front of the
SRAM inputs, and on the routed layout with the sign-off extraction.

Release 2.0 built its tree with the 1.0 script. Its register skew of ``clk``
was 70 ps at SS, against 30 ps in 1.1, and the trace of run r19 names the
cause: the detailed placer keeps every cell outside a region's group out of
the region's box, so the register file's 32 entry gates and the gated tree
buffers under them stood on the edges of the box, up to 28 um from their
registers, and the latest entries came 50 ps after the register mean. A second
cause was a leaf across the east bank column, which the repair stage split
after routing; its far sinks came one buffer later. The worst setup paths lost
to a longer data path (a high-fanout net rebuffered in the lane's sticky
logic), not to skew, since launch and capture share the lane's gated tree down
to one level above the registers.

The derivative's own tree (``flow/compact/cts.tcl``) is built to these targets,
each read by the project's own reports at SS on the sign-off extraction:

=======================================  ===================================
Target                                   Value
=======================================  ===================================
``clk`` register skew at SS              at most 35 ps
``clk`` setup at SS                      at least +50 ps
hold at FF, 8 ps uncertainty             at least 0
each SRAM's lead at FF                   at or over its floor, at the tree
                                         stage and routed
hold buffers                             fewer than 2.0's, counted by stage
=======================================  ===================================

- The placement regions are removed once the global placement has used them,
  so that clock, hold and repair buffers stand beside their loads.
- Each clock gate moves to the centre of the registers it clocks before the
  tree is built.
- The result registers of the pose stream and ``irq`` move beside their pins
  on the east edge, where the plan puts them, with the inverters between them
  and their ports. With the register file's read muxes held in its box they
  had followed their data to the box's corner. A region at the edge instead
  changed the first placement, on which the chains are stitched, and added
  about 400 scan links under the hold margin. Since the chains were stitched
  before the move, the repair stage after routing puts a buffer beside each
  register on its scan link, so that the link's wire along the edge does not
  load the output.
- A leaf spans at most 16 um, under the width of a bank column with its halos
  (17.8 um), so no leaf wire crosses a macro, and the builder's skew limit is
  30 ps. A span of 24 um took a fifth fewer clock buffers, but left one bank
  flop on a leaf of its own 92 um from its parent buffer, which read 40 ps of
  register skew at SS, and left the SRAMs about 10 ps less lead.
- Each SRAM has a driver and a buffer of its own. The driver stands beside
  the clock port, where the clock enters, and the buffer in the row beside the
  clock pin, on the side that the pin faces. In 2.0 the buffers of banks 0
  and 1's bearing banks were legalized 37 to 49 um away, because the west
  channel was the stream slice's region, and bank 0's lead fell under its
  floor. Drivers beside the tree's root buffer gave the bearing banks 7 to
  10 ps less lead, and a repeater in the middle of a trunk cost more than the
  wire it split. The script reads each macro's lead and floor at FF as the
  SRAM input report does, and stops if a lead is under its floor.
- Setup is repaired to a margin of 60 ps at the tree stage, for +50 ps at
  sign-off. In 2.0 the tree stage's estimate of the worst ``clk`` slack was
  within 0.2 ps of sign-off's.
- Hold is repaired only at the ends under the margin, at the tree stage and
  after routing. Padding the ends that met the margin narrowly put in about a
  thousand buffers on scan links for nine ends on the routed database.
- After routing the repair stage lowers the data inputs' minimum delay by
  8 ps for its hold repair, because sign-off takes a port reference register
  that stood 5.6 ps earlier at FF than the layout tool's.

The flow repairs hold to a margin of 10 ps (the 1.0 setting). The worst hold
paths of 1.1 are scan links from QN to SI at +8 to +10 ps at FF. The margin
covers the difference between the flow's parasitics and sign-off's extraction,
which was under 2 ps on 1.0, and leaves the 4 to 6 ps by which hold inside a
block read worse under flat timing at a top level.

Power grid and scan
-------------------

The grid is the 1.0 grid. The same power in 80% of the core raises the average
current density by 1.25, so the strap model above gives 10.6 x 1.25 = 13.3 mV,
or 1.9%, before the run. The early IR run on the placed 2.0 read 4.18% on VDD,
against the slow corner's 0.63 V and with probabilistic activities, which run
r19 traced to two causes. The 3% budget is 21 mV of the nominal 0.70 V, at
which sign-off reads the drop, and the propagated transition density in the
lanes' adder trees was about seven times the workload's. The workload run of
the same netlist exists for the derivative, so its early estimate now takes
those activities: 1.29% on VDD and 1.45% on VSS for 2.1 (2.41% and 2.26% with
the probabilistic activities), against sign-off's 1.14% on VDD and 1.27% on
VSS for 2.0. The eight chains are stitched by location after the first
placement, as in 1.0, and come out at 947 to 949 flops on ``clk`` and 100 on
``hclk``.

Speed grade 3.0: 1 GHz
======================

Release 3.0 is the 1.1 function, bench and cycle counts at 1 GHz on ``clk``,
in the outline and pins of 1.1, so that a faster SoC bin can take the same
footprint. Its level is ``p3p_ransac_1ghz`` with its own locked limits: ``clk``
at 1.000 ns with the same uncertainties, ``hclk`` and the shift mode as
before, and every port budget as the specification gives it. The core side of
each interface therefore loses 176 ps. The SRAM power figures of the IR-drop
limit are the specification's scaled with frequency, 2.36 and 4.12 mW. The
constraints of the grade (``constraints/ghz``) derive every figure that came
from 1.176 ns again at 1.000 ns: the bound on ``rst_n`` and on the crossings
is one core period, and the scan ports get half of one (500 ps).

The netlist is the 1.1 RTL synthesized again for 1.000 ns with LVT cells
alone. SLVT is placed in the layout only, by a script that ranks the cells of
failing paths by slack (``flow/ghz/slvt.tcl``). The floorplan is the 1.0
script, run in the grade's folder, so the die, core, macros, pins and grid are
those of 1.1. The later stages are the grade's own under ``flow/ghz``, because
they read both cell flavours and must keep every repair step to LVT.

Trace of 1.1 at 1 GHz
---------------------

Before any layout of the grade the routed 1.1 database was timed, unchanged,
at the grade's constraints (run r22: sign-off timing, and ``make ghz-trace``
on its extraction). Sign-off read ``clk`` setup at -109.1 ps at SS, 814 of
14,425 ends failing and 33.2 ns of TNS. Hold at FF stayed at +8.4 ps and the
register skew at 30.6 ps, since neither depends on the period.

==========================  =====  ========  =====  =========  ======
Group (project's trace)     Ends   WNS, ps   Depth  Delay, ps  Wire
==========================  =====  ========  =====  =========  ======
FMA lanes                   637    -112.0    26     1,055.8    0.5%
sampler multiply-high       39     -94.8     22     1,013.9    1.2%
SPRT loop                   2      -76.4     24     1,016.7    1.4%
divider                     72     -71.6     28     1,002.1    1.1%
compare unit                1      -70.2     26     1,005.5    1.1%
match slice                 15     -44.8     12     414.2      7.8%
register-file enables       6      -19.3     17     848.4      3.4%
register-file reads         5      -11.9     13     938.2      5.9%
others                      56     -75.1     26     988.1      0.5%
==========================  =====  ========  =====  =========  ======

Every group is bound by its cells, with under 8% of the delay in wire. The
fan-in cones of the 833 failing ends hold 18,008 of the 47,753 placed cells,
1,295 over the 35% cap of 16,713, so SLVT cannot be spread over whole cones.
The cells on failing paths are 9,498 (19.9%): 7,029 in the lanes, 1,095 in
the sampler, 476 in the divider, 431 in the compare unit, 128 in the SPRT
unit, 112 in the register file and 227 elsewhere. That is the most that a
swap by slack can touch, and it fits under the cap with 7,215 cells to spare.
The match inputs fail by 44.8 ps and every other port group meets (pose
outputs +125.4 ps, AHB +883.8 ps). Four of the nine SRAMs lead their input
flops by less than the floor below, the hypothesis RAM by 26.7 ps against
43.1 ps, and 1.1 holds them with hold buffers (+15.4 ps worst at FF).

Budgets
-------

- Synthesis first. The failing paths are deep and short of wire, so the
  netlist is synthesized again for 1.000 ns in LVT before any SLVT is spent.
  Synthesis reports the cell count, and the placement again.
- SLVT by slack, at most 35% of cells by the project's own count. The swap
  stops at 34%, and at 22% at placement, where the clocks are still ideal. A
  path gets its slowest cells swapped until 13% of their delay covers its miss
  (an SLVT twin is about 15% faster, NAND2xp5 7.6 against 9.0 ps). Clock cells
  and the flops that drive SRAM inputs stay LVT. The scan map holds the SLVT
  scan masters, so a swapped flop stays on its chain.
- Setup repair to a margin of 10 ps at the tree stage and on global routes,
  since the layout tool's timer read 3 to 5 ps under sign-off. 2.1's 60 ps
  margin would ask 172 ps of the worst lane path of 1.1. Every repair step
  keeps to LVT, with the swapped cells held.
- Hold repair to 10 ps at FF, only at the ends that miss, at the tree stage,
  on global routes and on the routed database, with the inputs' minimum delay
  lowered by 8 ps in the last round as in 2.1. Hold buffers are counted by
  stage against 1.1.
- SRAM leads at FF at or over ``(0.10 D + 30.6) / 0.95`` for each macro, at
  the tree stage and routed. The floor assumes an LVT input flop, which is why
  those flops keep LVT. The tree script stops if a lead is under its floor.
- Register file: every read and write path and every entry clock-gate enable
  meets at SS with no exception. In 1.1 at 1 GHz the reads miss by 11.9 ps and
  the enables by 19.3 ps, and the register-file report lists both. The swap
  may take an entry gate to its SLVT twin, whose enable setup is 7 ps
  shorter, where the gate's enable is the failing end.
- Clock: register skew of ``clk`` at most 30 ps at SS, from 2.1's tree (gates
  at their registers, leaves within 16 um, a driver and a buffer for each
  SRAM, the result registers beside their pins), with a builder limit of 25 ps.
- Power with the workload's activity at most 68 mW (66 mW planned: about
  54 mW of SRAM view power scaled to 1 GHz, 11.8 mW of other dynamic power and
  0.2 mW of SLVT leakage), with the SLVT leakage stated apart. Static drop at
  most 3% per rail, about 1.3% expected with the scaled SRAM power.

Spare cells: release 3.1
========================

Release 3.1 is the production base of the 1 GHz grade: 3.0's netlist, outline,
pins, function and bench, with clusters of spare cells in its base layers, so
that a later functional fix can be made in metal alone and signed off as such
(``[frozen]`` keeping ``base_layers``). The level stays ``p3p_ransac_1ghz``
under its locked limits. 3.0 is superseded as 2.0 was. It stays buildable from
its release commit, and its final DEF digest stays in the digest table.

Mix
---

The fixes a metal change is likely to need lie in control: the register block
and its crossing, the AHB slave, job control in the sequencer, the pose
emitter and ``irq``, the ingest and the bank write control. They need a few
gates, a register bit or two and a read-mux leg, so one cluster holds:

============  =====  =========================================================
Cell          Count  Use
============  =====  =========================================================
SDFHx1        2      register bits, stitched and clocked like every flop
AO22x1        1      enable mux in front of a spare flop, or a read-mux leg
AOI22x1       1      inverting mux or read-mux leg
OAI22x1       1      inverting and-or term
NAND2x1       2      decode terms, or inverters for the flops' ``QN``
NOR2x1        2      synchronous reset, decode terms
XOR2x1        1      parity or compare bit
INVx2         2      enable and output polarity
BUFx2         1      a longer connection
TIELOx1       2      ``spare_NN_low0`` (14 inputs) and ``spare_NN_low1`` (13)
============  =====  =========================================================

Two register bits with enable and synchronous reset can be built from one
cluster: each bit takes a flop, a mux (AO22 or AOI22), a NOR2 with the reset,
and an inverter on ``QN``, for which the NAND2s stand in when the two INVx2
are used. The 15 cells take 1.954 um2. The spare flop is the scan map's twin
of DFFHQNx1, as the scan swap makes every functional flop. No xp size is used:
they are on the design's dont-use list, and a NOR2xp33 driving 20 um is 49 ps
slower than driving one input, against 17 ps for a NOR2x1.

Cost of a spare gate
--------------------

At SS, with a 30 ps input slew and one NAND2x1 input as the load, 20 um of
M2/M3 adds 3.38 fF (``make ghz-spare-cost``, from the Liberty and the
platform's layer capacitance):

================  ============  =====================
Cell              One input     With 20 um connection
================  ============  =====================
INVx2             11.1 ps       22.2 ps
NAND2x1           20.6 ps       38.6 ps
NOR2x1            17.0 ps       33.7 ps
AOI22x1           20.9 ps       38.0 ps
OAI22x1           21.2 ps       38.2 ps
AO22x1            35.6 ps       51.2 ps
XOR2x1            31.9 ps       43.4 ps
BUFx2             27.0 ps       35.2 ps
================  ============  =====================

The wire's own delay is under 2 ps, and the 20 um at the gate's input adds a
few ps at the driver it taps. An inserted gate therefore costs about 35 to
40 ps at SS, so a metal fix closes only on a path with that much slack per
gate. The control paths of 3.0 have it. The lanes, the divider, the sampler's
multiply-high, the SPRT loop, the compare unit, the register file's reads and
entry enables and the match slice do not: they met 1 GHz with SLVT or repair
and keep well under 150 ps. They are not metal-fixable at 1 GHz, and they get
sparse clusters only.

Count and places
----------------

The spare stage (``flow/ghz/spares.tcl``) runs on the timing-driven global
placement, where the cells stand near their final places, and the scan stitch
follows it. It finds by query the rows, the SRAMs with their 0.54 um row
halo, the register file's box (the floorplan's ``regfile`` region) and the
placed cells, and works on tiles of 16 rows (4.32 um):

- The free area of a tile is its row area outside the halos and the register
  file's box, 15,589.7 um2 in all.
- Flops carry their unit in their names. A logic cell belongs to the unit of
  the registers it feeds, found by running labels back from the flops and
  macros through the nets (18 passes). The few cells that feed only ports take
  the label of their drivers.
- A tile where control logic takes at least a quarter of the cell area asks
  one cluster per 280 um2 of free area (16.7 um apart), any other tile one per
  900 um2. That gives 39 clusters: 29.5 from the control units (9.9 from the
  ingest and bank control, 5.8 from the sequencer, 3.3 from the sampler) and
  9.8 from the lanes, divider and register file.
- The clusters are spread by k-means over the tiles weighted by what each
  asks. A control cell or signal pin still more than 18 um from every cluster
  then gets one: of the free tiles within 18 um of the farthest, the one that
  brings the most cells within reach. The pins stand for the port buffers and
  the result registers, which go beside them later. The channels between the
  bank columns are 15 um wide and 126 um tall, and their cells sit at the
  edges, which takes 20 more, so the stage places 59 clusters, 885 cells and
  115.3 um2 (0.42 points of the core). The pins over the west bank column
  are out of reach of any free tile and are only reported. The spare check
  then holds every control cell to 20 um of a full cluster, with the cells
  moved. The cells of the clock tree and of the scan network (repeaters whose
  outputs reach only scan enables, scan inputs and scan outputs) belong to no
  unit and are not counted.
- Each cell goes to the free sites nearest its cluster's point, in its row's
  orientation, and is fixed. The timing-driven placement and the legalizer
  place the design's cells around them.

Ties, clocks and chains
-----------------------

- Each TIELOx1 drives at most 14 inputs. The gates' outputs are left open, so
  a fix cuts an input from its tie net and connects it, and leaves the base
  layers and the fill in place.
- Gates, ties and tie nets carry a dont-touch mark, so every repair and
  buffer-removal step passes them, and the SLVT swap skips the spare prefix.
  The spare flops carry no mark, because it keeps the tree builder from
  connecting them.
- A spare flop is clocked from the port's net of ``clk``, an ungated sink that
  the tree builder balances with every other register. A cluster takes
  ``hclk`` instead where most flops within 10 um of its point are on ``hclk``,
  and the cluster nearest the centre of the ``hclk`` flops takes it in any
  case, so that a fix in the AHB slave finds a register on its clock. A used spare then
  captures within the register skew, like the flop it stands in for.
- Spare flops are stitched into the chains by location like every flop, and
  their links get hold repair at the neighbours' scan inputs like any link. An
  unused flop holds ``D`` low.
- The SRAM branches start at the port, so a tree that the builder makes
  shallower with the spare flops among its sinks moves every lead down. The
  tree stage puts a buffer between the port and the register tree's root
  while a lead is under its floor at FF. The buffer delays every register
  alike and leaves the skew as it is, but each picosecond of lead is taken
  from the hold of the registers that capture the SRAMs' read data, so no
  buffer goes in while every lead meets its floor.

Names and sign-off
------------------

Every spare instance is ``spare_NN_<kind><i>`` (``spare_07_nand1``), its tie
nets ``spare_NN_low0`` and ``spare_NN_low1``. The database keeps each
cluster's unit, point and clock as a block property named ``spare_NN``.
Sign-off's structure entries name the prefix ``spare_*`` alone, each with its
reason. The spare map (cluster, place, cells by kind, tie nets, clock net,
scan position) is written from the routed database as a hand-off view and
checked against the final DEF.

Targets of 3.1
--------------

- 3.0's timing, power and boundary targets, each measured again against 3.0:
  ``clk`` setup at SS at least 0 ps and hold at FF at least 0 ps in both
  modes, ``hclk`` and every port budget as locked, register skew at most 30 ps
  with the spare flops counted as sinks, every SRAM lead at or over its floor
  at the tree stage and routed, power at the workload at most 68 mW and static
  drop at most 3% per rail.
- SLVT at most 35% by the project's own count, and no SLVT spare.
- Spares: 45 to 60 clusters, every control cell within 20 um of a full
  cluster, starting utilization at most 0.5 points over 3.0's 56.11%.
- The abstract equal to the 1.1 table, and the Liberty at SS and FF against
  3.0's port by port, each move over 10 ps explained.
- Every bench figure equal to 3.0's, since the RTL and the design description
  are 3.0's.

Metal-only change: release 3.2
==============================

Release 3.2 adds the interrupt mask, CTRL bit 2 (IRQ_MASK), to the 1 GHz grade
in metal alone. It is drawn on 3.1's routed and filled database from 3.1's
spare cells, and shares 3.1's base layers and M1, so its first changed mask is
V1. The level is ``p3p_ransac_1ghz_eco`` under the grade's locked limits, with
a ``[frozen]`` table against 3.1's final DEF and its own goals. 3.1 stays the
base-layer release and builds byte for byte as released.

Function
--------

The interface specification gives the bit. After every ``clk`` edge ``irq``
equals IRQ bit 0 AND NOT IRQ_MASK, both as they stand after that edge, so the
port register is loaded from the next values of both. A mask taken from its
present value would let a completion at the edge of a mask-setting write
raise ``irq`` for one cycle while CTRL reads the mask as 1. IRQ bit 0, its read
and clear, and the ingest's HOLD wait are 3.1's. CTRL writes with bit 2 at 0
behave as in 3.1, so the workload's cycle figures stay 3.1's.

The 3.2 RTL, model, bench and unit-bench changes are patches in
``eco/irq_mask``, applied after the 1.1 patches to a copy. In the RTL the mask
register ``irq_mask`` sits in ``cfg_regs`` beside ``hold``, and its next value
leaves the block as ``irq_mask_next``. The port register ``irq_port`` sits in
``pose_emit`` beside the pending flag ``irq``.

Logic from the spares
---------------------

The 3.1 netlist already holds every term the mask needs, so the change joins
existing nets to spare gates and builds no decode of its own:

- ``hold``'s next value is ``AO32(sel, wdata[0], not reset, hold, not sel)``
  where ``sel`` is a CTRL write or the core reset. Its two select nets serve the
  mask's mux as they are.
- CTRL's address decode is the AND of two existing terms (address bits 0 to
  3 and 8 to 11 zero, bits 4 to 7 zero), and ``acc_rdata[2]`` is loaded
  through an OA33 whose second leg is the inverted read value of bit 2.
- The pending flag's D net is its next value, reset included, since the scan
  flop has no enable or reset pin. It runs from a buffer at (189.4, 91.5) um
  to the flag at (189.1, 9.5) um, beside the ``irq`` pin.
- ``irq`` is driven by the port buffer ``output3864``, which takes the flag's
  true value from an inverter on its ``QN``. The inverter also feeds the IRQ
  read and the ingest.

The change table (``eco/irq_mask/change.tsv``) names each spare by its function
and the instance it goes near. Both spare flops store their value true, so
their ``QN`` is the inverse:

==============  ======  ==========================================  ===========================
Function        Spare   Inputs                                      Output
==============  ======  ==========================================  ===========================
mask data       NOR2    ``wdata[2]`` inverted, core reset           ``wdata[2]`` and not reset
mask            flop    mask next                                   mask inverted (``QN``)
mask value      INV     mask inverted                               mask
mask next       AO22    ``sel``, mask data, ``sel`` inverted, mask  mask next
CTRL decode     NAND2   the two address terms                       not CTRL
read keep       OAI22   read leg of bit 2 (twice), not CTRL,        inverted leg
                        mask inverted
read leg        INV     inverted leg                                new leg, into the OA33
mask east       BUF     mask next                                   mask next at the east edge
flag next       INV     the flag's D net                            flag next inverted
port next       NOR2    flag next inverted, mask east               flag next AND NOT mask next
port register   flop    port next                                   ``irq`` inverted (``QN``)
port out        INV     ``irq`` inverted                            ``irq``, into the port buffer
==============  ======  ==========================================  ===========================

The first eight come from the cluster next to ``hold`` (10, 3.3 um), the last
four from the one next to the flag (54, 3.0 um). That is 10 gates and 2 flops,
four gates more than the review's count of six, because the read leg needs
its own decode, the spare flops have no true output and the mask's next
value takes a buffer to the east edge. The mask's next value crosses
from the register block to the east edge once, through the cluster's buffer
(about 190 um). That connection has over 300 ps of slack, so no second buffer
goes in. Hold on the new paths needs no buffer: the ends that the change
touches keep at least +21.4 ps at FF (run r30).

Trace of 3.1
------------

``make mask-trace`` times the ends that the change touches on 3.1's routed
database with sign-off's extraction, one corner a run, lists the clusters
nearest each anchor and counts M1 wiring on every net to be cut or joined:

==============================================  ==========  ==========
End (3.1)                                       SS setup    FF hold
==============================================  ==========  ==========
``u_pose_emit.irq`` D, from ``pose_tready``     +153.9 ps   +85.7 ps
``irq`` output                                  +362.4 ps   +23.8 ps
``u_cfg_regs.acc_rdata[2]`` D                   +416.7 ps   +32.2 ps
``u_cfg_regs.hold`` D (CTRL write)              +426.1 ps   +35.9 ps
==============================================  ==========  ==========

The port register's D path gains one inverter, one NOR2 and a short
connection (about 40 ps at SS), so it keeps about 110 ps (run r30 measured
+118.8 ps). No net of 3.1 carries an M1 wire: every signal reaches its pins
by a VIA12 from M2, so no spare is passed over for M1.

Drawing the change
------------------

The change stage (``flow/ghz_eco/change.tcl``) reads the table, takes each
spare from the spare map by query, checks the tie nets of every candidate
cluster for M1 wiring, cuts the used inputs from their ties, joins them, moves
the two loads (``acc_rdata[2]``'s OA33 pin and the port buffer's input) and
routes globally only the nets whose pins changed: 14 nets of 3.1 and 10 new
ones. The route stage draws those 24 nets. The router would otherwise move a
3.1 wire to make way for a new one (it moved one net beside cluster 10 in the
first run), so every other net's wiring is marked fixed while it routes.
Cells, places, fill, the clock tree and the scan chains are not touched, so
the scan definition is 3.1's.

A new VIA12 draws an 18 by 22 nm M1 enclosure, which sign-off's frozen check
counts as an M1 change. The enclosure lies inside the cell's M1 pin, and the
layer-by-layer GDS comparison (``make mask-gds-compare``) shows the M1 mask
unchanged as merged geometry. The configuration lists the 24 nets of the
change under ``except`` with that reason.

Equivalence
-----------

- Sign-off's ``equiv`` compares the routed netlist with the 3.2 RTL
  synthesized again with the grade's script (``make mask-synth``), and its
  ``rtl`` check with the 3.2 RTL itself.
- ``make mask-equiv`` proves the routed netlist equal to the 3.2 RTL with the
  project's own checker. A register map (``eco/irq_mask/registers.tsv``)
  renames the two used spares to the registers they stand for in a copy of
  the netlist. Both store their value true, so the map inverts nothing.

Targets of 3.2
--------------

- ``clk`` setup at SS at least 0 ps and hold at FF at least 0 ps in every
  mode, ``hclk`` and every port budget as locked, the pose stream and
  ``irq`` included.
- Cells added, removed, moved and resized 0; nets rerouted at most 24; the
  base layers, clock tree, ports, pins, pin order, outline, M1, V7, M8, V8 and
  M9 as in 3.1.
- Every register-file path met with no exception; power at the workload at
  most 68 mW; static drop at most 3% per rail; SLVT at most 35%; workload
  cycle figures equal to 3.1's.
- Every untouched end whose slack moves by more than 5 ps against 3.1 traced
  to the new wire beside it; the Liberty against 3.1's with every move over
  5 ps explained; the abstract equal to the 1.1 table.
- Scan shift through every chain with 3.1's lengths and order; no control
  output unknown after reset in the four-state simulation, ``irq`` included.

Release 3.3
===========

Release 3.3 is the 1 GHz grade laid out again from RTL with three mends, as a
new base-layer release. A tuser beat that ends a frame and is kept as a
one-beat frame no longer lets ``match_tready`` rise before that frame's
packet. A write of 1 to IRQ applied at the edge of a completion no longer
clears it. The solve scales its eigenvectors, as described above, and no
longer gives NaN candidates for exact, well-conditioned triples away from a
double root.

The patches are in ``eco/fixes_3_3`` and are applied after the 1.1 and 3.2
patches to a copy. ``match_ingest`` closes ``match_tready`` for a kept last
beat that is not consumed. ``pose_emit`` drops the registered clear in the
``packet_done`` cycle, which is the cycle after a completion edge, and the
``irq`` port register follows the same next value. Neither adds a flop. The
microcode package and its counts are the generator's output from the mended
model (``eco/fixes_3_3/ucode.patch``).

The layout runs the grade's stages of 3.1 on the new netlist. Timing repair
at the tree stage put buffers on control nets that cross the register-file
box, out of reach of every spare. The tree, routing and repair stages
therefore move each control cell that repair leaves beyond the placing reach
back within it (``flow/ghz/spare_reach.tcl``): a cell in the box goes to a
point just outside it within the span of its nets' pins, and a cell outside
moves toward its nearest cluster. A cluster is clocked as its unit's flops
are.

Targets of 3.3
--------------

- 3.1's timing, power, register-file, SLVT, scan and spare targets, each
  measured on the new layout, with the abstract equal to the 1.1 table.
- The bench's runs of 3.2 and the three new tests pass, and every bench
  figure equals 3.2's but the cycle counts of a job and of the workload,
  since the solve is 59 cycles longer.

Targets
=======

===================================  ==========================================
Target                               Value
===================================  ==========================================
core clock                           850 MHz at SS, 0.63 V, 100 C, 5% OCV
clock uncertainty                    35 ps setup on ``clk``, 75 ps on ``hclk``, 8 ps hold
hold corners                         FF and SS
port budgets, from the mean arrival  530 ps match stream, 470 ps pose stream and ``irq``, 1,250 ps AHB and ``hresetn``
threshold voltage                    LVT by default, SLVT on at most 35% of cells
routing                              signals M1 to M7, M8 and M9 for power
static IR drop                       3% per rail
throughput                           5 cycles per scored point with three lanes
===================================  ==========================================

Every register-file path meets timing with no exception. The routed design
also gets a short report of the register file's cell area, its worst
read-path slack and the share of that path's delay that is wire. No figure in
this specification comes from a run yet. The tools that run each step are
listed in tools/README.rst.
