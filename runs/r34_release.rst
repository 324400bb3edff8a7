Release run of 3.3 (run r34)
============================

``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8
GHZ_SIGNOFF_FLAGS=--release`` in a fresh clone of ``151929a`` with an empty
``build/`` under ``/var/cache``. It started at 15:39 and ended at 16:15 with
exit 0, nothing pulled or restarted on the way.

- The grade was built from the committed files: the source copy with the
  patches of 1.1, 3.2 and 3.3, synthesis, the 1.0 floorplan and the grade's
  stages. The final DEF equals its committed digest ``3ad3df43``.
- SIGNOFF PASS on ``p3p_ransac_1ghz`` with the release bars, 29 groups, the
  record among them (19 of 19 figures within their bounds of run r33).
- Every own check passed: the spare check of the placed and routed layouts
  (65 clusters, every control cell within 18.31 um routed), the spare map,
  the floorplan and scan check, scan shift through all 8 chains, the
  register-file report (every end timed with no exception), the clock-tree
  and port-clock reports, the SLVT share (one cell), leakage, worst paths,
  the SRAM input reports, the pictures and the four-state simulation of the
  grade's RTL. The views and their timing check passed (0 faults), the
  abstract equals the 1.1 table, and the boundary was listed against 1.1
  (185 port figures over 20 ps) and 3.0 (145 over 10 ps).

The figures equal r33's: setup +54.7 ps at SS, hold +8.4 ps at FF, power
66.07 mW, 49,336 placed cells, 7,042.9 um2 of cell area and 492,720 um of
wire, 223,224 workload cycles. The views timing table and the boundary
comparisons are those of r33 line for line.

``runs/r34_signoff_excerpt.txt`` holds the digest, verdict and check lines.

Beside it
---------

- CI (``.ci/run`` in a fresh clone of ``8b8617c``, empty HOME, cores 8 to 14,
  before the release run): 14 passed, 0 failed, in 616 s. ``8b8617c`` holds
  the layout of r33c; the steps after it change the grade's flow settings
  (``f37eb7d``) and records. CI on ``1a3447f``, after the run's records and
  documents: 14 passed, 0 failed, in 819 s.
- After the run, ``bbae5ed`` made the views depend on the layout's content.
  It changes nothing in a clean build such as this one; it was run on the
  session's build, where it made the stale views of r33c again.
- The mutant draw passed with six survivors: four of 1.0 and two in timing
  that the specification leaves free (a window write's completion one cycle
  early, the stride one cycle late). They were judged by reading, not proved.
