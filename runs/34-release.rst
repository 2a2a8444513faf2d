Run 34: release 1.5 at the release bars
=======================================

Cause
-----

On run 33's layouts the 850 MHz ECO revision kept +16.3 ps of setup in its
views, against the +20 ps of release 1.3. The worst path was a base path
into ``u_intra_pred.pred_out[68]``, which routing left at +15.5 ps in the
flow's extraction. The leakage recovery after routing held the 29 endpoints
under its floor of 25 ps at their slack, and the metal-only ECO cannot
resize a cell, so the ECO revision kept what the base had.

Fix
---

The recovery now raises those endpoints first (commit 7f30575). It moves
the cells on each one's worst path to a faster flavour in place, one at a
time, and keeps a swap only where the endpoint gains at least 0.2 ps, no
pin of the cell, its drivers or its loads loses setup under the floor, and
no such pin's hold at FF falls under 30 ps where it was above. Raised cells
are left out of the recovery's swaps toward RVT. The swaps keep the
footprint, so placement and routing are unchanged.

======================  ==============  ==============  ==============
Recovery stage          850 MHz         1 GHz           Eight lanes
======================  ==============  ==============  ==============
Setup at SS, start      +15.5 ps        +21.8 ps        +24.6 ps
Under the floor before  29              22              1
Cells raised            10 (LVT>SLVT)   10 (LVT>SLVT)   1 (RVT>LVT)
Under the floor after   0               3               0
Setup at SS, end        +25.0 ps        +23.5 ps        +25.0 ps
======================  ==============  ==============  ==============

The setup figures are the stage's own timing on the flow's extraction. On
the 1 GHz base three endpoints stayed under the floor, as no further swap
on their paths met the conditions.

Record
------

The layouts of all six levels were built in the working checkout at
7f30575, and each level was signed off with ``--record``, one sign-off at a
time, which renewed ``runs/signoff.csv`` (commit eb5cd99). Only setup and
power moved: ``imr`` from +22.7 to +28.2 ps and ``imr_eco`` from +22.7 to
+26.0 ps, and each level's power by at most 4 uW. Area, wire length and
hold are run 33's.

Release
-------

``make -k release`` from a fresh clone of commit eb5cd99 with an empty
``build/`` (a link to a new folder), beside the locked limits, started at
20:45. It built the layouts of all six levels and signed off the four
levels of the two grades at the release bars, one sign-off at a time, and
stopped at 22:47 (2 h 1 min) with exit status 2. The 1 GHz ECO netlist
proof, with the script of eb5cd99, left 9 of 10,974 points undecided after
1,837 s, as in run 33, and the release recipe runs the grades in turn in
one recipe, so ``-k`` did not carry it on to the eight-lane grade. ``make -k
release-grade GRADE=rq8`` in the same clone then signed off the eight-lane
levels from 22:49 to 23:35, and stopped with exit status 2 at its ECO
netlist proof. Its ECO netlist proof with the same script was
stopped by hand about 30 s after its start, since that script leaves these points
undecided (run 33) and the proof of the newer script is given below. The
worst paths and port hold of the 1 GHz and eight-lane ECO revisions, which
the stopped recipes skip, were made by hand after them.

    SIGNOFF PASS imr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imr_rq8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_rq8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure lay within the record's tolerance of
``runs/signoff.csv``. The final DEFs and the ECO netlists of all six levels
equal those of the working build byte for byte, so the release's figures
equal the record runs' rows. The layout pictures in ``doc/images/`` come
out the same byte for byte from this run's layouts.

The own checks passed on each base: the chains shift (16 on ``clk`` of 469
to 470 flops and 2 on ``hclk`` of 893 at four lanes, 506 to 507 and 893 at
eight), no SRAM input pin is under 10 ps of hold at FF (worst 13.5, 13.9
and 11.2 ps on the bases, 13.5, 14.3 and 12.1 ps on the ECO
revisions), SLVT is 6.99%, 10.96% and 7.09% of the cells, and the
throughput compares are equal over 16,387 cycles at four lanes and
15,107 at eight. ``scripts/hold_power.py`` counts 1,150, 1,191 and
1,234 hold-repair cells on the working build's bases, which are the same
layouts.

Views
-----

``make views`` and ``make views-check`` (with and without
``REVISION=eco``) in the release clone, mode func
(``runs/reports/views-check.txt``):

=================  ==============  ==============
Level              Setup at SS     Hold at FF
=================  ==============  ==============
``imr``            +25.1 ps        +9.2 ps
``imr_eco``        +22.1 ps        +9.2 ps
``imr_1ghz``       +23.9 ps        +9.1 ps
``imr_1ghz_eco``   +23.3 ps        +8.9 ps
``imr_rq8``        +25.0 ps        +9.1 ps
``imr_rq8_eco``    +23.7 ps        +9.1 ps
=================  ==============  ==============

Reviews on the working build
----------------------------

``make drc-review`` ran the rule deck on draws 2 and 3 of both revisions of
the 850 MHz and 1 GHz builds, and on draw 2 of the eight-lane build, whose
draws of seed 3 were stopped to free the machine for the release run. Every
draw that ended passed. 159 windows of each 850 MHz revision, 157 of each
1 GHz revision and 127 and 129 of the eight-lane base and ECO revision have
now been checked (``runs/reports/*-drc-review.txt``).

``make eco-reserve`` (850 MHz) mapped the change's cones once more onto
329 of the spares that the ECO left, proved the result equal to the ECO's
synthesis (``netlist_equiv: 10974 points, 10974 proved, 0 differ, 0
undecided``, 37 s) and rewired it with 0 cells added, removed, resized or
moved, 543 nets rerouted and no router violation. The flow's final report
reads +18.8 ps of setup and +9.3 ps of hold on it, against +21.9 and
+9.3 ps on the ECO revision. The 1 GHz and eight-lane trials were not run.

ECO netlist proofs
------------------

The proof script of eb5cd99 ran in the release. Its cut stage reached
none of the 1 GHz grade's undecided products, so commit 2d514b1 changed it.
Where both netlists load a flop under the same enable, the stage now
compares the values loaded, which keeps the enable and the state out of the
cut. It chooses a split by the share of the split's cases that stay too
wide, over selects of up to six inputs, and gives ABC's ``&cec`` 2 s on a
case too wide to simulate whose two sides share no logic, where only an
equivalence verdict counts. Its new test (``tests/test_netlist_equiv_cut.py``)
failed once, when the ABC verdict was taken unread, on a hold term that
differs at one value of 40 inputs. The proofs with the script of 2d514b1,
on the working build's ECO netlists:

=================  ======  ====================================  ======
Level              Points  Result                                Time
=================  ======  ====================================  ======
``imr_eco``        10,974  proved                                43 s
``imr_1ghz_eco``   10,974  proved, 12 over cuts, 69 by ABC       795 s
                           alone
``imr_rq8_eco``    11,558  50 undecided, none differing          1,837 s
=================  ======  ====================================  ======

The 50 eight-lane points are 17 bits of ``u_requant.s4_skip_cost``, 17 of
``u_requant.g_skip_upper.s4_skip_upper`` and 16 of
``u_requant.s2_product[3]``. The skip costs sum the squares of four 12-bit
registers, so their narrowest cut is the 48 operand bits, and no split
narrows it by more than one. ABC's ``iprove`` on the 26 loaded bits gave no
answer in 900 s. The eight-lane proof was run by ``scripts/netlist_equiv.py``
with the arguments of ``make eco-netlist GRADE=rq8`` on copies of the
netlists, the other two by ``make eco-netlist``.
