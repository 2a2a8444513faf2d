Microarchitecture
=================

This chapter describes the units inside ``imr``, the signals between them and
the cycle on which each one acts. The port lists stand in the RTL, one module
per file in ``rtl/``.

Conventions
-----------

* Cycle ``n`` is the clock period that begins at rising edge ``n``. An input
  presented in cycle ``t`` to a unit of latency ``L`` gives a registered
  output that is stable throughout cycle ``t + L``.
* ``rst_n`` inside the core domain is the output of the core's
  ``reset_sync``: it falls with the pin and rises two ``clk`` edges after the
  pin. Flip-flops use it as a synchronous reset, since no ASAP7 scan flop has
  an asynchronous one. Link outputs are ANDed with it, so that they fall as
  soon as the pin falls. ``hrst_n`` is the fabric's equivalent.
* Each unit gates its pipeline flip-flops through one ``clock_gate`` whose
  enable is the unit's pipeline enable ORed with reset, so that every
  flip-flop sees the synchronous reset. The test enable is ``scan_en``.
* Memories are reached only through ``sram_sp`` (single port) and ``sram_tp``
  (two port), and crossings only through ``sync_2ff`` and ``reset_sync``.
* Multi-sample buses are packed with element ``i`` at bits
  ``W*i+W-1:W*i``. 4x4 blocks of samples or coefficients are in raster order
  (row ``r``, column ``c`` at index ``4r+c``) unless the name says scan order.

Units and latencies
-------------------

==============  ===================================================  ===========
Unit            Does                                                 Latency
==============  ===================================================  ===========
``intra_pred``  one 4x4 prediction, luma mode or chroma mode         1
``satd``        SATD and cost (``satd_value``, ``satd_cost``)        3
\               running minimum of luma candidates                   4
``fwd_xform``   residual and 4x4 forward transform                   2
\               2x2 chroma DC transform                              1
``requant``     group ``g`` of a unit started in cycle ``t``         ``4 + g``
\               unit decision and final levels (``rq_done``)         ``3 + G``
``dequant``     one group of levels                                  1
``inv_xform``   4x4 inverse transform with optional DC term          2
\               inverse chroma DC transform and scaling              1
``recon``       prediction plus residual, clipped                    1
==============  ===================================================  ===========

``G = 16 / RQ_LANES`` is the number of groups of a unit. ``requant`` takes a
new unit every ``G`` cycles. It takes the 16 coefficients in raster order
with ``rq_start`` and orders them in scan itself. Its group outputs carry the
levels chosen before the unit decision, in scan order; ``rq_levels`` carries
the final levels (zero when the unit is not coded) in scan order, and holds
them until the next ``rq_done``. For chroma DC the four coefficients stand in
elements 0 to 3 of ``rq_coef`` in the DC order. For chroma AC element 0 is
ignored and its level is zero.

``intra_pred``  receives the mode as four copies (``pred_mode4``), copy ``i``
driving lanes ``4i`` to ``4i+3``, and ``satd`` keeps its winning mode as four
such copies (``best_mode4``), so that the winner's fan-out to the 16 lanes is
split four ways. For luma, ``nb_above`` holds ``p[0..7, -1]`` with the
above-right rule already applied and ``nb_left`` holds ``p[-1, 0..3]`` in its
low 32 bits. For chroma they hold the component's eight samples above and to
the left of the 8 x 8 block, and ``pred_cblk`` selects the 4x4 block.

Configuration fetch
-------------------

``src_ingest`` raises ``fetch_req`` with ``fetch_qp`` for each intra header in
arrival order and holds both until ``cfg_cdc`` pulses ``fetch_ack`` with
``fetch_cfg = {lambda_rq, lambda_mode, qp_c, qp_y}`` (16, 16, 6 and 6 bits).
The answer is stored with the macroblock, which ``src_ingest`` reports as
available (``mb_avail``) only when its 25 beats and its answer are held.
An inter macroblock needs no fetch.

Source buffers and the engine's reads
-------------------------------------

``src_ingest`` presents the oldest macroblock on the ``mb_*`` outputs and
keeps it until ``mb_pop``. ``mb_cfg`` is its fetched answer, ``mb_x`` and
``mb_top`` its position. The engine reads sample beat ``blk_rd_idx`` (0 to 23,
source order) of that macroblock with ``blk_rd_en`` in cycle ``t`` and gets
``blk_rd_data`` in cycle ``t + 2``. The engine's read always wins over a link
write, which waits in the link register with ``src_ready`` low.

Output buffers
--------------

At the start of an intra macroblock ``mb_ctrl`` pulses ``lvl_alloc`` and
``rec_alloc``, which it may do only while ``lvl_slot_ok`` and
``rec_space_ok`` are high. The engine then writes words of that macroblock:

* ``lw_idx`` 0 to 15 luma blocks, 16 to 23 chroma blocks (Cb 0 to 3, Cr 0 to
  3), each 16 final levels in scan order; 24 the chroma DC levels, Cb in bits
  63:0 and Cr in bits 127:64. ``lh_en`` then gives the header and commits the
  slot. ``lvl_out`` sends only the coded units.
* ``rw_idx`` 0 to 23, the rebuilt blocks in source order, in any order of
  writing. ``rec_out`` sends word ``i`` as soon as words 0 to ``i`` of the
  macroblock are written, so that luma blocks leave one loop apart while the
  link is free. ``rec_commit`` marks the macroblock's last write; the next
  macroblock's words follow it.

A word may be written once per macroblock. ``lvl_out`` gives the engine's
write priority over its own read of the levels buffer, and retries the read.

The 4x4 loop
------------

A luma block occupies 24 cycles, numbered from its first candidate
prediction. With ``RQ_LANES = 4``:

=======  =====================================================================
Cycle    Work
=======  =====================================================================
0 - 4    candidate ``k`` predicted in cycle ``k``, SATD input in ``k + 1``
5 - 8    costs of candidates 0 to 4 compared
9        winner predicted again (``best_mode4`` drives ``pred_mode4``)
10       residual and row transform
11       column transform
12       ``rq_start``; groups 0 to 3 visible in cycles 16 to 19
16 - 19  dequantization of group ``g`` in cycle ``16 + g``
19       coded-block flag visible (``rq_done``)
20 - 21  inverse transform, rows then columns
22       reconstruction, with the residual when the flag is set
23       rebuilt edges written into the edge store; the next block's cycle 0
         follows
=======  =====================================================================

Candidate slots that the mapper leaves empty stay idle, so the loop is 24
cycles whatever the number of candidates. With ``RQ_LANES = 8`` the groups
take two cycles and the flag is visible in cycle 17.

Chroma runs in the cycles that luma leaves free in each unit: the predictor
outside cycles 0 to 4 and 9, the SATD input outside 1 to 5, the forward
transform outside 10 and 11, the requantizer's start outside 12 (with its
groups), the dequantizer outside 16 to 19, the inverse transform outside 20
and 21 and reconstruction outside 22. ``mb_ctrl`` holds the slot table.

Macroblock sequence
-------------------

``mb_ctrl`` starts an intra macroblock in the cycle where ``mb_avail``,
``mb_intra``, ``lvl_slot_ok`` and ``rec_space_ok`` are all high. In that
cycle it pulses ``lvl_alloc`` and ``rec_alloc``, the edge store reads the
line memories and the read of source block 0 is decided. Cycle 0 of luma
block 0 is the third cycle after the start. The 16 luma blocks follow back to
back, and the cycle after the last one writes the macroblock header
(``lh_en``), stores the bottom row of luma in the line memories and pops the
macroblock. ``rec_commit`` is asserted with the last ``rw_en`` of the
macroblock (block 15). The header fields of the oldest macroblock are used
directly from ``src_ingest`` until the pop.

The enables and selects that ``mb_ctrl`` gives the datapath units come from
registers. Each event is therefore decided one cycle before the cycle that
the tables of this chapter give for it, and the edge store registers the
neighbours of the block predicted in the next cycle.

The predicted mode of a block is taken from the modes chosen so far in the
macroblock and from the four modes of the right column of the macroblock
before, which ``mb_ctrl`` keeps. After an inter macroblock those four count
as DC.

An inter macroblock is taken only while no intra macroblock is in process.
The edge store then reads the three corner samples of its column, raises
``iedge_ready`` and writes the four beats of the matching burst: the bottom
rows into the line memories and the right columns into the left-column
registers. The macroblock is popped in the cycle after the last beat.

After a core reset the edge store is in its discard state. ``src_ingest``
raises ``inter_kept`` while its link register holds the header of an inter
macroblock that is kept, and the discard state ends at the next edge. Until
then every beat presented is taken and dropped: a beat seen in cycle ``t``
sets the registered ``flush_take``, which is ``iedge_ready`` in cycle
``t + 1``, and is cleared after one cycle. Because a burst cannot be
presented before the cycle in which its header is in the link register, no
burst of a kept macroblock is dropped.

Chroma slot table
-----------------

Chroma work is placed in luma blocks 0 to 7 of each macroblock, by the
block's number ``b`` and the loop cycle, and never changes with the data
apart from the skip of the mapped mode when DC is the only chroma candidate.
Chroma block ``c`` counts Cb blocks 0 to 3 and then Cr blocks 0 to 3.

=========  ===============  ==============================================
Block      Cycles           Chroma work
=========  ===============  ==============================================
0          11 + ``c``       source read of block ``c``, then prediction
                            with the mapped mode, SATD input two cycles
                            after the read and ``satd_value`` five cycles
                            after it
1          11 + ``c``       the same with DC
2          5                chroma mode chosen
2          11 + ``c``       source read, prediction with the chosen mode,
                            forward transform; ``W[0][0]`` kept four cycles
                            after the read
2          19 and 20        Cb DC transform and its requantizer start
2, 3       23 and 0         Cr DC transform and its requantizer start
3 to 6     16 and 20        source read of AC block ``2 (b - 3)`` and
                            ``2 (b - 3) + 1``, which starts the chain below
=========  ===============  ==============================================

The cost of a chroma candidate is the sum of ``satd_value`` over the eight
blocks, with ``satd_cost`` taken for block 0 so that the mode bits are
counted once. A DC unit ends ``3 + G`` cycles after its start. Its final
levels then go to the inverse DC transform (``idc_en``), and the Cr
completion writes level word 24.

An AC chain runs in fixed steps from its source read in cycle ``r``:

==================  ==============================================
Cycle               Step
==================  ==============================================
r + 1               prediction with the chosen mode
r + 2               residual and forward transform
r + 4               requantizer start (AC)
r + 7 + G           final levels: level word, AC flag, dequantization
                    of group 0
r + 7 + G + g       dequantization of group ``g``, from ``rq_levels``
r + 7 + 2G          inverse transform with the DC term (``ix_dc_sel``)
r + 8 + 2G          prediction again
r + 9 + 2G          reconstruction with the residual
r + 10 + 2G         reconstruction word and chroma edges written
==================  ==============================================

With ``RQ_LANES = 4`` this gives the following use of each unit in every
block of 24 cycles. The chains of blocks 3 to 6 end in blocks 4 to 7.

====================  ===========  ==========================================
Unit                  Luma         Chroma
====================  ===========  ==========================================
source read           21           11 to 18; 16 and 20
predictor             0 to 4, 9    12 to 19; 17 and 21; 8 and 12
SATD input            1 to 5       13 to 20
forward transform     10           13 to 20; 18 and 22
requantizer start     12           20 and 0
dequantizer           16 to 19     3 to 6 and 7 to 10
inverse transform     20           7 and 11; inverse DC in 3 and 7
reconstruction        22           9 and 13
level words           19           3 and 7
reconstruction words  23           10 and 14
====================  ===========  ==========================================

All chroma work of a macroblock ends in its luma block 7, so the chroma
edges are in place long before the next macroblock costs its chroma. The
throughput run gives 392 cycles between starts of consecutive intra
macroblocks with ``RQ_LANES = 4`` and 360 with ``RQ_LANES = 8``.

Edge store
----------

The line memories hold one word per macroblock column. At the start of an
intra macroblock in column ``x`` the edge store reads column ``x`` from all
four, and in the next cycle column ``x + 1`` of the left luma half when the
upper-right macroblock exists. Since these reads follow the writes of the
macroblock before, pictures one or two macroblocks wide need no forwarding.
The luma bottom row is written in the cycle after block 15. The Cb and Cr
bottom rows are written when their block 3 is rebuilt, with the bottom row
of block 2 held until then.

Inside the macroblock the edge store keeps a row of 16 samples and a column
of 16 samples, which each rebuilt block updates with its bottom row and
right column. The column left after block 15 is the left neighbour of the
next macroblock. The above-left samples of the 16 blocks are kept in a grid
of their own, loaded from the row above, the left column and the corner at
the start and from the bottom-right sample of each rebuilt block, because
the row and column have been overwritten by the time a block needs them.
The corner of a macroblock is the last sample of the row above of the
macroblock before, or, after an inter macroblock, the sample that the edge
store read before writing its bottom row. The chroma right columns of a
macroblock replace the left columns only at its end.
