Run 28: the eight-lane derivative from its first synthesis to the RTL freeze
============================================================================

The derivative ``imr_rq8`` takes the 850 MHz block to eight requantizer
lanes. Its first synthesis (commit 024d214, which lands the define and the
fix of the group index) and the synthesis after the requantizer's
restructuring (8236404) were run with the project's script at SS against the
functional constraints, and timed again without wires in OpenSTA with the
same libraries and constraints, to name the worst endpoint of each
requantizer stage.

The group index
---------------

At eight lanes ``dq_grp`` counts on past the two groups between them, and
the chroma read ``rq_levels[LW*dq_grp +: LW]`` reached bits 256 to 511. No
output depended on it, so the testbench passed, but the index checks that
``make units`` binds into every testbench run failed at eight lanes on the
released ``mb_ctrl`` (24 of 27 runs, in both simulators)::

  ERROR: tests/unit/ctrl_mb_ctrl_index.sv:46: index: mb_ctrl rq_levels[LW*dq_grp +: LW] reaches 383, outside 0 to 255

The read now takes only the bits of ``dq_grp`` that number a group, and the
checks pass at both widths. At four lanes the expression is the same, and
the synthesis log at eight lanes no longer warns of a read past the vector.

Requantizer paths
-----------------

On the first eight-lane synthesis the latest path ran from the sequencer's
start into the products (``u_mb_ctrl.rq_start`` to
``u_requant.s2_product[4][27]``). The kind and the start chose each lane's
coefficient and multiplier ahead of the 14 x 14 product, and the bit length
of the scaled level waited for the shifter. The restructuring applies the
kind and the start after the products, takes the bit length from the
product beside the shifter, and keeps the skip cost as two four-lane sums
(specification, Eight-lane derivative).

================================  ===========  ===========
Figure                            024d214      8236404
================================  ===========  ===========
Cells                             67,621       68,135
Registers                         9,778        9,868
Standard-cell area (um2)          8,858        8,944
Synthesis estimate of the miss    66 ps        89 ps
Worst slack, ideal, before repair -185.5       -253.6
OpenSTA without wires, design     -74.1        -9.8
``s2_product``                    +88.9        +107.4
``s3_rate_len``                   +51.7        +155.1
``s3_choose``                     +66.5        +201.0
``s3_distortion_lo``              +106.3       +163.4
``s4_group_sum``                  +85.5        +13.7
``s4_skip_cost``                  +150.6       +102.7
================================  ===========  ===========

The paths that the restructuring aimed at gained 18 to 135 ps. The stage-3
sum over the lanes of a context (``s4_group_sum``, from ``s3_lambda3``) lost
72 ps in the new mapping and is now the latest path of the synthesis, whose
own estimate counts it against the whole design. A variant with the group
counter masked instead of the index (not kept) gave 67,142 cells and a miss
of 127 ps on unchanged requantizer text, so the estimate moves by tens of ps
with small changes elsewhere, and the layout decides.

Equality and checks
-------------------

* ``make compare-rq8``: EQUAL over 15,107 cycles, both sides at eight lanes,
  8236404 against 024d214. A one-line eight-lane change (the second group's
  scale class) made it report DIFFERENT in 15,026 cycles.
* ``make netlist-unchanged`` at 850 MHz and 1 GHz: the base and patched
  four-lane netlists equal release 1.3's checksums.
* The sign-off's faults, coverage and mutants at eight lanes on 8236404's
  requantizer: faults 13 of 13; coverage 99.59% of lines and 99.46% of
  branches; mutants 93.3% of all and 100% of control, with the base's three
  keep rows and no more. The base at four lanes has no survivor.

Two survivors are the derivative's own. Mutant 29 (``hold_entry == tail``
in ``src_ingest`` inverted) is caught at four lanes only through the clock
phase of the ``fabric_reset`` run, which the shorter loop changes; the unit
bench ``tests/unit/periph_hold_tb.sv`` now reaches the case directly and
fails on the mutant (``macroblock 3 not offered after 400 cycles``), but
unit benches do not count in the sign-off's score. Mutant 31, a stuck bit in
``product_length`` of lane 6, changes the product's bit length only below
2\ :sup:`15`, where the length less the shift is zero or negative either way.
A SAT proof in Yosys on the mutated netlist found the lane's length equal for
every product and shift, while the sign-off's own proof ran out of time, so
it stands as a survivor that no test can catch. The branch
``issue_count != 0`` of the group counter is unreachable with two groups and
is the one line not covered at eight lanes that is covered at four.

Freeze and outline
------------------

The RTL is frozen at 8236404. By the base's rule the outline is 245.376 x
163.62 um (commit 9f18a61), 11% more die than the base's, with the M8 mesh
at 30 pitches of 5.31 um over the 159.3 um core. The spare pool is three
times the need of the derivative's own remap: 243 cells of the cones become
549 spare cells (inv 196, nand2 167, nor2 143, aoi21 11, oai21 27, aoi22 1,
oai22 4, flop 2). The remap's pool check failed on the four-lane pool, five
types short, before the derivative's pool was written.

Two placements judged the floorplan. A trial on an intermediate RTL, on the
outline of the first count and with the four-lane pool, placed at -77.1 ps
(TNS -6,172.5 ps). At the freeze, placement reached -60.9 ps (TNS
-3,341.6 ps), the worst ends being the prediction's output registers fed
from the edge store (``u_edge_store.nb_left[49]`` to
``u_intra_pred.pred_out[81]``), which synthesis mapped slower than at four
lanes. The layout check passed on the placed freeze: 52.2% of the 37,987
um\ :sup:`2` core, keep-out, pin sides, 16 ``clk`` chains of 505 to 506 flops
and 2 ``hclk`` chains of 892.
The repair after the clock tree closed every path, at +21.9 ps in its own
view with no failing end, so the layout went on to routing without a change.
