Register file kept as a level in synthesis
==========================================

Until r06 synthesis flattened the whole design, so the register file's read
and write logic came out as unnamed cells and its cell area could only be
bounded (381.65 to 1,725.41 um2 at r05). From commit ``920f7ab`` synthesis
keeps ``regfile`` as a level, built in place with the whole design's timing,
and writes the netlist flat with ``u_regfile.`` in front of every one of its
cells. The layout above it stays flat. Nothing else changed: RTL,
constraints, floorplan and flow settings are those of r05 and r06.

Run r07 took the flow from synthesis to GDS on that commit at 8 threads and
ran the whole sign-off command on it with ``--release`` (one run, 4 jobs, 32
minutes). Every check passed but ``record``::

  FAIL  record       17 of 19 items passed, 0 s
          fail excepted_endpoints: 342, recorded as 340 (within 0.02)
          fail wire_length_um: 4.7727e+05, recorded as 5.0806e+05 (within 1.02e+04)
  SIGNOFF FAIL p3p_ransac (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The run also showed that a release run accepts the checks that have nothing
to judge (frozen, antenna, rebuilt, levels, faults), so only the record had
to be renewed. That was done by run r08.

Cause of the moved figures
--------------------------

The kept level stops synthesis from sharing logic across the register file's
ports, and the layout then places and repairs a slightly different netlist.
Cell area fell by 1.2% and wire length by 6.1%. The two extra excepted
endpoints are one gate: the test-mode bypass of the core reset synchronizer
is now an ``AO32x1`` with ``rst_n`` on two pins (``_39278_/A2`` and ``A3``)
where it was one pin of a ``NAND2x1``, and both pins lie under the
``rst_n`` bound. Timed endpoints rose by one for the same reason.

The clock tree of the new netlist is better balanced. The register skew of
``clk`` at SS fell from 87.7 to 31.1 ps, because in the flat build a group of
registers was clocked up to 76 ps after the others (latest register at
333.0 ps against a mean of 257.3 ps).

Before and after
----------------

Flat is run r05 (commit ``0079918``), whose layout was rebuilt here from the
same commit with identical sign-off slacks. Kept level is run r07.

==================================  =====================  =====================
Figure                              flat (r05)             kept level (r07)
==================================  =====================  =====================
synthesized cells (sign-off count)  42,887                 42,877
synthesis area, macros included     14,782.9 um2           14,788.1 um2
synthesis estimate of worst slack   -82.6 ps               -60.9 ps
cell area after routing             6,869.7 um2            6,790.5 um2
wire length                         508,057 um             477,274 um
setup, func, SS                     +67.6 ps               +66.9 ps
hold, func, FF                      +8.1 ps                +8.9 ps
power, workload at TT               55.98 mW               55.83 mW
static IR drop (worst rail)         1.15%                  1.10%
clk insertion at SS, mean           257.3 ps               239.0 ps
clk register skew at SS / FF        87.7 / 52.9 ps         31.1 / 29.8 ps
==================================  =====================  =====================

The worst paths moved within the FMA lanes:

- setup at SS, flat: ``g_lane[2].u_fma_lane.op_b[23]`` to
  ``g_lane[2].u_fma_lane.s1_sticky`` (+67.6 ps); kept level:
  ``g_lane[2].u_fma_lane.s2_magnitude[2]`` to ``s3_sticky`` (+66.9 ps).
- hold at FF, flat: ``ahb_hwdata[31]`` to
  ``u_cdc_handshake.req_wdata_q[31]`` (+8.1 ps); kept level:
  ``u_sprt_unit.ratio[12]`` to the scan input of ``ratio[4]`` (+8.9 ps).

The register file alone, from the register-file report (flat from r05's
report, kept level from r08's, on the same layout as r07):

==================================  =====================  =====================
Figure                              flat (r05)             kept level
==================================  =====================  =====================
cells and area                      381.65 to 1,725.41     8,528 cells,
                                    um2 (bounds)           1,349.48 um2
worst read path at SS               +185.2 ps              +164.1 ps
read path delay, wire share         904.9 ps, 4.1%         938.2 ps, 5.9%
==================================  =====================  =====================

Decision
--------

We keep the level. It costs the worst read path 21 ps (1.8% of the period),
because the read tree's last level and the lanes' operand selects no longer
merge, and that path keeps +164 ps. The design's worst slack moved by
-0.7 ps and its hold by +0.8 ps, and cell area fell by 1.2%, so no figure of
the block paid more than a few percent for a register file whose every cell
can now be counted.

Not checked
-----------

- The r05 register-file figures were made by the earlier report, which
  bounded the area. The reworked report was not run on the flat layout,
  where it would count only the flops and clock gates as register-file
  cells.
- r07 ran at 4 jobs beside other work. Its figures equal those of r08, which
  ran alone from a fresh clone.
