Release 1.1 timed at 1 GHz
==========================

Run r22 times the routed 1.1 database (final DEF digest ``d6553ea9``, its own
netlist, no change) at the 1 GHz grade's constraints, before any layout of the
grade. The sign-off timing ran with the grade's configuration on the 1.1 files
(``make ghz-trace-signoff``, ``--only slack,clocks``), and the project's trace
(``make ghz-trace``) read the same extraction with both threshold flavours
loaded. The whole report is ``r22_ghz_trace_1_1.txt``.

::

  FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.10912 ns (at least 0), g_lane[2].u_fma_lane.s2_magnitude[2]$_DFF_P_/QN
          to g_lane[2].u_fma_lane.s3_sticky$_DFF_P_/D; 814 of 14425 endpoints miss, by 33.2 ns in all
  PASS  clocks       16 of 16 items passed
  figures: period_ns=1 setup_slack_ns=-0.10912 hold_slack_ns=0.008385

Failing ends
------------

The project's timer counts 833 failing ends (WNS -112.0 ps, TNS -35.1 ns),
against sign-off's 814 and -109.1 ps. Every group is bound by its cells: the
worst lane path is 26 cells and 1,055.8 ps from the launching clock pin, with
0.5% of it in wire.

===========================  =====  ========  ==========  =====  ======
Group                        Ends   WNS, ps   TNS, ps     Depth  Wire
===========================  =====  ========  ==========  =====  ======
FMA lanes                    637    -112.0    -28,041.2   26     0.5%
sampler multiply-high        39     -94.8     -1,945.5    22     1.2%
SPRT loop                    2      -76.4     -146.5      24     1.4%
divider                      72     -71.6     -1,814.6    28     1.1%
compare unit                 1      -70.2     -70.2       26     1.1%
match slice                  15     -44.8     -523.0      12     7.8%
register-file enables        6      -19.3     -47.4       17     3.4%
register-file reads          5      -11.9     -33.2       13     5.9%
others (sampler state, ...)  56     -75.1     -2,468.4    26     0.5%
===========================  =====  ========  ==========  =====  ======

In the lanes the stage-2 magnitude (223 ends) and the stage-1 addend (190)
carry most of the TNS. The register-file reads start at the microword's read
address bits, not in the register file.

Cells against the SLVT cap
--------------------------

=================  =======  ===============
Set                Cells    Share of 47,753
=================  =======  ===============
fan-in cones       18,008   37.7%
on failing paths   9,498    19.9%
cap (35%)          16,713
=================  =======  ===============

The cones exceed the cap by 1,295 cells, so SLVT cannot cover whole cones. The
cells on failing paths, which a swap by slack would touch, fit with 7,215 to
spare: 7,029 in the lanes, 1,095 in the sampler, 476 in the divider, 431 in the
compare unit, 128 in the SPRT unit, 112 in the register file.

Hold, ports and SRAM leads
--------------------------

Hold at FF does not depend on the period: sign-off read +8.4 ps, and no
register or port end fails. Setup by port group at SS: match inputs -44.8 ps,
``match_tready`` +201.6, ``pose_tready`` +254.8, pose outputs and ``irq``
+125.4, AHB inputs +883.8, AHB outputs +959.8, scan ports +233.5.

Four of the nine SRAMs of 1.1 lead their earliest input flop by less than the
floor that the compact derivative derived, ``(0.10 D + 30.6) / 0.95``: both
point banks of banks 0 and 1 (36.7 and 36.9 ps against 42.6 and 42.5), bank 1's
bearing bank (39.1 against 42.4) and the hypothesis RAM (26.7 against 43.1).
1.1 holds them with hold buffers, and their inputs keep +15.4 ps at FF. This
is a figure of the released 1.1, not a fault of it: 1.1's tree was built to the
older rule against the register mean.

What followed
-------------

The trace set the budgets of the plan's section on the speed grade: a new
synthesis at 1.000 ns before any SLVT, since no group is wire-bound; SLVT by
slack within the cap; a setup margin of 10 ps; and the SRAM floors per macro.
