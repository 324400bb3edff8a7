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

![Routed layout of release 2.0, run r15](doc/layout.png)

*Release 2.0, routed (run r15): bank columns in the west, the register-file box in the
east with the lanes around it, the fabric strip along the north edge, the sampler in
the north of the east channel and the hypothesis RAM in the north-east.*

## Status

Three releases stand. **2.0** is the compact derivative: the 1.1 function at 70%
starting utilization in a die of 22,758 um2, 20% smaller than 1.1's, with its own
locked limits. **1.1** (commit `e3b4799`) is the macro at the specification's 56%
outline, made as an ECO on **1.0** (commit `03a3c3d`); it adds the FRAME_SIZE register.
The release note ([doc/release.rst](doc/release.rst)) keeps the history.

Release 2.0 is commit `43cc969`. Its release run r16, from a fresh clone,
`make signoff COMPACT_SIGNOFF_FLAGS=--release`, gave **SIGNOFF PASS** on all three
levels: 1.0 with its DEF digest and record compared, 1.1 with its record compared, and
2.0 with the release bars and its record compared (29 checks passed). The 2.0 layout
of r16 is byte for byte that of run r15, whose figures are below
([runs/r16_release.rst](runs/r16_release.rst), [runs/r15_compact.rst](runs/r15_compact.rst)).
Two own steps of 2.0 failed in r16: the SRAM lead floor below (pending), and the views,
which stopped at the chain table on a clock inverter in a scan link; commit `4ada888`
fixed the walk, and the views rerun on r16's databases at `e2025dc` passed both checks.
Later commits change documents, the density and congestion maps, the tool table and one
missing input of the repair stage (the rebuilt 2.0 layout has the same final DEF).

A bench round of 1.1 followed, with no change to any design file or layout. Two new
bench runs answer the survivors of the register-block mutant draw (29 of 30 and 19 of
20, was 24 of 30), whose configuration is now signed off whole; the unit benches of the
register block and the AHB slave follow the 1.1 map and run in `make check`; and the
final DEF digests of 1.1 and 2.0 stand beside 1.0's. Run r18, `make signoff` from a
fresh clone of commit `cf9ee83`, gave **SIGNOFF PASS** on 1.0, 1.1, the register-block
configuration of 1.1 and 2.0, each with its DEF digest and record compared
([runs/r17_bench_round.rst](runs/r17_bench_round.rst),
[runs/r18_bench_round_signoff.rst](runs/r18_bench_round_signoff.rst)). Its own checks
and views checks passed but for the 2.0 SRAM lead floor below.

Open items, none of them judged by the sign-off verdict:

- One own check stands in `signoff/pending`: at the clock-tree stage bank 0's bearing
  bank leads its input flops by 34.0 ps at FF, under its derived floor of 44.9 ps
  (45.0 against 44.0 ps once routed; its inputs keep over 31 ps of hold slack).
- The two survivors of the register-block draw (the reset of the SEED job copy and the
  reset value of the error flag) are proved equal only on the register block seen
  through the top level's read conditions, which are taken from the RTL by reading;
  the proof of the whole top gave no answer in 30 minutes.
- The SRAMs have a typical-only timing view (derated by 10%) and no layout, so their
  timing is an estimate and DRC and LVS take them as LEF pins. DRC reads a share of
  the die's windows, as the command draws them. The kit has no antenna rules.
- The `clk` register skew of 2.0 is 70.2 ps at SS (30.5 ps in 1.1), and the early IR
  estimate with probabilistic activities reads 4.18% on VDD (sign-off reads 1.27%).
- Scan capture has no constraints of its own, and no test patterns exist.

## Targets against measured results

Slacks are the worst of each clock or interface in the sign-off timing, setup at SS and
hold at FF. 2.0 figures are from run r15 (commit `ec7ea72` with the record commit),
1.1 figures from run r13 (commit `880ae32`), repeated by r14.

| Target (specification) | Limit | 2.0 (r15) | 1.1 (r13) |
| --- | --- | --- | --- |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +35.3 ps | +66.9 ps |
| `hclk` setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +870.3 ps (an AHB input) | +889.8 ps |
| Hold at FF, 8 ps uncertainty, `clk` / `hclk` | slack >= 0 | +7.4 ps / +14.6 ps | +8.4 ps / +12.1 ps |
| Match stream, 530 ps each way | slack >= 0 | setup +152.3 ps, hold +12.2 ps | +130.5 ps, +22.8 ps |
| Pose stream and `irq`, 470 ps each way | slack >= 0 | setup +350.5 ps, hold +13.4 ps | +330.7 ps, +43.3 ps |
| AHB-Lite and `hresetn`, 1,250 ps each way | slack >= 0 | setup +870.3 ps, hold +10.6 ps | +889.8 ps, +9.8 ps |
| Outline | 1.1: 56%, die 28,300 to 28,400 um2; 2.0: 70%, die at most 23,000 um2 | core 169.506 x 130.41 um, 69.99%, die 22,758 um2 | core 189.486 x 145.8 um, 56.0%, die 28,356 um2 |
| Cells | about 50,000 (ceiling 100,000) | 42,930 synthesized, 48,665 placed | 42,930, 47,753 |
| Signal layers M1 to M7, M8 and M9 for power | | met | met |
| Throughput, three lanes | 5.0 cycles per point and pose | 5.000 | 5.000 |
| Static IR drop per rail, SRAMs at 2.0 and 3.5 mW | 3% | 1.27% at 56.4 mW | 1.10% at 55.8 mW |
| SLVT share of cells | at most 35% | 0% | 0% |
| Full scan and clock gating | | 8 chains (947 to 949 flops on `clk`, 100 on `hclk`), 41 clock gates | 8 chains, 41 gates |
| Register file: every path meets timing, no exception | | 3,088 ends timed, none excepted | same |
| Register-file report | cell area, worst read slack, wire share | 8,752 cells, 1,355.97 um2; +183.7 ps; 7.9% | 8,528 cells, 1,349.48 um2; +164.1 ps; 5.9% |
| `clk` insertion and register skew, SS (with the port driver) | | 282.3 ps mean, 70.2 ps | 239.4 ps, 30.5 ps |

The run table is [runs/runs.csv](runs/runs.csv), and the 2.0 run record with the
comparison against 1.1 is [runs/r15_compact.rst](runs/r15_compact.rst).

## How each release is built

- **1.0**: `make gds` builds the frozen 1.0 database in `build/flow` from `rtl/` and the
  scripts in `flow/`.
- **1.1**: `make eco-gds` applies the patches in `eco/` to a copy of the sources,
  resynthesizes and builds the change into the routed 1.0 database (`eco.mk`).
- **2.0**: `make compact-gds` lays out the 1.1 netlist again with the scripts in
  `flow/compact` and the 1.0 tree, routing and finishing stages (`compact.mk`).

`make signoff` does all three from a clean checkout, each with its final DEF compared
with the digest in `runs/final_def_digest.txt`, the sign-off command, the own checks and
the hand-off views, and runs the register-block mutant configuration of 1.1 whole;
`COMPACT_SIGNOFF_FLAGS=--release` gives 2.0's run the release bars. `make check` is the test command that CI runs.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts),
Verilator, OpenROAD and KLayout with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). `build/` is a local folder and
is never committed. The plan is [doc/plan.rst](doc/plan.rst), the interface
specification [doc/interface.rst](doc/interface.rst), and the integration notes
[doc/integration.rst](doc/integration.rst).
