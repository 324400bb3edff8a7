===================================
p3p_ransac interface specification
===================================

The engine takes one frame of up to 1,024 correspondences on the match
stream, stores it, runs the pose search and returns one result packet on the
pose stream. Configuration, status and the hypothesis RAM are reached over an
AHB-Lite slave. The streams run on the core clock ``clk``, the AHB port on the
fabric clock ``hclk``, and the two clocks are asynchronous. The job algorithm
and its arithmetic, which fix every bit of the result, are specified in the
design specification (sections Job algorithm and Arithmetic).

This text describes release 3.2. Release 3.2 adds the interrupt mask, CTRL
bit 2 (IRQ_MASK). In releases 1.1 to 3.1 that bit is reserved, so it reads as
0 and ignores writes, and ``irq`` is IRQ bit 0 itself. Release 1.0 also lacks
the FRAME_SIZE register, so 0x034 gets ERROR there.

Ports
=====

Every output comes straight from a flop.

=======================================================  ====  =====  ============  =====  ==============================================
Port                                                     Dir   Width  Clock         Edge   Function
=======================================================  ====  =====  ============  =====  ==============================================
``clk``                                                  in    1                    north  core clock
``hclk``                                                 in    1                    north  fabric clock
``rst_n``                                                in    1      asynchronous  north  core reset, active low
``hresetn``                                              in    1      ``hclk``      north  fabric reset, active low
``match_tdata``                                          in    64     ``clk``       west   correspondence beat
``match_tvalid``, ``match_tuser``, ``match_tlast``       in    1      ``clk``       west   ``tuser`` on the first beat of a frame
``match_tready``                                         out   1      ``clk``       west
``pose_tdata``                                           out   64     ``clk``       east   result beat
``pose_tvalid``, ``pose_tuser``, ``pose_tlast``          out   1      ``clk``       east   ``tuser`` on beat 0, ``tlast`` on beat 6
``pose_tready``                                          in    1      ``clk``       east
``irq``                                                  out   1      ``clk``       east   level, IRQ bit 0 while CTRL.IRQ_MASK is 0
``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``             in    1      ``hclk``      north  AHB-Lite slave
``ahb_haddr``                                            in    12     ``hclk``      north
``ahb_htrans``                                           in    2      ``hclk``      north
``ahb_hsize``, ``ahb_hburst``                            in    3      ``hclk``      north
``ahb_hprot``                                            in    4      ``hclk``      north  ignored
``ahb_hwdata``                                           in    32     ``hclk``      north
``ahb_hreadyout``, ``ahb_hresp``                         out   1      ``hclk``      north
``ahb_hrdata``                                           out   32     ``hclk``      north
``scan_en``, ``test_mode``                               in    1                    south  held at 0 in functional mode
``scan_in``                                              in    8                    south  one bit per scan chain
``scan_out``                                             out   8                    south  one bit per scan chain
=======================================================  ====  =====  ============  =====  ==============================================

Match stream
============

Three beats carry one correspondence. Correspondence k (counting from 0 in
the frame) is written to bank k[9:8], row k[7:0].

====  =================  =================
Beat  ``tdata[63:32]``   ``tdata[31:0]``
====  =================  =================
0     bearing y          bearing x
1     map point Y        map point X
2     quality and ID     map point Z
====  =================  =================

Bearings are FP32 normalized image coordinates and map points are FP32. The
quality and ID word is stored but never used by the arithmetic. A bearing
bank row holds ``{y, x}``, and a point bank row holds
``{qid[127:96], Z[95:64], Y[63:32], X[31:0]}``.

A frame begins with a beat that has ``match_tuser`` set and ends at the
handshake of the beat with ``match_tlast`` set. N is the number of complete
correspondences in the frame. ``match_tready`` falls in the cycle after the
frame-ending handshake, so no beat of the next frame is taken, and it stays
low until the last beat of the result packet has been accepted. With CTRL.HOLD
set by a write applied no later than the ``clk`` edge after the one that takes
the packet's beat 6, it also stays low until IRQ bit 0 or HOLD is cleared,
whatever CTRL.IRQ_MASK holds. HOLD set later does not stop the stream before
the next packet ends. Between frames, and after a core reset, beats without
``match_tuser`` are accepted and discarded.

A malformed frame still ends with a result packet. Its pose words are zero,
its inlier and iteration counts are zero and its stop reason is 3. The error
code gives the cause, taken in this order of priority when several apply:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Name
     - Cause
   * - 4
     - TUSER_IN_FRAME
     - A beat inside a frame has ``match_tuser`` set. The frame ends at that
       beat, and the beat is kept as beat 0 of the next frame.
   * - 3
     - BAD_TLAST
     - ``match_tlast`` is set on a beat other than beat 2 of a
       correspondence.
   * - 2
     - TOO_MANY
     - The frame has more than 1,024 correspondences. Beats past the 1,024th
       correspondence are discarded until ``tlast``.
   * - 5
     - TOO_FEW
     - The frame has fewer than 3 correspondences.

Result packet
=============

Every frame that no core reset cuts gives one packet of seven beats. Beats
0 to 5 carry the twelve pose words, word 2b in ``tdata[31:0]`` of beat b and word 2b+1 in
``tdata[63:32]``. The words are, in order, R00 R01 R02 R10 R11 R12 R20 R21 R22
t0 t1 t2, with R row-major and the camera point given by R X + t.

Beat 6 carries the counts and the status:

=======  ==================================
Bits     Field
=======  ==================================
[31:0]   inliers of the best pose
[47:32]  iterations run
[51:48]  error code
[53:52]  stop reason
[63:54]  zero
=======  ==================================

=====  ===============================================  =====  ========================================
Error  Meaning                                          Stop   Meaning
=====  ===============================================  =====  ========================================
0      OK                                               0      adaptive limit from the stopping table
1      NO_POSE, no pose survived (pose words zero)      1      MAX_ITER reached
2-5    malformed frame, as above                        2      cycle budget reached
\                                                       3      no job (malformed frame)
=====  ===============================================  =====  ========================================

IRQ bit 0 is set in the cycle after the handshake of beat 6 and stays set
until a 1 is written to it. The write clears it at the edge after the one at
which the core applies the write, unless a completion is taken at either of
those two edges, which keeps bit 0 set. ITER_COUNT, BEST_INLIERS and FRAME_SIZE take the
packet's counts two ``clk`` edges after IRQ bit 0 sets, so a read that starts
after IRQ bit 0 has been read as 1, or after ``irq`` has risen, sees them.

``irq`` is a flop output. After every ``clk`` edge it equals IRQ bit 0 AND NOT
CTRL.IRQ_MASK, both taken as they stand after that edge. With the mask at 0,
``irq`` rises in the cycle after the handshake of beat 6, as IRQ bit 0 does.
A write to CTRL acts on ``irq`` at the edge at which the core applies it, so
``irq`` falls at the edge that sets the mask and rises, with IRQ bit 0 set, at
the edge that clears it. A clear of IRQ bit 0 reaches ``irq`` at the edge
after the one that applies the write, the edge at which bit 0 itself clears.
The mask changes only ``irq``. IRQ bit 0 still sets, reads and clears as
above, and the wait of the match stream on CTRL.HOLD uses bit 0.

FRAME_SIZE gives N of the frame that gave the packet, because N can differ
from what the matcher sent. For a malformed frame N counts the complete
correspondences taken before the frame ended: those ahead of the beat with
``match_tuser`` (TUSER_IN_FRAME) or ahead of the correspondence with the
misplaced ``tlast`` (BAD_TLAST), and 1,024 for TOO_MANY. Correspondences past
the 1,024th are never counted, whatever error code the frame gets. A frame of
one beat with both ``tuser`` and ``tlast`` set has N = 0. FRAME_SIZE changes
only at the end of a packet, so from a frame-ending handshake until that
frame's packet is done it still reads the previous packet's N.

Register map
============

Every register is a 32-bit word. Bits not listed read as 0 and ignore writes.
Writes to read-only registers are ignored and end OKAY.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - CTRL
     - RW
     - 0
     - bit 0 HOLD, bit 1 TABLE_LOADED (software sets it after writing the
       stopping table), bit 2 IRQ_MASK (``irq`` held low while it is 1)
   * - 0x004
     - STATUS
     - RO
     - 0
     - Bit 0 busy, set at the second ``clk`` edge after a frame-ending
       handshake, malformed frames included, and cleared at the edge after
       the one that takes beat 6 of the frame's packet. Bit 1 ingest active.
       [7:4] error code of the last packet, updated as busy clears.
   * - 0x008
     - IRQ
     - RW1C
     - 0
     - bit 0, set when a result packet has been taken; write 1 to clear
   * - 0x00C
     - SEED
     - RW
     - 0x12345678
     - xorshift32 seed. A written 0 is stored, and read back, as 0x2545F491.
   * - 0x010
     - MAX_ITER
     - RW
     - 0x00000100
     - [15:0] iteration cap. 0 runs no iteration.
   * - 0x014
     - CYCLE_BUDGET
     - RW
     - 0xFFFFFFFF
     - core cycles from the frame-ending handshake, checked before each
       iteration
   * - 0x018
     - THR2
     - RW
     - 0x3A83126F
     - FP32 squared reprojection threshold on the normalized image plane
       (1e-3)
   * - 0x01C
     - SPRT_INLIER
     - RW
     - 0xFFFF0000
     - [23:0] signed Q8.16 increment for an inlier (-1.0)
   * - 0x020
     - SPRT_OUTLIER
     - RW
     - 0x00008000
     - [23:0] signed Q8.16 increment for an outlier (0.5)
   * - 0x024
     - SPRT_LIMIT
     - RW
     - 0x00040000
     - [23:0] signed Q8.16 reject threshold (4.0)
   * - 0x028
     - PROSAC_GROWTH
     - RW
     - 0x00000100
     - [15:0] draw-set growth per iteration, unsigned 8.8
   * - 0x02C
     - ITER_COUNT
     - RO
     - 0
     - [15:0] iterations of the last packet
   * - 0x030
     - BEST_INLIERS
     - RO
     - 0
     - inliers of the last packet
   * - 0x034
     - FRAME_SIZE
     - RO
     - 0
     - [10:0] N of the last packet's frame, 0 to 1,024
   * - 0x800 to 0xFFF
     - hypothesis RAM
     - RW
     -
     - see below

The three SPRT registers take bits [23:0] of a write and read back sign
extended to 32 bits.

The job settings are SEED, MAX_ITER, CYCLE_BUDGET, THR2, the three SPRT
registers, PROSAC_GROWTH and CTRL.TABLE_LOADED. A job uses the copy of them
taken at its frame-ending handshake, so a write during a job applies to the
next frame. CTRL.HOLD, CTRL.IRQ_MASK and IRQ are used live, not from the
copy.

Software that writes 1s to the reserved bits of CTRL sets IRQ_MASK from
release 3.2 on, and then sees no ``irq``.

Only word transfers (``hsize`` = 2) at word-aligned addresses are served.
Byte and halfword transfers, misaligned word addresses and the unmapped range
0x038 to 0x7FC get an ERROR response and change nothing. ERROR takes two
cycles: ``hreadyout`` low with ``hresp`` high, then ``hreadyout`` high with
``hresp`` high. IDLE and BUSY transfers, and cycles without ``ahb_hsel``, end
OKAY with no wait state. A burst is served as a sequence of single transfers,
so ``hburst`` has no effect. Every other transfer crosses to the core domain,
and ``hreadyout`` stays low until it has returned.

The core applies an access at the fourth ``clk`` edge after the ``hclk`` edge
that raises its request, when each synchronizer settles at once, as in
simulation. A write takes effect at that edge, apart from the clear of IRQ bit
0 (see Result packet), and a read returns the values held just before it. The
request is raised at the ``hclk`` edge that ends the first cycle of the data
phase, or, while the previous crossing's acknowledge is still seen, at the
third ``hclk`` edge after the core lowers it. The core lowers it at the third
``clk`` edge after the ``hclk`` edge that starts the previous transfer's
response (``hreadyout`` high, or the first ERROR cycle). Metastability can add
one cycle of the receiving clock at each synchronizer.

Hypothesis RAM
==============

The hypothesis RAM has 256 rows of 64 bits. In the AHB window, row is
``haddr[10:3]`` and ``haddr[2]`` selects the half (0 for bits [31:0]). A
write reads the row, replaces one half and writes the row back, since the
macro has no write mask. The RAM has no reset value.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Rows
     - Use
   * - 0x00 to 0x3F
     - stopping table. Entry e (0 to 127) is the 32-bit unsigned iteration
       limit in row e >> 1, half e & 1, so it lies at byte address
       0x800 + 4e.
   * - 0x40 to 0x57
     - candidate poses 0 to 3, six rows each. Row 0x40 + 6p + b has the
       layout of result beat b. A candidate is written even when it is not
       valid. The solve also uses these rows as spill space before it
       writes its candidates, so after a core reset that cuts a job they
       may hold solver intermediates.
   * - 0x58 to 0x5D
     - best pose, same layout, zero at the start of a job
   * - 0x5E
     - [31:0] best inliers, [63:32] iterations run, as in beat 6
   * - 0x5F
     - reserved
   * - 0x60 to 0x6F
     - solver spill rows, undefined outside the solve
   * - 0x70 to 0xFF
     - hypothesis log, one row per iteration. Iteration t (counting from 0)
       is logged in row 0x70 + (t mod 144), so the log starts at 0x70 in
       every frame and wraps from 0xFF to 0x70.

A log row has these fields:

=======  ============================================
Bits     Field
=======  ============================================
[9:0]    i0, first index of the triple
[19:10]  i1
[29:20]  i2
[33:30]  valid pose mask, bit p for candidate p
[37:34]  surviving pose mask
[47:38]  zero
[63:48]  iteration number t
=======  ============================================

The sequencer owns the RAM from the third ``clk`` edge after the frame-ending
handshake through the edge after the one that takes the packet's beat 6,
malformed frames included. A window access that the core applies in that
period gets ERROR and changes nothing. At every other time, ingest included,
the window is open.

Resets
======

``rst_n`` is asynchronous. Both its edges are synchronized to ``clk``, so the
core enters reset two or three ``clk`` edges after ``rst_n`` falls and leaves
it two or three edges after it rises. ``hresetn`` is synchronous to ``hclk``
and acts at the first ``hclk`` edge at which it is low. Both clocks must run
during either reset. Outside reset, ``hclk`` may stop while no AHB transfer is
in flight, and ``clk`` while no frame, job, result packet or AHB transfer is
in flight. The resets can be asserted alone or together, at any time, for at
least these lengths:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``rst_n``
     - 16 ``clk`` cycles (18.8 ns)
   * - ``hresetn``
     - 8 ``hclk`` cycles (20 ns)

These lengths and the edge counts of this section hold for ``clk`` up to its
rated frequency and ``hclk`` up to 400 MHz, with the ``hclk`` period from 2 to
6 ``clk`` periods.

.. list-table:: Effect of one reset alone
   :header-rows: 1
   :widths: 22 42 36

   * - Item
     - ``rst_n`` alone
     - ``hresetn`` alone
   * - configuration
     - registers return to their reset values, TABLE_LOADED included
     - kept
   * - job
     - abandoned, with no result packet
     - continues
   * - match stream
     - ``match_tready`` low in reset. Afterwards, beats are discarded until
       one with ``match_tuser``, so the rest of a cut frame is never taken.
     - unaffected
   * - pose stream
     - ``pose_tvalid`` low in reset, which can cut a packet. The next packet
       starts with ``pose_tuser`` as always.
     - unaffected
   * - IRQ bit 0, ``irq``, ITER_COUNT, BEST_INLIERS, FRAME_SIZE
     - cleared. ``irq`` is low from the first ``clk`` edge of the reset.
     - kept
   * - CTRL.IRQ_MASK
     - cleared, as the other configuration registers
     - kept, and ``irq`` keeps following IRQ bit 0 AND NOT IRQ_MASK
   * - SRAM contents
     - kept. The stopping table counts as unloaded until TABLE_LOADED is set
       again.
     - kept
   * - AHB port
     - every access ends with ERROR while the fabric domain sees the core
       in reset, an access already in flight included
     - ``hreadyout`` high and ``hresp`` OKAY in reset. An access in flight
       is abandoned. A write that has crossed is performed whole in the core
       or not at all.

A beat offered on the match stream in the first cycle after ``rst_n`` rises
waits, because ``match_tready`` rises only after the core has left reset. An
AHB address phase in the first ``hclk`` cycle after ``hresetn`` rises is
taken. After ``rst_n`` rises, an access gets ERROR until the fabric domain
sees the release, which takes at most four ``clk`` and five ``hclk`` edges.
Accesses that start at the eighth ``hclk`` edge after ``rst_n`` rises or later
are served. A read never ends OKAY with wrong data.

Test ports
==========

``scan_en`` high selects scan shift and opens every clock gate of the core,
so every flip-flop shifts at each ``clk`` edge, those of the register file
included. In functional operation ``scan_en`` must stay low. While it is
high the register file holds no word from one edge to the next: each word
loads its write ports, or 0 where no port writes it, so a job that runs with
``scan_en`` high does not give its frame's packet. ``test_mode`` high makes
``rst_n`` reach the core without its synchronizer, for scan test.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - two register-file writes to one register in one cycle
     - illegal. The microcode never issues them, and the register file asserts
       against them.
   * - register-file read of a register in the cycle it is written
     - the read returns the old value
   * - AHB window access and the sequencer's claim at the frame-ending
       handshake
     - decided at the edge at which the core applies the access. One applied
       up to the second edge after the handshake finishes, read-modify-write
       included, and the sequencer takes the RAM after it. One applied later
       gets ERROR.
   * - stopping-table write at the frame boundary
     - as above, so a table write applied up to that edge is seen by the job.
       The job uses the table only if TABLE_LOADED is set in its job copy.
   * - configuration write and the frame-ending handshake
     - a write whose AHB transfer ended before the handshake applies to this
       frame, and one that starts after it applies to the next. For a write
       in flight at the handshake the clk edge at which the core applies it
       decides. The job copy is taken at the second clk edge after the one
       that takes the last beat. A write applied before that edge applies to
       this frame, and one applied at it or later to the next frame.
   * - configuration write during a job
     - applies to the next frame
   * - write of 1 to IRQ applied at the edge of a completion or at the edge
       before it
     - IRQ bit 0 stays set, so that completion is not lost
   * - CTRL write that sets IRQ_MASK, applied at the edge of a completion
     - IRQ bit 0 sets and ``irq`` stays low. CTRL reads IRQ_MASK as 1 and
       ``irq`` is never high with it.
   * - CTRL write that clears IRQ_MASK, applied at the edge of a completion
     - ``irq`` rises at that edge, as without the mask
   * - completion while IRQ_MASK is 1
     - IRQ bit 0 sets and reads as 1, ``irq`` stays low. It rises at the
       edge that applies a write clearing the mask, unless bit 0 was
       cleared first.
   * - clear of IRQ bit 0 while IRQ_MASK is 1
     - bit 0 clears, ``irq`` stays low, and a later clear of the mask
       leaves ``irq`` low
   * - CTRL write and IRQ write one after the other
     - never applied at one edge, since the core applies one access at a
       time. Each acts on ``irq`` as above, in the order the transfers were
       served.
   * - CTRL write with HOLD and IRQ_MASK set while a packet completes
     - the match stream waits for IRQ bit 0 to clear, with ``irq`` low
   * - AHB access while the core is in reset
     - ERROR, no effect
   * - AHB access while the fabric is in reset
     - not taken. ``hreadyout`` is high and ``hresp`` OKAY.
   * - byte, halfword or misaligned access
     - ERROR, no effect
   * - burst (INCR4 and the other types)
     - each beat is served as a single transfer, in order
   * - back-to-back AHB transfers
     - served in order, each after the previous crossing has returned
   * - match beat after the frame-ending handshake
     - not taken until the result packet has been accepted, and longer with
       CTRL.HOLD set (see Match stream)
