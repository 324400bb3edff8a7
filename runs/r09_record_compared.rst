Whole sign-off with the record compared
=======================================

Run r09 cloned commit ``86347ab``, which adds the r07 and r08 run records and
the renewed ``runs/signoff.csv`` to the commit of r08, and ran
``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8`` without
``--record`` (17 minutes), so that the record check compared the run's
figures with the committed ones.

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS p3p_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure came out equal to r08's, the layout was rebuilt to the
same 47,672 placed cells, and every own check and views check passed again
(``r09_signoff_excerpt.txt``). This closes the block under the frozen outline:
the die of 28,356 um2 meets the outline goal, the register-file report gives
one cell area and every path, and the clock-tree report gives the insertion
and skew of both clocks at SS and FF.

Not checked
-----------

The items that r08 left unchecked stand unchanged: typical-only SRAM timing
and SRAMs without layout, DRC on 60 of 300 windows, no antenna rules, and the
seven surviving mutants.
