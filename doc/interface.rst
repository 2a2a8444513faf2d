Interface
=========

IMR has four streaming links on the core clock ``clk``, an AHB-Lite slave on
the fabric clock ``hclk``, and the scan ports. This chapter gives everything
that can be seen at the ports and registers. The values that the output links
carry are defined in the Processing chapter.

Ports
-----

=================  =====  ====  ==================================================
Port               Dir    Bits  Function
=================  =====  ====  ==================================================
``clk``            in     1     core clock, 850 MHz
``rst_n``          in     1     core reset, active low, asynchronous assertion
``hclk``           in     1     fabric clock, 400 MHz, asynchronous to ``clk``
``hresetn``        in     1     fabric reset, active low, asynchronous assertion
``scan_en``        in     1     scan shift enable
``test_mode``      in     1     bypasses the reset synchronizers
``scan_in``        in     18    chains 0 to 15 on ``clk``, 16 and 17 on ``hclk``
``scan_out``       out    18    chain outputs
``src_valid``      in     1     source beat valid
``src_ready``      out    1     source beat accepted when both are high
``src_first``      in     1     the beat is a macroblock header
``src_data``       in     128   header or 16 samples
``iedge_valid``    in     1     inter-edge beat valid
``iedge_ready``    out    1     inter-edge beat accepted when both are high
``iedge_first``    in     1     first beat of a burst
``iedge_seq``      in     4     sequence number of the burst's macroblock
``iedge_data``     in     128   edge samples
``lvl_valid``      out    1     levels beat valid
``lvl_ready``      in     1     levels beat taken when both are high
``lvl_first``      out    1     first beat of a macroblock
``lvl_last``       out    1     last beat of a macroblock
``lvl_data``       out    64    header or four levels
``rec_valid``      out    1     reconstruction beat valid
``rec_ready``      in     1     reconstruction beat taken when both are high
``rec_last``       out    1     last beat of a macroblock
``rec_data``       out    128   16 rebuilt samples
``hsel`` ...       in           AHB-Lite slave inputs (``haddr`` 12, ``htrans`` 2,
                                ``hwrite``, ``hsize`` 3, ``hwdata`` 32, ``hready``)
``hreadyout``      out    1     AHB-Lite transfer done
``hresp``          out    1     AHB-Lite response, 1 for ERROR
``hrdata``         out    32    AHB-Lite read data
=================  =====  ====  ==================================================

Every link transfers one beat on a rising edge of ``clk`` where valid and
ready are both high. A sender must hold valid and the beat's contents until
the beat is taken. IMR never lowers ``lvl_valid`` or ``rec_valid`` before
the beat is taken, and never changes their beat in the meantime. The scan
outputs are driven low until the chains are stitched in the layout.

Sample layout
-------------

A 4x4 block of 8-bit samples fills 128 bits, sample (x, y) at bits
``8 * (4 * y + x) + 7`` down to ``8 * (4 * y + x)``.

Source link
-----------

A macroblock is one header beat, with ``src_first`` high, followed for an
intra macroblock by 24 sample beats with ``src_first`` low: the luma blocks in
H.264 block order 0 to 15, then the Cb blocks and the Cr blocks, each in
raster order (top-left, top-right, bottom-left, bottom-right). An inter
macroblock is its header alone.

==========  ==========  ======================================================
Bits        Field       Meaning
==========  ==========  ======================================================
95:0        mode        HEVC luma mode (0 to 34) of block ``k`` at ``6k+5:6k``
101:96      cmode       HEVC chroma mode (0 to 34), as derived by the decoder
107:102     qp          HEVC QP of the macroblock (0 to 51)
115:108     width_m1    picture width in macroblocks, minus one
116         pic_start   first macroblock of a picture
117         intra       1 for an intra macroblock, 0 for inter
121:118     seq         sequence number, counted by the sender over inter
                        macroblocks (ignored in intra headers)
127:122     reserved    zero
==========  ==========  ======================================================

A ``mode`` or ``cmode`` above 34 is taken as 34, and a QP above 51 as 51.

Framing errors
~~~~~~~~~~~~~~

Each of these sets the sticky source framing error (``STATUS.src_err``):

* a header arrives while an intra macroblock has fewer than 24 sample beats;
  the partial macroblock is dropped and the new header starts a macroblock;
* a sample beat arrives with no intra header open (after an inter header,
  after 24 sample beats, or at the first beat after a reset); the beat is
  dropped.

After a core reset, every macroblock is dropped, without an error, until a
header with ``pic_start`` set. The macroblock position count restarts there.
The framing errors apply to macroblocks dropped after a core reset as well.

Acceptance
~~~~~~~~~~

The two source buffers hold eight macroblocks each, even macroblocks (in
arrival order, intra and inter alike) in one and odd in the other, so up to
16 macroblocks wait. ``src_ready`` is low while the two buffers hold 16
complete macroblocks, and in any cycle where the engine reads the buffer that
the next beat goes to. In the cycle in which the 16th macroblock is completed
the port still takes one beat, the next header, which waits in the port's
register until a slot frees.

Inter-edge link
---------------

An inter macroblock takes a burst of four beats, the first marked with
``iedge_first``. Every beat of the burst carries the ``seq`` of the
macroblock's header on ``iedge_seq``.

====  ========================================================================
Beat  Contents
====  ========================================================================
0     luma bottom row, sample x at bits ``8x+7:8x``
1     luma right column, sample y at bits ``8y+7:8y``
2     Cb bottom row in bits 63:0, Cr bottom row in bits 127:64
3     Cb right column in bits 63:0, Cr right column in bits 127:64
====  ========================================================================

The sender of the bursts keeps three rules, which need no knowledge of IMR's
resets:

* the first beat of a burst is presented no earlier than the cycle after the
  edge at which the source link takes the macroblock's header;
* bursts are presented in the order of their headers, four beats each, and
  a burst may be left out only before its first beat is presented;
* no inter header is sent while a burst of an earlier inter header with the
  same ``seq`` is partly taken or can still be presented.

The last rule lets the sender run up to 15 inter macroblocks ahead of IMR.

IMR takes inter-edge beats when the engine has reached an inter macroblock,
in processing order, and waits for its edges. A burst whose ``iedge_seq``
differs from that header's ``seq`` is taken and discarded, without an error,
and IMR waits for the next one.

After a core reset the sender can still hold the bursts of macroblocks that
the reset dropped, and of those that IMR drops until the next picture start.
IMR takes and discards every beat presented, without an error, until the
source link takes the header of the first inter macroblock that IMR keeps. A
beat presented when the synchronized reset ends is taken at the second
rising edge of ``clk`` after it, and the beats after it one in every two
cycles. The bursts still waiting ahead of that macroblock's own burst carry
another ``seq``, by the last rule, and are discarded when the engine reaches
it.

A burst with an ``iedge_first`` before its fourth beat, or a beat without
``iedge_first`` after the fourth, sets the sticky inter-edge framing error
(``STATUS.iedge_err``). An ``iedge_first`` before the fourth beat starts a
new burst, and after a beat without ``iedge_first`` IMR discards beats up to
the next ``iedge_first``. After a core reset it discards beats up to the next
``iedge_first`` without an error, also those of a burst whose first beats
the discard state took.

Levels link
-----------

Each intra macroblock gives a burst of beats, the first with ``lvl_first``
and the last with ``lvl_last``. Inter macroblocks give none. Beats 0 and 1
are the macroblock header:

=====  ========  ============================================================
Beat   Bits      Field
=====  ========  ============================================================
0      63:0      chosen H.264 luma mode (0 to 8) of block ``k`` at ``4k+3:4k``
1      1:0       chosen chroma mode (0 DC, 1 horizontal, 2 vertical, 3 plane)
1      7:2       ``qp_y``
1      13:8      ``qp_c``
1      29:14     coded-block flags of luma blocks 0 to 15
1      37:30     AC flags of Cb blocks 0 to 3 and Cr blocks 0 to 3
1      38        Cb DC flag
1      39        Cr DC flag
1      63:40     zero
=====  ========  ============================================================

Then come the coded units, in this order, each level a 16-bit two's
complement value:

1. each coded luma block in block order: four beats, beat j holding scan
   positions ``4j`` to ``4j+3``, position ``4j+i`` at bits ``16i+15:16i``;
2. the Cb DC levels when the Cb DC flag is set: one beat, in the order of
   the Processing chapter, level ``i`` of that order at bits ``16i+15:16i``;
   then the Cr DC levels likewise;
3. each chroma block whose AC flag is set (Cb blocks 0 to 3, then Cr): four
   beats as for luma, with position 0 zero.

A macroblock with nothing coded is the two header beats alone.

Reconstruction link
-------------------

Each intra macroblock gives 24 beats of rebuilt samples, in the order of the
source link's sample beats, with ``rec_last`` on the 24th. Inter macroblocks
give none.

Ordering
~~~~~~~~

Each output link keeps the order of the intra macroblocks on the source link.
The two output links are independent: either may run ahead of the other, and
either may be held by its ready for any time. An intra macroblock starts only
when a levels slot is free and the reconstruction FIFO has 24 words free
beyond those already promised, so back-pressure stalls the engine and never
loses data.

AHB-Lite registers
------------------

The slave decodes ``haddr[11:2]`` and treats every access as a 32-bit access
of that word, whatever ``hsize`` says. It inserts no wait state, except after
a fabric reset (below). An address outside the map gets a two-cycle ERROR
response; a read of it returns zero and a write changes nothing. A write to
a read-only register is answered OKAY and changes nothing.

=====================  ====  ==========  ======================================
Address                Acc.  Reset       Register
=====================  ====  ==========  ======================================
0x000                  RO    0x494D5201  ``ID``
0x004                  RW    0           ``QP_OFFSET``: bits 5:0 luma offset,
                                         bits 12:8 chroma offset, both two's
                                         complement; other bits read zero
0x008                  RO    0           ``STATUS``: bit 0 ``busy``, bit 1
                                         ``src_err``, bit 2 ``iedge_err``
0x00C                  RO    0           ``MB_COUNT``: bits 15:0, macroblocks
                                         done since the core reset
0x100 + 4 qp (0..51)   RW    see text    ``LAMBDA_MODE[qp]``, bits 15:0
0x200 + 4 qp (0..51)   RW    see text    ``LAMBDA_RQ[qp]``, bits 15:0
=====================  ====  ==========  ======================================

The reset values of the lambda tables are given in the Processing chapter
(Lambda reset values).
Bits above 15 of the tables and above 12 of ``QP_OFFSET`` read zero.

``busy`` is high while a macroblock is held in a source buffer, in process,
or has output beats not yet taken. ``src_err`` and ``iedge_err`` are sticky and
clear only at a core reset. ``MB_COUNT`` counts intra and inter macroblocks
whose processing has ended (for an intra one, once its last output beat is
written into the output buffers), modulo 65536. The three status values are
sampled from the core domain and may lag it by a few ``hclk`` cycles. After
the last macroblock of a stream they settle within 10 ``hclk`` cycles.

``MB_COUNT`` crosses in Gray code, so a read returns a count that the core
has had. The three bits of ``STATUS`` cross separately, so each bit read is
one that the core has had, but two bits that change in the same cycle can be
read one before the other. A core reset clears the status in the core in one step. So that a
read never mixes bits from before and after that step, a read whose data
phase lies from 2 ``clk`` + 3 ``hclk`` cycles after ``rst_n`` falls until
8 ``clk`` + 1 ``hclk`` cycles after the synchronized core reset ends returns
0 for ``STATUS`` and ``MB_COUNT``, and one before or after that returns a
value that the core has had.

Configuration fetch
~~~~~~~~~~~~~~~~~~~

When an intra header is written into a source buffer, IMR fetches, from the
fabric domain, ``qp_y``, ``qp_c``, ``LAMBDA_MODE[qp_y]`` and ``LAMBDA_RQ[qp_y]``
for that header's QP. The fetch is a four-phase handshake with a two-stage
synchronizer in each direction. The fabric side reads the registers on one
``hclk`` edge, and the fetch ends when the answer is stored beside the header
in the source buffer. A macroblock starts only when its fetch has ended.

A header taken at the source port, unless it is dropped, is in its source
buffer by the first later rising edge of ``clk`` at which ``src_ready`` is
high. The table gives the longest duration of each step of a fetch that finds
the handshake idle. Each synchronizer is counted at three cycles of its clock:
up to one until its first edge, one where the first stage goes metastable, and
one through the second stage.

==========================================  =====================
Step                                        Longest
==========================================  =====================
Request raised after the header is written  2 ``clk``
Request synchronized                        3 ``hclk``
QP taken, registers read                    2 ``hclk``
Acknowledge synchronized                    3 ``clk``
Answer taken, request lowered               1 ``clk``
Answer held and stored                      2 ``clk``
==========================================  =====================

The registers are therefore read at most 2 ``clk`` + 5 ``hclk`` cycles after
the header is written (14.9 ns with the specified clocks), and the answer is
stored at most 8 ``clk`` + 5 ``hclk`` cycles after it (21.9 ns, 19 ``clk``
cycles). The store waits while the engine reads the same source buffer, which
adds up to 8 ``clk`` cycles (27 in all). A write to ``QP_OFFSET`` or a table
entry that takes effect after the read bound is not seen by the fetch. One
that meets the fetch may be seen by it or not, and the order is free.

Fetches are made one at a time, in the order of the headers. A fetch for a
macroblock that a framing error drops is completed and its answer discarded
before the fetch of the header that replaced it. A fetch starts when the
answer of the previous one is stored and the handshake is idle again. The
handshake returns to idle at most 4 ``clk`` + 4 ``hclk`` cycles after the
previous answer was taken. Outside resets, every fetch therefore finds the
handshake idle when the intra headers are written at least 9 ``clk`` + 9
``hclk`` cycles apart (29 ``clk`` cycles). Fetches that wait end at most
9 ``clk`` + 9 ``hclk`` cycles apart (33.1 ns), plus the engine's 8 ``clk``
cycles.

After a core reset, the first request is raised only once the acknowledge has
been low for 16 ``clk`` cycles, so that the answer to a fetch abandoned by the
reset is never taken. The first request is raised 17 ``clk`` cycles after the
later of two events, or 2 ``clk`` cycles after its header is written if that
is later. The events are the end of the synchronized core reset and the fall
of the acknowledge of the abandoned fetch, which is at most 4 ``clk`` + 5
``hclk`` cycles after ``rst_n`` falls.

While the fabric is in reset a fetch waits. The synchronized fabric reset ends
at most 3 ``hclk`` cycles after ``hresetn`` rises, and the fabric side then
keeps 7 more ``hclk`` cycles so that an acknowledge that the core is still
taking in is not changed. A fetch that waited, or that the reset cut before
the core took its acknowledge, reads the registers on the ninth ``hclk`` edge
after the synchronized reset ends, at most 12 ``hclk`` cycles after
``hresetn`` rises (30.0 ns), and its answer is stored at most 12 ``hclk`` +
6 ``clk`` cycles after ``hresetn`` rises (37.1 ns), plus the engine's 8
``clk`` cycles. Fetches queued behind it follow at the spacing above. A fetch
whose acknowledge the core had taken before the reset ends as usual.

Resets
------

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. With ``test_mode`` high the synchronizers
are bypassed, and a reset must be held low over at least one rising edge of
its domain's clock. At power-up ``STATUS`` and ``MB_COUNT`` are defined once
``clk`` has had a rising edge with ``rst_n`` low.

Core reset alone
~~~~~~~~~~~~~~~~

``src_ready``, ``iedge_ready``, ``lvl_valid`` and ``rec_valid`` fall as soon as
``rst_n`` falls, before the next ``clk`` edge, and stay low until the
synchronized reset ends. Every macroblock in the source buffers, in process or
in the output buffers is dropped, the sticky errors, the position and
``MB_COUNT`` clear, and a fetch in flight is abandoned. The first macroblock
taken afterwards is the next one with ``pic_start`` set. The fabric registers
keep their values, and AHB accesses go on as usual.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

The registers return to their reset values. ``hreadyout`` is high while
``hresetn`` is low. A transfer started while the synchronized reset is still
asserted, in the first cycles after ``hresetn`` rises, is held with
``hreadyout`` low until the registers can take it, and then completes as
usual: a write takes effect and a read returns the register. ``STATUS`` and
``MB_COUNT`` read 0 until the status has passed its synchronizers again, at
most 5 ``hclk`` cycles after ``hresetn`` rises. The core goes on
with macroblocks whose fetch has ended, and a fetch waits until the fabric has
left reset. It then returns the reset values, or those of a write that reached
the registers before it read them. A fetch cut by the fabric reset is answered
again after it. The times are given under Configuration fetch.

Scan
----

Every flip-flop except those of the reset synchronizers is on a scan chain.
Chains 0 to 15 are clocked by ``clk`` and chains 16 and 17 by ``hclk``. With
``scan_en`` high each chain shifts one bit per rising edge of its clock, from
``scan_in[i]`` to ``scan_out[i]``. The chain flip-flops have inverting
outputs, so a chain delivers its input inverted after an odd number of flops.
