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

![Routed layout, run r05](doc/layout.png)

*Routed layout of run r05 (commit `0079918`): correspondence banks in facing pairs in
the west, register file (shaded box) with the lanes around it in the east, hypothesis RAM
in the north-east.*

## Status

Runs r05 and r06 gave **SIGNOFF PASS** on the routed macro: `make signoff` from a fresh
clone of commit `0079918` (r05) and again of commit `bf6f4bf` (r06, the extended bench,
same figures), the whole sign-off command in modes `func` and `shift` at SS, TT and
FF, followed by the project's own checks, which all passed (record in
[runs/r05_signoff_pass.rst](runs/r05_signoff_pass.rst), excerpt in
[runs/r05_signoff_excerpt.txt](runs/r05_signoff_excerpt.txt)). Nothing stands in
`signoff/pending` or `tb/pending`. Commits after `bf6f4bf` change only documents and
run records.

**RTL freeze** was declared at run r04 (commit `1e31910`): die 191.65 x 147.96 um,
core 189.486 x 145.8 um (1.30:1) at 56.0% starting utilization, 58.3% after routing.
The outline is fixed in `flow/settings.tcl`. Later RTL changes need a reason from a
report, a review or a failing test.

Open, and not covered by the verdict:

- The SRAMs have a typical-only timing view (derated by 10%) and no layout, so their
  timing is an estimate, and DRC and LVS take them as LEF pins.
- DRC reads 60 of the die's 300 windows, as the command draws them.
- Seven mutants survive that change nothing the specification defines at the ports;
  their reasons are in [runs/r05_signoff_pass.rst](runs/r05_signoff_pass.rst).
- Three schedule changes made after the design review (extra spill rows, repeated
  point reads, killing in-flight operations on a reject) had a reading review with
  four findings (C1 to C4 in [doc/design_review.rst](doc/design_review.rst)), each
  now covered by the specification, the generator's proof or a bench case.

## Targets against measured results

All figures from run r05 (commit `0079918`), repeated exactly by r06 (commit `bf6f4bf`), unless noted.

| Target (specification) | Limit | Measured |
| --- | --- | --- |
| Core clock, setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +67.6 ps (func); +955 ps (shift) |
| Hold at FF, TT and SS, 8 ps uncertainty | slack >= 0 | +8.1 ps at FF, worst of all modes and corners |
| Fabric clock at SS, 75 ps uncertainty | 2.5 ns | met (in the slack check above) |
| Port budgets from the mean clock arrival | 530 / 470 / 1,250 ps | met; port registers within 12 ps of the mean |
| Cells | about 50,000 (ceiling 100,000) | 42,887 synthesized, 48,738 placed |
| Outline | about 1.3:1 at 56% starting utilization | core 189.486 x 145.8 um, 1.30:1, 56.0% (r04) |
| Signal layers M1 to M7, M8 and M9 for power | | met (sign-off routing check) |
| Scoring throughput, three lanes | 5.0 cycles per point and pose | 5.000 (`bench_score_cycles_per_point`, workload run) |
| Static IR drop per rail, SRAMs at 2.0 and 3.5 mW | 3% | 1.15% (8.0 mV) at 56.0 mW, workload activity |
| SLVT share of cells | at most 35% | 0% |
| Full scan and clock gating | | 8 chains, 6,724 scan flops, 41 clock gates; scan shift simulation passes |
| Register file: every path meets timing, no exception | | worst read path +185.2 ps, 4.1% of its delay in wires; 381.65 um2 of storage cells ([runs/r05_regfile_report.txt](runs/r05_regfile_report.txt)) |

The run table is [runs/runs.csv](runs/runs.csv), and the specification's figures that
sign-off records are in [runs/signoff.csv](runs/signoff.csv).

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
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run, the own checks (four-state, scan shift, register-file report, port clocks, SLVT share, pin table) and the hand-off views |
| `make views` | GDS, LEF abstract, Liberty at SS, TT and FF, netlists, scan definition, SPEF and SDC into `build/flow/views` |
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
| `scripts/` | own checks: floorplan targets, register-file report, four-state check, scan shift, port clocks, SLVT share, views, pin table |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes with the generated pin table, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
