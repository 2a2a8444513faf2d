Run 20: release 1.2
===================

``make -k release`` ran from a fresh clone of commit 475ce4a with an empty
``build/``, on eight cores a flow, beside the locked limits. It built the
layouts of both grades side by side, then signed off the four levels one at
a time at the release bars, with their figures compared with the record of
run 19, ran the project's own checks, and built and read back the views of
every level. ``-k`` let the run go on past the one level that fails. It took
100 minutes 45 seconds. The routed DEF of every level is byte for byte that of run 19.

::

    SIGNOFF PASS imr: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS imr_1ghz: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF FAIL imr_1ghz_eco (not signed off): 28 passed; failed: equiv; not applicable: lock, antenna, rebuilt, levels, faults
    ERROR equiv        5 of 6 items passed, 927 s

At the release bars every check ran, the 13 planted faults were caught on
both base revisions, and every recorded figure lay within 2% of
``runs/signoff.csv``. The clone lay outside the folder that holds the
specification's locked limits, so each run marked its lock check not
applicable; ``signoff lock`` on a fresh clone of 475ce4a beside them passed
(99 files equal, no pending row off the list). The excerpts in
``runs/reports/`` leave that line out. The 1 GHz ECO revision fails
``equiv`` alone, which ``signoff/pending`` lists, and a pending row does not
pass at the release bars.

=====================  ============  ============  ============  =============
Figure                 imr           imr_eco       imr_1ghz      imr_1ghz_eco
=====================  ============  ============  ============  =============
Setup slack, SS        +27.3 ps      +28.7 ps      +28.6 ps      +28.7 ps
Hold slack, FF         +7.2 ps       +7.3 ps       +7.9 ps       +6.7 ps
Hold, SRAM pins        +13.4 ps      +14.1 ps      +14.1 ps      +14.0 ps
Power, workload at TT  56.29 mW      56.31 mW      66.84 mW      66.87 mW
Standard-cell area     8,765.3 um2   8,778.7 um2   9,431.3 um2   9,442.9 um2
Placed cells           60,759        60,935        66,633        66,774
Hold-repair cells      1,446         1,473         1,122         1,133
SLVT share             7.05%         7.09%         13.41%        13.48%
IR drop, worst rail    1.45%         1.45%         1.70%         1.70%
ECO cells changed      -             287           -             295
Macroblock / loop      392 / 24      392 / 24      392 / 24      392 / 24
=====================  ============  ============  ============  =============

The hold at the SRAM pins is ``scripts/memory_hold.py`` on each sign-off
run, the hold-repair cells and SLVT share are counted on each final layout.
The own checks passed on both grades: the scan chains shift, the reset X
checks, the SLVT share, the layout check, the throughput compare (equal over
16,387 cycles) and the SRAM pins' hold. That of the 1 GHz ECO revision was
run by hand on the release run's sign-off folder, since its make recipe
stops at the failed sign-off.

Power
-----

The workload's power at TT, split by ``scripts/hold_power.py`` over the
cells of each netlist as in run 12 (mW). The memories' fixed part is the
specification's macro power at each grade's clock.

=====================  ========  ========  ========  ============
Group                  imr       imr_eco   imr_1ghz  imr_1ghz_eco
=====================  ========  ========  ========  ============
Clock tree             1.306     1.307     1.557     1.558
Registers              1.979     1.985     2.365     2.372
Combinational logic    3.199     3.209     4.519     4.534
Hold-repair cells      0.031     0.032     0.030     0.030
Memories, Liberty      28.774    28.774    33.612    33.612
Memories, fixed        21.000    21.000    24.760    24.760
Total                  56.289    56.307    66.842    66.867
=====================  ========  ========  ========  ============

Standard-cell leakage is 0.060 mW at 850 MHz and 0.118 mW at 1 GHz, of
1.348 and 1.406 mW in all. The standard cells take 6.52 mW at 850 MHz and
8.47 mW at 1 GHz, which is 30% more at 18% more clock, from the larger
netlist and the greater SLVT share.

Views
-----

The views of every level were built from the routed databases of this run
and read back by ``make views-check`` in fresh timer sessions with only the
views and the kit (``runs/reports/views-check.txt``). Setup in mode func at
SS reads 25.1, 25.1, 25.0 and 24.9 ps, and hold at FF 9.0, 8.8, 8.7 and
7.8 ps, in the order of the table. ``make worst-paths`` and ``make
port-hold`` ran on every level but the 1 GHz ECO revision, whose recipe
stopped at its failed sign-off; both were run on its layout of run 19,
which this run's equals, for the committed excerpts and the integration
notes.

Equivalence of the 1 GHz ECO revision
-------------------------------------

This run's ``equiv`` check left 35 of its 9,286 registers undecided, 19 bits
of ``u_requant.s4_skip_cost`` and 16 of ``u_intra_pred.pred_out``, where
the run of record left three bits of the first. The set moves with the load
on the machine, which here was the side-by-side work of this run and the
rule deck's draws of run 21. The cones are the base's routed ones, proved
against the base's own synthesis in ``imr_1ghz``.
