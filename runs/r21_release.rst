Release 2.1: whole sign-off from a clean clone
=============================================

Run r21 cloned commit ``99790db`` into a fresh folder with an empty build
folder and ran ``make signoff COMPACT_SIGNOFF_FLAGS=--release FLOW_CPUS=0-7
FLOW_THREADS=8 SIGNOFF_JOBS=8``, pinned to eight cores (110 minutes). It
built 1.0, 1.1 and 2.1 to GDS, compared each final DEF with its committed
digest, signed off each level with its record compared, gave 2.1 the release
bars, ran the own checks and views checks of each level, the register-block
mutant configuration of 1.1 whole and the proofs of its two survivors.
Excerpts are in ``r21_signoff_excerpt.txt``.

::

  PASS 1.0 final DEF equals the committed digest fd5d29e8...
  SIGNOFF PASS p3p_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS 1.1 final DEF equals the committed digest d6553ea9...
  SIGNOFF PASS p3p_ransac_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS p3p_ransac_eco_mutants: 30 passed; not applicable: antenna, rebuilt, levels, faults
  proved job_seed_reset
  proved acc_error_reset
  differs seed_reset_value (control)
  PASS 2.1 final DEF equals the committed digest 611c7f63...
  SIGNOFF PASS p3p_ransac_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  MAKE EXIT 0 after 6594 s

Every record check passed 19 of 19. The 1.0 and 1.1 layouts are byte for
byte those of every run since r16, and the 2.1 layout is r20's, so the
figures of ``r20_compact_2_1.rst`` stand for release 2.1. The commits after
``99790db`` change documents and records, and comments of the tree script;
the 2.1 layout rebuilt after that change equals the committed digest.

Own checks. The four-state simulation, the scan shift through all eight
chains, the register-file report at SS and FF, the port clock report, the SLVT
share, the pin tables, the clock-tree and worst-path reports and both views
checks passed on each level. On 2.1 the floorplan check, the clock trace, the
SRAM input report (every lead at or over its floor at the tree stage and
routed, so nothing is pending any more), the abstract against the 2.0 table
and the boundary comparison with 1.1 and with 2.0 (197 port figures moving by
more than 20 ps, listed and explained in ``r20_compact_2_1.rst``) passed too.
``make`` ended with exit 0; r16 and r18 had stopped on the SRAM lead row of
2.0.

An earlier start of this run, on commit ``a98d11a`` (build E of r19), was
stopped by hand in the 1.0 sign-off once the path trace showed the result
registers' output inverters left behind; its layout was replaced and nothing of
it is counted.

Script tests. ``tests/scripts/run.sh`` ran as a whole on the session's build
of 2.1 with this run's 1.0 and 1.1 sign-off folders: all 49 bad-input cases
failed as they must, among them the new ones (clock trace: unannotated clock
nets, a garbled region line, no paths; the 2.1 abstract with a pin moved one
M4 track; 2.0 boundary tables with one port fewer; a garbled workload
activity line; the 2.1 digest on a changed DEF).

CI. ``.ci/run`` on ``6c1762c`` in a fresh clone with an empty HOME, on seven
cores beside this run: 19 passed, 0 failed, in 15.8 minutes (16.5 minutes on
``7681b7f``).

Not run: the 2.0 level, which is built from its release commit ``43cc969``.
