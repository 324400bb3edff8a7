# p3p_ransac

`p3p_ransac` is the P3P pose RANSAC engine of the AR headset SoC, built as one flat hard
macro in ASAP7 for a core clock of 850 MHz. It takes up to 1,024 image-to-map
correspondences of a frame over an AXI4-Stream, draws PROSAC triples, solves P3P
(Lambda Twist) on a statically scheduled FP32 datapath of three fused multiply-add lanes,
a divide/square-root unit and a compare unit around a 32 x 32 register file with eight
read and four write ports, scores every candidate pose under SPRT, and returns the best
pose on a second AXI4-Stream. Configuration arrives over AHB-Lite on an asynchronous
400 MHz fabric clock. Nine single-port SRAMs hold the correspondences and the
hypothesis log.

![Routed layout, run r08](doc/layout.png)

*Routed layout of run r08 (commit `b139bf1`): correspondence banks in facing pairs in
the west, register file (shaded box) with the lanes around it in the east, hypothesis RAM
in the north-east.*

## Status

**Release 1.0** is commit `03a3c3d`. Its release run r10 gave **SIGNOFF PASS**:
`make signoff SIGNOFF_FLAGS=--release` from a fresh clone, which runs the flow to GDS,
the whole sign-off command with the release bars in modes `func` and `shift` at SS, TT
and FF with the record compared, the project's own checks and the hand-off views with
their checks, all of which passed ([runs/r10_release.rst](runs/r10_release.rst),
excerpt in [runs/r10_release_excerpt.txt](runs/r10_release_excerpt.txt)). Run r08
(commit `b139bf1`) renewed the record in [runs/signoff.csv](runs/signoff.csv), and r09
(commit `86347ab`) and r10 repeated every recorded figure. Nothing stands in
`signoff/pending` or `tb/pending`. The release note is
[doc/release.rst](doc/release.rst), and the hand-off views are described in the
[integration notes](doc/integration.rst). Commits after `03a3c3d` change only run
records and documents.

**RTL freeze** was declared at run r04 (commit `1e31910`): die 191.65 x 147.96 um,
core 189.486 x 145.8 um (1.30:1) at 56.0% starting utilization. The outline is fixed
in `flow/settings.tcl` and held by a goal of the specification's limits. Since r07,
synthesis keeps the register file as a level so that its cells can be counted
([runs/r07_regfile_level.rst](runs/r07_regfile_level.rst)); the RTL has not changed
since the freeze.

Open, and not covered by the verdict:

- The SRAMs have a typical-only timing view (derated by 10%) and no layout, so their
  timing is an estimate, and DRC and LVS take them as LEF pins.
- DRC reads 60 of the die's 300 windows, as the command draws them.
- The kit has no antenna rules, so no antenna check was made.
- Seven mutants survive that change nothing the specification defines at the ports;
  their reasons are in [runs/r05_signoff_pass.rst](runs/r05_signoff_pass.rst).
- Scan capture has no constraints of its own, and no test patterns exist.

## Targets against measured results

All figures are from run r08 (commit `b139bf1`), repeated exactly by r09 and by the
release run r10 (commit `03a3c3d`). Port slacks are the
worst of each interface in the sign-off timing, setup at SS and hold at FF.

| Target (specification) | Limit | Measured |
| --- | --- | --- |
| Core clock `clk`, setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +66.9 ps (func); +937.5 ps (shift) |
| Fabric clock `hclk`, setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +879.2 ps (an AHB input); +2,057.4 ps between `hclk` registers |
| Hold at FF, 8 ps uncertainty, `clk` | slack >= 0 | +8.9 ps (worst of all modes and corners) |
| Hold at FF, `hclk` | slack >= 0 | +12.2 ps |
| Match stream, 530 ps each way | slack >= 0 | setup +128.2 ps, hold +22.8 ps |
| Pose stream and `irq`, 470 ps each way | slack >= 0 | setup +324.3 ps, hold +43.4 ps |
| AHB-Lite and `hresetn`, 1,250 ps each way | slack >= 0 | setup +879.2 ps, hold +15.6 ps |
| `clk` insertion delay and register skew | | SS 239.0 ps mean (226.9 to 258.0), skew 31.1 ps; FF 145.1 ps, skew 29.8 ps |
| `hclk` insertion delay and register skew | | SS 54.3 ps mean, skew 1.7 ps; FF 32.2 ps, skew 1.6 ps |
| SRAM clock lead over the `clk` register mean | at least 35 ps at FF | 45.2 to 65.4 ps at FF; 88.3 to 113.4 ps at SS |
| Cells | about 50,000 (ceiling 100,000) | 42,877 synthesized, 47,672 placed |
| Outline, fixed at RTL freeze | goal 28,300 to 28,400 um2 die | die 191.65 x 147.96 um, 28,356 um2 (goal met); core 189.486 x 145.8 um, 27,627 um2, 1.30:1, 56.0% at freeze |
| Signal layers M1 to M7, M8 and M9 for power | | met (sign-off routing check) |
| Scoring throughput, three lanes | 5.0 cycles per point and pose | 5.000 (`bench_score_cycles_per_point`, workload run) |
| Static IR drop per rail, SRAMs at 2.0 and 3.5 mW | 3% | 1.10% (7.7 mV) at 55.8 mW, workload activity, each SRAM counted at its Liberty power plus that figure ([integration notes](doc/integration.rst), section Power) |
| SLVT share of cells | at most 35% | 0% |
| Full scan and clock gating | | 8 chains, 6,724 scan flops, 41 clock gates; scan shift simulation passes |
| Register file: every path meets timing, no exception | | 3,088 ends timed at SS and FF, all in group `clk`, none under an exception; worst read +164.1 ps |
| Register-file report | cell area, worst read slack, wire share | 8,528 cells, 1,349.48 um2; +164.1 ps; 5.9% ([runs/r08_regfile_report.txt](runs/r08_regfile_report.txt)) |

The clock figures come from the clock-tree report
([runs/r08_clock_tree_report.txt](runs/r08_clock_tree_report.txt)), and the port
slacks from the sign-off timing as grouped in
[runs/r08_views_timing.txt](runs/r08_views_timing.txt). The run table is
[runs/runs.csv](runs/runs.csv).

## Using the repository

The project needs the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS counts), Verilator, OpenROAD and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make check` | the test command: model, generator and unit tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan target check, the four-state check and the scan shift simulation |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and scan stitching into `build/flow` |
| `make ucode` | regenerates the microcode package from the reference model |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run, the own checks (four-state, scan shift, register-file report, clock-tree report, port clocks, SLVT share, pin table) and the hand-off views with their checks |
| `make views` | after a sign-off run: GDS, LEF abstract, Liberty at SS, TT and FF, logical and physical netlists, scan definition and chain table, the sign-off SPEF of each corner and a self-contained SDC for each mode and corner into `build/flow/views`, then the views checks, which time the delivered views as a new user would and compare them with the sign-off run |
| `make check-scripts-test` | shows every own check failing on a bad input (needs a routed database, a sign-off run and the views) |
| `make pin-table` | regenerates the pin table `doc/pins.rst` from the routed DEF; `make pin-table-check` fails when the two differ |

`build/` is a local folder (a link to a cache folder on the build machine) and is never
committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL, one module per file; `p3p_ucode_pkg.sv` is generated by `gen/` |
| `model/` | bit-exact Python reference model |
| `gen/` | schedule generator and its proofs |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `tests/` | model, generator, unit and script tests; `tests/cases/` holds generated test inputs with their generators |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing and view scripts |
| `scripts/` | own checks: floorplan targets, register-file report, clock-tree report, four-state check, scan shift, port clocks, SLVT share, views and their timing, pin table |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes with the generated pin table, design review, release note |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
