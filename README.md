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

![Routed layout of release 1.1, run r13](doc/layout.png)

*Routed layout of release 1.1 (run r13, commit `880ae32`): correspondence banks in
facing pairs in the west, register file (shaded box) with the lanes around it in the
east, hypothesis RAM in the north-east. The 1.1 change sits in the north, between the
bank columns and the AHB pins.*

## Status

**Release 1.1** is commit `e3b4799`. It adds the read-only register FRAME_SIZE at
0x034 (N of the last packet's frame, [interface specification](doc/interface.rst)) as an
ECO on the routed 1.0 database. Its release run r14 gave **SIGNOFF PASS** on both
configurations: `make signoff ECO_SIGNOFF_FLAGS=--release` from a fresh clone built
and signed off 1.0 with its record compared, then built the ECO and signed it off
with the release bars and its record compared, and ran the project's own checks and
the hand-off views with their checks on both ([runs/r14_release.rst](runs/r14_release.rst);
the first release run r13 of commit `880ae32`, before the second bench round, gave the
same figures and is recorded in [runs/r13_release.rst](runs/r13_release.rst)).
`signoff/pending` holds one row, for the register-block mutant draw below; `tb/pending`
is empty.
Commits after `e3b4799` change run records and documents, two scripts whose outputs stay
byte for byte the same (the annotation reader of the clock-tree and worst-path reports,
and a guard in the ECO's patch stage), and one GDS merge command shared by 1.0 and the
ECO, whose layout KLayout finds identical to r14's. The release note is
[doc/release.rst](doc/release.rst), and the [integration notes](doc/integration.rst)
say what changed for the integrator.

**How 1.1 is built.** The 1.0 RTL, model, testbench and flow scripts are unchanged, so
`make gds` still builds the 1.0 database. The change is kept in `eco/` as patches of
the RTL, the model and the testbench, which make applies to a copy in `build/eco/src`,
with the ECO's design description. The ECO stages (`eco.mk`) resynthesize the patched
RTL, take the fan-in cones of the 28 registers that the change reaches from that
netlist (`scripts/eco_cones.py`), build them into the routed 1.0 database with every
1.0 cell locked (`flow/eco_patch.tcl`), route the changed nets (`flow/eco_route.tcl`)
and fill and write the layout with the 1.0 finishing script. The ECO is signed off by
`signoff/p3p_ransac_eco.toml`, which holds the same limits, a `[frozen]` table started
from the 1.0 DEF and its own goals. It added 183 cells, removed 102 that fed only the
rebuilt registers, moved or resized no 1.0 cell and rerouted 550 nets.

**Release 1.0** is commit `03a3c3d` (run r10, [runs/r10_release.rst](runs/r10_release.rst)).
`make signoff` signs it off first, with its record compared, so every release run also
shows that 1.0 still passes. The outline was frozen at RTL freeze (run r04, commit
`1e31910`): die 191.65 x 147.96 um, core 189.486 x 145.8 um (1.30:1) at 56.0% starting
utilization.

Open, and not covered by the verdict:

- The SRAMs have a typical-only timing view (derated by 10%) and no layout, so their
  timing is an estimate, and DRC and LVS take them as LEF pins.
- DRC reads 60 of the die's 300 windows, as the command draws them.
- The kit has no antenna rules, so no antenna check was made.
- Seven mutants of the 1.0 design survive that change nothing the specification
  defines at the ports; their reasons are in [runs/r05_signoff_pass.rst](runs/r05_signoff_pass.rst).
- The ECO's own draw caught 26 of 30 and 17 of 20 mutants, with the same seven
  survivors and none on the changed lines. A draw kept to the register block and the AHB
  slave (`signoff/p3p_ransac_eco_mutants.toml`, four seeds) put one mutant on a changed
  line, which the bench caught, and catches 24, 26, 24 and 26 of 30, so the default draw
  misses the 85% bar. Its survivors are in 1.0 logic, such as bits of the job copy;
  they are a weakness of the 1.0 bench and stand in `signoff/pending`
  ([runs/r14_release.rst](runs/r14_release.rst)).
- Scan capture has no constraints of its own, and no test patterns exist.
- 1.0 holds no spare cells, so the 1.1 change is an all-layer ECO and every mask changes.
- The unit benches of the register block and the AHB slave were not rerun on the
  patched RTL; the top-level bench covers the change.

## Targets against measured results

Figures of 1.1 are from run r13 (commit `880ae32`) and were repeated exactly by the
release run r14 (commit `e3b4799`); those of 1.0 are from run r08, repeated by r10 and
in the 1.0 halves of r13 and r14. Port slacks are the worst of each
interface in the sign-off timing, setup at SS and hold at FF.

| Target (specification) | Limit | 1.1 (r13) | 1.0 (r08) |
| --- | --- | --- | --- |
| Core clock `clk`, setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +66.9 ps | +66.9 ps |
| Fabric clock `hclk`, setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +889.8 ps (an AHB input) | +879.2 ps |
| Hold at FF, 8 ps uncertainty, `clk` | slack >= 0 | +8.4 ps | +8.9 ps |
| Hold at FF, `hclk` | slack >= 0 | +12.1 ps | +12.2 ps |
| Match stream, 530 ps each way | slack >= 0 | setup +130.5 ps, hold +22.8 ps | +128.2 ps, +22.8 ps |
| Pose stream and `irq`, 470 ps each way | slack >= 0 | setup +330.7 ps, hold +43.3 ps | +324.3 ps, +43.4 ps |
| AHB-Lite and `hresetn`, 1,250 ps each way | slack >= 0 | setup +889.8 ps, hold +9.8 ps | +879.2 ps, +15.6 ps |
| `clk` insertion delay and register skew, with the constraints' port driver | | SS 239.4 ps mean, skew 30.5 ps; FF 145.3 ps, 29.6 ps | SS 239.0 ps, 31.1 ps; FF 145.1 ps, 29.8 ps |
| `clk` insertion from the bare clock pin | | SS 197.7 ps mean; FF 129.0 ps | SS 197.5 ps; FF 128.8 ps (r11) |
| `hclk` insertion delay and register skew | | SS 54.3 ps, 1.7 ps; FF 32.2 ps, 1.6 ps | same |
| SRAM clock lead over the `clk` register mean | at least 35 ps at FF | 45.4 to 65.5 ps at FF | 45.2 to 65.4 ps |
| Cells | about 50,000 (ceiling 100,000) | 42,930 synthesized (ECO netlist), 47,753 placed | 42,877, 47,672 |
| Outline, fixed at RTL freeze | goal 28,300 to 28,400 um2 die | die 191.65 x 147.96 um, 28,356 um2 (goal met) | same |
| Signal layers M1 to M7, M8 and M9 for power | | met (sign-off routing check) | met |
| Scoring throughput, three lanes | 5.0 cycles per point and pose | 5.000 | 5.000 |
| Static IR drop per rail, SRAMs at 2.0 and 3.5 mW | 3% | 1.10% at 55.8 mW, each SRAM counted at its Liberty power plus that figure ([integration notes](doc/integration.rst), section Power) | 1.10% at 55.8 mW |
| SLVT share of cells | at most 35% | 0% | 0% |
| Full scan and clock gating | | 8 chains, 6,735 scan flops (chain 3: 958), 41 clock gates; scan shift passes | 6,724 scan flops |
| Register file: every path meets timing, no exception | | 3,088 ends timed at SS and FF, all in group `clk`, none excepted; worst read +164.1 ps | same |
| Register-file report | cell area, worst read slack, wire share | 8,528 cells, 1,349.48 um2; +164.1 ps; 5.9% | same |
| ECO goals | cells added at most 200, removed at most 102, moved and resized 0, nets rerouted at most 600, worst setup and hold at most 5 ps below 1.0 | 183, 102, 0 and 0, 550; setup +0.0 ps, hold -0.6 ps | |

The clock figures come from the clock-tree report, and the port slacks and the ECO's
figures from `scripts/eco_compare.py` on the two sign-off runs of r13
([runs/r13_compare.rst](runs/r13_compare.rst)). The run table is [runs/runs.csv](runs/runs.csv).

## Using the repository

The project needs the sign-off command `signoff` (the project's sign-off; only its
SIGNOFF PASS counts), Verilator, OpenROAD and KLayout with the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make check` | the test command: model, generator and unit tests, `signoff run --only lock,design,bench,coverage,mutants` of 1.0 and of the ECO, the ECO's model tests, the flow through global placement, equivalence of the placed netlist with the RTL, `signoff run --early` on the placed DEF, the floorplan and scan target check, the four-state check and the scan shift simulation |
| `make place` | synthesis, floorplan, power grid, scan swap, placement and scan stitching into `build/flow` |
| `make ucode` | regenerates the microcode package from the reference model |
| `make signoff` | from a clean checkout: the flow to GDS, the whole sign-off run, the own checks (four-state, scan shift, register-file report, clock-tree report, port clocks, SLVT share, pin table) and the hand-off views with their checks, for 1.0 and then the same for the ECO (`make eco-signoff`), with the worst paths and the before-and-after tables; `ECO_SIGNOFF_FLAGS=--release` gives the ECO's run the release bars |
| `make eco-gds` | the ECO from the routed 1.0 database into `build/eco`: patched copy, resynthesis, cones, patch, route, finishing, GDS |
| `make eco-views` | the hand-off views of 1.1 into `build/eco/views`, with the same checks as 1.0's and the boundary comparison with 1.0 |
| `make views` | after a sign-off run: GDS, LEF abstract, Liberty at SS, TT and FF, logical and physical netlists, scan definition and chain table, the sign-off SPEF of each corner and a self-contained SDC for each mode and corner into `build/flow/views`, then the views checks, which time the delivered views as a new user would and compare them with the sign-off run |
| `make check-scripts-test` | shows every own check failing on a bad input (needs a routed database, a sign-off run and the views) |
| `make pin-table` | regenerates the pin table `doc/pins.rst` from the routed DEF; `make pin-table-check` fails when the two differ |

`build/` is a local folder (a link to a cache folder on the build machine) and is never
committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog RTL of release 1.0, one module per file; `p3p_ucode_pkg.sv` is generated by `gen/` |
| `eco/` | the 1.1 change as patches of the RTL, the model and the testbench, and the ECO's design description |
| `model/` | bit-exact Python reference model |
| `gen/` | schedule generator and its proofs |
| `tb/` | top-level testbench and simulation models of the SRAMs and the clock gate |
| `tests/` | model, generator, unit and script tests; `tests/cases/` holds generated test inputs with their generators |
| `constraints/` | SDC for the functional and the scan shift mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, finishing, ECO and view scripts |
| `scripts/` | own checks: floorplan targets, register-file report, clock-tree report, four-state check, scan shift, port clocks, SLVT share, views and their timing, pin table |
| `signoff/` | sign-off configurations of 1.0 and of the ECO, the specification's locked limits and the pending list |
| `doc/` | specification, interface specification, integration notes with the generated pin table, design review, release note |
| `runs/` | run table and run records |
| `tools/` | everything that names a particular tool |
