First full-size placement
=========================

Run r02 took commit ``1a18dd4`` from synthesis through global placement with
``make place FLOW_DIR=build/runs/r02 FLOW_CPUS=0-6 FLOW_THREADS=7``. It repeats
r01, which was made on the same RTL before it was committed, to the cell.

Size and LANES
--------------

=========================  ===========  ============
Count                      Synthesis    Placement
=========================  ===========  ============
standard cells             42,896       45,965
flops                      6,726        6,726
standard-cell area (um2)   5,653        6,330 (scan netlist)
=========================  ===========  ============

Placement counts cells without taps, endcaps and macros. The placed count is
within 8% of the 50,000 estimate with three lanes. Two lanes remove one
``fma_lane`` (4,420 cells alone), so three stay. The microcode ROM of 688
words is part of the sequencer's 8,154 cells.

Outline
-------

The core is 189.49 x 145.80 um (1.30:1) for 6,329.6 um2 of cells and 9,129.1
um2 of macros at 56.0% utilization. The die adds 1.08 um on each side.

Timing at SS after global placement
-----------------------------------

Placement-estimated wires, no clock tree, 5% derates and the specification's
uncertainty::

  g_lane[2].u_fma_lane.s1_sticky$_DFF_P_/D          1116.73 1095.04   21.69 (MET)
  u_sprt_unit.rejected$_DFFE_PP_/D                  1117.61 1093.39   24.22 (MET)
  u_prosac_sampler.product_low[32]$_DFF_P_/D        1103.15 1075.23   27.91 (MET)
  u_ahb_slave.hreadyout$_SDFF_PP1_/D                2392.80 1526.10  866.70 (MET)

The worst clk paths are the first FMA stage's sticky bit, the SPRT reject
flop and the sampler's multiply-high. The register file's worst read path has
+171 ps with 5.1% of its delay in wires (``make regfile-report``, placement
estimate). The target for this stage, within 5% of the period, is met.

Not checked at this stage
-------------------------

- hold, the FF corner and the clock tree;
- routing (the placer's overflow estimate was 0.097);
- shift mode, which only the early sign-off run reads.
