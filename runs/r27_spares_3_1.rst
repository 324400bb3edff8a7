Release 3.1: spare cells in the 1 GHz grade (run r27)
=====================================================

Run r27 holds the three layout attempts of release 3.1 and the sign-off of the
last one. Each attempt was judged at placement and at the tree stage before it
was routed. The netlist, floorplan, constraints and bench are 3.0's. The plan
is in doc/plan.rst, section "Spare cells: release 3.1", and the review findings
S1 to S4 in doc/design_review.rst. All layout runs used 8 threads except the
copy of attempt C at 6 threads, whose placed and final DEFs equal the 8-thread
build byte for byte (``d7079d5b``).

Attempt A: spares on the first placement
----------------------------------------

The spare stage ran on the wire-length placement, before the scan stitch, with
the clusters spread by k-means over the free area (37 by area) and one more at
the free tile nearest any control cell beyond 17 um (22 more), 59 clusters.

The tree stage stopped on its own lead rule::

  sram clock lead: 42.2 ps at ff over a floor of 43.3 ps, D 105.2 ps, ... g_bank\[0\].u_bearing_bank.u_macro
  Error: cts.tcl, 214 1 SRAMs lead their input flops by less than the floor

With the spare flops among its sinks the builder chose a shallower tree than
3.0's: 5 levels and 675 buffers against 7 and 751, insertion 227.8 to
243.7 ps against 253.4 to 263.7 ps. The SRAM branches start at the port, so
every lead fell by 10 to 15 ps. Fix: the tree stage puts a buffer between the
port and the register tree's root while a lead is under its floor, which
delays every register alike. With a 10 ps margin one BUFx4 went in (smallest
lead +15.3 ps over its floor), but the tree stage then needed 1,422 hold
buffers against 3.0's 1,074, since the lead is taken from the hold of the
registers that capture the SRAMs' read data.

The spare check failed on reach: 21 control cells over 20 um at placement and
58 routed. The stage had not labelled the cells that feed the hypothesis RAM
(macros carried no unit), and the port buffers and result registers that the
tree stage puts beside the east pins did not exist yet.

Attempt B: labels through macros, pins as targets, 18 um
--------------------------------------------------------

Labels now run back from macros as well as flops, the cells that feed only
ports take their drivers' unit, every signal pin is a place to reach, and the
added cluster goes to the free tile, within reach of the farthest cell, that
brings the most cells within reach. At 17 um this took 64 clusters, over the
plan's 60, so the placing reach became 18 um: 38 clusters by area and 21 for
reach, 59 in all.

At placement three cells still lay over 20 um (21.7 um, a repair buffer of
the crossing and two cells beside the hypothesis RAM): the timing-driven
placement moved them after the spares went in. The tree was 7 levels again,
with the smallest lead +9.2 ps over its floor. With the 10 ps margin a root
buffer went in and the tree stage needed 2,170 hold buffers, so the margin was
set to 0: a buffer goes in only under the floor (841 hold buffers at the tree
stage). A whole sign-off of this layout passed every group up to the design
rule check, structure and equivalence among them, and was stopped there for
attempt C.

Attempt C: spares on the timing-driven placement
------------------------------------------------

The spare stage moved after the timing-driven global placement, where the
cells stand near their final places, and the scan stitch after it. The
cluster nearest the centre of the ``hclk`` flops is clocked by ``hclk`` in any
case, since in this placement no cluster had a majority of ``hclk`` flops near
it. 39 clusters by area and 20 for reach, 59 in all, 885 cells, 115.27 um2.

- Placement: every control cell within 18.31 um of a full cluster; no SLVT
  cell was needed (3.0: 12).
- Tree stage: 5 levels, smallest lead +1.8 ps over its floor (bank 0 bearing
  bank, 45.1 against 43.3 ps), no root buffer, 810 hold buffers.
- Routed: the spare check failed on two cells, 22.6 and 22.4 um from a
  cluster. Both are repeaters inside the register file's box, where the plan
  keeps spares out: ``rebuffer215`` on the scan-enable tree and
  ``rebuffer3999`` on the link from ``u_ahb_slave.hrdata[29]`` to
  ``scan_out[7]``. The check had given them units from the flops whose scan
  pins they feed. The check now leaves out repeaters whose outputs reach only
  scan enables, scan inputs and scan outputs, as it leaves out the clock tree
  (1,016 of them routed), and a script test holds a scan-link repeater that
  also feeds logic to the reach. Every control cell is then within 18.60 um.
- Sign-off (``make ghz-signoff GHZ_SIGNOFF_FLAGS=--record``): SIGNOFF PASS
  with 28 checks, record renewed. The views timing check then failed::

    ss     setup clk       0.0614      0.0668     -5.3      5.0 FAIL

  On the worst path (``g_lane[2]`` ``op_b[2]`` to ``s1_product_low[33]``)
  the layout tool's timer gave the B1 arc of ``_59637_`` (AO33x2) 66.7 ps at
  the slew and load at which sign-off gave 60.3 ps. OpenSTA on the same
  delivered netlist, parasitics and constraints gave 60.3 ps and a slack of
  68.3 ps, as sign-off did. The grade's views are now timed in OpenSTA
  (``STA_RUN``), and the check passes with every group within 0.0 ps of
  sign-off for ``clk``.

Equivalence and structure
-------------------------

No structure entry was needed: sign-off's structure check passed with the
spares in (7 of 7), so ``signoff/p3p_ransac_1ghz.toml`` has none for them.
Sign-off's equivalence passed (6 of 6, compared with ``scan_en`` = 0). The
project's own proof of the placed netlist (``make ghz-equiv``) is equivalent:
it reads the 118 spare flops as registers of the netlist (6,896 stores against
3.0's 6,778) and leaves them free, since registers are not paired one to one.
Their outputs drive only scan inputs, which ``scan_en`` = 0 takes out of every
cone, so they reach none of the 1,157 compare points and take no part in the
proof. The spare gates drive nothing.

3.1 against 3.0
---------------

=====================================  ==================  ==================
Figure                                 3.1 (r27)           3.0 (r23)
=====================================  ==================  ==================
``clk`` setup at SS                    +66.8 ps            +60.2 ps
hold at FF, ``clk`` / ``hclk``         +8.8 / +11.2 ps     +7.6 / +12.4 ps
match stream, setup / hold             +77.5 / +17.0 ps    +81.5 / +16.3 ps
pose stream, setup / hold              +150.4 / +37.4 ps   +138.9 / +43.3 ps
AHB, setup / hold                      +909.0 / +17.9 ps   +880.2 / +16.5 ps
``clk`` register skew at SS            17.1 ps             20.3 ps
``clk`` insertion, mean at SS          249.4 ps            272.5 ps
smallest SRAM lead over floor, tree    +1.8 ps             +14.3 ps
smallest SRAM lead over floor, routed  +4.2 ps             +17.6 ps
hold buffers                           1,019               1,323
placed cells                           48,418              48,213
SLVT cells                             0                   12
power at the workload                  66.19 mW            66.17 mW
leakage at TT                          1.224 mW            1.22 mW
static drop VDD / VSS                  1.29% / 1.29%       1.29% / 1.27%
register file read, enable setup       +125.8 / +118.7 ps  +143.1 / +144.7 ps
register file area                     1,317.35 um2        1,340.31 um2
wire length                            468,554 um          492,252 um
spare clusters, cells, area            59, 885, 115.27     none
starting utilization                   56.53%              56.11%
=====================================  ==================  ==================

The register file's enable slack fell by 26.0 ps, the one loss over 20 ps.
Both releases' routed databases were extracted alike in the layout tool and
the worst enable timed at SS (108.9 ps against 134.9 ps there). The data
arrives at the gate within 7 ps of 3.0's (974.3 against 967.2 ps, from
``u_sequencer.stage_valid[1]`` in both). The loss is on the capture side: in
3.1's five-level tree the entry gates hang on a leaf right under the root
buffer, so entry 0's gate sees its clock at 140.4 ps into the next cycle
against 170.2 ps for 3.0's worst gate, three buffers down. The tree builder
balances a gate's clock pin against the registers behind it, so a shallower
tree puts the gates earlier. The enables keep +118.7 ps at sign-off. The read
slack fell by 17.3 ps (``u_sequencer.uword[174]`` to ``g_lane[1]``
``op_b[4]``, 13 cells, 5.3% wire); it was not traced further. The smallest
SRAM lead, +1.8 ps over its floor at the tree stage, is the price of no root
buffer, which attempt B showed would cost about 1,100 hold buffers.

The abstract equals the committed 1.1 table (254 pins, 270 port shapes). The
timing models move by more than 10 ps at 292 port figures against 3.0
(``runs/r27_boundary_compare_3_0.txt``). The integration notes give the causes
by interface.

Not run or not checked
----------------------

- The sign-off of attempt B was stopped before its design rule, mutant and
  power checks.
- The register-block comparison of ``ghz-checks`` (``eco_compare``) needs the
  1.1 sign-off run and failed in the session for want of it; ``make signoff``
  runs it after 1.1's sign-off.
- No metal-only change was made on the spares, so no ``[frozen]`` run with
  ``base_layers`` exists yet.
- The worst-paths report of the project (``make worst-paths``) still times in
  the layout tool and shows the AO33x2 path at +61.4 ps.
