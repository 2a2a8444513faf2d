Run 25: record of release 1.3
=============================

``make record`` ran the sign-off of the four levels with ``--record``,
which renewed ``runs/signoff.csv``, and the project's own checks, on the
layouts of run 24 in ``build/`` and ``build/1ghz/``. The 850 MHz levels ran
at commit 0f4625d and both passed. The 1 GHz base then failed one item of
the ``clocks`` check, and after the fix below the 1 GHz levels were built
again and ran at commit a95a46c. The 850 MHz layouts rebuilt at that commit
equal those signed off byte for byte (DEF and GDS), so their record stands.

Port skew at 1 GHz
------------------

::

  FAIL  clocks       15 of 16 items passed, 1567 s
          fail port_skew/func/SS/clk: 0.059112 ns (at most 0.05),
          u_lvl_out.committed[0]$_DFF_P_/CLK at 0.3426, mean 0.2835;
          15 of 1123 port registers over

The registers at the ports must see the clock within 5% of the period of
the mean register arrival. About thirty registers of the levels and
reconstruction outputs (``u_lvl_out.committed``, ``state`` and
``write_slot``, ``u_rec_out.committed``, ``read_base`` and ``write_base``)
hung on five leaves of one branch that arrived 59 ps after the mean at SS,
where release 1.2 had at most 19 ps. The branch ran through two more buffer
levels than its neighbours after the spares moved the registers of that
corner. The clock-tree stage now takes a leaf whose port registers arrive
over 4% of the period after the mean one or two buffer levels up its branch,
while that brings them nearer the mean. At 1 GHz it took the five leaves two
levels up, to 16 to 35 ps after the mean in the stage's own timing, and the
sign-off then passed all 16 items of ``clocks``. At 850 MHz no leaf was that
late, so nothing changed. The 1 GHz base now ends routing with 19.1 ps of
setup in the flow's timing and 1,491 hold-repair cells, against 20.0 ps and
1,403 before the change.

Results
-------

=====================  ============  ============  ============  ============
Figure                 imr           imr_eco       imr_1ghz      imr_1ghz_eco
=====================  ============  ============  ============  ============
Sign-off               PASS, 29      PASS, 29      PASS, 29      PASS, 29
                       checks        checks        checks        checks
Setup slack, SS        +28.5 ps      +27.8 ps      +25.4 ps      +26.3 ps
Hold slack, FF         +7.6 ps       +7.4 ps       +8.0 ps       +8.0 ps
Hold, SRAM pins        +14.5 ps      +14.6 ps      +13.4 ps      +15.2 ps
Power at TT            56.353 mW     56.378 mW     67.040 mW     67.068 mW
Standard-cell area     8,823.3 um2   8,823.3 um2   9,485.6 um2   9,485.6 um2
Synthesized cells      55,552        55,552        60,112        60,112
Cells changed          -             0             -             0
Nets rerouted          -             557           -             544
IR drop                1.45%         1.45%         1.70%         1.70%
=====================  ============  ============  ============  ============

The ``frozen`` check held all nine items on both ECO levels: the base
layers, the clock tree, the pins, their order, the outline and the grid's
V7 to M9 shapes, with no exception, and the goals held cells added,
removed, resized and moved at 0. The own checks passed on both grades: the
scan chains (468 to 469 flops on ``clk``, the spare flops among them)
shift, the reset X checks, the SLVT share (7.73% and 11.88%), the SRAM pins'
hold, the layout check and the throughput compare (equal over 16,387
cycles). ``runs/reports/`` holds this run's excerpts, each ECO level's spare
report and the worst paths through the change in the flow's extraction.

The workload's power at TT, split by ``scripts/hold_power.py`` as in run 12
(mW):

=====================  ========  ========  ========  ============
Group                  imr       imr_eco   imr_1ghz  imr_1ghz_eco
=====================  ========  ========  ========  ============
Clock tree             1.336     1.337     1.728     1.730
Registers              1.986     1.988     2.376     2.378
Combinational logic    3.233     3.254     4.534     4.559
Hold-repair cells      0.024     0.024     0.031     0.031
Memories, Liberty      28.774    28.774    33.611    33.611
Memories, fixed        21.000    21.000    24.760    24.760
Total                  56.353    56.378    67.040    67.068
=====================  ========  ========  ========  ============

The spares are in the combinational logic. They take 0.007 mW in the
850 MHz base and 0.008 mW in the 1 GHz base, 0.0007 mW of each leakage, and
0.026 and 0.030 mW in the ECO revisions, where 329 and 331 of them switch.
Hold-repair cells, counted by the same script: 1,148 at 850 MHz and 1,491
at 1 GHz, none of them beside a spare, and the ECO adds none.

Views
-----

``make views`` and ``make views-check`` built and read back the views of
all four levels, the 1 GHz ones after the rebuild. The timer read, in mode
func:

=======================  ===============  ===============
Level                    Setup at SS      Hold at FF
=======================  ===============  ===============
850 MHz base             25.1 ps          9.1 ps
850 MHz ECO              22.7 ps          9.1 ps
1 GHz base               25.0 ps          9.1 ps
1 GHz ECO                20.3 ps          9.1 ps
=======================  ===============  ===============

The 1 GHz ECO's worst path in its views is the base path of 20.3 ps; the
change's own paths have 297.9 ps.

Rule deck
---------

``make drc-review`` drew seeds 2 and 3 on both 850 MHz revisions: 158 of
the 384 windows of each in all, clean. On the 1 GHz revisions it drew seed 2
alone (``DRC_SEEDS=2``), for lack of time: 130 windows of each in all, clean.
Every marker of these draws fell in the 13 to 16 rules that stock blocks break
too, which the check does not judge.

Stopped and failed runs
-----------------------

The first 1 GHz sign-off was stopped by hand once the ``clocks`` failure
above showed, before its verdict, and its ECO level was not started; no
figure of either reached ``runs/signoff.csv``. ``.ci/run`` at a95a46c, from
a fresh clone, failed its first step: nine tests of the remap still
expected the leaves of the cones as plain inputs, not the inverters beside
the registers. The tests were brought to the tap inverters at 36dacf5, and
``.ci/run`` then passed there and at 09c9a30 (11 steps, 0 failed, 1,065 s
of steps at 09c9a30). ``runs/reports/views-check.txt`` holds the view check
of the four levels of this run, the 1 GHz ones after the rebuild.

Not checked
-----------

No release run from a fresh clone was made for 1.3. This run's sign-off
ran on the working build folder, whose layouts ``make`` rebuilt from the
commits named above.
