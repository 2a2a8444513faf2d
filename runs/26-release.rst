Run 26: release 1.3, all four levels
====================================

``make -k release`` ran from a fresh clone of commit 0d079fc with an empty
``build/``, on eight cores a flow, in a clone beside the locked limits, so
that every level's ``lock`` check ran. It took 2 hours 53 minutes, and its layouts were done after 18
minutes. The rule deck's further draws, the reserve trial of run 27 and the
CI run of d2ae12b ran beside it in other folders.

::

    SIGNOFF PASS imr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars every check ran, the 13 planted faults were caught on both
base revisions, and every recorded figure lay within the record's tolerance
of ``runs/signoff.csv`` (run 25). The base layouts of both grades equal
those of run 25 (the DEF byte for byte, the GDS apart from its time
stamps), and so do their sign-off figures. The ECO layouts differ, for the
reason under A first start below.

=====================  ============  ============  ============  =============
Figure                 imr           imr_eco       imr_1ghz      imr_1ghz_eco
=====================  ============  ============  ============  =============
Sign-off               PASS          PASS          PASS          PASS
Setup slack, SS        +28.5 ps      +30.0 ps      +25.4 ps      +21.8 ps
Hold slack, FF         +7.6 ps       +7.6 ps       +8.0 ps       +8.0 ps
Hold, SRAM pins        +14.5 ps      +14.6 ps      +13.4 ps      +14.7 ps
Setup in the views     25.1 ps       23.5 ps       25.0 ps       24.0 ps
Power at TT            56.353 mW     56.377 mW     67.040 mW     67.068 mW
Spares' power at TT    0.007 mW      0.026 mW      0.008 mW      0.030 mW
Standard-cell area     8,823.3 um2   8,823.3 um2   9,485.6 um2   9,485.6 um2
Placed cells           61,473        61,473        67,114        67,114
Synthesized cells      55,552        55,552        60,112        60,112
Hold-repair cells      1,148         1,148         1,491         1,491
SLVT share             7.73%         7.73%         11.88%        11.88%
IR drop, worst rail    1.45%         1.45%         1.70%         1.70%
Spares rewired         -             329           -             331
Nets rerouted          -             554           -             546
Macroblock / loop      392 / 24      392 / 24      392 / 24      392 / 24
=====================  ============  ============  ============  =============

The ``frozen`` check held all nine items on both ECO levels with no
exception, and the goals held cells added, removed, resized and moved at 0.
The own checks passed on both grades: the scan chains (468 to 469 flops on
``clk``) shift, the reset X checks, the SLVT share, the layout check, the
throughput compare (equal over 16,387 cycles) and the SRAM pins' hold. The
views of every level were built and read back, and ``make worst-paths`` and
``make port-hold`` ran on all four. The hold-repair cells and the power
split come from ``scripts/hold_power.py``, run by hand on this run's routed
layouts and sign-off folders after the run, and the spares' power from the
sign-off's instance powers. ``runs/reports/`` holds this run's excerpts,
spare reports, worst paths and view check. The layout pictures that
``make picture`` and ``make picture-eco`` make from this run's layouts equal
those in ``doc/images/`` byte for byte, and ``make picture-spares`` gave the
two spare pictures, which changed with the ECO's spares.

``.ci/run`` passed from fresh clones at d2ae12b and at 1ecb60f, which adds
this run's documents (11 steps, 0 failed, 1,659 s and 1,143 s of steps, the
first beside this run's 1 GHz sign-off).

The ECO levels against run 25
-----------------------------

=====================  ==============  ==============  ==============  ==============
Figure                 imr_eco,        imr_eco,        imr_1ghz_eco,   imr_1ghz_eco,
                       run 25          run 26          run 25          run 26
=====================  ==============  ==============  ==============  ==============
Cone wire              2,641 um        2,636 um        2,544 um        2,563 um
Nets rerouted, stage   544             543             542             543
Nets rerouted          557             554             544             546
Setup, flow            +21.6 ps        +22.3 ps        +19.1 ps        +19.1 ps
Setup in the views     22.7 ps         23.5 ps         20.3 ps         24.0 ps
Setup, sign-off        +27.8 ps        +30.0 ps        +26.3 ps        +21.8 ps
Hold, sign-off         +7.4 ps         +7.6 ps         +8.0 ps         +8.0 ps
Power at TT            56.378 mW       56.377 mW       67.068 mW       67.068 mW
=====================  ==============  ==============  ==============  ==============

The 1 GHz ECO's worst setup path at sign-off is a base path that the change
does not touch, from ``iedge_valid`` to ``wd_in[44]`` of an edge-store
memory, 12 cells deep. It has 25.4 ps in the base and 21.8 ps in the ECO
revision, where rerouted neighbours couple onto it; in run 25's ECO it had
26.3 ps. Every change of the table lies within the record's tolerance (2%
of the period for a slack), and the record check passed on both ECO levels
(21 of 21 items). The views' setup of the 1 GHz ECO, 20.3 ps in run 25,
is 24.0 ps.

Rule deck
---------

Beside the run, the rule deck drew seeds 2 and 3 on the ECO layouts of
both grades and seed 3 on the 1 GHz base, in the working build folder,
whose layouts equal this run's (``--only drc``, each with an out folder of
its own, as ``make drc-review`` does). Every draw passed, and
``scripts/drc_windows.py`` counted the windows with this run's default
draw:

============  =============================  ==========================
Level         Windows checked, of 384        Draws
============  =============================  ==========================
imr           158                            default, 2, 3 (run 25)
imr_eco       157                            default, 2, 3
imr_1ghz      160                            default, 2 (run 25), 3
imr_1ghz_eco  160                            default, 2, 3
============  =============================  ==========================

A first start
-------------

The first start of the release, at commit 284ad25, was stopped by hand
during the sign-off of ``imr``, after its layouts were built, and gave no
verdict. Its base layouts equalled those of run 25 byte for byte, but both
ECO netlists used other spares than in run 25, from the same remap, the
same base netlist and the same routed base (850 MHz: 2,640 um of cone wire
against 2,641 um, and 22.4 ps of setup in the stage's timing against 21.6
ps). ``scripts/eco_spares.py`` tried the candidate spares of a move from a
Python set, whose order follows the interpreter's hash seed, so moves of
equal cost were decided differently from one run to the next. On run 25's
inputs it gave 2,659, 2,670 and 2,641 um under three seeds. Commit 0d079fc
tries them in a fixed order and sums the cones' ideal places in name order.
It gives 2,636 um under every seed at 850 MHz, and a test on a grid of
equal places, which gave 3 results from 8 seeds before, now gives one.

The ECO layouts of this run therefore differ from those of run 25, whose
figures ``runs/signoff.csv`` still holds, and the record check compared
them within its tolerance. Rebuilt in the working build folder at 871b347
and again at ef76f29, with the changes of run 27, the ECO layouts of both
grades equal this run's (the DEF byte for byte, the GDS apart from its time
stamps), since neither first change drives a relay or a spare hold buffer
and neither has a path over 200 um of wire.

Mutant flow, tried again
------------------------

With version 1.6d of the sign-off command, its mutant flow was run on
``imr`` once more, with the three ``[[mutants.keep]]`` entries taken out of
a scratch copy of the configuration (``--only mutants``). The copy without
a mutant again failed the workload run at 156.820 ns, cycle 132,
reconstruction beat 2 of block 2, as in runs 8, 14, 17, 22 and 23, so the
three entries stay.

Not checked
-----------

``runs/signoff.csv`` keeps the ECO levels' figures of run 25, made with
the earlier spare mapping, since no record run was made of this run's ECO
layouts. The record check held them within its tolerance. The hold-repair
cells and the power split were counted by hand after the run, not by
``make release``.
