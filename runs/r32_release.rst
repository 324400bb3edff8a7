Release run of 3.2 in one piece (run r32)
=========================================

Run r31 signed off 3.2 only after a make fix had been pulled into its clone.
Run r32 is the same recipe in one piece: ``make signoff FLOW_CPUS=0-7
FLOW_THREADS=8 SIGNOFF_JOBS=8 COMPACT_SIGNOFF_FLAGS=--release
GHZ_SIGNOFF_FLAGS=--release MASK_SIGNOFF_FLAGS=--release`` in a fresh clone of
``5ac60db`` with an empty ``build/`` under ``/var/cache``. It started at 03:25
and ended at 06:26 with exit 0, nothing pulled or restarted on the way.

- Every level was rebuilt from the committed files, and each final DEF equals
  its committed digest: 1.0 ``fd5d29e8``, 1.1 ``d6553ea9``, 2.1 ``611c7f63``,
  3.1 ``d7079d5b`` and 3.2 ``a1c886e9``.
- SIGNOFF PASS on 1.0 (29), 1.1 (30), the register-block configuration of 1.1
  (30), 2.1 with the release bars (29), 3.1 with the release bars (29) and
  ``p3p_ransac_1ghz_eco`` with the release bars (30), each record compared.
- The 3.2 sign-off kept its frozen table (cells added, removed, moved and
  resized 0, 24 nets rerouted, M1 kept but for the change's own VIA12s, noted
  as ``frozen.except allows 24 changes``), and its gate simulation passed 24
  of 24 runs from random starts.
- The changed-module draw (``make mask-register-mutants``) passed its
  function groups, mutants 15 of 15 items, with the two survivors of 3.1
  outside the change (the reset of ``pose_tuser``'s logic and of the SEED job
  copy).
- Every own check of every level passed. For 3.2: the project's own proof of
  the routed netlist against the 3.2 RTL (EQUIVALENT), the mutant proofs of
  1.1 (two proved, the control found different), the GDS comparison (masks
  changed only at V1 and above, 12 masks), the spare map with its 12 used
  spares, the abstract against the 1.1 table, the views and views timing, no
  SLVT cell, and the moved ends against 3.1 (478 at SS and 136 at FF listed,
  none untraced).

The figures equal r30's and r31's: setup +66.8 ps at SS, hold +8.8 ps at FF,
power 66.19 mW, 48,418 placed cells, 6,943 um2 of cell area and 468,820 um of
wire, and every bench figure (217,796 cycles).

``runs/r32_signoff_excerpt.txt`` holds the digest, verdict and check lines.

Beside it
---------

- CI (``.ci/run`` in a fresh clone of ``7f7ebd9``, empty HOME, cores 8 to 14,
  beside this run): 28 passed, 0 failed, in about 1,170 s. ``7f7ebd9`` adds
  check tests to ``5ac60db`` and changes no file that the build reads. CI on
  ``61012cb``, after the survivor proofs below: 28 passed, 0 failed, in about
  780 s. CI on ``16e7fa3``, after the shift-mode moved ends: 28 passed, 0
  failed, in about 800 s, and the check tests passed whole again there.
- The check-test script ``tests/scripts/run.sh`` ran whole in the release
  clone after the run, with ``7f7ebd9`` pulled in and the grade's trace
  parasitics made by ``make ghz-trace-signoff`` (whose own verdict is SIGNOFF
  FAIL by design: the 1.1 layout timed at 1 GHz, setup -109.1 ps at SS as in
  run r22). All 110 bad-input cases failed as they must, with the expected
  words, and every clean case passed (``check tests passed``, about two
  minutes). The 23 new cases cover the GDS comparison, the moved-ends trace
  and the cone comparison on small generated inputs.

- After the run, the two survivors of the changed-module draw got a proof
  each (``make mask-mutant-proofs``, now the last step of ``make signoff``),
  run alone in the release clone at ``bb53482``. Each survivor's block is
  compared with its mutant from a reset, registers free, through a wrapper
  that applies the port rules: ``pose_tuser`` is compared only while
  ``pose_tvalid`` is high, and the SEED copy only once a ``frame_done`` has
  loaded it. Both proved equal in under a second, and the four controls (no
  reset of ``pose_tvalid`` or of the mask, ``pose_tuser`` from the last-beat
  flag, another SEED reset value) were found different. The target failed as
  it must with a control listed as a survivor, with either wrapper's rule
  taken out, on a patch that does not apply and on a job the checker refuses.

- ``make mask-moves`` now traces the shift mode's ends too, from shift-mode
  tables of both releases' delivered views (``views.mk``). It was added after
  the run and ran alone in the release clone: the functional figures are
  r32's, and the shift mode lists 940 ends at SS and 36 at FF, none untraced,
  as the comparison by hand in r30 did. A first try copied the 3.2 sign-off
  parasitics into 3.1's views, since the make of 3.1's tables inherited the
  caller's sign-off folder. The timer then failed on a net that 3.1's netlist
  lacks. The target now names 3.1's sign-off run, and 3.1's views in the clone
  were made again and compared equal, file by file, with the session build's.

Weak points found while writing those cases
-------------------------------------------

- The GDS comparison guards only the layers below its first changed layer. An
  M8 strap added to the small case passes it, so the frozen M8 and M9 of 3.2
  rest on the sign-off's frozen table alone.
- ``make mask-cones`` prints the cone comparison without an expected list, so
  it fails only on unreadable inputs, never on a cone that differs. Its
  random patterns can miss a difference that needs many inputs at one value.
- The moved-ends trace takes any coupling change of 0.01 fF or more as the
  cause of a move, however large the move.
- The timer path of the moved-ends trace and the GDS comparison's unit check
  are not in the check tests.
- The survivor proofs never met a real time-out; a checker that gives no answer
  takes the same failing branch as the refused job that was tried. The 1.1
  proofs (``make eco-mutant-proofs``, left as released) take a control as
  different on its exit status alone, without reading the verdict line.
- Both survivor proofs hold for the block alone with free inputs, not for the
  whole top.
