Release 2.0: release run r16
============================

Commit ``43cc969`` was cloned into a fresh folder and ``make signoff
FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8 COMPACT_SIGNOFF_FLAGS=--release``
was run (a CI run shared the machine for its first 30 minutes). It rebuilt 1.0,
compared its final DEF with the committed digest, signed it off with its
record compared, then built and signed off the 1.1 ECO with its record
compared, ran the register-block mutant draw, and built and signed off the
compact derivative with the release bars, each with the own checks and the
hand-off views.

The derivative's final DEF of r16 is byte for byte the one of r15, so every
figure of ``r15_compact.rst`` holds for the release.

Verdicts
--------

::

  PASS 1.0 final DEF equals the committed digest fd5d29e89ffd6dff7ffd1561f1146920bc39df514d89f58588b56f6bb3c33cee
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS p3p_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  PASS  frozen       7 of 7 items passed, 240 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS p3p_ransac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

  OPEN  mutants      14 of 15 items passed, 137 s
  SIGNOFF PARTIAL p3p_ransac_eco_mutants (not signed off): 0 passed; open: mutants

  PASS  lock         3 of 3 items passed, 0 s
  PASS  electrical   13 of 13 items passed, 300 s
  PASS  slack        36 of 36 items passed, 301 s
  PASS  clocks       16 of 16 items passed, 1123 s
  PASS  ir           2 of 2 items passed, 1576 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS p3p_ransac_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative's run had the release bars (``--release``) and its record
compared. The whole run took 107 minutes.

Own checks and views
--------------------

1.0 and 1.1: four-state check, scan shift, register-file report, clock-tree
report, port clocks, SLVT share, pin table and both views checks passed, as in
r14. The register-block mutant draw stays open (``signoff/pending``).

2.0: the floorplan and scan check, the scan shift (8 chains, 1,962 cycles), the
register-file report (+183.7 ps, 7.9% wire), the clock-tree report, port
clocks, SLVT share (0%), the pin table and the worst paths passed, and the
comparison with 1.1 was written (``r16_compare.rst``). Two steps failed:

- ``make compact-sram-hold``: bank 0's bearing bank leads its input flops by
  34.0 ps at the clock-tree stage against a floor of 44.9 ps. Routed, it is
  45.0 against 44.0 ps, and the bank's inputs keep +31.8 ps and +39.4 ps of
  hold slack. This stands in ``signoff/pending``.
- ``make compact-views`` stopped at the chain table: timing repair had put a
  CKINVDCx20 on one scan link, which the chain walk did not take for an
  inverter. Commit ``4ada888`` fixed the walk of the chain table and of the
  views check. ``make compact-views`` was then run again in the same folder
  at commit ``e2025dc`` on r16's databases and sign-off (``-o`` on the final
  database, so nothing was rebuilt): both views checks passed with 0 faults.
  1.0 and 1.1 hold no CKINV, so their views do not depend on the fix.

Timing models against 1.1
-------------------------

``scripts/compare_boundary.py`` on the views checks of 1.1 and 2.0 (full
``r16_boundary_compare.txt``), 2.0 less 1.1, at the models' conditions:

- The match stream moved most: ``match_tready`` leaves 206 to 224 ps later at
  SS and 97 to 105 ps at FF, and the input setup and hold of the data change
  by up to 106 ps at SS either way. The banks' flops now sit in the east
  channel; the path behind ``match_tready`` was not traced.
- The pose stream: ``pose_tdata`` outputs move -20 to +83 ps at SS, and the
  ``pose_tready`` input figures change by -98 to -108 ps (setup) and +82 to
  +91 ps (hold) at SS.
- AHB: within -49 to +49 ps at SS.

The sign-off port budgets hold with room (match setup +152.3 ps, pose +350.5 ps,
AHB +870.3 ps at SS), but an SoC that timed the ports from the 1.1 models must
take up the 2.0 models.
