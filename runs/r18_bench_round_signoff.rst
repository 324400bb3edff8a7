Bench round of 1.1: whole sign-off from a clean clone
=====================================================

Run r18 cloned commit ``cf9ee83`` into a fresh folder with an empty build
folder and ran ``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8``,
pinned to eight cores (91 minutes). It built 1.0, 1.1 and 2.0 to GDS, compared
each final DEF with its committed digest, signed off each level with its
record compared, ran the own checks and views checks of each level, and ran
the register-block mutant configuration of 1.1 whole. Excerpts are in
``r18_signoff_excerpt.txt``.

::

  PASS 1.0 final DEF equals the committed digest fd5d29e8...
  SIGNOFF PASS p3p_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS 1.1 final DEF equals the committed digest d6553ea9...
  SIGNOFF PASS p3p_ransac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS p3p_ransac_eco_mutants: 30 passed; not applicable: antenna, rebuilt, levels, faults
  PASS 2.0 final DEF equals the committed digest fb24a6ad...
  SIGNOFF PASS p3p_ransac_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every record check passed 19 of 19. The 1.0 layout is byte for byte that of
r16, and the 1.1 and 2.0 layouts are those of r17's two builds, and the
figures of r15 (2.0) and r13 (1.1) stand.
The bench figures are unchanged (5 cycles per scored point, 94 cycles of pose
overhead), since the new runs measure nothing.

Own checks. The four-state simulation, the scan shift through all eight
chains, the register-file report at SS and FF, the port clock report, the SLVT
share, the pin tables, the clock-tree and worst-path reports and both views
checks passed on each level. ``make`` stopped on the one own check that is
listed in ``signoff/pending``: at the clock-tree stage of 2.0, bank 0's
bearing bank leads its input flops by 34.0 ps at FF against a floor of
44.9 ps, as in r16. The views of 2.0, which failed in r16, passed.

The register-block configuration drew the same mutants as in r17 and caught
29 of 30 over all modules and 19 of 20 in control logic. Its survivors are
the reset of the SEED job copy and the reset value of the register block's
error flag, which change no output after a reset (``r17_bench_round.rst``).

CI. ``.ci/run`` on ``cf9ee83`` in a fresh clone with an empty HOME, while an
equivalence job used six other cores: 19 passed, 0 failed, in 12.0 minutes (23.6
minutes at ``2bb7866``). The simulation and layout steps now run side by side;
the longest steps were the ECO's bench, coverage and mutant groups (301 s) and
1.0's (224 s).

Not run: the script tests (``make check-scripts-test``) as a whole; their
three new digest cases were run by hand and failed as they must.
