Release 2.0 traced, and the builds of 2.1
=========================================

Run r19 is the session's work on the compact derivative before the 2.1 sign-off:
the traces of the 2.0 layout (release commit ``43cc969``, final DEF digest
``fb24a6ad``) with its sign-off extraction, and the builds of 2.1 that led to
commit ``f83e02c``. The 1.1 figures beside them come from the same session's
extraction of the 1.1 layout. Each build was judged on the sign-off timing
(``signoff run --only slack,clocks``), the clock-tree report, the clock trace
and the SRAM input report before the next one.

Clock skew of 2.0
-----------------

``make clock-trace`` (``r19_clock_trace_2_0.txt``) times every register of
``clk`` at SS and groups them by unit, place and tree depth:

::

  group                         count  gated  levels  min ps mean ps  max ps skew ps  vs mean
  banks                          1588   1580   5-7     268.7   281.5   333.7    65.0     -0.8
  regfile                        1024   1024   6-6     271.5   288.7   336.2    64.8     +6.4
  sampler                         287      0   5-5     266.1   280.1   303.7    37.6     -2.2
  lanes                          1629   1614   5-5     271.1   279.8   303.9    32.9     -2.5

The 70 ps comes from two places. The latest registers are entries 5 and 12 of
the register file, 48 to 54 ps after the mean of 282.3 ps. Their clock gates,
and those of the other entries, stood on the edges of the register-file box,
13 to 28 um from the centre of their 32 flops, because the detailed placer
keeps every cell outside a region's group out of the region's box, and the
gates and the gated tree buffers under them were not in the group. Entry 12's
gate (ICGx1) drove 36 um of wire to a buffer on the box's east edge, 60 ps
from its input to that buffer's input. The one register at seven levels is a
bank flop behind the leaf that the repair stage split after routing.

Worst setup paths
-----------------

The 20 worst setup paths are lane and divider paths. Launch and capture share
the lane's or the divider's gated tree down to one level above the registers,
and the pessimism removed there is 44 to 46 ps, so skew costs each of them
about 8 ps, as in 1.1:

::

    #   slack  launch capture    skew  crpr lv cv  from unit   to unit     last shared tree cell
    1   +32.6   308.8   256.2   -52.6  44.4  1  1  lanes       lanes       clkbuf_0__06553_
    3   +36.8   313.0   257.5   -55.6  46.2  1  1  divider     divider     clkbuf_0__06547_

The same path in 1.1 (``s2_magnitude[2]`` to ``s3_sticky``, lane 2) takes
1,055.8 ps from the clock pin, and 1,087.3 ps in 2.0's lane 0. The difference
is in the data path: in 2.0 a high-fanout net of the sticky logic was
rebuffered (BUFx5 driving 38 pins, 52.7 ps), where 1.1 drives 11 pins from an
AND2x6. So the 31 ps lost against 1.1 is logic and repair, not skew, and the
fix is a setup repair with more margin, whose tree-stage estimate was within
0.2 ps of sign-off in 2.0 (+35.5 against +35.3 ps).

``match_tready``
----------------

The 2.0 models give ``match_tready`` 206 to 226 ps later at SS than 1.1's.
Timed from the launching flop's clock pin to the port with each layout's SS
extraction, late:

=================  ==========  ==========  =============================
Part               2.0, ps     1.1, ps     change, ps
=================  ==========  ==========  =============================
clock insertion    302.4       268.7       +33.7
clock to QN        102.4       91.6        +10.8
QN to the port     288.2       106.7       +181.5 (cells +155.2, wires +26.3)
arrival            693.0       467.0       +226.0
=================  ==========  ==========  =============================

The output ran from the flop in the west channel north over the bank columns,
south down the east channel and back west over the banks on M6: 239 um of wire
against 132 um. The stream slice's region covered the whole west channel, so
the tready driver and every match port buffer were placed outside it (33 of
the 64 data buffers in the east channel and 31 in the rows above the banks; in
1.1, 48 stood beside their pins). This is a flaw: it meets its budget but
moves the boundary models by over 200 ps and empties the channel. In 2.1 the
regions are removed before the port buffers go in, every match port cell
stands beside its pin, and ``match_tready`` arrives at 498.1 ps at SS (run r20).

Early IR
--------

``make compact-early-ir`` on the 2.0 placement reads 4.18% on VDD, 26.3 mV at
(129.9, 1.4) um, in the bottom row under lanes 2 and 0. The lowest VDD M8 strap
is at y = 17.5 um, so those rows hang on the M5 straps for 16.4 um, which is
why VDD reads worse than VSS. Against sign-off at the workload:

========================  ====================  ======================
                          early, probabilistic  sign-off, workload
========================  ====================  ======================
SRAMs                     24.0 mW               45.86 mW
registers                 7.18 mW               4.41 mW
logic                     18.87 mW              4.41 mW
clock                     0.30 mW (gates only)  1.72 mW
logic transition density  0.60 per cycle        0.084 per cycle
supply for the %          0.63 V                0.70 V
========================  ====================  ======================

Variants of the estimate on the same placement: at 0.70 V 3.38% (VDD) and
2.41% (VSS); with the workload's rates on registers and ports only 3.82%;
sources on the M9 straps only, unchanged; with the workload's activities on
the pins that the placed netlist shares with the final one (97%), at 0.70 V,
1.29% and 1.45%, against sign-off's 1.14% and 1.27%. Two things are flaws of
the script: the 0.63 V reference, since the 3% budget is 21 mV of 0.70 V and
sign-off reads it there, and the probabilistic activities where the workload
run of the same netlist exists. The density blow-up through the adder trees
is what the memoryless model gives and stays as it is for 1.0, whose estimate
came before any workload. The script now reads against 0.70 V and takes the
workload's activities for the derivative (commit ``07e80db``): 2.1 reads 1.29%
and 1.45% with them and 2.41% and 2.26% without; 1.0 reads 2.26% and 1.93%.
Not fixed: the 1.0 grid script's comment that no row is farther than half a
pitch from a strap of each net (the south rows are 16.4 um from VDD's), since
1.0's scripts stay as they are.

Builds of 2.1
-------------

========  ===============================================  =================================================
Build     Change                                           Result
========  ===============================================  =================================================
A         own tree script: regions removed before the      skew 20.6 ps, setup +92.0 ps, hold +9.7 ps, leads
          tree, gates at their registers, leaves within    52.4 to 92.3 ps at the tree stage; but the pose
          16 um, SRAM drivers at the port or the root,     outputs came 92 ps later than in 2.0 (result
          whole register file in its box, setup margin     registers at the box's corner); sign-off passed
          60 ps (commit ``7681b7f``)                       with the record written (run r20a, ``32291fc``)
B         result registers held in a region at the east    989 hold ends at the tree stage, 1,123 to 1,535
          edge                                             buffers (the first placement, which the chains
                                                           are stitched on, changed); rejected
C         leaf span 24 um                                  a fifth fewer clock buffers, but skew 40.0 ps at
                                                           SS (a lone leaf 92 um from its parent) and bank
                                                           0's bearing bank 42.4 ps against its floor of
                                                           42.5 ps at the tree stage; rejected
D         SRAM branches: a repeater in long trunks; one    repeater: D up 5 ps; one stage: bearing banks'
          stage; a BUFx24 driver; every driver at the      leads negative; BUFx24: 3 ps worse; port: 7 to
          port                                             10 ps more lead than the root; kept
E         result registers moved beside their pins by the  skew 20.2 ps, setup +99.7 ps, hold +9.8 ps, every
          tree script, hold repaired only where missed     lead at or over its floor; sign-off passed with
          (commit ``5311965``)                             the record written (run r20b, ``a98d11a``); but
                                                           the output inverters stayed inside, so
                                                           ``pose_tdata[63]`` left at 492 ps at SS
F         output inverters moved with their registers      ``pose_tdata[0]`` 558 ps: its scan link runs
                                                           60 um along the edge and loads the output
G         scan links of the result registers buffered at   the tree changed and bank 0's bearing bank fell
          the tree stage; then a repeater in a channel on  1.1 ps under its floor; with the repeater 4.7 ps;
          the long SRAM trunks                             both taken back
H         the links buffered after routing, in the repair  skew 23.5 ps, setup +89.2 ps, hold +9.8 ps, leads
          stage (commit ``f83e02c``)                       +4.5 ps over the floor at the least (tree stage)
                                                           and +10.2 ps routed, pose outputs 421 to 461 ps
                                                           at SS, 647 hold buffers; signed off as run r20
========  ===============================================  =================================================

Build A also showed why the repair stage had to change. On its routed
database, hold repair with a 10 ps margin put in 984 buffers and 117 resizes
for nine ends that were within 2.3 ps of the margin, because it also pads the
ends that meet it narrowly; hold is now repaired only at the ends under the
margin. And sign-off met hold at ``match_tdata[40]`` by 2.1 ps at FF where the
layout tool read 7.7 ps: sign-off's port reference register stood 148.5 against
142.9 ps, 5.6 ps earlier, so the repair stage lowers the inputs' minimum delay
by 8 ps for its hold repair.

Not run in this session: the 2.0 layout's own checks beyond the traces, and
a sign-off of the 1.1 layout (only its timing and extraction were run here).
