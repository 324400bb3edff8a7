==================================
p3p_ransac integration notes
==================================

``p3p_ransac`` is delivered as a hard macro of 191.65 x 147.96 um with its
own power grid up to M9. The SoC places it once, joins its supplies on M9,
routes to its pins on M4 to M6 and times it with the Liberty views below.
The ports and their behaviour are in the interface specification.

Views
=====

``make views`` writes every view into ``build/flow/views`` from the routed
database. Views are built, never committed.

==============================  ===================================================
View                            Contents
==============================  ===================================================
``p3p_ransac.gds``              layout, standard cells as instances; the SRAMs are
                                abstracts without layout and must be merged from
                                the SRAM provider's GDS
``p3p_ransac.lef``              abstract: 252 signal pins, VDD and VSS on M9,
                                every used layer blocked over the die
``lib/p3p_ransac_{ss,tt,ff}``   timing models, one corner each
``p3p_ransac.v``                logical netlist, without taps, fill and decap
``p3p_ransac.pg.v``             physical netlist with supply pins, for LVS
``p3p_ransac.scandef``          scan definition of the eight chains
``spef/``                       parasitics at each corner
``sdc/``                        the functional and the scan shift constraints
==============================  ===================================================

The timing models were written from the functional SDC without its driving
cell, so the SoC's own driver is not counted twice. The ASAP7 platform ships
one set of extraction rules, so the three SPEF files hold the same
extraction. The SDC copies source the sign-off command's helper for
``at_mean_arrival``, so a tool that reads them needs that helper or the same
procedure.

Placement and pins
==================

- Match stream on the west edge, pose stream and ``irq`` on the east edge,
  clocks, resets and AHB on the north edge, test ports on the south edge.
- Signal pins use M4 to M6; signals inside the macro use M1 to M7. M8 and M9
  carry the macro's mesh, and the M9 straps are the supply pins (1.6 um wide,
  20 um pitch, VDD and VSS in pairs).
- The macro is designed for R0 placement only.

Clocks and resets
=================

- ``clk`` 850 MHz and ``hclk`` 400 MHz, asynchronous to each other. The
  insertion delay of ``clk`` is about 257 ps at SS (run r05); the Liberty
  views carry it.
- Port budgets count from the mean clock arrival at the port registers:
  530 ps on the match stream, 470 ps on the pose stream and ``irq``,
  1,250 ps on AHB, in both directions. ``hresetn`` is timed as an AHB input.
- Both clocks must run while a reset is asserted. ``rst_n`` must stay low for
  at least 16 ``clk`` cycles and ``hresetn`` for at least 8 ``hclk`` cycles,
  alone or together. ``hresetn`` is asserted and released synchronously to
  ``hclk``; ``rst_n`` may change at any time.

Power
=====

The workload run gives 56.0 mW at TT (run r05), of which the SRAMs take the
specification's 24 mW. The static drop inside the macro is 1.15% per rail,
fed over every M9 pin along its length. The SoC grid above it must keep its
own share within the rest of the 3% budget, since the drops add. Figures that
rest on the SRAMs' typical-only view are estimates.

Test
====

In scan shift mode ``scan_en`` and ``test_mode`` are 1 and both clocks run at
100 MHz. Chains 0 to 6 shift on ``clk`` and chain 7 on ``hclk``; the scan
definition gives their order and lengths. The library's scan flop has only an
inverting output, so a bit is inverted once for each flop and each inverter
on its chain's links. The scan shift simulation counts them from the netlist:
after r05 every chain has an even count and does not invert end to end.
``scan_en`` opens every clock gate through its test enable, and ``test_mode``
bypasses the core reset synchronizer.
