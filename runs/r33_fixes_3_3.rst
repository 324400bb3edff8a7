Release 3.3: three mends and a new layout of the 1 GHz grade (runs r33a to r33)
===============================================================================

Release 3.3 mends three defects of 3.2 (a kept tuser+tlast beat let
``match_tready`` rise between two packets, an IRQ clear applied at the edge of
a completion lost it, and the solve gave NaN candidates for about 1 in 300
exact triples). The solve's change reaches the microcode ROM, so no metal-only
change could carry it: the grade is laid out again from RTL with its own
stages. These runs are on the session's build, pinned to cores 0 to 7 or 8 to
14 with 8 threads, and each whole sign-off ran alone.

r33a: the 3.2 RTL through 3.1's flow
------------------------------------

A dry run before the mends: the 3.2 RTL, synthesized again, through 3.1's
stages in a second clone. Sign-off passed 28 groups and failed only its record
(setup +44.0 ps against the recorded +66.8 ps, wire 490,640 um against
468,554 um), as any new netlist would. The grade's own checks failed twice in
the spare check of the routed layout:

- control reach: 26 control cells over 20 um from a full cluster (up to
  34.99 um), all ``rebuffer`` cells of ``u_pose_emit`` that timing repair at
  the tree stage put inside the register-file box, where no spare may stand;
- spare clock: clusters 48 and 50 served ``u_sequencer`` but were recorded on
  ``hclk``.

3.1 had met both with its own netlist. The spare stage took a cluster's clock
from the flops within 10 um of it and its unit from its tile, and forced the
cluster nearest the ``hclk`` flops onto ``hclk`` whatever its unit.

r33b: the 3.3 RTL through 3.1's flow
------------------------------------

The mended RTL with the empty bench change: SIGNOFF FAIL on the record alone
(setup +64.0 ps, ``bench_job_cycles`` 30,703 against 29,838, wire 490,760
um), every other group passed. The routed spare check failed on 12 control
cells (up to 37.99 um: ``remap4174`` at (150.0, 67.0) um and ``rebuffer`` cells
on ``pose_emit``'s result nets, which run from its output mux north of the
box, at (139.9, 109.6) um, to the result registers on the east edge, and on
``hyp_store`` nets) and on two clusters recorded on the other clock than
their unit's (cluster 24 of ``g_lane[1]`` on ``hclk``, cluster 40 of
``u_ahb_slave`` on ``clk``). The placed layout passed (18.31 um).

Fix: the tree, routing and repair stages move each control cell that repair
leaves beyond the placing reach (18 um) back within it: a cell in the box to
a point just outside it, within the span of its nets' pins where possible, a
cell outside toward its nearest cluster (``flow/ghz/spare_reach.tcl``). The
stage reads the box from a block property, since the tree stage drops the
region. A cluster is clocked as most flops of its unit are, and the cluster
nearest the ``hclk`` flops serves the unit with the most ``hclk`` flops. Both
the spare stage and the new step label units as the spare check does
(``flow/ghz/units.tcl``). A first version labelled cells as the spare stage of
3.1 did, left two ``hyp_store`` remaps in the box that the check labels
``u_hyp_store``, and moved only cells inside the box, which left a
``pose_emit`` buffer at 20.06 um just below it.

r33c: the spare fix
-------------------

12 control cells moved at the tree stage, none at routing or repair. The
routed spare check passed with every control cell within 18.31 um (19.90 um
placed), every cluster on its unit's clock. SIGNOFF PASS with ``--record``
(setup +66.1 ps, hold +8.8 ps, power 66.09 mW), and every own check and view
check passed. The comparison of the boundary with 3.0 (``make
ghz-boundary-3-0``) showed ``irq`` leaving 139 ps later at SS. The tree stage
placed the pending flag ``u_pose_emit.irq`` at the pin as the port register,
while since 3.2 the port is driven by ``irq_port``, which stood at (107.9,
124.7) um. The stage now places ``irq_port`` at the pin as a result register
and the flag in the next row.

r33: the layout of the release
------------------------------

Final DEF digest ``3ad3df43``. The tree stage moved 69 result registers and
15 control cells beyond spare reach, none moved later. Whole sign-off with
``--record``: SIGNOFF PASS, 28 groups, 27 minutes. The own checks and the
views ran after it; the views first failed their timing check against this
sign-off by up to 74 ps, because they were still those of r33c: the views
depended on the layout's date, and make took the grade's results as they are
(``-o``). Once they followed the layout's content they were made again and
passed.

====================================  ============  ============  ============
Figure                                r33b          r33c          r33
====================================  ============  ============  ============
``clk`` setup at SS                   +64.0 ps      +66.1 ps      +54.7 ps
``clk`` hold at FF                    +9.5 ps       +8.8 ps       +8.4 ps
power at the workload (TT)            not read      66.09 mW      66.07 mW
wire                                  490,760 um    491,645 um    492,720 um
spare clusters                        65            65            65
control cells over 20 um, routed      12            0             0
``irq`` late at SS against 3.0        not read      +139 ps       +46 ps or less
====================================  ============  ============  ============

Other figures of r33: hold +11.2 ps on ``hclk``; match setup +90.3 ps and
hold +17.2 ps, pose +150.1 ps and +33.4 ps, AHB +841.3 ps and +18.7 ps (the
views timing check's sign-off column); register skew 21.1 ps at a mean
insertion of 284.3 ps; register file 8,392 cells, 1,328.86 um2, worst read
+113.8 ps with 3.8% of its delay in wire, enables +86.4 ps; the smallest SRAM
lead over its floor +19.8 ps at the tree stage and +21.6 ps routed (bank 0
bearing); 1,738 hold buffers at the tree stage and 203 later; one SLVT cell
of 49,336; static drop 1.29%; scan chains of 966 and 967 flops on ``clk`` and
104 on ``hclk``, all shifting; no unknown control output in the four-state
simulation. The bench, with the three new tests, passed in the sign-off's
bench, coverage and mutant groups.

Lines from the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS p3p_ransac_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Not done or weak
----------------

- 65 spare clusters, over the 60 of the grade's target. The reach clusters
  were also chosen by farthest-first cover (26) and plain greedy cover (25),
  and a pass that drops redundant reach clusters dropped none.
- The mutant draw passes with six survivors, four of them 1.0's, none proved.
- Setup at SS fell from +66.1 to +54.7 ps between r33c and r33 with the
  interrupt registers moved; the worst path is inside an FMA lane, and the
  move was not traced.
- The hold buffers at the tree stage rose from 841 (3.1) to 1,738; not
  traced.
