Whole sign-off with the record renewed
======================================

Run r08 cloned commit ``b139bf1`` into a fresh folder and ran
``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
(18 minutes). The commit holds the register file kept as a level in
synthesis (r07), the frozen outline as a locked goal, the reworked
register-file report, the new clock-tree report and the self-contained
hand-off views. Its layout is the one of r07, and every sign-off figure
equals r07's.

Verdict
-------

::

  PASS  goals        3 of 3 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS p3p_ransac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The die of 191.65 x 147.96 um (28,356 um2) lies inside the outline goal of
28,300 to 28,400 um2. The renewed ``runs/signoff.csv`` was committed with
this record. The own checks that followed all passed::

  XCHECK PASS 412 clk and 194 hclk samples, no unknown control output
  SCAN PASS 8 chains shifted for 1958 cycles
  PASS: every register-file end is timed in group clk with no exception and meets timing at SS
  PASS: every register-file end is timed in group clk with no exception and meets timing at FF
  PASS: port registers within the limit at ss / tt / ff
  PASS: 0 SLVT of 47672 placed cells, 0.0% (limit 35%)
  PINS PASS doc/pins.rst matches build/flow/final.def: 252 signal pins, 2 supply pins
  PASS views of p3p_ransac: 0 faults
  PASS views timing against build/signoff/p3p_ransac: 0 faults

The list of checks is in ``r08_signoff_excerpt.txt``. The register-file
report, the clock-tree report and the comparison of the delivered views with
the sign-off timing are committed as ``r08_regfile_report.txt``,
``r08_clock_tree_report.txt`` and ``r08_views_timing.txt``.

Figures recorded
----------------

==============================  ================  ================
Figure                          r05 record        r08 record
==============================  ================  ================
synth_cells                     42,887            42,877
cell_area_um2                   6,869.7           6,790.5
wire_length_um                  508,057           477,274
setup_slack_ns                  0.067569          0.06688
hold_slack_ns                   0.008068          0.008948
power_mw                        55.98             55.83
timed_endpoints                 29,023            29,024
excepted_endpoints              340               342
==============================  ================  ================

The other nine figures (bench cycles, pose overhead, job cycles, scoring
interval, die and core area, period, exceptions, max delay) did not move.
Run r07 explains the changes.

Register file and clock tree
----------------------------

The register file has 8,528 cells and 1,349.48 um2 (storage 381.65, read
logic 673.76, write logic 294.08 um2), 946 of them added by the layout flow.
Its worst read path has +164.1 ps at SS with 5.9% of its delay in wires, its
worst write path +212.4 ps, and its worst hold +36.8 ps at FF (a write) and
+92.2 ps (a read). The timer checked 3,088 register-file ends at each corner,
all in path group ``clk``, and none of its six exceptions touches them.

================  ===========  ==============  ===========
Clock, corner     mean, ps     range, ps       skew, ps
================  ===========  ==============  ===========
clk, SS           239.0        226.9 to 258.0  31.1
clk, FF           145.1        130.7 to 160.4  29.8
hclk, SS          54.3         53.6 to 55.3    1.7
hclk, FF          32.2         31.7 to 33.2    1.6
================  ===========  ==============  ===========

The SRAM clock pins lead the ``clk`` register mean by 88.3 to 113.4 ps at SS
and 45.2 to 65.4 ps at FF, above the 35 ps that the macros' 50 ps hold needs
at FF.

Not checked
-----------

- The same seven mutants survive as in r05 (26 of 30 and 17 of 20 caught),
  with the reasons given in ``r05_signoff_pass.rst``.
- DRC reads 60 of the die's 300 windows; 42,309 markers in 12 rules that
  stock blocks break too are not judged.
- The SRAM timing is an estimate from the typical-only view derated by 10%,
  and the SRAMs have no layout.
- The kit has no antenna rules.
