Bench round of 1.1: register-block survivors and unit benches
=============================================================

Run r17 is the session build of commits ``e2f8048`` to ``cf9ee83`` on a new
machine, with an empty build folder. It answers the survivors of the
register-block mutant draw of 1.1 with new bench runs, brings the unit benches
of ``cfg_regs`` and ``ahb_slave`` to the 1.1 map, and commits the final DEF
digests of 1.1 and 2.0 beside 1.0's. No RTL, patch RTL, model, flow script or
layout changed.

Layouts
-------

The three layouts were built twice from empty build folders, on cores 0-7 in
the working copy and on cores 7-14 in a fresh clone, at eight threads. The
final DEFs of each level were byte for byte equal, and 1.0's equals the digest
committed in release 2.0. ``runs/final_def_digest.txt`` now holds all three::

  fd5d29e89ffd6dff7ffd1561f1146920bc39df514d89f58588b56f6bb3c33cee  1.0
  d6553ea99c9d848530dfb966447679033d289b7dc9d24d97e3afdc8ce9254548  1.1
  fb24a6ad79d8f3521d5c047172a4048888fe008b08845adeab5dc8526e847429  2.0

``make def-digest-check DIGEST_LEVEL=...`` was seen failing on a DEF with one
cell moved, on the 1.0 DEF held to the 1.1 digest and on a level without a
digest.

Survivors and their answers
---------------------------

The default draw of ``signoff/p3p_ransac_eco_mutants.toml`` left eight
survivors. Each line gives what the mutant changes at the ports or registers
and the run that now fails on it (seen in the draw's run logs).

.. list-table::
   :header-rows: 1
   :widths: 6 30 40 24

   * - Mutant
     - Change
     - Outcome that the interface specification gives
     - Answer
   * - 1
     - frame-end enable of the PROSAC_GROWTH job copy inverted
     - the copy is taken at the second ``clk`` edge after the last beat, so a
       write applied one edge before it is this frame's (the mutant copies
       one edge early)
     - ``job_settings``, write applied one edge before the copy: packet of
       case 44 with the old growth instead of case 45
   * - 3
     - bit 12 of SPRT_INLIER held at 0 into the job copy
     - the job uses every bit of the 24-bit increment
     - ``job_settings``, case 42 (increment 0xFF1000, limit 0x000FFF)
   * - 96
     - frame-end enable of the SPRT_INLIER job copy held at 0
     - the job uses the value written before its frame ended, not the reset
       value
     - ``job_settings``, case 42
   * - 4
     - bit 3 of the SPRT_OUTLIER job copy cleared after the copy
     - as mutant 3
     - ``job_settings``, case 43 (increment 0x00C008, limit 0x00C007)
   * - 19
     - bit 7 of the THR2 job copy cleared after the copy
     - the inlier test uses every bit of THR2
     - ``job_settings``, case 41 (THR2 0x34A4C5EC, one point 128 steps from
       the threshold)
   * - 22
     - ``scan_en`` held at 0 at the register file's clock gates
     - ``scan_en`` high opens every clock gate, so the register file holds no
       word and a job run with it high does not give its frame's packet
     - ``scan_enable``: the mutant gave the frame's packet
   * - 28
     - reset of the SEED job copy lost
     - none: the sampler reads the copy only at ``frame_start``, one edge
       after the copy is loaded, so after a reset no output can differ
     - proved by ``make eco-mutant-proofs`` (see below)
   * - 103
     - reset value of the register block's error flag inverted
     - none: the flag is read only with ``acc_done``, which is reset to 0,
       and it is recomputed at every edge
     - proved by ``make eco-mutant-proofs`` (see below)

The cases come from the reference model by
``tests/cases/bench/make_job_cases.py``, which searches frames and settings
until the bit in question changes the packet and asserts each property that
the runs rely on: every setting differs from the case before it, the value
written during the job before would change the case's packet, and so would the
job copy left at its reset value.

Two first attempts failed and were mended before the runs above:

- The edge test first assumed the copy one edge after the last beat. The
  bench's own run showed the write taken by the frame at every tried edge:
  the last beat first enters the stream slice, so ``frame_done`` rises one
  edge later. The interface specification now gives the second edge.
- The first ``scan_enable`` run checked the packet protocol through the job.
  It passed on the RTL and the synthesized netlist but failed gate-level
  simulation of the final netlist, where ``scan_en`` makes every flip-flop
  shift (``pose_tlast is 1 on beat 0``). The run now stands the port checks
  down until both resets have ended, and gate-level simulation passes
  (24 of 24).

Mutant figures
--------------

=====================================  ==============  ===============
Draw                                   before          after
=====================================  ==============  ===============
register block, all modules (bar 26)   24 of 30        29 of 30
register block, control (bar 14)       18 of 20        19 of 20
ECO configuration, whole design        passed          passed
=====================================  ==============  ===============

One further mutant of the register-block draw was proved equivalent by the
sign-off command in both runs. The whole run of the register-block
configuration with ``--record`` passed 28 checks and failed only gate-level
simulation of the first ``scan_enable`` run; its record holds the ECO's 17
figures unchanged.

Unit benches by level
---------------------

===========================  =========================  ==========================
Bench                        1.0 RTL (make unit-test)   1.1 and 2.0 RTL (make eco-unit-test)
===========================  =========================  ==========================
lint of every unit           pass                       pass
ahb_slave                    pass (1.0 map)             pass (1.1 map)
cfg_regs                     pass (1.0 map)             pass (1.1 map)
match_ingest, hyp_store      pass                       pass
prosac_sampler, sprt_unit    pass                       pass
pose_emit                    pass                       pass
fma_lane, fdivsqrt, fcmp     pass                       pass
regfile                      pass                       pass
sequencer                    pass                       pass
===========================  =========================  ==========================

2.0 has the RTL of 1.1. ``make eco-unit-mutants`` ran the two changed benches
on 14 mutants of the FRAME_SIZE decode (the AHB slave's last mapped word moved
either way, FRAME_SIZE unmapped, written, wrongly read, reset or loaded, the
next word mapped, and the package address) and caught all 14.

Proofs of the two reset survivors
---------------------------------

Mutants 28 and 103 change only a register whose value no output can show
after a reset, and the sign-off command's own proof, which compares the
mutated module's outputs, found them different. Each mutant is a patch in
``tests/cases/mutants/``. Synthesized whole and compared with the unmutated
1.1 RTL at the top level, from both resets with the registers free to
differ, neither gave an answer within 1,800 s (exit 2, no proof).

``make eco-mutant-proofs`` therefore proves them on the register block seen
through the read conditions that the top level places on it
(``observe_cfg_regs.sv``): the crossing takes the error flag only with
``acc_done``, and the sampler loads the SEED job copy only at
``frame_start``, one edge after ``frame_done``, so the copy is shown only
once a ``frame_done`` has been seen since the reset. Both conditions are read
from the RTL of ``cdc_handshake``, ``sequencer`` and ``prosac_sampler``, not
proved. Both mutants were proved equal from a reset in under a second each;
a control mutant of the SEED register's reset value was found different, and
the target fails when survivor and control swap roles
(``tools/logs/mutant_proofs.txt``). The proofs ran after r18 and are in
``make signoff`` from commit ``86b6f9d`` on.

CI
--

``.ci/run`` on ``cf9ee83`` in a fresh clone with an empty HOME: 19 passed, 0
failed, in 12.0 minutes, with the simulation and layout steps side by side
(23.6 minutes at ``2bb7866``, one step at a time). On ``80ec14d``, with the
proofs in ``make signoff``: 19 passed, 0 failed, in 12.4 minutes.
