Release run of 3.0
==================

Run r24 is ``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8
COMPACT_SIGNOFF_FLAGS=--release GHZ_SIGNOFF_FLAGS=--release`` in a fresh clone
of commit ``e83034b``, pinned to cores 0 to 7, with ``build/`` empty. It built
and signed off 1.0, 1.1, the register-block configuration of 1.1 and 2.1 in
5,725 s, each with its final DEF digest and record compared and every own
check and views check passing, and then stopped at the digest check of 3.0::

  make[1]: *** No rule to make target '/final.def', needed by 'def-digest-check'.  Stop.

The digest rules in ``compact.mk`` name the grade's folder in their
prerequisites, which make expands when it reads them, and ``ghz.mk``, which
sets that folder, was included after. Commit ``edaf5a5`` includes it first
and changes nothing else (``make -n`` of ``gds``, ``eco-final``,
``compact-final`` and ``ghz-final`` is the same before and after). The same
clone then pulled ``edaf5a5`` and ran the rest of the recipe, ``make
def-digest-check DIGEST_LEVEL=3.0`` and ``make ghz-signoff
GHZ_SIGNOFF_FLAGS=--release``, from an empty ``build/ghz``, in 1,524 s with
make exit 0:

::

  PASS 3.0 final DEF equals the committed digest 7ca47b41ec35a8257c082af681bec433e4c73e21d8ab3e9a44dfba577fc11b11
  SIGNOFF PASS p3p_ransac_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SCAN PASS 8 chains shifted for 1962 cycles
  PASS views of p3p_ransac: 0 faults
  PASS build/ghz/views/p3p_ransac.lef matches runs/eco_1_1_lef.txt

The record of 3.0 was compared (``record`` passed, so no figure moved by more
than 2% from r23), and its figures equal r23's. The 1.0, 1.1 and 2.1 layouts
equal their digests, so their figures repeat r21's (``r24_signoff_excerpt.txt``):
SIGNOFF PASS on 1.0 (29),
1.1 (30), the register-block configuration (30, both mutant proofs proved)
and 2.1 with the release bars (29).

What was not run: a whole ``make signoff`` from a fresh clone of ``edaf5a5``
in one piece. The first four levels ran on ``e83034b``, whose later commits
change the include order, documents, records, script tests and a probe target
that ``make signoff`` does not call.

Beside it
---------

- CI (``.ci/run`` in a fresh clone of ``e83034b``, empty HOME, cores 8 to 14
  beside r24): 24 passed, 0 failed, in 957 s. The grade's lane (placement,
  equivalence, early sign-off, floorplan check) took 474 s beside the other
  two.
- Script tests (``tests/scripts/run.sh`` as a whole in the r24 clone at
  ``edaf5a5``, with the grade's views of the session's build of r23): 53
  bad-input cases, each failing as it must, in 88 s.
