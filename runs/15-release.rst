Run 15: release 1.1
===================

``make release`` ran from a fresh clone of commit e59007c with an empty
``build/``, on eight cores, beside the locked limits. It rebuilt both
revisions from the RTL to GDS, signed them off at the release bars with
their figures compared with the record of run 14, ran the project's own
checks, and built and read back the views of both revisions. It took
56 minutes 31 seconds and left the clone without a change to any committed
file (the generated bump points and frozen table came out equal). The routed DEF of each revision is byte for byte that of run 14.

::

    SIGNOFF PASS imr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars every check ran and nothing was pending. The lock check
found the 98 locked files equal (the testbench and its twelve case folders
among them), the 13 planted faults were caught, and every recorded figure
lay within 2% of ``runs/signoff.csv``. ``runs/reports/`` holds the reports
and the own checks with the build's paths made relative.

==========================  ==================  ==================  ==================
Figure                      Base                ECO                 Base, release 1.0
==========================  ==================  ==================  ==================
Setup slack, func, SS       +28.7 ps            +19.5 ps            +25.5 ps
Hold slack, func, FF        +5.9 ps             +6.4 ps             +7.0 ps
Clock skew / latency, SS    59.4 / 268 ps       59.4 / 268 ps       26.7 / 241 ps
IR drop, worst rail         1.45% (estimate)    1.45% (estimate)    1.46%
Power (workload, TT)        56.29 mW            56.30 mW            59.94 mW
Standard-cell area          8,758 um2           8,773.6 um2         8,968.7 um2
Utilization                 53.0%               53.1%               53.7%
Synthesized / placed cells  54,269 / 60,643     54,951 / 60,856     54,269 / 63,196
Hold-repair cells           1,330               1,394               4,400
DRC / router violations     0 / 0               0 / 0               0 / 0
Lines / branches covered    99.7 / 99.6%        99.7 / 99.6%        99.7 / 99.6%
Mutants, all / control      100 / 100%          100 / 100%          100 / 100%
Macroblock / 4x4 loop       392 / 24 cycles     392 / 24 cycles     392 / 24 cycles
ECO cells changed           none                269 (237 added, 32  173 (run 11)
                                                swapped), 24
                                                removed, 0 moved
==========================  ==================  ==================  ==================

The hold-repair cells were counted by ``scripts/hold_power.py`` on the
layouts of run 14, which these equal. The own checks passed on the base as
in run 14.

Views
-----

The views of both revisions were built from the routed databases of this
run and read back by ``make views-check`` in fresh timer sessions with only
the views and the kit.

====================================  ==============  ==============
Read back                             Base            ECO
====================================  ==============  ==============
Instances linked                      60,653          60,866
Nets, unannotated with a load         66,599, 0       66,812, 0
Setup / hold, func, SS                25.1 / 24.8 ps  5.9 / 24.8 ps
Setup / hold, func, FF                237.4 / 9.1 ps  237.4 / 9.1 ps
Abstract in a small top               linked, 593     as the base
                                      signal pins,
                                      2,272 arcs
====================================  ==============  ==============

The views' parasitics are the flow's extraction, which reads 3.6 ps less
setup and 3.2 ps more hold than the sign-off on the base. On the ECO
revision it reads 13.6 ps less setup (5.9 against 19.5 ps): the ECO stage
swaps cells until every path has 5 ps in the flow's own timing, and the
sign-off's extraction times those paths faster. ``make worst-paths`` on the
sign-off's extraction equals the sign-off's slacks on both revisions (base
+28.66 / +5.86 ps, ``runs/reports/imr-worst-paths.txt``).
