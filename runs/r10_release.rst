Release run
===========

Run r10 cloned commit ``03a3c3d``, the release 1.0 commit, into a fresh
folder and ran
``make signoff FLOW_CPUS=0-7 FLOW_THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``
(18 minutes): the flow to GDS, ``signoff run signoff/p3p_ransac.toml --release``
with the record compared, the own checks and the hand-off views with their
checks.

Release verdict
---------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS p3p_ransac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release. Nothing stands in ``signoff/pending``
or ``tb/pending``. The full list of checks and the own checks are in
``r10_release_excerpt.txt``. Every figure equals r08's and r09's, on the same
47,672 placed cells.

Views check
-----------

``make views`` built all 20 views and both views checks passed::

  PASS views of p3p_ransac: 0 faults
  PASS views timing against build/signoff/p3p_ransac: 0 faults

The lines of the first check (presence, abstract, netlists, scan chains, the
models' boundary arcs and clock tree paths against the full timer) are in
``r10_views_check.txt``, and the timing of the delivered views against the
sign-off run in ``r10_views_timing.txt``. The worst boundary arc differs from
the timer by 0.98 ps (limit 3 ps), the register groups of the delivered views
by 2.9 ps (limit 5.9 ps), and the port groups by 25.9 ps (limit 31.1 ps, see
the integration notes for the cause). The register-file report in the views
names commit ``03a3c3d`` and the run's parasitics.

Not checked
-----------

- SRAM timing is an estimate from the typical-only view derated by 10%, and
  the SRAMs have no layout, so DRC and LVS see their LEF pins.
- DRC reads 60 of the die's 300 windows.
- The kit has no antenna rules.
- Seven mutants survive, as in r05 to r09.
- The delivered constraints were compared in func at SS and FF only, and the
  models' arcs at one input slew and one load.
- The models' clock tree paths, with the constraints' 5% derates applied,
  are checked against the full timer under the models' own conditions (no
  driving cell on the clock port, 80 ps clock slew): the latest register at
  249.0 ps at SS and 162.1 ps at FF, late and derated. They are not held to
  the clock-tree report, which gives the midpoint of early and late arrival
  under the sign-off constraints with the port's driving cell (258.0 and
  160.4 ps for the latest register).
