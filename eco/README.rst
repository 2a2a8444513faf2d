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

From release 1.3 the change is a metal-only respin of its base. Both base
layouts carry a pool of spare cells (specification, section Spare cells),
and the ECO revision keeps every cell of its base in its place, fill
included. It moves wires and vias on M1 to M7 and nothing else, so a grade's
two revisions share their base layers and differ only in the metal masks.
``make eco-final`` runs these steps, each redone only when its inputs'
content changes:

==================  ===========================================================
Target              Does
==================  ===========================================================
``eco-synth``       synthesizes the patched RTL with the base's script
``eco-patch``       simulates the base and ECO netlists side by side and lists
                    the registers whose next state differs (the 16 flags) and
                    the new registers, with the ECO netlist's fan-in cones of
                    them, their leaves named by register or port
``eco-remap``       remaps the cones onto the spare types by synthesis, with
                    one spare inverter beside each register that they read,
                    so that the base's net takes a single input
``eco-netlist``     maps each remapped cell onto a free spare of its type in
                    the routed base (nearest first, then moved or swapped
                    while the cones' wire length falls, with the wires from
                    the registers read counted ten times), writes the ECO
                    revision's netlist (the base's with those spares wired
                    in and the flags' D pins moved onto them) and proves it
                    equal to the full synthesis of the patched RTL
``eco-final``       on a copy of the routed base: moves the used spares'
                    inputs off their tie cells onto the cones' nets, moves
                    the flags' D pins, reroutes the touched nets, mends hold
                    at the changed ends with spare hold buffers where needed,
                    and writes the DEF, netlist, SPEF, GDS and pictures under
                    ``build/eco/final/``
``eco-signoff``     the layout check with the base's chain report, then the
                    sign-off of the ECO revision
==================  ===========================================================

The two new registers are spare flops. They sit beside the coded-block flags
on the sequencer's clock gate and are already scan flops in the base's
chains, so the change touches neither the clock tree nor the chains. The
base gates that fed only the old logic of the flags stay where they are, on
their inputs' nets, and their outputs are left without loads.

The stage adds, removes, resizes and moves no instance and swaps no
threshold, and it stops if its own count of any of these is not zero. Its
reports are ``spares_used.tsv`` (each spare used, its type and place, the net
it now drives and the cone cell it stands for), ``spares_left.tsv`` (the
spares left by type), ``eco.rpt`` and ``cells.tsv``. The sign-off's
``frozen`` check holds the base layers, the clock tree, the pins, their order
and the outline, and the grid's V7 to M9 shapes, with no exception, and its
goals hold cells added, removed, resized and moved at 0. It also gives
``nets_rerouted``.

The sign-off's ``equiv`` check compares the routed netlist with the
revision's synthesized netlist, the one that ``eco-netlist`` writes
(``build/eco/netlist/imr.v``), and its ``rtl`` check holds the routed netlist
to the patched RTL. ``scripts/netlist_equiv.py`` proves the ECO netlist
equal to the full synthesis of the patched RTL: the two netlists' logic
between their shared registers, macros and ports goes into one AIGER miter,
which structural hashing, random simulation and ABC decide point by point
(``&cec`` on groups of points, then on single points, then ``iprove``).
Points that ABC's SAT sweep does not prove alone within 10 s, such as the
bits of a product that the two syntheses build as multipliers of other
shape, are proved by simulating every value of a cut: ABC's ``&fraig``
merges the logic that both netlists share (the operands and enables), the
narrowest set of shared nodes that separates the inputs from the logic of
one netlist alone is taken as free variables, and ``scripts/exhaustive.c``
simulates all 2^n values of at most 32 of them. A wider cut is split by
setting the inputs of a select or enable on it to each of their values in
turn, where that narrows the cut by two or more (or brings it within the
limit); only inputs are set, so the cases together cover every input. A
value of the cut on which a pair differs leaves the point unproved, since
that value may never occur. Points that the cut leaves are tried alone
once more within 120 s, then the rest go to ``iprove``. The spare flops that stand for the new registers are matched to
them by name through ``registers.tsv``, and cells whose outputs reach no
compared point (the unused spares and the base gates that the change no
longer reads) are left out and listed. A point left undecided, a register
or port that only one netlist has, or a net read without a driver fails the
stage.

Result
------

The change is made on the routed bases of run 33, each with its pool of
1,096 spares. Synthesis remaps the cones into 327 cells at 850 MHz (89 of
them the inverters beside the registers read) and 318 at 1 GHz, and with the
two spare flops the change uses 329 and 320 spares.

=======================  ===============  ===============
Figure                   850 MHz          1 GHz
=======================  ===============  ===============
Spares used              329              320
Inverters                117              115
NAND2 / NOR2             105 / 78         100 / 71
AOI21 / OAI21            0 / 23           6 / 21
AOI22 / OAI22            1 / 3            1 / 4
Flops                    2                2
Spare hold buffers       0                0
Cells added, removed,    0                0
resized or moved
Nets rerouted (stage)    538              526
Wire of the cones' nets  2,425 um         2,463 um
Setup, flow's            +16.0 ps         +22.0 ps
extraction
Setup in the views       16.3 ps          22.0 ps
Setup at sign-off        +22.7 ps         +26.6 ps
=======================  ===============  ===============

Every changed end met the hold margin on the extracted wires, so no spare
hold buffer was needed, and the change's own paths have 504.9 ps (850 MHz)
and 310.6 ps (1 GHz) of setup to spare in the flow's extraction. The worst
paths of both revisions are base paths that the change does not touch. At
850 MHz that base path, into ``u_intra_pred.pred_out[68]``, was left at
+16.0 ps by the base flow, so the ECO revision's views keep less than the
+20 ps of release 1.3 (``signoff/pending``). The sign-off figures of all six
levels are in run 33.

Reserve
-------

``make eco-reserve`` tries the pool's reserve on a second change of the
same size: the same remapped cones, mapped onto the spares that the routed
ECO revision left free, proved equal to the ECO's synthesis and rewired on
a copy of the ECO revision as above, with the flow's final timing. A spare
counts as free while its logic inputs are on tie nets. Where the nets of a
path add up to over 200 um of wire, as the scattered spares of a second
change make them, the mapping moves or swaps the cells of the longest path
while it shortens. In run 27 the second change used 329 spares at 850 MHz
and 331 at 1 GHz, changed no cell, and its changed ends kept 312.1 ps and
107.1 ps of setup and 43.3 ps and 53.9 ps of hold in the flow's timing.
After it, several types hold exactly the need of one more such change.

Eight lanes (release 1.4)
-------------------------

The eight-lane derivative takes the same patch, ``eco/imr_eco.patch``: the
lone-level registers are set over the ``RQ_LANES`` groups that the
dequantizer takes, so at eight lanes the loop over a group covers eight
levels and the scan position of a level is ``RQ_LANES * dq_grp + i``. The
flag is still combined in the cycle in which the last luma group is taken,
so no cycle is added: the bench measures a 4x4 loop of 22 cycles and a
macroblock interval of 360 on ``imr_rq8_eco`` as on ``imr_rq8``.

The change remaps onto the spare types to 220 cells of the cones and 595
spare cells, and the derivative's pool (``flow/spare_pool_rq8.tsv``) holds
three times each type of that need. In run 33 the ECO stage put the change
onto 597 spares of the routed ``imr_rq8``: 0 cells added, removed, resized
or moved, 939 nets rerouted, 0 router violations, setup +19.2 ps in the
flow's timing (a base path) and +23.7 ps in the views, with 476.9 ps to
spare on the change's own paths. The sign-off's ``frozen`` check holds the
base layers, the clock tree, the pins, their order and the outline with no
exception
(``signoff/imr_rq8_eco.frozen.toml``).

The proof of the ECO netlist against the full synthesis of the patched RTL
(``make eco-netlist GRADE=rq8``) left 168 of 11,543 compare points
undecided in run 29: the requantizer's products, which the two syntheses
build in other forms, and the registers behind them. The cut stage of run
31 proved them in run 32. On the layouts of run 33 it left 48 of 11,558 points undecided at its
time-out of 1,800 s, products and skip costs of the requantizer, with no
point differing, and again when run alone; it stands in
``signoff/pending``.
It is a check of its own, which the ECO layout
does not wait for.
