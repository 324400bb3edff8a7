SRAM macro marks and clock arrivals (run r26)
=============================================

The nine SRAMs of the 1 GHz grade (four 256x64 bearing banks, four 256x128
point banks and the 256x64 hypothesis RAM) are clocked by branches of their
own, which the tree stage builds after the clock tree so that each macro leads
the flops that drive its inputs (plan, section Clocking and hold). Run r26
checks how the database and the timer of the layout tool mark these macros,
whether the clock-tree builder and the mean clock arrivals count their clock
pins with the registers, and whether the lead and floor of each SRAM move with
that.

We read a copy of the 3.0 databases, whose final DEF has the committed digest
``7ca47b41``, at the tree stage and routed, at SS and at FF, with one corner
loaded per run. The tree stage's wires are estimated from the placement. The
routed database is read with the sign-off extraction of the same DEF. The
figures come from ``scripts/sram_macro_mark.tcl``, run in the layout tool with
the grade's environment:

::

  MARK_DB=build/ghz30/cts.odb MARK_LABEL="3.0 tree stage" MARK_REPORT=tree_ff.txt \
    BACK_CORNERS=ff $(GHZ_ENV) $(PNR_RUN) scripts/sram_macro_mark.tcl
  MARK_DB=build/ghz30/final.odb MARK_SPEF=build/signoff/p3p_ransac_1ghz/parasitics/FF.spef \
    MARK_LABEL="3.0 routed, sign-off extraction" MARK_REPORT=routed_ff.txt \
    BACK_CORNERS=ff $(GHZ_ENV) $(PNR_RUN) scripts/sram_macro_mark.tcl

and the same at ``ss``. We also read the SRAM Liberty views of the kit, the
tree stage's log, the layout tool's help for ``clock_tree_synthesis``, and the
procedures for the mean clock arrival that the constraints source. A trial
tree, not kept in the flow, shows what the builder does with the SRAM clock
pins when they are left on ``clk``.

Marks
-----

Every SRAM reads the same, so only the master and the driver of the clock pin
change from row to row. The bearing banks and point banks are
``u_corr_store.g_bank[i].u_bearing_bank.u_macro`` and
``u_corr_store.g_bank[i].u_point_bank.u_macro``.

=====================  ===============  =====  ========  =========  ========  =================  ===================
SRAM                   Master           odb    is_macro  is_memory  is_clock  is_register_clock  Clock pin driver
=====================  ===============  =====  ========  =========  ========  =================  ===================
bank 0 bearing         fakeram_256x64   BLOCK  0         1          1         1                  sram_clock_buffer_0
bank 0 point           fakeram_256x128  BLOCK  0         1          1         1                  sram_clock_buffer_1
bank 1 bearing         fakeram_256x64   BLOCK  0         1          1         1                  sram_clock_buffer_2
bank 1 point           fakeram_256x128  BLOCK  0         1          1         1                  sram_clock_buffer_3
bank 2 bearing         fakeram_256x64   BLOCK  0         1          1         1                  sram_clock_buffer_4
bank 2 point           fakeram_256x128  BLOCK  0         1          1         1                  sram_clock_buffer_5
bank 3 bearing         fakeram_256x64   BLOCK  0         1          1         1                  sram_clock_buffer_6
bank 3 point           fakeram_256x128  BLOCK  0         1          1         1                  sram_clock_buffer_7
``u_hyp_ram``          fakeram_256x64   BLOCK  0         1          1         1                  sram_clock_buffer_8
=====================  ===============  =====  ========  =========  ========  =================  ===================

- The database marks both masters as blocks (``isBlock`` 1, type BLOCK).
- The timer marks them as memories and not as macros. ``is_macro`` is 0 and
  ``is_memory`` is 1, on the instance and on the library cell alike. The
  Liberty views have a ``memory`` group and no ``is_macro_cell`` attribute.
  They declare ``clk`` with ``clock : true`` and give setup and hold checks on
  its rising edge and a ``rising_edge`` arc to ``rd_out``. They have no
  ``ff`` group and no ``max_clock_tree_path``, so no insertion delay.
- To the timer the SRAM clock pin is a clock pin and a register clock pin. The
  rising-edge, edge-triggered register clock pins of ``clk`` are 6,646, which
  are the 6,637 registers and the nine SRAMs.
- Each SRAM clock net has one load and is driven by its own BUFx16f, in both
  3.0 databases.

So the timer does not mark the SRAMs as macros (``is_macro`` 0). The timer's
own skew report counts them as registers too. At the tree stage
``report_clock_skew`` gave an SRAM clock pin as the target of the largest skew
of ``clk``, which is the lead that the stage builds on purpose:

::

  Clock clk
   315.84 source latency u_corr_store.g_bank[2].point_wdata_q[12]$_DFF_P_/CLK ^
  -106.20 target latency u_corr_store.g_bank[2].u_point_bank.u_macro/clk ^
    35.00 clock uncertainty
   244.64 setup skew

The register skew that the plan limits comes from the clock tree report, which
leaves the SRAMs out, so it is not this figure.

Clock-tree builder
------------------

The tree stage disconnects every SRAM clock pin before
``clock_tree_synthesis`` and connects it to its own branch afterwards, so the
builder never sees the SRAMs. The 3.0 tree stage log counts the registers
alone:

::

  [INFO CTS-0010]  Clock net "clk" has 6637 sinks.

The builder has no handling of macro sinks that these views could use. The
macro clustering options of ``clock_tree_synthesis`` have no effect in the
layout tool, and a sink's insertion delay can only come from its Liberty view,
which gives none. The trial tree shows what it does instead. It was built on
the 3.0 placement with the tree stage's builder settings and the SRAM clock
pins left on ``clk``. The builder counted 6,646 sinks, gave each SRAM a leaf
buffer of its own and balanced it with the registers:

===============================================  =================
Trial tree, SRAM clock pins left on ``clk``      Figure
===============================================  =================
SRAM lead over the register mean at SS           -8.4 to +6.2 ps
lead L over the earliest input flop at FF        -16.7 to -4.2 ps
floor at FF                                      46.0 to 47.2 ps
worst hold slack at the SRAM inputs at FF        -34.9 to -21.4 ps
===============================================  =================

The builder therefore treats an SRAM clock pin as an ordinary register sink,
and taking the pins off before the tree is built remains needed. The trial
left out the stage's steps before the tree (port buffers, the moves of the
result registers and clock gates), so its figures show only how the pins are
treated.

Mean clock arrival
------------------

Four parts of the flow take the register clock arrivals as a whole, and each
selects the SRAMs in its own way:

========================================  ===================================  ==========  ==============================
Where                                     Used for                             SRAM pins   Selected by
========================================  ===================================  ==========  ==============================
constraints, in the layout tool           reference register of the port       counted     ``is_macro``, 0 for the SRAMs
                                          budgets from the tree stage's
                                          repair to finishing
``flow/views_arrival.tcl``                port delays of the delivered SDC     left out    ``is_memory``
clock tree report                         register skew, lead over the mean    left out    library cell ``fakeram*``
builder                                   balance of the tree                  not seen    pins disconnected
========================================  ===================================  ==========  ==============================

The procedures that the constraints source leave out instances with
``is_macro`` set, which the SRAMs do not have. The mean that the constraints
read therefore counts the SRAMs, at every stage and corner:

================  ======  =================  ==============  ===========  ==========
Database          Corner  Without the SRAMs  With the SRAMs  Constraints  Difference
================  ======  =================  ==============  ===========  ==========
tree stage        FF      167.770 ps         167.651 ps      167.651 ps   -0.119 ps
tree stage        SS      285.708 ps         285.503 ps      285.503 ps   -0.205 ps
routed            FF      159.445 ps         159.328 ps      159.328 ps   -0.117 ps
routed            SS      272.470 ps         272.267 ps      272.267 ps   -0.203 ps
================  ======  =================  ==============  ===========  ==========

The means are taken over 6,637 registers and over 6,646 pins with the SRAMs.
The reference register that the constraints choose lies at the lower mean
(``u_regfile.g_entry[28].word[18]`` at 159.328 ps, routed at FF). Without the
SRAMs the nearest register would be 0.12 ps later at FF and 0.20 ps later at
SS. The port budgets in the layout tool therefore count from a reference 0.1
to 0.2 ps earlier than the mean that the delivered SDC folds into its port
delays, which is small against the 8 ps by which the repair stage lowers the
inputs' minimum delay. The same file
holds a second set of procedures for a timer with OpenSTA's internal commands,
which leaves out the masters that the database marks as blocks. The layout tool
lacks those commands and uses the set that tests ``is_macro``. Sign-off's own
figures were not read in this run.

SRAM leads
----------

The lead L is read as the plan derives it. The SRAM's own branch D is its late
arrival over 1.05, and L is the earliest input flop's early arrival over 0.95
less D. The floor ``(0.10 D + 30.6) / 0.95`` is the hold rule at FF. Arrivals
are early and late, with the constraints' derates.

=================  ===========  =====  ====  =====  ===========  =====  ====  =====
FF, ps             Tree stage                       Routed
-----------------  -------------------------------  -------------------------------
SRAM               Arrival      D      L     Floor  Arrival      D      L     Floor
=================  ===========  =====  ====  =====  ===========  =====  ====  =====
bank 0 bearing     93.9/110.1   104.9  57.5  43.2   79.6/94.3    89.8   62.2  41.7
bank 0 point       70.2/83.5    79.6   82.5  40.6   62.5/74.8    71.3   79.9  39.7
bank 1 bearing     89.3/105.0   100.0  61.7  42.7   81.9/96.7    92.1   59.5  41.9
bank 1 point       66.7/79.6    75.8   85.3  40.2   60.6/72.6    69.2   81.8  39.5
bank 2 bearing     78.9/93.3    88.9   70.9  41.6   70.9/84.3    80.3   68.5  40.7
bank 2 point       60.5/72.5    69.1   90.5  39.5   56.7/68.1    64.9   84.2  39.0
bank 3 bearing     74.3/88.2    84.0   77.1  41.1   67.8/80.9    77.0   75.6  40.3
bank 3 point       58.4/70.2    66.8   92.5  39.2   55.2/66.5    63.3   87.5  38.9
``u_hyp_ram``      64.6/77.2    73.5   88.3  39.9   60.3/72.3    68.9   87.2  39.5
=================  ===========  =====  ====  =====  ===========  =====  ====  =====

=================  ===========  =====  =====  ===========  =====  =====
SS, ps             Tree stage                 Routed
-----------------  -------------------------  -------------------------
SRAM               Arrival      D      L      Arrival      D      L
=================  ===========  =====  =====  ===========  =====  =====
bank 0 bearing     146.9/174.8  166.5  103.8  127.6/153.5  146.2  108.6
bank 0 point       118.8/143.2  136.4  132.9  107.1/130.2  124.0  129.7
bank 1 bearing     141.5/168.6  160.6  109.1  130.5/156.3  148.8  107.4
bank 1 point       114.7/138.8  132.2  138.3  104.7/127.4  121.4  134.6
bank 2 bearing     129.0/154.8  147.5  124.2  117.0/141.3  134.6  121.1
bank 2 point       106.2/129.1  122.9  149.2  99.6/121.5   115.8  138.3
bank 3 bearing     123.6/148.7  141.6  130.7  113.5/137.4  130.8  128.3
bank 3 point       103.4/125.9  119.9  151.7  97.7/119.4   113.7  144.6
``u_hyp_ram``      112.0/135.7  129.2  143.7  104.3/127.0  120.9  142.1
=================  ===========  =====  =====  ===========  =====  =====

The plan gives the floor at FF only. The FF figures equal those of the 3.0
SRAM input report and the tree stage's own lead check to 0.1 ps.

Whether the derivation moves
----------------------------

It does not. L is taken against the earliest input flop of each macro, so no
mean enters it, and D, L and the floor are the same whether the SRAMs count as
registers or as macros. The smallest margin stays with bank 1's bearing bank
routed at FF (59.5 ps against 41.9 ps) and bank 0's bearing bank at the tree
stage (57.5 ps against 43.2 ps). The only figures that move are those taken
over the register mean:

=========================================  ======================  ======================
Figure                                     SRAMs counted (as now)  SRAMs left out
=========================================  ======================  ======================
constraints' mean, routed FF               159.328 ps              159.445 ps
constraints' mean, routed SS               272.267 ps              272.470 ps
lead over the register mean, routed FF     70.0 to 98.5 ps         70.1 to 98.6 ps
lead over the register mean, routed SS     128.9 to 163.7 ps       129.1 to 163.9 ps
lead over the register mean, tree FF       65.7 to 103.4 ps        65.8 to 103.5 ps
lead over the register mean, tree SS       124.6 to 170.8 ps       124.8 to 171.0 ps
L at FF, least margin over the floor       +14.3 ps (tree)         +14.3 ps (tree)
builder's sinks on ``clk``                 6,637                   6,637
=========================================  ======================  ======================

The clock tree report already leaves the SRAMs out, and its leads (70.1 to
98.6 ps routed at FF) are the right-hand column. No change to the flow, the
constraints or the plan follows from this run.

Failures and what went unchecked
--------------------------------

The script stops with exit status 1 and a line starting ``FAIL:`` on each of
these inputs:

==================================================  ==============================================================
Input                                               Result
==================================================  ==============================================================
tree-stage database with the nine SRAMs deleted     ``0 SRAMs found, 9 expected``
constraints that define ``hclk`` alone              ``no clock clk in ...``
floorplan database                                  ``no cell drives the clock pin of ..., so the database has no
                                                    clock tree``
``BACK_CORNERS="ss ff"``                            ``one corner per run, 2 given``
missing database or parasitics file                 ``cannot read the database ...``, ``cannot read parasitics ...``
empty ``MARK_REPORT``                               ``MARK_REPORT is not set``
trial tree at FF                                    ``9 SRAMs lead their input flops by less than their floor``
==================================================  ==============================================================

The grade's constraints with only the ``create_clock`` of ``clk`` removed stop
earlier, in ``at_mean_arrival clk`` while they are read, also with exit
status 1. Two of the script's stops were never reached: a constraints' mean
that equals neither register mean, and SRAMs that do not move the mean.

- The flow picks the reference register with SS and FF loaded together. The
  nearest registers above are taken at one corner, so only the shift of the
  mean is exact, not the choice of register.
- Sign-off was not run, and its reading of the mean was not checked.
- The run changes no layout, so the table of runs is unchanged.
