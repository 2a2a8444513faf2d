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

=============  =======================================================  ===========
Unit           Does                                                      Latency
=============  =======================================================  ===========
``intra_pred`` one 4x4 prediction, luma mode or chroma mode and block    1
``satd``       SATD and cost (``satd_value``, ``satd_cost``)            3
               running minimum of luma candidates (``best_mode4``)       4
``fwd_xform``  residual and 4x4 forward transform                       2
               2x2 chroma DC transform                                   1
``requant``    group ``g`` of a unit started in cycle ``t``              ``4 + g``
               unit decision and final levels (``rq_done``)             ``3 + G``
``dequant``    one group of levels                                       1
``inv_xform``  4x4 inverse transform with optional DC term               2
               inverse chroma DC transform and scaling                   1
``recon``      prediction plus residual, clipped                        1
=============  =======================================================  ===========

``G = 16 / RQ_LANES`` is the number of groups of a unit. ``requant`` takes a
new unit every ``G`` cycles. It takes the 16 coefficients in raster order
with ``rq_start`` and orders them in scan itself. Its group outputs carry the
levels chosen before the unit decision, in scan order; ``rq_levels`` carries
the final levels (zero when the unit is not coded) in scan order, and holds
them until the next ``rq_done``. For chroma DC the four coefficients stand in
elements 0 to 3 of ``rq_coef`` in the DC order. For chroma AC element 0 is
ignored and its level is zero.

``intra_pred`` receives the mode as four copies (``pred_mode4``), copy ``i``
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
20 - 21 inverse transform, rows then columns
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
