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

![Routed layout of release 3.2, run r30](doc/layout_3_2.png)

*Release 3.2, routed (run r30): 3.1's layout, the 1.1 floorplan with the bank columns in the
west, the register-file box in the east with the lanes around it and the hypothesis RAM in
the north-east. 3.1's spare clusters are shown in [doc/spares_3_1.png](doc/spares_3_1.png),
and the spares and nets of the 3.2 change in [doc/spares_3_2.png](doc/spares_3_2.png).*

## Status

Seven releases stand. **3.2** (commit `5ac60db`, whose design and flow files are those of `7398977` with the
make fix `4bc0065`) adds the interrupt mask, CTRL bit 2,
to the 1 GHz grade as a metal-only revision of 3.1, built from 12 of its spares with 3.1's
base layers, M1 and supply layers frozen. **3.1** (commit `4c91fe6`) is the production base of the 1 GHz grade:
3.0's netlist, function, bench, outline and pins with 59 clusters of spare cells in the base
layers for metal-only changes. **3.0** (commit `e83034b` with `edaf5a5`) is the 1 GHz grade
without spares, superseded and built from its release commit. **2.1** is the compact
derivative, the 1.1 function at 70% starting utilization in a die 20% smaller, with the
outline, pins and netlist of **2.0** (commit `43cc969`). **1.1** (commit `e3b4799`) is the
macro at the specification's outline, made as an ECO on **1.0** (commit `03a3c3d`). The
release note ([doc/release.rst](doc/release.rst)) keeps the history.

The release run r32, `make signoff` from a fresh clone of `5ac60db` with the release bars
on 2.1, 3.1 and 3.2, gave **SIGNOFF PASS** in one piece on 1.0, 1.1, the register-block
configuration of 1.1, 2.1, 3.1 and 3.2 (`p3p_ransac_1ghz_eco`), with every digest and
record compared and every own check passed ([runs/r32_release.rst](runs/r32_release.rst)).
The earlier run r31 needed a make fix pulled into its clone before 3.2's sign-off
([runs/r31_release.rst](runs/r31_release.rst)). Run r30 on the
session's build wrote its record, and r29 is the trace of 3.1 before the change
([runs/r30_irq_mask_3_2.rst](runs/r30_irq_mask_3_2.rst),
[runs/r29_mask_trace.rst](runs/r29_mask_trace.rst)). Release 3.1's run
r28, from a fresh clone of `4c91fe6`, gave **SIGNOFF PASS** on 1.0, 1.1, the register-block
configuration of 1.1, 2.1 and 3.1 ([runs/r28_release.rst](runs/r28_release.rst)).
The cycle trace of the workload at 1.176 and 1.000 ns is
[runs/r25_cycle_trace.rst](runs/r25_cycle_trace.rst), and the SRAMs' macro marks are
[runs/r26_sram_macro_mark.rst](runs/r26_sram_macro_mark.rst).

Open items, none of them judged by the sign-off verdict:

- Two own checks joined `make signoff` after run r32: the survivor proofs of 3.2 and the
  shift mode of 3.2's moved-ends trace. Each ran alone in r32's clone and passed, but not
  yet inside a whole run.
- The project's GDS comparison of 3.2 guards only the layers below V1 (M8 and M9 rest on
  the sign-off's frozen table), `make mask-cones` reports cone differences without failing
  on them, and the moved-ends trace takes any coupling change of 0.01 fF or more as the
  cause of a move (run r32).
- An IRQ write applied at the edge of a completion clears that completion at the next edge,
  as in every release since 1.1; the interface specification says so.
- 3.2's frozen check counts each VIA12 that the change adds or removes at a cell pin as an M1
  change. The 24 nets of the change are listed under `except` with the reason, since the
  layer-by-layer GDS comparison shows the M1 mask unchanged; M1 stays frozen for every other
  net.
- The two survivors of the register-block draw of 1.1 (the reset of the SEED job copy
  and the reset value of the error flag) are proved equal only on the register block
  seen through the top level's read conditions, which are taken from the RTL by
  reading; the proof of the whole top gave no answer in 30 minutes. The two survivors of
  3.2's changed-module draw (the reset of `pose_tuser` and of the SEED job copy) are proved
  the same way, each on its block seen through the port rules (`make mask-mutant-proofs`,
  added after run r32 and run alone in its clone).
- The SRAMs have a typical-only timing view (derated by 10%) and no layout, so their
  timing and power are estimates and DRC and LVS take them as LEF pins. DRC reads a
  share of the die's windows, as the command draws them. The kit has no antenna rules.
- In 3.1 the bearing bank of bank 0 leads its input flops by 1.8 ps over its floor at the
  clock-tree stage (4.2 ps routed), in 2.1 by 4.5 ps (10.2 ps routed).
- 2.1's repair stage can put a result register's scan-link buffer in front of its port
  when an inverter on the way also feeds logic; 3.x's script follows every load, 2.1's
  is released as it stands.
- Scan capture has no constraints of its own, and no test patterns exist.

## Targets against measured results

Slacks are the worst of each clock or interface in the sign-off timing, setup at SS and
hold at FF. 3.2 figures are from run r30 (record commit `baec258`), and run r32 gave the same; 3.1 figures from run r27
(record commit `4c91fe6`); 2.1 figures from run r20 (commit `f83e02c`, record commit
`99790db`); 1.1 figures from run r13 (commit `880ae32`). 3.0's are in the release note.

| Target (specification) | Limit | 3.2 (r30) | 3.1 (r27) | 2.1 (r20) | 1.1 (r13) |
| --- | --- | --- | --- | --- | --- |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 3.x: 1.000 ns; 1.x, 2.x: 1.176 ns; slack >= 0 | +66.8 ps | +66.8 ps | +89.2 ps | +66.9 ps |
| `hclk` setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +765.7 ps (registers), +909.0 ps (AHB inputs) | +765.7 ps (registers), +909.0 ps (AHB inputs) | +894.5 ps | +889.8 ps |
| Hold at FF, 8 ps uncertainty, `clk` / `hclk` | slack >= 0 | +8.8 ps / +11.2 ps | +8.8 ps / +11.2 ps | +9.8 ps / +12.7 ps | +8.4 ps / +12.1 ps |
| Match stream, 530 ps each way | slack >= 0 | setup +77.5 ps, hold +17.0 ps | setup +77.5 ps, hold +17.0 ps | +165.9 ps, +18.6 ps | +130.5 ps, +22.8 ps |
| Pose stream and `irq`, 470 ps each way | slack >= 0 | setup +118.8 ps, hold +39.5 ps | setup +150.4 ps, hold +37.4 ps | +275.9 ps, +42.5 ps | +330.7 ps, +43.3 ps |
| AHB-Lite and `hresetn`, 1,250 ps each way | slack >= 0 | setup +909.0 ps, hold +17.9 ps | setup +909.0 ps, hold +17.9 ps | +894.5 ps, +18.3 ps | +889.8 ps, +9.8 ps |
| Outline | 1.1, 3.x: 56%, die 28,300 to 28,400 um2; 2.x: 70%, die at most 23,000 um2 | 3.1's (core 189.486 x 145.8 um, die 28,356 um2) | core 189.486 x 145.8 um, 56.5% with the spares, die 28,356 um2 | core 169.506 x 130.41 um, 69.99%, die 22,758 um2 | core 189.486 x 145.8 um, 56.0%, die 28,356 um2 |
| Cells | about 50,000 (ceiling 100,000) | 3.1's 48,418 placed; 0 added, removed, moved or resized; 24 nets rerouted | 43,192 synthesized, 48,418 placed (885 spares) | 42,930, 49,520 | 42,930, 47,753 |
| Signal layers M1 to M7, M8 and M9 for power | | met; V1 to M7 drawn again for the change, M1 and M8, M9 as 3.1 | met | met | met |
| Throughput, three lanes | 5.0 cycles per point and pose | 5.000 | 5.000 | 5.000 | 5.000 |
| Static IR drop per rail | 3%; SRAMs at 2.0 and 3.5 mW (3.x: 2.36 and 4.12) | 1.29% at 66.2 mW | 1.29% at 66.2 mW | 1.28% at 56.2 mW | 1.10% at 55.8 mW |
| SLVT share of cells | at most 35% | 0% (no SLVT cell) | 0% (no SLVT cell) | 0% | 0% |
| Spare cells (3.1) | 45 to 60 clusters, control cells within 20 um, +0.5 points at most | 12 used (clusters 10 and 54), 873 left | 59 clusters, 885 cells, 115.27 um2; 18.60 um; +0.42 points | none | none |
| Full scan and clock gating | | 3.1's 8 chains, their lengths and order | 8 chains (964 to 965 flops on `clk`, 102 on `hclk`), 41 clock gates | the same | the same |
| Register file: every path meets timing, no exception | | 3,088 ends timed, none excepted | 3,088 ends timed, none excepted | same | same |
| Register-file report | cell area, worst read slack, wire share | 8,329 cells, 1,317.35 um2; +125.8 ps; 5.3%; enables +118.7 ps | 8,329 cells, 1,317.35 um2; +125.8 ps; 5.3%; enables +118.7 ps | 8,169 cells, 1,309.78 um2; +219.1 ps; 4.6% | 8,528 cells, 1,349.48 um2; +164.1 ps; 5.9% |
| `clk` insertion and register skew, SS (with the port driver) | 3.x: skew at most 30 ps | 249.4 ps mean, 17.1 ps | 249.4 ps mean, 17.1 ps | 268.2 ps, 23.5 ps | 239.4 ps, 30.5 ps |

The run table is [runs/runs.csv](runs/runs.csv). The 3.2 run record with 3.1 beside it is
[runs/r30_irq_mask_3_2.rst](runs/r30_irq_mask_3_2.rst). The 3.1 run record with 3.0 beside it is
[runs/r27_spares_3_1.rst](runs/r27_spares_3_1.rst), 3.0's with 1.1 beside it
[runs/r23_ghz_3_0.rst](runs/r23_ghz_3_0.rst), and 2.1's with 2.0 beside it
[runs/r20_compact_2_1.rst](runs/r20_compact_2_1.rst).

## How each release is built

- **1.0**: `make gds` builds the frozen 1.0 database in `build/flow` from `rtl/` and the
  scripts in `flow/`.
- **1.1**: `make eco-gds` applies the patches in `eco/` to a copy of the sources,
  resynthesizes and builds the change into the routed 1.0 database (`eco.mk`).
- **2.1**: `make compact-gds` lays out the 1.1 netlist again with the scripts in
  `flow/compact`, its own clock tree among them, and the 1.0 routing and finishing
  stages (`compact.mk`). Release 2.0 is built from its release commit `43cc969`.
- **3.1**: `make ghz-gds` synthesizes the 1.1 RTL for 1.000 ns, runs the 1.0 floorplan in
  `build/ghz` and the grade's own stages in `flow/ghz`, which place the spare clusters and
  SLVT by slack within the cap (`ghz.mk`). Release 3.0 is built from its release commit
  `e83034b` with `edaf5a5`.
- **3.2**: `make mask-gds` applies the patches in `eco/irq_mask` to a copy of the 1.1
  sources, and draws the change table `eco/irq_mask/change.tsv` from 3.1's spares into the
  routed 3.1 database with the stages in `flow/ghz_eco` (`ghz_eco.mk`).

`make signoff` does 1.0, 1.1, 2.1, 3.1 and 3.2 from a clean checkout, each with its final DEF
compared with the digest in `runs/final_def_digest.txt`, the sign-off command, the own
checks and the hand-off views, and runs the register-block mutant configuration of 1.1
whole and the changed-module draw of 3.2; `COMPACT_SIGNOFF_FLAGS=--release
GHZ_SIGNOFF_FLAGS=--release MASK_SIGNOFF_FLAGS=--release` give 2.1's, 3.1's and 3.2's runs
the release bars. `make check` is the test command that CI runs.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts),
Verilator, OpenROAD and KLayout with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). `build/` is a local folder and
is never committed. The plan is [doc/plan.rst](doc/plan.rst), the interface
specification [doc/interface.rst](doc/interface.rst), and the integration notes
[doc/integration.rst](doc/integration.rst).
