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

![Routed layout of release 2.1, run r20](doc/layout.png)

*Release 2.1, routed (run r20): bank columns in the west, the register-file box in the
east with the lanes around it, the fabric strip along the north edge, the sampler in
the north of the east channel and the hypothesis RAM in the north-east.*

## Status

Four releases stand. **2.1** is the compact derivative with its own clock tree and
register-file region: the 1.1 function at 70% starting utilization in a die of
22,758 um2, 20% smaller than 1.1's, with the outline, pins and netlist of **2.0**
(commit `43cc969`) and its own locked limits. **1.1** (commit `e3b4799`) is the macro at
the specification's 56% outline, made as an ECO on **1.0** (commit `03a3c3d`); it adds
the FRAME_SIZE register. The release note ([doc/release.rst](doc/release.rst)) keeps
the history.

Release 2.1 is commit `99790db`; later commits change only documents, records and
comments. Its release run r21, from a fresh clone, `make signoff
COMPACT_SIGNOFF_FLAGS=--release`, gave **SIGNOFF PASS** on 1.0, 1.1, the register-block
configuration of 1.1 and 2.1 (release bars), each with its final DEF digest and record
compared, and every own check and views check passed, so nothing stands in
`signoff/pending`. Run r20, on the session's build of commit `f83e02c`, wrote the
record; its final DEF is the one whose digest r21 compared, and the figures below are
r20's
([runs/r20_compact_2_1.rst](runs/r20_compact_2_1.rst),
[runs/r21_release.rst](runs/r21_release.rst)). The traces of 2.0 that the new tree
answers are [runs/r19_compact_trace.rst](runs/r19_compact_trace.rst).

Open items, none of them judged by the sign-off verdict:

- The two survivors of the register-block draw of 1.1 (the reset of the SEED job copy
  and the reset value of the error flag) are proved equal only on the register block
  seen through the top level's read conditions, which are taken from the RTL by
  reading; the proof of the whole top gave no answer in 30 minutes.
- The SRAMs have a typical-only timing view (derated by 10%) and no layout, so their
  timing is an estimate and DRC and LVS take them as LEF pins. DRC reads a share of
  the die's windows, as the command draws them. The kit has no antenna rules.
- In 2.1 the bearing bank of bank 0 leads its input flops by 4.5 ps over its floor at
  the clock-tree stage (10.2 ps routed), the least of the nine SRAMs.
- Scan capture has no constraints of its own, and no test patterns exist.

## Targets against measured results

Slacks are the worst of each clock or interface in the sign-off timing, setup at SS and
hold at FF. 2.1 figures are from run r20 (commit `f83e02c`, record commit `99790db`),
repeated by the release run r21; 2.0 figures from run r15 (commit `ec7ea72`); 1.1
figures from run r13 (commit `880ae32`).

| Target (specification) | Limit | 2.1 (r20) | 2.0 (r15) | 1.1 (r13) |
| --- | --- | --- | --- | --- |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 1.176 ns, slack >= 0 | +89.2 ps | +35.3 ps | +66.9 ps |
| `hclk` setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +894.5 ps (an AHB input) | +870.3 ps | +889.8 ps |
| Hold at FF, 8 ps uncertainty, `clk` / `hclk` | slack >= 0 | +9.8 ps / +12.7 ps | +7.4 ps / +14.6 ps | +8.4 ps / +12.1 ps |
| Match stream, 530 ps each way | slack >= 0 | setup +165.9 ps, hold +18.6 ps | +152.3 ps, +12.2 ps | +130.5 ps, +22.8 ps |
| Pose stream and `irq`, 470 ps each way | slack >= 0 | setup +275.9 ps, hold +42.5 ps | +350.5 ps, +13.4 ps | +330.7 ps, +43.3 ps |
| AHB-Lite and `hresetn`, 1,250 ps each way | slack >= 0 | setup +894.5 ps, hold +18.3 ps | +870.3 ps, +10.6 ps | +889.8 ps, +9.8 ps |
| Outline | 1.1: 56%, die 28,300 to 28,400 um2; 2.x: 70%, die at most 23,000 um2 | core 169.506 x 130.41 um, 69.99%, die 22,758 um2 | the same | core 189.486 x 145.8 um, 56.0%, die 28,356 um2 |
| Cells | about 50,000 (ceiling 100,000) | 42,930 synthesized, 49,520 placed | 42,930, 48,665 | 42,930, 47,753 |
| Signal layers M1 to M7, M8 and M9 for power | | met | met | met |
| Throughput, three lanes | 5.0 cycles per point and pose | 5.000 | 5.000 | 5.000 |
| Static IR drop per rail, SRAMs at 2.0 and 3.5 mW | 3% | 1.28% at 56.2 mW | 1.27% at 56.4 mW | 1.10% at 55.8 mW |
| SLVT share of cells | at most 35% | 0% | 0% | 0% |
| Full scan and clock gating | | 8 chains (947 to 949 flops on `clk`, 100 on `hclk`), 41 clock gates | the same | 8 chains, 41 gates |
| Register file: every path meets timing, no exception | | 3,088 ends timed, none excepted | same | same |
| Register-file report | cell area, worst read slack, wire share | 8,169 cells, 1,309.78 um2; +219.1 ps; 4.6% | 8,752 cells, 1,355.97 um2; +183.7 ps; 7.9% | 8,528 cells, 1,349.48 um2; +164.1 ps; 5.9% |
| `clk` insertion and register skew, SS (with the port driver) | | 268.2 ps mean, 23.5 ps | 282.3 ps, 70.2 ps | 239.4 ps, 30.5 ps |

The run table is [runs/runs.csv](runs/runs.csv). The 2.1 run record with 2.0 beside it is
[runs/r20_compact_2_1.rst](runs/r20_compact_2_1.rst), and 2.0's against 1.1 is
[runs/r15_compact.rst](runs/r15_compact.rst).

## How each release is built

- **1.0**: `make gds` builds the frozen 1.0 database in `build/flow` from `rtl/` and the
  scripts in `flow/`.
- **1.1**: `make eco-gds` applies the patches in `eco/` to a copy of the sources,
  resynthesizes and builds the change into the routed 1.0 database (`eco.mk`).
- **2.1**: `make compact-gds` lays out the 1.1 netlist again with the scripts in
  `flow/compact`, its own clock tree among them, and the 1.0 routing and finishing
  stages (`compact.mk`). Release 2.0 is built from its release commit `43cc969`.

`make signoff` does 1.0, 1.1 and 2.1 from a clean checkout, each with its final DEF compared
with the digest in `runs/final_def_digest.txt`, the sign-off command, the own checks and
the hand-off views, and runs the register-block mutant configuration of 1.1 whole;
`COMPACT_SIGNOFF_FLAGS=--release` gives 2.1's run the release bars. `make check` is the test command that CI runs.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts),
Verilator, OpenROAD and KLayout with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). `build/` is a local folder and
is never committed. The plan is [doc/plan.rst](doc/plan.rst), the interface
specification [doc/interface.rst](doc/interface.rst), and the integration notes
[doc/integration.rst](doc/integration.rst).
