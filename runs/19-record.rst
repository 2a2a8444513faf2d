Run 19: record of release 1.2
=============================

``make signoff SIGNOFF_OPTIONS=--record`` ran in the working tree on the
850 MHz grade at commit d628c4c, then on the 1 GHz grade at commit 2802825,
and renewed ``runs/signoff.csv`` for the four levels. The commits between
them add the run record of run 18, the CI steps and the ports' hold report,
and change no input of a layout, so the layouts are those of run 18. The
leakage recovery of the 1 GHz base ran again, since its make include
changed, and gave the same database.

::

    SIGNOFF PASS imr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS imr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL imr_1ghz_eco (not signed off): 28 passed; failed: equiv; not applicable: antenna, rebuilt, levels, faults, record
    ERROR equiv        5 of 6 items passed, 716 s
            error registers: 3 of 9286 registers' next states are undecided: u_requant.s4_skip_cost[21], u_requant.s4_skip_cost[22], u_requant.s4_skip_cost[23]

The own checks passed on both grades (scan chains shift, reset X checks,
SLVT share, layout check, throughput compare, and the SRAM pins' hold on all
four levels).

Figures that moved
------------------

The record's tolerance is 2% (for a slack, 2% of the period, 23.5 ps at
850 MHz). One figure of the 850 MHz levels moved by more:

=====================  ===========  ===========  ====================================
Figure                 Run 14       Run 19       Why
=====================  ===========  ===========  ====================================
ECO cells changed      269          287          the ECO stage mends the paths that
                                                 the change slows to 25 ps instead
                                                 of 5 ps (87 swaps against 32), and
                                                 adds 200 cells against 237, since
                                                 the base now carries the SRAM
                                                 margin and its setup repair pads
                                                 fewer hold cells
=====================  ===========  ===========  ====================================

Within the tolerance, the base's setup slack went from +28.7 to +27.3 ps and
its hold from +5.9 to +7.2 ps, and the ECO revision's setup from +19.5 to
+28.7 ps and its hold from +6.4 to +7.3 ps. Power rose by 0.003 mW (base)
and 0.005 mW (ECO), and standard-cell area by 7.3 and 5.1 um2, for the
hold cells at the SRAM pins.

The 1 GHz levels are new rows:

=====================  ===========  ============
Figure                 imr_1ghz     imr_1ghz_eco
=====================  ===========  ============
Setup slack, SS        +28.6 ps     +28.7 ps
Hold slack, FF         +7.9 ps      +6.7 ps
Power, workload at TT  66.84 mW     66.87 mW
Standard-cell area     9,431.3 um2  9,442.9 um2
Synthesized cells      58,829       59,264
Wire length            440,908 um   442,290 um
ECO cells changed      -            295
=====================  ===========  ============

Equivalence at 1 GHz
--------------------

``make equiv GRADE=1ghz`` gave no answer. The equivalence checker ran out of
its 900 s on the placed 1 GHz netlist, and, given 2,400 s on the synthesized
netlist alone, still left 226 compare points undecided, in the predictor's
outputs (``u_intra_pred.pred_out``) and the requantizer's products
(``u_requant.s2_product``). The 850 MHz netlist of the same RTL is proved in
35 s. CI leaves the 1 GHz equivalence step out. The sign-off's ``equiv`` check
(the routed netlist against the synthesized one) and its ``rtl`` check pass
on both 1 GHz levels.

The ``equiv`` check of ``imr_1ghz_eco`` leaves three registers of the
requantizer undecided. The ECO keeps the base's routed cones of
``u_requant.s4_skip_cost``, and the check compares them with a new synthesis
of the patched RTL, although the change lies in ``mb_ctrl``; ``imr_1ghz``
proves the same cones against the base's synthesis. A run of the check
alone with ``patience = 4`` left the same three registers undecided. The
miss stands in ``signoff/pending``. At 850 MHz the same check passes on the
ECO revision.
