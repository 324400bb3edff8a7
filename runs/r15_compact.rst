Release 2.0: the compact derivative against 1.1
===============================================

Release 2.0 lays out the 1.1 netlist again at 70% starting utilization. The
layout was judged at placement and global route three times before it was
routed, and mended by a repair stage on the routed database twice before
sign-off passed. Run r15 is the sign-off of the session's build with
``--record`` (commit ``ec7ea72``, record written in ``2776459``):

::

  PASS  electrical   13 of 13 items passed, 512 s
  PASS  slack        36 of 36 items passed, 520 s
  PASS  rtl          7 of 7 items passed, 1334 s
  PASS  gatesim      20 of 20 items passed, 1534 s
  PASS  clocks       16 of 16 items passed, 1244 s
  PASS  ir           2 of 2 items passed, 1821 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS p3p_ransac_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks below were run on the same build and the r15 extraction:
register-file report, clock-tree report, worst paths, SRAM input report,
floorplan check and the density and congestion maps. The ECO was not signed
off in this session, so the 1.1 column comes from run r13 (the r13 records in
this folder). The release run r16 repeats all three levels from a clean clone.

How the floorplan was reached
-----------------------------

=====  ===========================================  ==============================================================
Try    Change                                       Result
=====  ===========================================  ==============================================================
1      4 columns as 1.0; fabric units (AHB slave,   placement met timing (+18 ps); global route failed: 15% of the
       crossing, register block) in the north of    die over capacity, up to 147% at (80.9, 128.8) um; 1,643 nets
       the east channel; AHB pins above it          crossed the east bank column against 1,539 tracks, 868 of them
                                                    from the fabric units
2      fabric units as a strip along the north of   774 nets cross the column; global route: no edge over full
       the east region, AHB pins above it; sampler  capacity, 1,845 edges over the 25% derated capacity by 1,907
       in the north of the east channel             tracks; detailed route 0 violations; timing met at sign-off
3      banks' flops held in the channels their      3,550 nets across the east column, because the load port's
       pins face, as in 1.0                         logic stays east; rejected at placement, try 2 kept
=====  ===========================================  ==============================================================

With try 2 the sign-off failed twice, each time on one cause that the routed
database showed:

- Slew of 351 ps (limit 320) on seven pins of the scan enable's buffer tree at
  SS. Hold repair builds that tree in shift mode, where ``scan_en`` is held by
  case analysis as in func mode, so no stage sees its slew. The repair stage
  (``flow/compact/repair.tcl``) lifts the case analysis, extracts the routed
  wires and runs ``repair_design``, which resized the tree's INVx1 driver.
- Clock slew of 74.3 ps at TT (limit 60) at 15 register clock pins of one leaf
  whose sinks lie on both sides of the east bank column, 30 um apart over the
  macro. A larger leaf buffer alone left 68.5 ps. The repair stage now gives a
  leaf's sinks more than 15 um from its buffer a buffer of their own (15 sinks
  of that leaf, one of another) and repairs hold again, which inserted 95 hold
  buffers for 29 endpoints. The worst register clock slew at TT is then 53.9 ps
  in the layout tool and the clocks check passes.

2.0 against 1.1
---------------

==========================================  ==============================  ==============================
Figure                                      2.0 (r15)                       1.1 (r13)
==========================================  ==============================  ==============================
die, core                                   171.666 x 132.57 um (22,758     191.646 x 147.96 um (28,356
                                            um2), 169.506 x 130.41 um       um2), 189.486 x 145.8 um
starting utilization                        69.99%                          56.0% (1.0)
placed utilization (cells and SRAMs)        71.5% at placement, 73.0%       57% at placement (1.0)
                                            before fill
cells, synthesized / placed                 42,930 / 48,665                 42,930 / 47,753
cell area, um2                              6,871.4                         6,800.1
setup SS: clk, hclk                         +35.3, +912.9 ps                +66.9, +909.7 ps
setup SS: match, pose, AHB, other           +152.3, +350.5, +870.3,         +130.5, +330.7, +889.8,
                                            +325.1 ps                       +320.5 ps
hold FF: clk, hclk                          +7.4, +14.6 ps                  +8.4, +12.1 ps
hold FF: match, pose, AHB, other            +12.2, +13.4, +10.6, +10.5 ps   +22.8, +43.3, +9.8, +23.3 ps
register file: cells, area                  8,752, 1,355.97 um2             8,528, 1,349.48 um2
register file: worst read at SS, wire       +183.7 ps, 7.9% (69.8 ps)       +164.1 ps, 5.9% (54.9 ps)
register file: worst write setup at SS      +148.5 ps                       +211.8 ps
global route                                no edge over full capacity;     162 tracks over the derated
                                            1,907 tracks over the 25%       capacity (1.0)
                                            derated capacity
wire length                                 613,331 um                      479,081 um
clk insertion SS, mean and skew             282.3 ps, 70.2 ps               239.4 ps, 30.5 ps
clk insertion SS from the bare pin          238.3 ps                        197.7 ps
clk insertion FF, mean and skew             166.9 ps, 44.5 ps               145.3 ps, 29.6 ps
hclk insertion SS, skew                     75.0 ps, 3.4 ps                 54.3 ps, 1.7 ps
SRAM lead over the register mean, FF        58.3 to 85.5 ps                 45.4 to 65.5 ps
power (workload, TT)                        56.39 mW (SRAMs 45.86)          55.84 mW (SRAMs 45.78)
static IR drop                              1.27% (VSS), 1.14% (VDD)        1.10%
SLVT share                                  0%                              0%
scan chains                                 947 to 949 flops on clk, 100    up to 958 on clk, 100 on hclk
                                            on hclk
==========================================  ==============================  ==============================

Register-file report: ``make regfile-report`` on the r15 database and
extraction. Clock figures: ``make clock-tree-report``. Slacks by interface:
``scripts/eco_compare.py --new-layout`` on r15, and r13's comparison.

Worst paths
-----------

::

     #  slack ps depth delay ps wire ps wire %  start point                                      end point
     1     +32.6    26   1087.3     4.9    0.4  g_lane[0].u_fma_lane.s2_magnitude[2]$_DFF_P_/QN  g_lane[0].u_fma_lane.s3_sticky$_DFF_P_/D
     2     +35.6    23   1074.2     6.9    0.6  g_lane[0].u_fma_lane.op_b[2]$_DFF_P_/QN          g_lane[0].u_fma_lane.s1_product_low[35]$_DFF_P_/D
     3     +36.8    27   1071.4    11.0    1.0  u_fdivsqrt.is_sqrt$_DFFE_PP_/QN                  u_fdivsqrt.remainder[16]$_DFF_P_/D
     4     +37.5    24   1080.9    10.8    1.0  g_lane[2].u_fma_lane.op_b[3]$_DFF_P_/QN          g_lane[2].u_fma_lane.s1_product_low[35]$_DFF_P_/D
     5     +38.2    23   1070.5     6.9    0.6  g_lane[0].u_fma_lane.op_b[2]$_DFF_P_/QN          g_lane[0].u_fma_lane.s1_product_low[34]$_DFF_P_/D

     #  slack ps depth delay ps wire ps wire %  start point      end point
     1      +2.3     4     54.1     1.2    2.2  scan_in[4]       g_lane[2].u_fma_lane.s3_mantissa[0]$_DFF_P_/SI
     2      +3.7     4     55.3     0.9    1.7  scan_in[3]       g_lane[2].u_fma_lane.s2_magnitude[30]$_DFF_P_/SI
     3      +3.9     3     50.3     4.2    8.4  match_tdata[41]  u_match_ingest.slice_data_q[41]$_DFFE_PP_/D
     4      +4.0     3     50.8     3.8    7.5  match_tdata[42]  u_match_ingest.slice_data_q[42]$_DFFE_PP_/D
     5      +4.3     3     49.8     4.3    8.7  match_tdata[43]  u_match_ingest.slice_data_q[43]$_DFFE_PP_/D

The setup paths are the FMA's own pipeline stages and the divider, with under
1% wire, so the 31 ps lost against 1.1 is not wire. The register skew grew from
30 to 70 ps at SS, which is the likely cause; the paths were not traced clock
pin by clock pin.
The hold list is timed with the flow's constraints, whose port delays differ
from sign-off's port budgets; sign-off's worst hold is +7.4 ps.

SRAM inputs
-----------

``make compact-sram-hold`` reads each macro's lead L against its own earliest
input flop and the floor ``(0.10 D + 30.6) / 0.95`` from its branch D. Routed,
with the r15 extraction, every macro meets its floor (bank 0's bearing bank
45.0 against 44.0 ps, the others 51.6 to 67.4 ps against 41.1 to 43.3 ps), and
the worst SRAM input hold slack is +39.4 ps. At the tree stage, with wires
estimated from the placement, bank 0's bearing bank leads by 34.0 ps against
44.9 ps, and the check fails there; ``signoff/pending`` lists it. Taking the 62
repair buffers in front of the SRAM inputs off the tree stage's database left
every macro's worst input hold slack unchanged (+31.8 to +46.0 ps), so these
buffers serve slew and fanout, not hold.

Density and congestion of the east region
-----------------------------------------

``doc/compact_east_density.png`` and ``doc/compact_east_congestion.png``
(``make compact-maps``; ``r15_east_tiles.txt`` lists the worst tiles). The east
region averages 66% placement density. The south third and the column beside
the banks are packed at 90 to 100% (seven 10 um tiles at 100%, the worst at
101 to 131 um in x along the south edge), and the register-file box holds
10 to 40%. The congestion map comes from OpenROAD's own global route of the
DEF, capped at 10 rounds, not the layout tool's route, and is 80 to 100% over
most of the region. Its worst gcells, at 103%, lie at the north-west corner of
the register-file box (x 111 to 118, y 96 to 101 um), and full gcells line the
box's edges, the south edge and the boundary with the bank column. The layout
tool's own route left no edge over full capacity and routed without violations.

What limits a further shrink
----------------------------

- The bank columns: 126 um of SRAM plus rows fix the core height at about
  130 um, and the east bank column is the one crossing for every net between
  the channels and the east region (774 nets on about 1,540 tracks of M6).
- The clock tree: skew grew to 70 ps at SS, and setup lost 31 ps; one more
  step of density would need a tree built with the regions in view.
- Hold at the ports and scan links: +7.4 to +14.6 ps at FF, with 95 hold
  buffers added after the leaf split.

Not run in this session
-----------------------

The ECO's sign-off, the views of 2.0 and the comparison of the boundary
models with 1.1 need the ECO's sign-off run, and run in r16.
