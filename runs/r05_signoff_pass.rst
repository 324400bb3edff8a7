Whole sign-off from a clean clone
=================================

Run r05 cloned commit ``0079918`` into a fresh folder and ran
``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``:
the flow from synthesis to GDS, the whole sign-off command in modes func and
shift at SS, TT and FF, and then the project's own checks. It took 17 minutes.
This is the first run with the power grid, macro and SRAM clock fixes that r04
called for, and the RTL is the frozen RTL of r04.

Verdict
-------

::

  PASS  drc          3 of 3 items passed, 826 s
  PASS  mutants      2 of 2 items passed, 929 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS p3p_ransac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The full list of checks is in ``r05_signoff_excerpt.txt``. The own checks that
followed all passed::

  XCHECK PASS 412 clk and 194 hclk samples, no unknown control output
  SCAN PASS 8 chains shifted for 1960 cycles
  PASS: port registers within the limit at ss / tt / ff
  PASS: 0 SLVT of 48738 placed cells, 0.0% (limit 35%)

Before and after
----------------

==============================  ================  ================
Figure                          r04               r05
==============================  ================  ================
verdict                         FAIL (drc)        PASS
DRC markers judged              203 (M6.W.2)      0
setup slack, func SS            +85.6 ps          +67.6 ps
hold slack, FF                  +8.8 ps           +8.1 ps
clock latency, skew (clk)       237 ps, 38 ps     257 ps, 88 ps
SRAM clock lead at FF           32.6 to 44.2 ps   50.2 to 71.5 ps
placed cells                    48,805            48,738
cell area                       6,878 um2         6,870 um2
wire length                     475 mm            508 mm
power (workload, TT)            55.8 mW           56.0 mW
static IR drop                  0.88%             1.15% (8.0 mV)
==============================  ================  ================

The private SRAM clock wires cost setup slack on the FMA's first stage
(18 ps) and raise the skew that sign-off reads, which stays within its
limits. The register-file report from the routed database, with the SS
parasitics of this run, is ``r05_regfile_report.txt``: worst read-path slack
+185.2 ps, 4.1% of that path's delay in wires, and 381.65 um2 of storage cells
(up to 1,725 um2 with the read and write logic, which synthesis flattens).

Surviving mutants
-----------------

The mutant check passes, and the bench gained scenarios for two earlier
survivors (points behind the camera, CTRL read with inverted write data). The
survivors left change nothing that the specification defines at the ports:

- ``pose_tuser`` without its reset can stay 1 while ``pose_tvalid`` is low;
  the specification defines it only with ``pose_tvalid``.
- The job copy of PROSAC_GROWTH taken on every cycle but the frame-ending one:
  the sampler takes its own copy at frame start and never reads it again.
- The hypothesis RAM's clock-gate enable stuck at 1 only costs power.
- A microcode ROM case match stuck at 1 affects only addresses above the
  688-word ROM, which the program counter never reaches.
- The triple capture condition of ``i1`` inverted still loads the same value,
  since the sampler holds it until the next draw.
- A window write that reports done one cycle early still reaches the RAM
  before any later access can.
- The stride search reporting ready one cycle late delays nothing, since the
  stride is used after the solve.

Not checked
-----------

- DRC reads 60 of the die's 300 windows of 10 um; 44,113 markers lie in 12
  rules that stock blocks break too and are not judged.
- The SRAMs have a typical timing view only (derated by 10%) and no layout,
  so their timing is an estimate and drc and lvs take them as LEF pins.
- The kit has no antenna rules.
- The IR drop is fed over every M9 block pin; the SoC's bump map is not
  known, and its share of the 3% is not taken out here.

Repeat on the extended bench
----------------------------

Run r06 repeated the same command on commit ``bf6f4bf``, which adds four bench
scenarios and the read-back of the candidate rows, with the flow at 7 threads
on other cores. It gave SIGNOFF PASS with all 17 recorded figures equal to
r05's, the same 48,738 placed cells, and every own check and the views check
passing (``r06_signoff_excerpt.txt``).
