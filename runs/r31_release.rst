Release run of 3.2 (run r31)
============================

Run r31 is ``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8
COMPACT_SIGNOFF_FLAGS=--release GHZ_SIGNOFF_FLAGS=--release
MASK_SIGNOFF_FLAGS=--release`` in a fresh clone of ``7398977`` with an empty
``build/`` under ``/var/cache``, started at 23:55. A first start on
``6020a85`` at 23:41 was stopped after 14 minutes, once the session build had
shown that the moved-ends target looked for the 3.2 parasitics in 1.0's
sign-off folder (fixed in ``7398977``).

- Every level was rebuilt from the committed files, and each final DEF equals
  its committed digest: 1.0 ``fd5d29e8``, 1.1 ``d6553ea9``, 2.1 ``611c7f63``,
  3.1 ``d7079d5b`` and 3.2 ``a1c886e9``. The lines of 2.0 and 3.0 stand as
  kept.
- SIGNOFF PASS on 1.0 (29), 1.1 (30), the register-block configuration of 1.1
  (30), 2.1 with the release bars (29) and 3.1 with the release bars (29),
  each record compared, and every own check of these levels passed.
- The sign-off of 3.2 then stopped with errors (``there is no file
  build/ghz_eco/src/rtl/p3p_pkg.sv``, ``files.synth: there is no file
  build/ghz_eco/synth/p3p_ransac.v``): its target made the layout but not the
  3.2 sources and their resynthesis, which the session build had made by
  hand. The run was stopped there at 02:09, the target fixed in ``4bc0065``
  (it now makes both first), and the clone pulled that commit, whose other
  changes since ``7398977`` are documents and check tests. The rest of the
  recipe ran in the same clone: ``make def-digest-check DIGEST_LEVEL=3.2``,
  ``make mask-signoff MASK_SIGNOFF_FLAGS=--release`` and ``make
  mask-register-mutants``. So 3.2 was signed off in the release clone, but
  not in one piece with the other levels.

The 3.2 part in the clone, from 02:11 to 03:02, all with exit 0:

- ``PASS 3.2 final DEF equals the committed digest a1c886e9...``
- ``SIGNOFF PASS p3p_ransac_1ghz_eco: 30 passed`` with the release bars: the
  frozen table (cells added, removed, moved and resized 0, 24 nets rerouted,
  M1 kept but for the change's own VIA12s), ``equiv`` and ``rtl``, gate
  simulation from random starts (24 of 24), mutants and the record.
- Every own check and views check of the level passed: the model tests, the
  four-state simulation, the scan shift through 3.1's chains, the register
  file and port reports, the SLVT count, the pin table, the project's own
  proof (EQUIVALENT), the GDS comparison (masks changed only at V1 and above),
  the cone comparison, the pictures, the figures against 3.1, the views and
  views timing, the abstract against the 1.1 table, the spare map with its
  12 used spares, the worst paths in OpenSTA (+66.8 ps setup, +8.8 ps hold),
  the Liberty against 3.1 (9 port figures over 5 ps, all at ``pose_tready``
  and ``irq``) and the moved ends (614 listed at SS and FF, none untraced).
- The changed-module draw (``make mask-register-mutants``, its function
  groups alone) passed: it was started by hand beside the level's checks to
  save time and then ran again as the recipe's last step, both with the same
  result (mutants 15 of 15 items, the two survivors outside the change).

``runs/r31_signoff_excerpt.txt`` holds the digest, verdict and check lines.

Beside it
---------

- CI (``.ci/run`` in a fresh clone of ``068930f``, empty HOME, cores 8 to 14,
  beside the first start of this run): 28 passed, 0 failed, in about 1,340 s.
  The simulation lane now runs the 3.2 model tests (8 s), unit benches (98 s)
  and bench (167 s).
