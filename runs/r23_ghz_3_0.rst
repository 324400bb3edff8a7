Release 3.0, the 1 GHz grade
============================

Run r23 covers the layouts of the 1 GHz grade built after the trace of run
r22, and the whole sign-off of the last one with ``--record`` (attempt C,
commit ``e83034b``, final DEF digest ``7ca47b41``). Each attempt was judged at
placement and at the tree stage before routing. Every build ran at 8 threads
(attempt A partly at 4), and the DEF of attempt A came out the same at both
counts.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  power        4 of 4 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  SIGNOFF PASS p3p_ransac_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full list is ``r23_signoff_excerpt.txt``. The own checks ran on the same
layout and extraction: floorplan and scan targets, scan shift simulation,
register-file report (``r23_regfile_report.txt``), clock-tree report
(``r23_clock_tree_report.txt``), SRAM input report (``r23_sram_hold.txt``),
worst paths, port clock report, SLVT share by stage, leakage by flavour
(``r23_leakage.txt``), pin table, the views and both views checks, the
abstract against the 1.1 table and the boundary comparison with 1.1
(``r23_boundary_compare_1_1.txt``), each passing. The comparison of sign-off
runs with 1.1 (``scripts/eco_compare.py``) needs the 1.1 sign-off folder and
ran in the release run only.

Synthesis and placement
-----------------------

The 1.1 RTL synthesized for 1.000 ns with LVT alone gives 43,201 cells (1.1:
42,930), and synthesis estimated the clock met with 17 ps to spare. The scan
netlist holds 6,373.6 um2 of cells, a starting utilization of 56.11% in the
1.1 core (1.1: 56.0%), so the outline is unchanged. At placement the worst
``clk`` slack with ideal clocks was -19.4 ps on 60 ends under the 10 ps
margin. The SLVT swap took 12 cells, after which no end stood under the
margin. The new netlist did what the trace asked of SLVT: its lane paths are
about 180 ps shorter than 1.1's (the worst lane path is 875 ps from the
launching clock pin, against 1,056 ps), and the repair steps met the rest by
sizing in LVT. The placed netlist is proved equal to the 1.1 RTL
(``make ghz-equiv``, exit 0).

Attempts
--------

======================  ==========  ==========  ==========  ======  ======
Figure                  A           B           C           1.1     limit
======================  ==========  ==========  ==========  ======  ======
``clk`` setup, SS       +51.8       +60.2       +60.2       -109.1  >= 0
hold, FF                +8.6        +7.6        +7.6        +8.4    >= 0
``clk`` skew, SS        87.1        20.3        20.3        30.5    <= 30
SLVT cells              12          12          12          0       35%
pose_tdata[16] out, SS  not read    525.7       481.1
sign-off                partial     PASS        PASS
======================  ==========  ==========  ==========  ======  ======

Slacks in ps, sign-off's figures, the 1.1 column at 1.000 ns (r22). A's skew
is the project's clock-tree report on its sign-off extraction; A's sign-off was
stopped after the routing group, all passing, when the skew was read.

Attempt A kept the 1.0 register-file region through the tree stage. The
detailed placer keeps every cell outside a region's group out of its box, so
the entry clock gates, moved to the centres of their registers, and their
tree buffers were legalized onto the box's edges. Entry 22's gate stood 53 um
from the leaf that drove it and its gated root buffer 46 um from the gate, and
its registers came 75 ps after those of entry 5. The fix was 2.1's (review
finding E1): the grade's tree script removes the region before the tree.
Attempt B read 20.3 ps.

In B the repair stage put a scan-link buffer in front of ``pose_tdata[16]``'s
output path. Its walk from a result register to the port followed only one
load of each repeater, and the inverter on bits 8, 16 and 24 also feeds the
pose emitter's own logic. Attempt C follows every load, and the buffer now
drives the scan input alone (63 links, 65 in B). The same walk stands in 2.1's
repair script, which is released and was not changed.

The swap where paths fail by far
--------------------------------

Since the grade's netlist left the swap little to do, ``make ghz-slvt-probe``
runs it alone on the unchanged 1.1 layout at 1 GHz with the r22 extraction,
to a margin of 0, and writes nothing back. At the cap of 34% it took the worst
slack from -112.0 to -9.3 ps and the TNS from -35.1 ns to -35 ps in ten
rounds, with 857 SLVT cells (1.8%); 11 ends still failed when the rounds ran
out. With the cap set to 1% it stopped after 477 cells at -65.9 ps. So SLVT by
slack alone nearly closes the 1.1 netlist with a fraction of the cap, and the
cap stops the swap where it must.

::

  slvt probe round 1: 833 ends under +0.0 ps, worst -111.97644, 0 of 47753 cells SLVT (0.0%), room 16236
  slvt probe round 1: 603 cells swapped
  slvt probe round 10: 11 ends under +0.0 ps, worst -9.661743, 849 of 47753 cells SLVT (1.8%), room 15387
  slvt probe: 857 of 47753 cells SLVT, 1.8%

Figures of 3.0 against 1.1
--------------------------

=========================================  ===================  ===================
Figure                                     3.0 at 1 GHz (r23)   1.1 at 850 MHz (r13)
=========================================  ===================  ===================
``clk`` setup at SS                        +60.2 ps             +66.9 ps
hold at FF                                 +7.6 ps              +8.4 ps
match stream setup, hold                   +81.5 ps, +16.3 ps   +130.5 ps, +22.8 ps
pose stream and ``irq`` setup, hold        +138.9 ps, +43.3 ps  +330.7 ps, +43.3 ps
AHB and ``hresetn`` setup, hold            +880.2 ps, +16.5 ps  +889.8 ps, +9.8 ps
``clk`` insertion, skew at SS              272.5 ps, 20.3 ps    239.4 ps, 30.5 ps
SRAM lead over floor, tree / routed        +14.3 / +17.6 ps     under the floor on four
power at the workload (TT)                 66.17 mW             55.84 mW
leakage (TT), of it SLVT                   1.22 mW, 0.16 uW
static IR drop, VDD / VSS                  1.29% / 1.27%        1.10%
synthesized / placed cells                 43,192 / 48,213      42,930 / 47,753
standard-cell area                         6,913.0 um2          6,800.1 um2
wire                                       492,252 um           479,081 um
hold buffers                               1,323                1,611
register file: cells, area                 8,337, 1,340.31 um2  8,528, 1,349.48 um2
register file: worst read, wire share      +143.1 ps, 7.5%      +164.1 ps, 5.9%
register file: worst enable setup          +144.7 ps            +156.7 ps
throughput, job cycles                     5.000, 29,838        5.000, 29,838
=========================================  ===================  ===================

Sign-off counts synthesized cells after its own reading (43,192). The hold
buffers are counted in the final netlist: 1,087 at the tree stage, 121 on
global routes and 115 after routing in 3.0, against 836 and 775 in 1.1. The
leakage is the project's report at TT (``make ghz-leakage``); the 18 SLVT
instances are the 12 swapped cells and six SLVT fillers and decaps beside them.
The register-file cell count leaves out the clock tree behind the entry gates
(270 buffers).

The workload's total cycle count (``bench_cycles``) is 217,796 against 1.1's
217,273. The job, per-point and per-pose figures are identical. The
difference lies in the configuration loads before the job, which cross from
``hclk`` into ``clk``: the bench runs ``clk`` at 1.000 ns, so each crossing
takes more core cycles. This reading was not traced in a run of its own.

Not run or not covered
----------------------

- The SRAM views are typical only, so their timing and power are estimates,
  as in every release.
- The grade's own layout met nothing harder than a 19.4 ps miss at placement.
  The swap's reach and its stop at the cap were run only on the 1.1 layout,
  whose placement and sizing are not the grade's.
- A's sign-off was stopped before its bench, power and DRC groups.
