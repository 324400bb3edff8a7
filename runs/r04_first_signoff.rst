First routed layout and whole sign-off
======================================

Run r04 took commit ``1e31910`` from synthesis to GDS with
``make signoff FLOW_DIR=build/runs/r04 FLOW_CPUS=0-7 FLOW_THREADS=8`` and ran
the whole sign-off command on it in both modes at SS, TT and FF (24 minutes
with 7 cores).

RTL freeze is declared at this run. The frozen outline is the core of
189.486 x 145.8 um (1.30:1) inside a die of 191.65 x 147.96 um, at 56.0%
starting utilization (6,329.6 um2 of scan-netlist cells and 9,129.1 um2 of
SRAMs); after routing the utilization is 58.3%.

Verdict
-------

SIGNOFF FAIL, with 27 checks passed. Two failed::

  FAIL  drc     3 of 4 items passed
        fail rule/M6.W.2: 203 of 'Max. vertical width of M6 : 640nm' at (125.58, 31.18) ...
  ERROR record  0 of 1 items passed
        error run: runs/signoff.csv has no row for p3p_ransac

Every other check passed, among them bench, gatesim, mutants, coverage,
equiv, rtl, crossings, slack, clocks, electrical, routing, power and ir.

Figures
-------

==============================  ==========
Figure                          r04
==============================  ==========
setup slack, func SS            +85.6 ps
setup slack, func TT / FF       +277 / +358 ps
hold slack, func FF / TT / SS   +8.8 / +13.1 / +20.3 ps
setup slack, shift SS           +967 ps
clock latency, skew (clk)       237 ps, 38 ps
placed cells                    48,805
cell area                       6,878 um2
utilization                     58.3%
wire length                     475 mm, 613,214 vias
router violations               0
power (workload, TT)            55.8 mW
static IR drop                  0.88% (6.2 mV)
DRC markers judged              203 (M6.W.2)
==============================  ==========

Cause and fix of the DRC markers
--------------------------------

The markers sit at the M5 strap pitch under the M8 straps. Each M5-to-M8 via
stack was drawn with 20 rows of cuts across the 1.6 um M8 strap, which left
M6 pads 1.54 um wide against the rule's 0.64 um. The stacks are now limited
to 8 rows (0.60 um pads). A trial of the fix passed the same DRC with 0
judged markers, and the early drop fell from 2.17% to 1.82% on VDD, since
the grid lost fewer vias to the router's clean-up.

The same trial moved two patches of the clock-tree stage into the macro
placement (SRAM pins on the M4 tracks, 72 nm between back-to-back columns),
and gave each SRAM clock buffer its own driver beside the root buffer. In r04
the lead of four SRAMs over their flops at FF was 32.6 to 34.6 ps, under the
specification's 35 ps, although SRAM input hold was met with about 20 ps to
spare. The trial gave 54 to 66 ps. Run r05 checks all of it.

Not checked
-----------

- DRC reads 60 of the die's 300 windows of 10 um, drawn by the command.
- The SRAMs have no layout, so drc and lvs take them as their LEF pins.
