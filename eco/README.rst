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
revisions (run 5 and run 6).

Size
----

The change adds two registers and the logic that sets them and clears the
flag. Synthesis of the whole design, with the same script and constraints
for both revisions, gives these figures in their sign-off runs:

=====================================  ==========  ==========
Measure                                Base        ECO
=====================================  ==========  ==========
Cells without the macros               54,269      54,951
Registers                              9,284       9,286
=====================================  ==========  ==========

The whole-design count moves by 682 cells, far more than the change,
because the base netlist misses the clock before layout and a small change
alters how synthesis maps unrelated paths. The layout ECO therefore takes
only the fan-in cones of the changed registers from the new netlist, back to
other registers and ports, and copies them into the routed base database.
In run 6 the comparison of the two netlists found 171 cells in the cones of
the 16 coded-block flags and the two new registers. They are the whole flag
logic as synthesized from the patched RTL, and 22 of them replace gates of
the base, so the change is larger than the roughly 100 gates of the
estimate.

Run 6 gives the 16 flags and the two new registers a worst setup slack of
321 ps at SS, on the path from ``u_requant.rq_grp_lvl[1]`` to
``u_mb_ctrl.cbf[13]``, and a worst hold slack of 17.6 ps at FF, where the
whole block has 23.8 ps and 6.7 ps.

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
``eco-netlist``     writes the ECO revision's synthesized netlist: the base's,
                    with the cones in place at the flags' D pins, the two new
                    registers added and the gates left without loads removed,
                    and proves it equal to the full synthesis of the patched
                    RTL
``eco-final``       on a copy of the routed base: removes the fill, creates the
                    cones' cells, adds the two flops as scan flops, each on the
                    nearest clock leaf of the sequencer's clock gate, splices
                    each into a chain ahead of the nearest flop on that leaf,
                    rewires the flags' D pins, deletes the gates left without
                    loads, places only the new cells, reroutes the touched
                    nets, fills, and writes the DEF, netlist, SPEF and GDS
                    under ``build/eco/final/``
``eco-signoff``     the layout check with the updated chain report, then the
                    sign-off of the ECO revision
==================  ===========================================================

The sign-off's ``equiv`` check compares the routed netlist, register by
register, with the revision's synthesized netlist. That netlist is the one
that ``eco-netlist`` writes (``build/eco/netlist/imr.v``), not the full
synthesis of the patched RTL. The routed ECO keeps the base's cones of every
unchanged register, and the full synthesis maps some of them differently.
On the 1 GHz grade the check left three to 35 registers undecided against
it (the squarer sums of ``u_requant.s4_skip_cost`` and
``u_intra_pred.pred_out``, runs 19 and 20), and against the patched netlist
it proves every register in under a minute (run 22). The script checks by
simulation that the netlist it writes computes what the full synthesis
computes at every register, macro and output pin. ``scripts/netlist_equiv.py``
then proves it: the two netlists' logic between their shared registers,
clock gates, macros and ports goes into one AIGER miter, which structural
hashing, random simulation and ABC's ``iprove`` decide point by point. A
point left undecided, a register or port that only one netlist has, or a net
read without a driver fails the stage. In run 23 it proved all 10,961 points
in 77 s at 850 MHz and in 110 s at 1 GHz; on the base netlist against the
ECO synthesis it found the 16 flags and the two new registers, 15 of the
flags by ABC after random simulation had missed them. Its tests fail on a
difference at one input pattern in 2^24, a missing register, an unreadable
netlist and a missing ABC. The sign-off's ``rtl`` check holds the routed
netlist to the patched RTL.

The base's cells are locked while the new cells are placed. The stage sizes
or buffers cells only where the timing on the global routes misses, so that
a met design is not disturbed.

The ECO revision's sign-off configuration (``signoff/imr_eco.toml``) takes the
same limits as the base, freezes the pins, their order, the outline, the
clock tree, the placement of every base cell, and the grid's V7 to M9 shapes,
and holds the specification's targets as goals: at most 300 cells added or
resized, and at most 2% of the base's cells moved. The two new flops and the
22 gates that the change leaves without loads are listed as its exceptions.

Result
------

Release 1.1 makes the change on the routed base of run 14, whose leakage
recovery left the base's cells slower wherever a path had slack. The
change's new loads then took the global-route setup slack to -82 ps, so the
stage now mends setup after detailed routing, on its own extraction: the
cell of most delay on the worst path goes one flavour faster (RVT to LVT, or
LVT to SLVT), which keeps its footprint and its wires, until every path has
5 ps in the flow's timing. The release run (run 15) made the change from a
fresh clone and got the layout of run 14.

=========  =====  ============================================================
Change     Cells  Which
=========  =====  ============================================================
Added      2      ``u_mb_ctrl.scan_empty`` and ``u_mb_ctrl.scan_single``, scan
                  flops (``SDFHx1_ASAP7_75t_R``)
Added      171    the cones: 74 inverters, 2 buffers and 95 other gates
Added      64     hold buffers of the repair on the global routes
Removed    24     15 ``AO332x1``, 7 ``INVx1``, one ``AO32x1`` and one ``OR2x2``
                  that fed only the old logic of the flags
Swapped    32     31 RVT cells to LVT and one LVT cell to SLVT, on the paths
                  that the change slowed
Moved      0
Rewired    16     ``u_mb_ctrl.cbf[0]`` to ``u_mb_ctrl.cbf[15]`` at their D
                  pins, with their cells and places kept
=========  =====  ============================================================

The stage rerouted the 437 nets that the change touched. The two new flops
joined chain 7, which grows from 469 to 471 flops.

=============================  ==========  ================================
Goal                           Run 14      Specification
=============================  ==========  ================================
Cells added or resized         269         at most 300
Base cells moved               0 (0%)      at most 2%
=============================  ==========  ================================

The share moved is counted over the base's 60,643 placed cells. The frozen
check held every item, with the two new flops and the 24 removed gates as
its exceptions, which ``scripts/eco_frozen.py`` writes from the stage's list
of changes into ``signoff/imr_eco.frozen.toml``. The worst setup slack of the
revision is +19.5 ps at SS and its worst hold slack +6.4 ps at FF, against
+28.7 ps and +5.9 ps for the base. Equivalence proved the ECO layout's
netlist equal to the ECO synthesis, the sign-off's RTL check held it to the
patched RTL, and the bench ran every run against the model with the ECO
option.

In release 1.0 (run 6, made again in run 11) the timing on the global routes
met, so nothing was sized, buffered or swapped: 173 cells were added, 22
removed and none moved.
