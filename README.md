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

![Routed layout of release 3.3, run r34](doc/layout_3_3.png)

*Release 3.3, routed (run r34): the 1.1 floorplan with the bank columns in the west,
the register-file box in the east with the lanes around it and the hypothesis RAM in
the north-east. Its 65 spare clusters are shown in [doc/spares_3_3.png](doc/spares_3_3.png).*

## Status

The delivered macro is release **3.3** (design and flow files of commit `151929a`; the
later commits `bbae5ed`, a make fix of the views, and `320a86c` and `6c7ce18`, which tidy
two flow scripts, change nothing in a clean build, and the grade rebuilt with them gives
the same final DEF digest):
the 1 GHz grade laid out again from RTL with three mends of 3.2. A tuser beat that ends a
frame and is kept as a one-beat frame no longer lets `match_tready` rise before that
frame's packet, a write of 1 to IRQ applied at the edge of a completion no longer loses
the completion, and the P3P solve scales its eigenvectors so that it gives no NaN
candidate for exact, well-conditioned triples away from a double root. The solve is 59
cycles longer (1,486 with three lanes). `make signoff` builds and signs off this level
alone.

The release run r34, `make signoff` from a fresh clone of `151929a` with the release
bars, gave **SIGNOFF PASS** on `p3p_ransac_1ghz` with its DEF digest and record compared,
and every own check and views check passed ([runs/r34_release.rst](runs/r34_release.rst)).
The runs that led to the layout, r33a to r33, are in
[runs/r33_fixes_3_3.rst](runs/r33_fixes_3_3.rst). CI (`.ci/run` in a fresh clone with an
empty HOME) passed 14 of 14 steps on `8b8617c` (616 s) and on `1a3447f` (819 s).

Earlier releases are built from their release commits: `5ac60db` holds the make files,
patches, scripts and configurations of 1.0, 1.1, 2.1, 3.1 and 3.2, which stay in the tree
but leave `make signoff` and CI (3.0: `e83034b` with `edaf5a5`; 2.0: `43cc969`). The
release note ([doc/release.rst](doc/release.rst)) keeps the history.

Open items, none of them judged by the sign-off verdict:

- The layout has 65 spare clusters, over the 60 of the grade's spare target: 40 by free
  area and 25 to bring every control cell and signal pin within 18 um. Starting
  utilization is +0.43 points over 3.0's (limit +0.5) and every control cell is within
  18.31 um of a full cluster.
- The solve can still lose a true pose at a near double root, where FP32 rounding decides
  between a tangent and a complex pair: 15 of 20,000 random well-conditioned triples miss
  it by more than 2e-2 (59 before the mend), all near a double root, and 2 still give a
  NaN candidate other than a complex line pair, both near a double root.
- The grade's mutant draw passes with six survivors. Four are those of 1.0 and were shown
  by reading to change nothing that the specification defines at the ports (the reset of
  `pose_tuser`, the hypothesis RAM's clock-gate enable, a ROM case above the last word,
  the capture condition of `i1`). The other two (`acc_done` of a window write one cycle
  early, `stride_ready` one cycle late) change only response and job timing that the
  specification leaves free. None of the six is proved.
- The bench's IRQ clear test sweeps the completion from two edges before to three after
  the write's apply edge, with every synchronizer settling at once; the frame test checks
  intermediate packets' result registers only with HOLD set.
- The SRAMs have a typical-only timing view (derated by 10%) and no layout, so their
  timing and power are estimates and DRC and LVS take them as LEF pins. DRC reads a
  share of the die's windows, as the command draws them. The kit has no antenna rules.
- Scan capture has no constraints of its own, and no test patterns exist.
- Earlier releases' open items stand in their release records.

## Targets against measured results

Slacks are the worst of each clock or interface in the sign-off timing, setup at SS and
hold at FF. 3.3 figures are from run r33 on the session's build, which the release run
r34 repeated (same final DEF digest); 3.2 figures from run r30 (commit `baec258`).
Earlier releases' figures are in the release note.

| Target (specification) | Limit | 3.3 (r33, r34) | 3.2 (r30) |
| --- | --- | --- | --- |
| `clk` setup at SS, 0.63 V, 100 C, 5% OCV, 35 ps uncertainty | 3.x: 1.000 ns, slack >= 0 | +54.7 ps | +66.8 ps |
| `hclk` setup at SS, 75 ps uncertainty | 2.5 ns, slack >= 0 | +759.2 ps | +765.7 ps |
| Hold at FF, 8 ps uncertainty, `clk` / `hclk` | slack >= 0 | +8.4 ps / +11.2 ps | +8.8 ps / +11.2 ps |
| Match stream, 530 ps each way | slack >= 0 | setup +90.3 ps, hold +17.2 ps | setup +77.5 ps, hold +17.0 ps |
| Pose stream and `irq`, 470 ps each way | slack >= 0 | setup +150.1 ps, hold +33.4 ps | setup +118.8 ps, hold +39.5 ps |
| AHB-Lite and `hresetn`, 1,250 ps each way | slack >= 0 | setup +841.3 ps, hold +18.7 ps | setup +909.0 ps, hold +17.9 ps |
| Outline | 56%, die 28,300 to 28,400 um2 | core 189.486 x 145.8 um, 56.54% with the spares, die 28,356 um2 | 3.1's |
| Cells | about 50,000 (ceiling 100,000) | 42,993 synthesized, 49,336 placed (975 spares) | 3.1's 48,418 placed |
| Signal layers M1 to M7, M8 and M9 for power | | met | met |
| Throughput, three lanes | 5.0 cycles per point and pose | 5.000 | 5.000 |
| Static IR drop per rail | 3%; SRAMs at 2.36 and 4.12 mW at 1 GHz | 1.29% at 66.1 mW | 1.29% at 66.2 mW |
| SLVT share of cells | at most 35% | 1 cell of 49,336 (0.0%), no SLVT spare | 0% |
| Spare cells (3.1's convention) | 45 to 60 clusters, control cells within 20 um, +0.5 points at most | 65 clusters (miss), 18.31 um, +0.43 points | 12 used, 873 left |
| Full scan and clock gating | | 8 chains (966 to 967 flops on `clk`, 104 on `hclk`), 41 clock gates | 3.1's |
| Register file: every path meets timing, no exception | | 3,088 ends timed, none excepted | 3,088 ends timed, none excepted |
| Register-file report | cell area, worst read slack, wire share | 8,392 cells, 1,328.86 um2; +113.8 ps; 3.8%; enables +86.4 ps | 8,329 cells, 1,317.35 um2; +125.8 ps; 5.3%; enables +118.7 ps |
| `clk` insertion and register skew, SS (with the port driver) | skew at most 30 ps | 284.3 ps mean, 21.1 ps | 249.4 ps mean, 17.1 ps |

The run table is [runs/runs.csv](runs/runs.csv).

## How the release is built

`make signoff` copies the sources and applies the patches of 1.1 (`eco/`), 3.2
(`eco/irq_mask`) and 3.3 (`eco/fixes_3_3`) to the copy, synthesizes it for 1.000 ns, runs
the 1.0 floorplan and the grade's stages in `flow/ghz` (placement with the spare clusters
and the SLVT swap, the clock tree, routing, repair and finishing) in `build/ghz`, compares
the final DEF with its digest in `runs/final_def_digest.txt`, runs the sign-off command,
then the project's own checks and the hand-off views (`ghz.mk`). `GHZ_SIGNOFF_FLAGS=--release`
gives the run the release bars. `make check` is the test command that CI runs: the grade's
model, microcode, unit and bench tests with coverage and mutants, its four-state
simulation, and its flow through placement with equivalence, the early sign-off and the
floorplan, scan and spare checks.

The project needs the sign-off command `signoff` (only its SIGNOFF PASS counts),
Verilator, OpenROAD and KLayout with the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools listed with
their versions in [tools/README.rst](tools/README.rst). `build/` is a local folder and
is never committed. The plan is [doc/plan.rst](doc/plan.rst), the interface
specification [doc/interface.rst](doc/interface.rst), and the integration notes
[doc/integration.rst](doc/integration.rst).
