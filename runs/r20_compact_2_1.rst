Release 2.1 of the compact derivative against 2.0
=================================================

Run r20 is the whole sign-off of the 2.1 layout with ``--record``, on the
session's build of commit ``f83e02c`` (record and digest in ``99790db``):

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  ir           2 of 2 items passed
  SIGNOFF PASS p3p_ransac_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks below ran on the same build and the r20 extraction: floorplan
check, pin table, SRAM input report, register-file report, clock-tree report,
clock trace, worst paths, port clock report, SLVT share, the views and their
checks, the abstract against the 2.0 table and the boundary comparison with
2.0, each passing. The traces that led to it and the builds tried on the way
are in ``r19_compact_trace.rst``. Two earlier whole sign-offs with
``--record`` passed too, on builds A and E of that record (runs r20a and r20b,
records in ``32291fc`` and ``a98d11a``); their layouts were replaced. The
release run r21 repeats every level from a clean clone
(``r21_release.rst``).

2.1 against 2.0
---------------

The outline, pins, netlist and locked limits are those of 2.0.

==========================================  ==============================  ==============================
Figure                                      2.1 (r20)                       2.0 (r15)
==========================================  ==============================  ==============================
die, core                                   22,757.8 um2, 169.506 x 130.41  the same
                                            um
cells placed, cell area                     49,520, 6,943.9 um2             48,665, 6,871.4 um2
setup SS: clk, hclk                         +89.2, +904.4 ps                +35.3, +912.9 ps
setup SS: match, pose, AHB, other           +165.9, +275.9, +894.5,         +152.3, +350.5, +870.3,
                                            +208.3 ps                       +325.1 ps
hold FF: clk, hclk                          +9.8, +12.7 ps                  +7.4, +14.6 ps
hold FF: match, pose, AHB, other            +18.6, +42.5, +18.3, +19.6 ps   +12.2, +13.4, +10.6, +10.5 ps
clk register skew SS, FF                    23.5 ps, 18.5 ps                70.2 ps, 44.5 ps
clk insertion SS: mean, from the bare pin   268.2 ps, 207.8 ps              282.3 ps, 238.3 ps
hclk insertion SS, skew                     65.1 ps, 1.3 ps                 75.0 ps, 3.4 ps
clock buffers of clk, hclk                  758, 9                          350, 10
SRAM lead at FF over its floor, tree stage  +4.5 to +40.9 ps                -10.9 ps at bank 0's bearing
SRAM lead at FF over its floor, routed      +10.2 to +42.9 ps               +1.0 ps at the least
hold buffers: tree, shift, after routing    615, 3, 29                      883, 180, 95
register file: cells, area                  8,169, 1,309.78 um2             8,752, 1,355.97 um2
register file: worst read at SS, wire       +219.1 ps, 4.6%                 +183.7 ps, 7.9%
register file: worst write setup at SS      +257.0 ps                       +148.5 ps
east region density, 10 um tiles            none at 100% off the macro,     seven at 100%, the box at
                                            the box at 57 to 70%            10 to 40%
global route                                1,284 edges over the 25%        1,845 edges, 1,907 tracks,
                                            derated capacity by 1,384       none over full capacity
                                            tracks, none over full
wire length                                 555,973 um                      613,331 um
power (workload, TT), clock                 56.18 mW, 2.09 mW               56.39 mW
static IR drop                              1.28% (8.94 mV)                 1.27% (VSS)
early IR estimate, VDD and VSS              1.29%, 1.45% (workload          4.18%, 2.98% (probabilistic,
                                            activities, 0.70 V)             0.63 V)
SLVT share                                  0%                              0%
scan chains                                 947 to 949 flops on clk, 100    the same
                                            on hclk
==========================================  ==============================  ==============================

Slacks by interface are the worst of each at SS (setup) and FF (hold) in the
sign-off timing; clock figures come from ``make clock-tree-report``
(``r20_clock_tree_report.txt``) and the trace (``r20_clock_trace.txt``). The
2.0 column is run r15's (``r15_compact.rst``).

Every goal of the job is met: skew at most 35 ps, setup at least +50 ps, hold
met at FF with its 8 ps of uncertainty, every SRAM's lead at or over its floor
at the tree stage and routed (``r20_sram_hold.txt``), and fewer hold buffers
(29 after routing against 95, 647 in all against 1,158).

What got worse, and why it stays
--------------------------------

- Pose stream setup at SS, +350.5 to +275.9 ps. The worst path is
  ``pose_tready`` into ``irq``: the result registers now stand beside their
  pins on the east edge, while the pose emitter's control logic stays near
  its data, west of them, so the ready input crosses to it and back. The
  470 ps budget keeps 276 ps. The same move makes the pose outputs and
  ``irq`` leave up to 198 ps earlier.
- ``other`` setup at SS, +325.1 to +208.3 ps: ``scan_out`` in the functional
  mode, against half a period, from a lane flop that ends its chain farther
  from the south pins.
- ``hclk`` setup -8.5 ps and hold -1.9 ps, far above their bars.
- 49,520 placed cells and 6,943.9 um2 (+855 cells, +72.5 um2): the tree has
  408 more clock buffers, because a leaf spans at most 16 um, the repair stage
  buffers 63 scan links, and setup was repaired to a 60 ps margin. Clock power
  is 2.09 mW; total power fell by 0.21 mW with 9% less wire.
- The bearing bank of bank 0 leads by 4.5 ps over its floor at the tree stage
  and 10.2 ps routed (``r20_sram_hold.txt``), the least of the nine: its
  branch starts at the port and is two buffers long, and its pin lies
  farthest from the port. Its inputs keep over 40 ps of hold slack at FF.

Boundary against 2.0
--------------------

``make compact-lef-check`` finds the 2.1 abstract equal to 2.0's table (254
pins, 268 port shapes). ``make compact-boundary-2-0`` lists 197 port figures
of the timing models that move by more than 20 ps (``r20_boundary_compare_2_0.txt``):

- ``match_tready`` leaves 211 to 216 ps earlier at SS, because its driver and
  port buffer now stand beside its pin (``r19_compact_trace.rst``). The pose
  outputs and ``irq`` leave up to 198 ps earlier, with the result registers
  beside their pins; ``pose_tdata[63]``'s early figure rises by 26 ps.
- ``pose_tready``'s setup at SS grows by 197 to 220 ps and its hold falls by
  163 to 180 ps, for the path above.
- The match data's setup and hold move by up to 116 ps at SS, since their
  input buffers now sit at the pins and the capture flops in the west
  channel.
- The AHB figures move by at most 49 ps (hold at SS, ``ahb_hready``).

Density and congestion
----------------------

``doc/compact_east_density.png`` and ``doc/compact_east_congestion.png``
(``make compact-maps``; ``r20_east_tiles.txt``). The four densest tiles of
the east region lie on the hypothesis RAM. Off it the densest is 91.8%, the
result registers' column on the east edge, and the register-file box reads
57 to 70%. The congestion map's worst gcells reach 100% at the fabric strip's
west end and south of the box.

Not run in this session
-----------------------

The sign-off of 1.0 and 1.1 and their views, and ``make check`` as a whole;
both run in the release run r21 and in CI.
