Release 3.2: the interrupt mask in metal alone (run r30)
========================================================

Run r30 holds the two attempts at drawing CTRL.IRQ_MASK from 3.1's spares and
the sign-off of the second. Both start from 3.1's routed and filled database
(final DEF digest ``d7079d5b``) and run the change, route and finish stages of
``flow/ghz_eco`` at 8 threads. The plan is in doc/plan.rst, section
"Metal-only change: release 3.2", the trace of 3.1 in run r29, and the review
findings E1 to E5 in doc/design_review.rst.

Sources and bench
-----------------

The 3.2 RTL, model and unit-bench patches (``eco/irq_mask``) were written from
the interface specification's new text, and the bench patch from the same
text by another engineer. Before the bench was changed, its CTRL writes were
listed (E4):

==========================  ===============================================  ===========
Where                       Value                                            Bit 2
==========================  ===============================================  ===========
``apply_config``, all runs  0x0, or 0x2 where the case loads the table,      never
                            or with ``ctrl_extra``
``test_window``             0x3 (HOLD and TABLE_LOADED)                      never
``test_ahb``                0x0 and 0x2; a CTRL read carries ``~stored`` on  never
                            HWDATA, which is no write
``random_traffic``          reads CTRL, writes only window rows              no write
``ahb_drive_idle``          IDLE cycles with random address and direction    no transfer
==========================  ===============================================  ===========

No CTRL write of the 1.1 bench sets bit 2, so its expectations hold on 3.2.
The 3.2 bench checks after every ``clk`` edge that ``irq`` equals IRQ bit 0
AND NOT the mask it models, and its ``irq_mask`` test drives the cases of the
specification's table, among them a CTRL write that sets or clears the mask
applied two edges before to two edges after the last beat's handshake (E1).
Sign-off takes at most 12 bench runs, so ``irq_mask`` follows the AHB test in
one run after both resets (``+test=ahb +then=irq_mask``).

- The bench fails on seven wrong RTLs (port from the mask's present value,
  mask not reset, no read leg, read leg on bit 3, HOLD waiting on the port,
  port from the flag's present value, mask from data bit 1), and the
  ``irq_mask`` test fails on the 3.1 RTL (``read 00000003 ..., expected
  00000007``). The model's 29 tests fail on eleven wrong models, and the
  register block's and pose emitter's unit benches on twelve wrong RTLs.
- The draw kept to the changed modules
  (``signoff/p3p_ransac_1ghz_eco_mutants.toml``) caught 93.3% of the general
  draw and every control mutant. The mask's own mutants (its next value
  inverted, the register stuck at 0) and those on the IRQ clear were caught.
  Two survivors lie outside the change and are the ones of 3.1: the reset of
  ``pose_tuser``'s logic (the specification gives no value while
  ``pose_tvalid`` is low) and the reset of the SEED job copy (every job loads
  the copy first). No uncovered line is in ``cfg_regs`` or ``pose_emit``.

Attempt A: the changed nets drawn around 3.1's wires
----------------------------------------------------

The change stage took 8 spares from cluster 10 (3.3 um from ``hold``) and 4
from cluster 54 (3.0 um from the pending flag), found no M1 wire on any net
to cut or join, cut 12 used inputs from their ties, moved two loads, and took
the wires off 24 nets: 14 of 3.1 and 10 new. The router drew them with no
violation and no M1 wire, but sign-off's frozen check counted 25 nets
rerouted:

::

  net294: NEW M5 ( 120684 132560 ) ... NEW M7 ( 120720 132112 ) ( * 132560 )

The router had moved a 0.45 um piece of ``net294``'s M5 wire over cluster 10
onto M7 to make way for the new nets' vias. A dont-touch mark on the other
nets did not hold it. Fix: the route stage marks every other net's wiring
fixed while it routes and routed again afterwards.

The same run's frozen check also failed ``layer/M1`` with 24 changes, each a
VIA12 added or removed at a pin of the change (``_00534_ (VIA12 new at
120.015 133.029)`` and 23 more). The layer-by-layer GDS comparison shows the
M1 mask unchanged as merged geometry: 31 VIA12 enclosures added and 23
removed, each inside the cell's M1 pin. The configuration lists the 24 nets
of the change under ``except`` with that reason, and M1 stays frozen for
every other net.

Attempt B: the release
----------------------

With the other wires fixed the router drew the 24 nets and nothing else, with
no violation (``route: 24 nets to draw, 50269 held``). The final DEF
(``a1c886e9``) differs from 3.1's in exactly the 24 nets of
``build/ghz_eco/touched_nets.txt``.

Sign-off of attempt B (``signoff run signoff/p3p_ransac_1ghz_eco.toml --record``
on the session's build, commit ``4ac3217`` with the bench fix below) passed 28
groups and failed ``gatesim`` on the run that holds the mask test:

::

  fail final/test=ahb,then=irq_mask: fails from seed1, seed2, ones: BENCH FAIL ahb with
    23 errors, after: ERROR 46519.000 ns ahb: match_tready high before the frame's result
    was taken

The netlists were right. From a random start the bench's stream flush after a
core reset left the cut frame's beat on the bus, and at its handshake the
driver popped the now empty queue, whose default read as a ``tuser`` beat, so
the bench took a one-beat frame to have ended. The same seed failed in the RTL
simulation with ``+verilator+rand+reset+2``. Fix: the mask test lets the tail
of the cut frame drain before it restarts the core, as the core-reset test of
1.1 does. With it the RTL simulation passes seeds 2 to 12 from a random start
(seeds 1, 5, 7 and 10 stop on RTL assertions that fire before the reset acts,
which the netlists do not carry) and sign-off's ``gatesim`` passes alone
(``build/signoff/mask_gatesim``).

Equivalence
-----------

- Sign-off's ``equiv`` (routed netlist against the 3.2 resynthesis) and
  ``rtl`` (against the 3.2 RTL) pass. ``rtl`` leaves 230 points of the lanes'
  product registers to 20,000 random cycles, as for 3.1.
- ``make mask-equiv`` proves the routed netlist equal to the 3.2 RTL. Its
  first form gave no answer: with a copy of the netlist whose two spares were
  renamed to the registers, and with the hints of 3.1's synthesis, of 3.2's or
  of both, the checker found no relation between the registers (5 to 12 minutes
  each, also with both resets named), since each set of hints leads from one
  RTL to a netlist that is not the routed one. The stages of the 3.2
  resynthesis with their register fates pointed at the routed netlist prove it
  in 3 minutes: the mask and the port register at ``spare_10_flop0`` and
  ``spare_54_flop0``, read on ``QN`` inverted, and the pending flag at its 3.1
  name (``u_pose_emit.irq$_DFFE_PP_``, which the resynthesis calls
  ``$_DFF_P_``). The same proof on a netlist whose port register reads the
  mask's present value (the E1 fault, ``spare_54_nor0`` B on ``mask_value``)
  ends ``NOT-EQUIVALENT (exit 1)``.

3.2 against 3.1
---------------

From ``make mask-checks`` (``scripts/eco_compare.py`` on both sign-off runs and
the project's own reports):

=====================================  ==================  ==================
Figure                                 3.2 (r30)           3.1 (r27)
=====================================  ==================  ==================
``clk`` setup at SS                    +66.8 ps            +66.8 ps
``hclk`` setup at SS, registers        +765.7 ps           +765.7 ps
hold at FF, ``clk`` / ``hclk``         +8.8 / +11.2 ps     +8.8 / +11.2 ps
match stream, setup / hold             +77.5 / +17.0 ps    +77.5 / +17.0 ps
pose stream and ``irq``, setup / hold  +118.8 / +39.5 ps   +150.4 / +37.4 ps
AHB, setup / hold                      +909.0 / +17.9 ps   +909.0 / +17.9 ps
``clk`` register skew at SS            17.1 ps             17.1 ps
``clk`` insertion, mean at SS          249.4 ps            249.4 ps
smallest SRAM lead over floor, routed  +4.2 ps             +4.2 ps
hold buffers                           1,019               1,019
placed cells                           48,418              48,418
cells added, removed, moved, resized   0, 0, 0, 0          -
nets rerouted                          24                  -
SLVT cells                             0                   0
power at the workload                  66.19 mW            66.19 mW
static drop VDD / VSS                  1.29% / 1.29%       1.29% / 1.29%
register file read, enable setup       +125.8 / +118.7 ps  +125.8 / +118.7 ps
register file area                     1,317.35 um2        1,317.35 um2
wire length                            468,820 um          468,554 um
timed ends                             29,307              29,303
bench cycles, score cycles per point   217,796, 5.0        217,796, 5.0
=====================================  ==================  ==================

The SRAM leads were timed by hand on the routed 3.2 database with
``scripts/sram_hold.tcl`` and sign-off's FF extraction, and equal 3.1's at every
macro (bank 0's bearing bank +46.2 ps against a 42.0 ps floor); the tree-stage
figures are 3.1's, since 3.2 has no tree stage. The pose stream's setup fell by 31.6 ps: its worst end is now the port
register's D from ``pose_tready``, which gained an inverter and a NOR2 beside
the pending flag's D (the plan's estimate was about 110 ps left). The
``irq`` output's hold rose by 2.1 ps. Every other figure is 3.1's.

Ends that moved
---------------

``make mask-moves`` lists every functional end that moved by more than 5 ps
and traces it (E5). All were traced, none by coupling alone but one:

======  =========  ===========  ====  ===============================================
Corner  Listed     Changed end  Path  Coupled
======  =========  ===========  ====  ===============================================
SS      478        12           464   2 (``pose_tdata[11]``, both checks)
FF      136        8            128   0
======  =========  ===========  ====  ===============================================

- 232 setup ends at SS lost 9.6 to 12.1 ps through ``_08228_``, the CTRL
  address term that now also drives the mask's read decode; 224 lost 6.6 to
  9.2 ps through ``net4542``, the core reset that now also drives the mask's
  data gate. Their smallest slack is +234.7 ps.
- ``acc_rdata[2]`` lost 67.3 ps through the new read leg (+354.1 ps left),
  ``hold`` and ``table_loaded`` 21.7 ps through their select nets.
- ``pose_tdata[11]`` lost 9.1 ps of setup and gained 5.3 ps of hold at SS: its
  net ``_18304_`` gained 2.6 fF of coupling to the new branch of ``net4267``
  (the pending flag's next value) beside it.
- The shift mode was compared once by hand with the same script (SS 940
  listed, FF 36, none untraced); the target covers the functional mode.

Masks
-----

``make mask-gds-compare`` (``scripts/compare_gds_layers.py``, merged
geometry of the 3.1 and 3.2 GDS):

=================================  =======================  ============
Layers                             XOR                      Result
=================================  =======================  ============
base layers, V0                    0                        same
M1                                 0 (54 drawn enclosures)  mask same
V1, M2 to M7, V2 to V6             0.006 to 6.96 um2        changed
V7, M8, V8, M9, pins, labels       0                        same
=================================  =======================  ============

The script fails on an M1 square added to a copy of 3.1's GDS, on an
unreadable or cut file, on a die or top cell that differs, on an unknown
layer and on a changed pin or label.

Other checks
------------

The model's tests, the four-state simulation (``irq`` among the control
outputs), the scan shift through 3.1's chains, the register-file report
(every end met, no exception), the port-register report, the SLVT count, the
pin table, the spare map of 3.2 with its 12 used spares marked and checked
against the DEF, the abstract against the 1.1 table and the Liberty against
3.1's passed. The Liberty moves by more than 5 ps only at ``pose_tready``
(setup asked +31.6 to +34.8 ps at SS, +13.1 to +18.8 ps at FF, hold -5.2 ps
at SS) and ``irq`` (+7.6 to +9.4 ps later at SS), the two ports whose paths
the change touches.

The pictures ``doc/layout_3_2.png`` and ``doc/spares_3_2.png`` (the spares,
the used ones and the 24 nets of the change highlighted) come from ``make
mask-picture`` on this build. The sign-off lines are in
``runs/r30_signoff_excerpt.txt`` and the mask table in
``runs/r30_mask_layers.txt``.

Not done
--------

- The shift mode's ends are not in ``make mask-moves``.
- Hold needed no spare buffer, so the rule that hold is met with spare
  buffers or inverter pairs alone was not exercised.
