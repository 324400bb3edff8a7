==================================
p3p_ransac integration notes
==================================

``p3p_ransac`` is delivered as a flat hard macro of 191.646 x 147.96 um with
its own power grid up to M9. The SoC places it once in R0, lands its supplies
on the M9 straps from above, routes to the signal pins at the die edge on M4
to M6 and times it with the Liberty views below. The ports and their behaviour
are specified in the interface specification.

Each figure below names the run that produced it. Run r08 is the whole
sign-off of commit ``b139bf1`` from a fresh clone, with the project's own
checks and the views checks (``runs/r08_record.rst``). Run r11 is a whole
sign-off of commit ``e5f383c`` with the record compared, which gave SIGNOFF
PASS. Release 1.1 is signed off by run r14, and its figures come from run
r13, which r14 repeated exactly.

Release 1.1
===========

Release 1.1 adds one read-only register, FRAME_SIZE at 0x034, which gives N
of the last packet's frame (interface specification, sections Result packet
and Register map). The unmapped range now starts at 0x038. Nothing else in
the register map or at the ports changed.

The register was added as an ECO on the routed 1.0 database, and every 1.0
cell kept its place. The 1.1 views are built from the ECO's database into
``build/eco/views`` by ``make eco-views`` and checked as those of 1.0. For
the integrator:

- The pins, their order and shapes, the outline and the supply straps are
  those of 1.0. The 1.1 abstract equals the 1.0 abstract line for line, and
  the pin table below is checked against the 1.1 layout too.
- The scan chains keep their ports. Chain 3 gained the eleven FRAME_SIZE
  flops (947 to 958 flops), so in 1.1 it no longer inverts from
  ``scan_in[3]`` to ``scan_out[3]``. The chain table of the 1.1 views gives
  the new order.
- The timing models of the match and pose streams are unchanged within
  0.1 ps, except for the clock-to-output of ``irq``, which is up to 8.6 ps
  earlier at SS. The AHB inputs changed more, because the AHB slave's address
  decode was rebuilt. The table gives the change of the full timer's boundary
  figures at the models' conditions, 1.1 less 1.0, from the views checks of
  the two halves of run r13 (``scripts/compare_boundary.py``).

======  =====================  ==========================  ==========
Corner  Arc                    Change, ps                  Largest at
======  =====================  ==========================  ==========
SS      AHB input setup        -80.0 to +80.0              ``ahb_haddr[0]``
SS      AHB input hold         -42.7 to +20.2              ``ahb_hsize[0]``
SS      ``ahb_hrdata`` output  -4.1 to +1.8                ``ahb_hrdata[16]``
SS      ``irq`` output         -8.6 to +0.6                ``irq``
FF      AHB input setup        -41.8 to +41.9              ``ahb_haddr[0]``
FF      AHB input hold         -20.0 to +10.7              ``ahb_hsize[0]``
FF      ``ahb_hrdata`` output  -1.9 to +0.8                ``ahb_hrdata[16]``
FF      ``irq`` output         -3.3 to +0.3                ``irq``
======  =====================  ==========================  ==========

The AHB budgets still hold (sign-off of r13: setup +889.8 ps at SS, hold
+9.8 ps at FF, against +879.2 and +15.6 ps in 1.0), but an SoC that timed
the AHB port from the 1.0 models must take up the 1.1 models before its own
sign-off.

Release 2.0, the compact derivative
===================================

Release 2.0 is the 1.1 function in a die of 171.666 x 132.57 um (22,758 um2),
20% smaller than 1.1's, laid out again at 70% starting utilization. 1.1 stays
the macro at the specification's 56% outline; 2.0 departs from it on purpose,
for die cost, and is signed off against its own locked limits. The 2.0 views
are built into ``build/compact/views`` by ``make compact-views`` at its release
commit ``43cc969`` and checked as those of 1.0; at later commits that target
builds release 2.1.

What stays:

- Function, register map (with FRAME_SIZE at 0x034), the interface
  specification and the testbench are those of 1.1.
- Port names, widths, edges and pin order are those of 1.1: match stream
  west on M6, pose stream and ``irq`` east on M4, clocks, resets and AHB
  north on M5, test south on M5. Supplies are on M9 straps in VDD and VSS
  pairs at a 20 um pitch.
- Every timing target of 1.0 holds, with ``hresetn`` in the AHB budget.

What changes:

- Outline and pin coordinates. The pins follow the new outline, and the AHB
  pins sit over the east part of the north edge, from 6 um east of the die's
  middle. The generated pin table of 2.0 is below, after the 1.1 table, and
  ``make compact-pin-table-check`` holds it to the routed DEF.
- Timing at the boundary. The slacks of r15 against r13 are: match stream
  setup +152.3 ps (+130.5 in 1.1) and hold +12.2 ps (+22.8), pose stream
  +350.5 ps (+330.7) and +13.4 ps (+43.3), AHB +870.3 ps (+889.8) and
  +10.6 ps (+9.8). The clock tree is longer: ``clk`` insertion at SS is
  282.3 ps mean (239.4 in 1.1), 238.3 ps from the bare clock pin (197.7),
  with a register skew of 70.2 ps (30.5). An SoC that balanced its tree to
  the 1.1 models must take up the 2.0 models. At the models' conditions
  (``scripts/compare_boundary.py`` on the views checks of r16, 2.0 less 1.1),
  ``match_tready`` leaves 206 to 224 ps later at SS and 97 to 108 ps at FF,
  the match data's input setup and hold move by up to 106 ps at SS, the
  ``pose_tdata`` outputs by -20 to +83 ps, and the AHB figures by at most
  49 ps. The full table is ``runs/r16_boundary_compare.txt``.
- Power at the workload is 56.39 mW (55.84 in 1.1), in 20% less area. The
  static drop read by sign-off is 1.27% (1.10% in 1.1).
- The scan chains keep their ports and are stitched again by location: 947
  to 949 flops on each ``clk`` chain and 100 on ``hclk``.

Release 2.1 of the compact derivative
=====================================

Release 2.1 is 2.0 with the derivative's own clock tree and register-file
region. The function, netlist, die, core, pin positions and layers, supply
straps and locked limits are those of 2.0, so an SoC floorplan made for 2.0
takes 2.1 unchanged: ``make compact-lef-check`` holds the 2.1 abstract to a
table of the 2.0 abstract (254 pins, 268 port shapes), and ``make
compact-pin-table-check`` holds the routed DEF to the pin table below. The
views are built into ``build/compact/views`` as before.

What an integrator of 2.0 must take up is the timing models. The clock tree is
shallower and balanced: ``clk`` insertion at SS is 268.2 ps mean (282.3 in 2.0)
and 207.8 ps from the bare clock pin (238.3), with a register skew of 23.5 ps
(70.2). At the models' conditions (``make compact-boundary-2-0``, 2.1 less
2.0, run r20):

======  =============================  ==========================
Corner  Arc                            Change, ps
======  =============================  ==========================
SS      ``match_tready`` output        -216 to -211 (earlier)
SS      pose outputs and ``irq``       -198 to +26
SS      ``pose_tready`` setup, hold    setup +197 to +220, hold -180 to -163
SS      match data setup and hold      -116 to +98
SS      AHB                            -49 to +27
======  =============================  ==========================

The port buffers of both streams and the pose stream's result registers now
stand beside their pins, so outputs leave earlier. ``pose_tready`` crosses from its pin to the pose
emitter's control logic and back to the result registers, and asks for more
setup at the pin; its budget of 470 ps keeps 276 ps at SS. The full
list is ``runs/r20_boundary_compare_2_0.txt``. Power at the workload is
56.18 mW (56.39 in 2.0), and the static drop read by sign-off is 1.28% (1.27%
in 2.0). The scan chains keep their ports and lengths (947 to 949 flops on
each ``clk`` chain and 100 on ``hclk``), and 63 links of the result registers
carry a buffer beside the register.

Release 3.0, the 1 GHz grade
============================

Release 3.0 is the 1.1 function at 1 GHz on ``clk``, for a faster SoC bin. It
takes the footprint of 1.1 unchanged: the die, core, pin positions and layers,
the M9 supply pins and the scan ports are those of 1.1, ``make ghz-lef-check``
holds the 3.0 abstract to a table of the 1.1 abstract (254 pins, 270 port
shapes), and the routed DEF matches the 1.1 pin table. ``hclk`` stays at
400 MHz, and every port budget is the specification's (530 ps match, 470 ps
pose and ``irq``, 1,250 ps AHB and ``hresetn``), so the SoC's neighbours keep
their 850 MHz delays and the macro's core side of each interface has 176 ps
less. The bench's cycle counts of a job are those of 1.1. The views are built
into ``build/ghz/views``, and ``make ghz-signoff`` signs them off.

The timing models differ from 1.1's at these arcs (``make ghz-boundary-1-1``,
3.0 less 1.1, run r23):

======  =============================  ==========================================
Corner  Arc                            Change, ps
======  =============================  ==========================================
SS      pose outputs and ``irq``       -193 to -48, bits 8, 16 and 24 -58 to +49
SS      ``pose_tready`` setup, hold    setup +86 to +88, hold -72 to -67
SS      match inputs setup             -157 to -39 (less setup asked)
SS      match inputs hold              +19 to +62
SS      AHB                            setup -89 to +30, hold -19 to +75
======  =============================  ==========================================

The pose stream's result registers stand beside their pins, so the pose
outputs leave earlier. Bits 8, 16 and 24 also feed the pose emitter's own
logic, and their output inverter now drives that wire too. ``pose_tready``
asks more setup at the pin, and its budget keeps +138.9 ps at SS. The full
list is ``runs/r23_boundary_compare_1_1.txt``.

Power at the workload is 66.17 mW at TT (55.84 in 1.1), of which the SRAMs'
views give 53.68 mW. Leakage is 1.22 mW, and the 12 SLVT cells (0.02% of the
cells) add 0.16 uW to it, so the grade's leakage is that of an LVT design. The
static drop read by sign-off is 1.29% on VDD and 1.27% on VSS with the SRAM
power scaled to 1 GHz (2.36 and 4.12 mW).

Release 3.1, spare cells
========================

Release 3.1 is the production base of the 1 GHz grade: 3.0's netlist,
function, bench, outline and pins, with 59 clusters of spare cells (885 cells,
115.27 um2) fixed in the base layers, so that a later fix can be made in metal
alone. It replaces 3.0 in the SoC at the same footprint: ``make ghz-lef-check``
holds the abstract to the committed 1.1 table (254 pins, 270 port shapes), and
the level, limits, clocks, modes and port budgets are 3.0's.

The timing models move against 3.0 (``make ghz-boundary-3-0``, 3.1 less 3.0,
run r27; every figure is in ``runs/r27_boundary_compare_3_0.txt``):

======  =============================  ==========================================
Corner  Arc                            Change, ps
======  =============================  ==========================================
SS      pose outputs and ``irq``       -73 to +18
SS      ``pose_tready`` setup, hold    setup +6 to +13, hold -17 to -15
SS      match inputs setup             +12 to +43 (more setup asked)
SS      match inputs hold              -61 to -5
SS      AHB outputs                    +2 to +20
SS      AHB inputs                     setup -53 to -4, hold -8 to +46
======  =============================  ==========================================

Most of it follows the two trees, which the builder made again with the spare
flops among the sinks. The ``clk`` registers' mean insertion is 249.4 ps at SS
(3.0: 272.5) and 144.6 ps at FF (159.4), so the pose outputs leave earlier,
the match inputs ask more setup and less hold, each by about the change of
insertion. ``hclk``'s tree has one more level, 88.5 ps at SS against 62.3 ps,
so the AHB outputs leave later and its inputs ask less setup and more hold.
The largest moves beyond that, ``pose_tdata[8]`` and ``[16]`` (up to -73 ps)
and ``match_tuser`` hold (-61 ps), are on nets placed again around the spares.
They were not traced path by path. Every port budget is met with room
(match +77.5 ps, pose +150.4 ps, AHB +909.0 ps setup at SS).

Metal-only changes
------------------

The spare map (``build/ghz/views/p3p_ransac_spares.tsv``, written by
``scripts/spare_map.tcl`` from the routed database and checked against the
final DEF and the scan definition) lists each cluster with its unit, grid
point, centre and box, its cells by kind with their places, its two tie nets
and their loads, its flops' clock net and root clock, and their chain and
position. A fix is made as follows:

1. Pick the cluster nearest the logic to change. Every control cell has a
   full cluster within 18.6 um (run r27); the datapath has one per 900 um2.
2. Cut each input that the fix uses from its tie net and connect it to the
   functional net, and connect the gate's output to its loads. The tie cells
   stay, with fewer loads.
3. For a register bit, use a spare flop of a cluster on the right clock. Its
   ``D`` comes from the cluster's AO22 (enable mux) or straight from the
   logic. Its clock pin is already a balanced leaf of its tree, and its
   ``QN`` already drives the next flop's scan input, so the chain is kept; a
   functional load on ``QN`` adds to that link.
4. Route the change in the metal layers and sign it off with a ``[frozen]``
   table that keeps ``base_layers`` against 3.1's final DEF, so that any cell
   or fill moved fails.

An inserted gate costs about 35 to 40 ps at SS with 20 um of connection at
each end (``make ghz-spare-cost``), so a fix can close where the control paths
have that much slack. The lanes, the divider, the sampler's multiply-high,
the SPRT loop, the compare unit, the register file's reads and entry enables
and the match slice cannot take a spare gate at 1 GHz.

Views
=====

``make views`` writes every view of 1.0 into ``build/flow/views`` from the
routed database, and ``make eco-views`` those of 1.1 into ``build/eco/views``.
Views are built, never committed.

======================================  =================================================
View                                    Contents
======================================  =================================================
``p3p_ransac.gds``                      layout with the standard cells as instances. The
                                        SRAMs are abstracts without layout and must be
                                        merged from the SRAM provider's GDS, where the
                                        cell names are ``fakeram_256x64`` and
                                        ``fakeram_256x128``.
``p3p_ransac_spares.tsv``               the spare map of release 3.1 (grade only)
``p3p_ransac.lef``                      abstract with 252 signal pins, VDD and VSS on M9
                                        and every layer from M1 to M9 blocked over the die
``lib/p3p_ransac_{ss,tt,ff}.lib``       timing models, one corner each
``p3p_ransac.v``                        logical netlist, without taps, fill and decap
``p3p_ransac.pg.v``                     physical netlist with supply pins, for LVS
``p3p_ransac.scandef``                  scan definition of the eight chains
``p3p_ransac_scan.txt``                 each chain's ports, clock, length and flop order
``p3p_ransac_regfile_report.txt``       register-file report: cell area, worst read,
                                        write and hold paths, wire share, exceptions,
                                        with the commit, database and parasitics
``spef/p3p_ransac_{ss,tt,ff}.spef``     the sign-off extraction of each corner
``sdc/p3p_ransac_{mode}_{corner}``      constraints of ``func`` and ``shift`` at each
                                        corner, with no outside file
======================================  =================================================

The timing models were written one corner a session from the functional
constraints without their driving cell, so the SoC's own driver is not
counted twice. Their clock-to-output arcs and clock tree paths carry no OCV
derate, while their setup and hold constraints do, so the SoC must apply its
own 5% derate to the model's arcs once. The model's ``min_clock_tree_path``
comes from the SRAM clock pins, which are clocked early on purpose, and its
``max_clock_tree_path`` from the latest register. An SoC tree should balance
to the register mean, not to the maximum. Under the models' own conditions
(no driving cell on the clock port, 80 ps clock slew, late derate applied)
the latest register arrives 20.5 ps after the register mean at SS and
15.8 ps after it at FF (r10). The views check
compares every boundary arc of each model with the full timer on the routed
netlist at the port registers, within 3 ps (worst difference 0.98 ps in
r08).

The ASAP7 platform ships one set of extraction rules, so the three SPEF files
hold the same extraction. They are the sign-off run's own, so the views time
the wires that were signed off.

Each port delay in ``p3p_ransac_<mode>_<corner>.sdc`` is the specification's
port budget counted from the clock port. The macro's mean register clock
arrival at that corner is added to every input delay and subtracted from every
output delay, so a port register at the mean arrival sees exactly its budget.
Use each file only at the corner in its name, with propagated clocks and the
SPEF of the same layout, because the numbers change with every routed
database. The views check times the macro from the kit's Liberty and these
netlist, SPEF and SDC files alone and compares the worst slack of each clock
and port interface with the sign-off run. The register groups agree within
3 ps. The port groups differ by up to 26 ps at SS, because sign-off measures
the budgets from the late (setup) or early (hold) arrival of the register
nearest the mean, where the delivered files use the mean itself
(``runs/r08_views_timing.txt``).

Placement
=========

The macro is designed for R0 only. Its pin sides follow the data flow of the
SoC, with the match stream on the west edge, the pose stream and ``irq`` on
the east edge, clocks, resets and AHB on the north edge and the test ports on
the south edge.

The abstract blocks M1 to M9 over the whole die, so the SoC routes nothing
across the macro on any of these layers, and on M9 it connects only to the
supply pins. The Pad layer above is not blocked. The obstruction also covers
the M9 supply pins, and a trial in the layout tool cut a top-level grid's
straps at the macro edge, so the SoC needs a macro grid or straps above M9 to
reach the pins. That connection has not been tried. The abstract also covers the
die with the LVT implant layers (LVTN and LVTP), because every cell inside is
LVT, so a neighbouring cell of another threshold voltage must keep the kit's
implant spacing to the boundary.

The macro needs no halo of its own. Its rows start 1.08 um (four rows) inside
the die edge, so SoC cells may abut the boundary. Each signal pin sits on a
layer that runs across its edge (M6 on the west, M4 on the east, M5 on the
north and south), so the SoC router can enter every pin with a straight wire.
We expect the SoC to keep these points:

- The approach to each pin on its own layer stays free of SoC routing
  blockages.
- A gap narrower than 14 um between this macro and another macro is closed by
  a placement blockage, because the kit's tap insertion gives rows under
  14 um beside a macro no taps.
- Rows that end at the macro get the SoC's own endcaps. The macro's rows carry
  their own.

Pins
====

The pin table below was generated from the routed DEF of run r08 by
``make pin-table``, and ``make pin-table-check`` fails when it no longer
matches the DEF. Pin capacitances and drive are in the timing models.

.. include:: pins.rst

The pin table of releases 2.0 and 2.1, generated in the same way from the
routed DEF of run r15; ``make compact-pin-table-check`` finds the 2.1 DEF of
run r20 equal to it:

.. include:: pins_compact.rst

Power
=====

VDD and VSS are brought out as nine M9 straps each, 1.6 um wide at a 20 um
pitch, running north to south from y = 1.071 to 146.889 um. A VDD strap lies
4 um east of each VSS strap (x positions in the supply table above). Inside
the macro they feed an east-west M8 mesh of the same width and pitch, M5
straps at a 2.7 um pitch and the M1 and M2 followpin rails.

The specification allows a static drop of 3% per rail, and the drops of the
macro and of the SoC grid add. The macro takes the following share:

=====================================  =================  ========
Figure                                 Value              Run
=====================================  =================  ========
power, workload activity, TT           55.8 mW            r08, r11, r13
static drop inside the macro, VDD      1.10% (7.7 mV)     r08, r11, r13
static drop inside the macro, VSS      1.09% (7.6 mV)     r08, r11, r13
left for the SoC grid down to M9       1.90% (13.3 mV)    r08, r11, r13
=====================================  =================  ========

The drop was computed with every M9 strap fed along its whole length, so the
SoC must land on every strap with V9 arrays along its length. Sparser contacts
add drop in the M9 straps, which then counts against the SoC's share.

SRAM power
----------

The sign-off power check takes the power of each SRAM from its Liberty view
under the workload activity and then adds the specification's figure for that
SRAM to it (2.0 mW per 256x64 and 3.5 mW per 256x128 bank, 24.0 mW for the
nine). The 55.8 mW above therefore holds both. Neither part comes from a model
of the real memories, so the SRAM share, the total and the drop are estimates.

Run r11 (commit ``e5f383c``) splits the power at TT as follows. The clock,
sequential and combinational groups cover the standard cells, and the SRAM
figure is reported as one macro group.

======================================  =========  ==============================
Part                                    Power, mW  Source
======================================  =========  ==============================
standard cells, clock network           1.79       sign-off report
standard cells, sequential              4.39       sign-off report
standard cells, combinational           3.87       sign-off report
standard cells                          10.04      sum of the three
SRAMs, Liberty power of the nine        21.78      instance table of the run
SRAMs, specification's figures          24.00      5 x 2.0 + 4 x 3.5
SRAMs as counted                        45.78      sign-off report (macro group)
total                                   55.83      sign-off report
======================================  =========  ==============================

The internal, switching and leakage figures of the report cover the Liberty
power of every cell, SRAMs included, and leave out the specification's
figures. We split them with the instance table of the same run:

=========  ==============  ==============  ===============
Kind       Standard cells  SRAMs, Liberty  Report, all
=========  ==============  ==============  ===============
internal   5.92            20.59           26.51
switching  4.06            0.03            4.09
leakage    0.06            1.16            1.22
total      10.04           21.78           31.83
=========  ==============  ==============  ===============

Each SRAM draws 2.42 to 2.43 mW from its Liberty view, 0.13 mW of it leakage.
On the specification's SRAM figures alone, with the Liberty power of the SRAMs
taken out, the block draws 34.0 mW (55.825 less 21.781 mW, or 10.04 mW of
standard cells and 24.00 mW of SRAMs). This is our figure, derived from the
run's files, and the sign-off command does not report it.

The IR check hangs the same sum on each SRAM instance, its Liberty power plus
the specification's figure. Its script gives 4.42 to 4.43 mW to every 256x64
bank and 5.92 to 5.93 mW to every 256x128 bank, 45.78 mW for the nine and
55.83 mW over all instances. The IR log shows only the total
(``Total power : 5.58e-02 W`` on each net), and no file of the run gives the
two parts of an SRAM's power as numbers, so the split above is ours. The worst
drop of both rails lies at an SRAM, so the drop counts both parts as well:

- VDD at ``u_corr_store.g_bank[0].u_bearing_bank.u_macro``
- VSS at ``u_hyp_store.u_hyp_ram.u_macro``

Clocks
======

``clk`` runs at 850 MHz (1.176 ns) and ``hclk`` at 400 MHz (2.5 ns). The two
are asynchronous to each other. Insertion delays below are counted from the
clock pin to the flop clock pins in the functional mode. The shift mode uses
the same tree and gives the same figures.

=====  ======  ========  ==============  ======  =================  =====
Clock  Corner  Mean, ps  Range, ps       Skew    Port registers     Run
=====  ======  ========  ==============  ======  =================  =====
clk    SS      239.0     226.9 to 258.0  31.1    12.3 (limit 58.8)  r08
clk    FF      145.1     130.7 to 160.4  29.8    10.9 (limit 58.8)  r08
hclk   SS      54.3      53.6 to 55.3    1.7     1.0 (limit 125)    r08
hclk   FF      32.2      31.7 to 33.2    1.6     1.0 (limit 125)    r08
=====  ======  ========  ==============  ======  =================  =====

Insertion is the mean of the early and late arrival of the rising edge at each
register's clock pin. The table above is timed with the sign-off constraints,
which put a BUFx4 driving cell on every input port, so the delay of that cell
into the macro's clock pin load is part of these figures. Skew is the largest
less the smallest insertion among the registers of a clock, and the last column
gives the largest distance of a port register from the mean. The figures come
from the clock-tree report (``runs/r08_clock_tree_report.txt``) and from the
sign-off clock check. Run r11 gives the same figures.

The timing models leave the driver to the SoC and give the tree from the clock
pin. The clock-tree report also times ``clk`` in that way, without the driving
cell, from an ideal edge (zero slew) at the clock pin:

=====  ======  ========  ==============  ======  ==================  =====
Clock  Corner  Mean, ps  Range, ps       Skew    Driving cell, mean  Run
=====  ======  ========  ==============  ======  ==================  =====
clk    SS      197.5     185.3 to 216.4  31.1    41.5                r11
clk    FF      128.8     114.3 to 144.2  29.9    16.3                r11
=====  ======  ========  ==============  ======  ==================  =====

The last column gives what the constraints' driving cell adds to the register
mean. The SoC's own driver and clock slew come on top of these figures.

The nine SRAM clock pins are taken from the tree ahead of the registers on
purpose (design specification, section Clocks, resets and test), so that the
macros' 50 ps input hold is met at FF without delay cells. They lead the
``clk`` register mean by 88.3 to 113.4 ps at SS and 45.2 to 65.4 ps at FF
(r08), and are not counted as registers above. For the same reason ``clk``
drives ten BUFx16f inputs, the root buffer of the tree and one driver for each
SRAM, which the SS model gives as 31.6 fF.

The port budgets count from the mean clock arrival at the registers. They are
530 ps on the match stream, 470 ps on the pose stream and ``irq`` and 1,250 ps
on AHB, in both directions. ``hresetn`` is timed as an AHB input. ``rst_n`` is
bounded to one ``clk`` period without a hold check, because it reaches only the
first flop of the reset synchronizer.

=========================================  =================  ===
Timing result                              Slack              Run
=========================================  =================  ===
setup, functional mode, SS, ``clk``        +66.9 ps           r08
setup, scan shift mode, SS                 +937.5 ps          r08
hold, worst of both modes and all corners  +8.9 ps            r08
hold at FF, ``hclk`` registers             +12.2 ps           r08
match stream, setup at SS / hold at FF     +128.2 / +22.8 ps  r08
pose stream and ``irq``, setup / hold      +324.3 / +43.4 ps  r08
AHB and ``hresetn``, setup / hold          +879.2 / +15.6 ps  r08
=========================================  =================  ===

Resets
======

The resets, their minimum lengths and the clock frequencies for which these
hold, and when either clock may stop, are specified in the interface
specification (section Resets). At power-up we expect this sequence:

#. Start ``clk`` and ``hclk`` with both resets low, and hold the resets for
   their minimum lengths.
#. Release the resets, in either order.
#. Start the first AHB access no earlier than the ``hclk`` edge after
   ``rst_n`` rises that the interface specification gives (section Resets).
   An earlier access can get ERROR, and then changes nothing.
#. Write the configuration and the stopping table, then set
   CTRL.TABLE_LOADED.
#. Send the first frame. ``match_tready`` rises only once the core has left
   reset.

A core reset alone returns the configuration to its reset values,
TABLE_LOADED included, so the SoC must repeat the last two steps after it.
A fabric reset alone leaves the core and the configuration as they are.

Test
====

The macro has two modes. In the functional mode ``scan_en`` and
``test_mode`` must be held at 0. In scan shift mode both are 1 and both
clocks run at 100 MHz. ``scan_en`` then opens every clock gate through its
test enable, and ``test_mode`` bypasses the reset synchronizer, so ``rst_n``
drives the core reset directly and is timed as a tester input on ``clk``.
The tester gets 2,000 ps of the 10 ns shift period on each side of every scan
port, counted from the mean clock arrival.

Every flop but the two of the reset synchronizer is on one of eight chains,
6,724 flops in all in 1.0 and 6,735 in 1.1. No chain mixes clocks.

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. Release 1.1 differs
only in chain 3, which holds the eleven FRAME_SIZE flops after
``u_cfg_regs.best_inliers[6]``.

=====  ======  ==========  ==========  ==================  ===========
Chain  Clock   Flops, 1.0  Flops, 1.1  Inverts end to end  Runs
=====  ======  ==========  ==========  ==================  ===========
0      clk     946         946         no                  r08, r13
1      clk     946         946         no                  r08, r13
2      clk     946         946         no                  r08, r13
3      clk     947         958         yes in 1.0, no 1.1  r08, r13
4      clk     947         947         yes                 r08, r13
5      clk     946         946         no                  r08, r13
6      clk     946         946         no                  r08, r13
7      hclk    100         100         no                  r08, r13
=====  ======  ==========  ==========  ==================  ===========

The library's scan flop has only an inverting output, so a bit is inverted
once for each flop and each inverter on its chain's links. The scan shift
simulation counts them from the netlist and shifts a pattern through every
chain. Test patterns must take the inversion of chains 3 and 4 into account
in 1.0, and of chain 4 alone in 1.1.
The order of the flops is given in the scan definition and in the chain
table ``p3p_ransac_scan.txt``, which also marks the flops that hold a
shifted bit inverted.

Known limits
============

- Release 1.0 holds no spare cells, so a functional change after layout
  freeze is an all-layer ECO. The 1.1 change placed 185 new cells in free
  sites, removed 102 and filled the rows again, so the 1.1 GDS differs from
  1.0 on the base layers as well as on the metals, and every mask changes.
- The SRAMs have a typical-only timing view. Their cell delays are derated
  by 10% in both directions in every mode and corner, so every path through
  an SRAM is an estimate.
- The SRAMs have no layout. The GDS holds them as abstracts, and DRC and LVS
  take them as their LEF pins.
- DRC reads 60 of the die's 300 windows of 10 um, as the sign-off command
  draws them (run r08). The rest of the die has not been checked, and markers
  of the rules that stock blocks also break are not judged.
- The kit has no antenna rules, so the antenna check did not apply, and the
  abstract carries no antenna figures for the pins.
- The timing models carry no OCV derate on their arcs, and their boundary
  arcs were compared with the full timer at one input slew (10 ps) and one
  load (5 fF). At 40 to 80 ps of input slew the model's setup on
  ``match_tlast`` reads up to 1.9 ps optimistic.
- The models' clock tree paths, with the constraints' derates applied, are
  held to the full timer under the models' own conditions (no driving cell
  on the clock port, 80 ps clock slew). They are not compared number for
  number with the clock-tree figures under Clocks, which carry no derate and
  are timed either with the constraints' driving cell or from an ideal edge
  at the clock pin.
- The delivered constraints are checked in the functional mode at SS and FF
  only. The shift mode and the TT corner are generated the same way and not
  compared.
- Only shift is constrained for test. Capture with ``test_mode`` high has no
  constraints of its own, and no test patterns have been generated.

Release 3.2, interrupt mask
===========================

Release 3.2 adds the interrupt mask, CTRL bit 2 (IRQ_MASK), to the 1 GHz
grade as a metal-only revision of 3.1. It shares 3.1's base layers and M1, so
an SoC that holds 3.1 takes 3.2 by the masks listed below alone. The level,
limits, clocks, modes, port budgets, outline, pins and abstract are 3.1's:
``make mask-views`` holds the abstract to the committed 1.1 table.

The new bit
-----------

While IRQ_MASK is 1 the ``irq`` port is low. IRQ bit 0 still sets on a
completion, reads and clears as before, and the match stream's wait on
CTRL.HOLD still uses IRQ bit 0 (interface specification, section Match
stream). The mask is cleared by the core reset and kept through a fabric reset
alone. After every ``clk`` edge ``irq`` equals IRQ bit 0 AND NOT IRQ_MASK, so
a write that sets the mask at the edge of a completion never lets ``irq``
pulse (interface specification, section Requests that meet).

Bit 2 of CTRL was reserved before 3.2: it read as 0 and ignored writes.
Software that writes 1s to CTRL's reserved bits, for example by writing back
``0xFFFFFFFF`` or by setting bits with an OR of a wider mask, masks the
interrupt on 3.2. It should write CTRL with bits 31 to 3 at 0 and bit 2 as it
means it. A driver that reads CTRL and writes it back keeps the mask as it
was.

Masks of the revision
---------------------

The layer-by-layer comparison of the 3.1 and 3.2 GDS (``make
mask-gds-compare``, merged geometry, run r30) lists the masks that change:

========================  ===========================================
Layers                    Change
========================  ===========================================
base layers, V0, M1       none (the new VIA12s' M1 lies inside pins)
V1                        new and removed cuts at the used pins
M2 to M7, V2 to V6        the 24 nets of the change
V7, M8, V8, M9            none
pins and labels           none
========================  ===========================================

So a 3.2 revision needs new V1 to M7 masks, 12 masks in all, and keeps the
base layers, M1 and the supply layers.

What the change used
--------------------

The change used 12 of the 885 spare cells, in two clusters: 8 in cluster 10
beside the register block (the NOR2, AO22, NAND2, OAI22 and BUF, both
inverters and one flop) and 4 in cluster 54 beside the ``irq`` pin (one NOR2,
both inverters and one flop). The other 57 clusters are whole, and clusters
10 and 54 keep a flop, the second NAND2 and NOR2, the XOR2 and AOI22 (cluster
10), and the NAND2s, the second NOR2, the XOR2, AOI22, OAI22, AO22 and BUF
(cluster 54). The spare map of 3.2 (``build/ghz_eco/views/p3p_ransac_spares.tsv``)
marks each used spare with its function. The used flops stay on their chains,
so the scan definition is 3.1's.

Release 3.3, three mends
========================

Release 3.3 is the 1 GHz grade laid out again from RTL with three mends of
3.2 (the release note lists them). The level, limits, clocks, modes, port
budgets, outline, pins and abstract are those of 3.1 and 3.2: ``make
ghz-lef-check`` holds the abstract to the committed 1.1 table. At the ports
and registers only two cases change, and both now follow the interface
specification: ``match_tready`` stays low after a kept tuser+tlast beat until
that frame's packet has been taken, and a write of 1 to IRQ applied at the
edge of a completion keeps IRQ bit 0 set. The job's cycle count grows by 59
cycles an iteration, since the solve is longer.

The netlist, placement and both clock trees are new, so the timing models
move against 3.0's (``make ghz-boundary-3-0``, 3.3 less 3.0, run r34; 145
port figures move by more than 10 ps):

======  =============================  ==========================================
Corner  Arc                            Change, ps
======  =============================  ==========================================
SS      pose outputs and ``irq``       -50 to +46
SS      ``pose_tready`` setup, hold    setup -31 to -29, hold +30 to +45
SS      match inputs setup             -18 to +9
SS      match inputs hold              -2 to +19
SS      AHB outputs                    +5 to +23
SS      AHB inputs                     setup -24 to +38, hold -19 to +10
======  =============================  ==========================================

The ``clk`` registers' mean insertion is 284.3 ps at SS (3.1: 249.4 ps). The
moves were not traced port by port. Every port budget is met with room
(match +90.3 ps, pose +150.1 ps, AHB +841.3 ps setup at SS). The spare map
(``build/ghz/views/p3p_ransac_spares.tsv``) lists 65 whole clusters; a fix is
made as for 3.1 (section Metal-only changes), with every control cell within
18.31 um of a full cluster.
