Functional ECO
==============

The ECO revision leaves uncoded every luma 4x4 block whose only nonzero
level has magnitude one and lies at scan position 6 or later. The block's
levels become zero and its coded-block flag is cleared. Chroma units are
unchanged. The frozen RTL in ``rtl/`` stays as it is, and the change is kept
as ``imr_eco.patch``, which the build applies to a copy.

Operation
---------

The change is made in ``mb_ctrl``, on the coded-block flag written in cycle
19 of the 4x4 loop. Two registers follow the requantizer's group outputs
(``rq_grp_lvl``, the levels before the unit decision) in cycles 16 to 19.
They are enabled in the cycles where the dequantizer takes luma groups
(``dq_luma``, with the group in ``dq_grp``), so chroma units never reach
them, and group 0 restarts them.

=================  ============================================================
Register           Set after a luma group when
=================  ============================================================
``scan_empty``     no level of the block so far is nonzero
``scan_single``    exactly one level so far is nonzero, and it is +1 or -1 at
                   scan position 6 or later
=================  ============================================================

In cycle 19 the last group is combined with the two registers, and the flag
stored in ``cbf`` is the requantizer's decision (``rq_coded``) cleared when
the block ends with ``scan_single`` set. Reconstruction in cycle 22
(``rc_add``) and the levels header (``lh_cbf``) both read ``cbf``, so the
block is rebuilt from its prediction alone and the levels link does not send
its levels word. The word is still written with the requantizer's levels,
and the dequantizer and inverse transform still run on them, but neither
result is used once the flag is clear.

No cycle is added. The 4x4 loop stays at 24 cycles and the macroblock
interval at 392 cycles on the throughput run, as the bench reports for both
revisions.

Size
----

The figures below come from synthesis at the core clock, at the slow corner.
The fan-in cone counts the cells that feed the 16 coded-block flag registers
and, in the ECO revision, the two new registers, back to other registers.

=======================================  ==========  ==========
Measure                                  Base        ECO
=======================================  ==========  ==========
``mb_ctrl`` alone, cells                 4,846       4,924
``mb_ctrl`` alone, registers             1,013       1,015
Whole design, registers                  9,281       9,283
Whole design, fan-in cone of the flags   80          185
Whole design, cells                      53,132      54,295
=======================================  ==========  ==========

The change itself is about 100 cells and two registers. The whole-design
count moves by far more, because the base netlist misses the clock before
layout and a small change alters how synthesis maps unrelated paths. The
layout ECO therefore copies the cone of the changed registers into the routed
base database instead of taking a new netlist.

The longest new path runs from the group registers in ``requant`` to ``cbf``
and arrives at 586 ps, which leaves 525 ps of setup slack in synthesis with
ideal clocks.

Building
--------

``eco.mk`` defines the target ``eco-rtl``. It copies ``rtl/`` to
``build/eco/rtl/`` and applies the patch with ``patch -p1`` and no fuzz, so
that it stops on any RTL other than the one the patch was written against.
The copy is made again whenever the content of ``rtl/`` or of the patch
changes, and ``build/eco/rtl/applied.sha256`` lists the checksums it was made
from.

The ECO revision's design description, ``designs/imr_eco.json``, names the
patched copy, so ``make eco-rtl`` must run before its sign-off. Its bench
runs are those of the base revision with ``+eco`` added, which makes the
testbench compare the outputs with the expected files that the reference
model writes with its ECO option (``lvl_eco.hex`` and ``rec_eco.hex`` in each
run's folder). The run ``single_level`` holds the affected blocks. The
patched RTL fails it against the base expectations, and the base RTL fails
it against the ECO expectations.

Layout
------

The ECO is made on a copy of the routed base database, so that the base's
RTL, scripts and database stay as they are. ``make eco-final`` runs these
steps, each redone only when its inputs' content changes:

==================  ===========================================================
Target              Does
==================  ===========================================================
``eco-synth``       synthesizes the patched RTL with the base's script
``eco-patch``       simulates the base and ECO netlists side by side and lists
                    the registers whose next state differs (the 16 flags) and
                    the new registers, with the ECO netlist's fan-in cones of
                    them, their leaves named by register or port
``eco-final``       on a copy of the routed base: removes the fill, creates the
                    cones' cells, adds the two flops as scan flops on the
                    nearest clock leaf of the sequencer's clock gate and
                    splices them into two scan chains, rewires the flags' D
                    pins, deletes the gates left without loads, places only the
                    new cells, reroutes the touched nets, fills, and writes the
                    DEF, netlist, SPEF and GDS under ``build/eco/final/``
``eco-signoff``     the layout check with the updated chain report, then the
                    sign-off of the ECO revision
==================  ===========================================================

The ECO revision's sign-off configuration (``signoff/imr_eco.toml``) takes the
same limits as the base, freezes the pins, their order, the outline, the
clock tree, the placement of every base cell, and the grid's V7 to M9 shapes,
and holds the specification's targets as goals: at most 300 cells added or
resized, and at most 2% of the base's cells moved. The two new flops and the
22 gates that the change leaves without loads are listed as its exceptions.

On the base layout of commit 66eeca2 the ECO added 173 cells and removed 22,
resized and moved none, rerouted 312 nets and left no router violation. The
two new flops joined chains 5 and 6, which grow from 469 to 470 flops.
