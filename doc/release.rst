=============================
p3p_ransac release 1.0
=============================

Release 1.0 hands ``p3p_ransac`` to chip integration as a signed-off hard macro
of 191.65 x 147.96 um in ASAP7, for a core clock of 850 MHz and a fabric clock of
400 MHz. The release is commit ``03a3c3d``. Its release run r10 built it with
``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, and the
sign-off command gave SIGNOFF PASS with the release bars and the record
compared (``runs/r10_release.rst``). Nothing stands in ``signoff/pending`` or
``tb/pending``.

Delivered views
===============

``make views`` builds every view from the routed database after the sign-off
run. The integration notes describe each one and how to use it.

- GDS of the macro, with the SRAMs as abstracts to be merged at the SoC
- LEF abstract with the 252 signal pins and the M9 supply pins
- timing models at SS, TT and FF, one corner a session
- logical and physical netlists
- scan definition and a table of the eight chains
- SPEF of each corner, the sign-off extraction
- self-contained constraints of each mode (``func``, ``shift``) and corner
- register-file report

The views check times the delivered netlist, SPEF and constraints with the
kit's Liberty alone and compares the result with the sign-off run, and compares
every boundary arc of the models with the full timer.

Figures
=======

All figures are from run r08 (commit ``b139bf1``). Runs r09 and r10 repeated
them with the record compared.

==========================================  ================================
Figure                                      Result
==========================================  ================================
setup, ``clk`` at SS, functional mode       +66.9 ps
setup, ``hclk`` at SS                       +879.2 ps
hold at FF, worst of all modes              +8.9 ps
port interfaces, setup at SS / hold at FF   match +128.2 / +22.8 ps,
                                            pose +324.3 / +43.4 ps,
                                            AHB +879.2 / +15.6 ps
``clk`` insertion, skew at SS               239.0 ps mean, 31.1 ps
``clk`` insertion, skew at FF               145.1 ps mean, 29.8 ps
cells, synthesized and placed               42,877 and 47,672
die, goal 28,300 to 28,400 um2              28,356 um2
power, workload at TT                       55.8 mW
static IR drop, worst rail                  1.10%
scoring interval                            5.000 cycles per point and pose
register file                               8,528 cells, 1,349.48 um2
register file, worst read slack, wire       +164.1 ps, 5.9%
==========================================  ================================

Not run or not covered
======================

- The SRAMs have a typical-only timing view, derated by 10%, so every path
  through them is an estimate. They have no layout, so DRC and LVS see only
  their LEF pins.
- DRC reads 60 of the die's 300 windows, and 42,309 markers in 12 rules that
  stock blocks break too are not judged.
- The kit has no antenna rules.
- Seven mutants survive (26 of 30 and 17 of 20 caught). Each changes nothing
  that the interface specification defines at the ports.
- Scan capture has no constraints, and no test patterns were generated.
- The delivered constraints are compared with sign-off in the functional mode
  at SS and FF only. The models' arcs are compared at one input slew and load.
- Connecting the SoC grid to the M9 supply pins through the abstract's
  obstruction has not been tried.
