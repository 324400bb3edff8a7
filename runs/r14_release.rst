Release 1.1: release run after the bench round
===============================================

Run r14 cloned commit ``e3b4799`` into a fresh folder and ran ``make signoff
FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8 ECO_SIGNOFF_FLAGS=--release``
(40 minutes). Against r13 it adds the second round of the ECO's bench (reads
during the job and with beat 6 held, frames past 1,024 correspondences,
results after a core reset, PROSAC_GROWTH read-back), one LEF reader shared by
the floorplan check and the cones script, and the register-block mutant
draw. The layout is the same: the cones file, and with it every database of
the ECO, is unchanged.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS p3p_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS p3p_ransac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open]
  SIGNOFF PARTIAL p3p_ransac_eco_mutants (not signed off): 0 passed; open: mutants

The ECO's report is marked as a release. The own checks and both views checks
of 1.0 and of the ECO passed (``r14_signoff_excerpt.txt``). The
before-and-after table, the worst paths, the register-file and clock-tree
reports and the boundary comparison equal r13's line for line, so
``r13_release.rst`` and its excerpts stand for r14 too.

The register-block mutant draw is the one open item, held in
``signoff/pending``. Its survivors in the default draw all lie in 1.0 logic:
the frame-end enable of four fields of the job copy, the reset of
``job_seed``, the reset value of the register block's error flag and
``scan_en`` at the register file's clock gates. Over four seeds the draw
caught 24, 26, 24 and 26 of 30, and no mutant on a line that 1.1 changed
survived.

CI (``.ci/run`` in a fresh clone of ``e3b4799`` with an empty HOME, on seven
other cores while r14 ran): 13 passed, 0 failed, in 13.3 minutes.
