Release run of 3.1 (run r28)
============================

Run r28 is ``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8
COMPACT_SIGNOFF_FLAGS=--release GHZ_SIGNOFF_FLAGS=--release`` in a fresh
clone of ``4c91fe6`` with an empty ``build/`` under ``/var/cache``, run in one
piece with nothing pulled, from 17:29 to 19:50 (about 8,500 s). It ended with
exit 0.

- Every level was rebuilt from the committed files, and each final DEF equals
  its committed digest: 1.0 ``fd5d29e8``, 1.1 ``d6553ea9``, 2.1 ``611c7f63``
  and 3.1 ``d7079d5b``. The lines of 2.0 and 3.0 stand as kept.
- SIGNOFF PASS on 1.0 (29), 1.1 (30), the register-block configuration of 1.1
  (30, both survivors' proofs proved), 2.1 with the release bars (29) and
  ``p3p_ransac_1ghz`` at 3.1 with the release bars (29), each record compared.
- The project's own checks passed at every level: register-file reports,
  clock-tree and port reports, scan shift, views and views timing, the LEF
  against the 1.1 table, and for 3.1 the spare check on the placed and routed
  layouts (every control cell within 18.60 um), the spare map against the
  final DEF and the scan definition, the boundary against 1.1 and 3.0, the
  SRAM input report and the comparison with 1.1's sign-off.

``runs/r28_signoff_excerpt.txt`` holds the digest, verdict and check lines.

Beside it
---------

- CI (``.ci/run`` in a fresh clone of ``4c91fe6``, empty HOME, cores 8 to 14):
  25 passed, 0 failed, in about 1,100 s. The grade's lane now runs the spare
  check after its placement (5 s).
- Script tests (``tests/scripts/run.sh`` as a whole in the r28 clone): every
  case failed as it must and the run printed "check tests passed". A first
  run missed one case, the trace at 850 MHz, because its input, the sign-off
  extraction of 1.1 at the grade's constraints (``make ghz-trace-signoff``),
  is not made by ``make signoff``. That target was run in the clone (its
  sign-off fails on slack by design, as in run r22) and the script tests were
  run again whole.

Not run
-------

- No metal-only change was made on the spares, so no ``[frozen]`` sign-off
  with ``base_layers`` exists.
- Release 3.0 was not rebuilt from its release commit in this run.
