Run 11: release 1.0
===================

``make release`` ran from a fresh clone of commit e85d2ad with an empty
``build/``, on eight cores, beside the locked limits. It rebuilt both
revisions from the RTL to GDS, signed them off at the release bars with
their figures compared with ``runs/signoff.csv``, ran the project's own
checks, and built and read back the views of both revisions. It took
45 minutes 58 seconds and left the clone without a change to any committed
file (the generated bump points and frozen table came out equal).

::

    SIGNOFF PASS imr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars every check ran, nothing was pending, and the lock,
faults and record checks passed as well: the locked limits equal the
project's copy, the 13 planted faults are caught, and the 17 figures of the
base and 19 of the ECO revision lie within 2% of the record.
``runs/reports/`` holds the reports without their passed items.

==========================  ==================  ==================
Figure                      Base                ECO
==========================  ==================  ==================
Setup slack, func, SS       +25.5 ps            +23.8 ps
Hold slack, func, FF        +7.0 ps             +6.7 ps
Clock skew / latency, SS    26.7 / 241 ps       26.7 / 241 ps
IR drop, worst rail         1.46% (estimate)    1.46% (estimate)
Power (workload, TT)        59.9 mW             60.0 mW
Utilization                 53.7%               53.7%
Synthesized / placed cells  54,269 / 63,196     54,951 / 63,347
DRC / router violations     0 / 0               0 / 0
Lines / branches covered    99.7 / 99.6%        99.7 / 99.6%
Mutants, all / control      100 / 100%          100 / 100%
Macroblock / 4x4 loop       392 / 24 cycles     392 / 24 cycles
ECO cells added / removed   none                173 / 22, 0 moved
==========================  ==================  ==================

The routed DEF of each revision equals that of runs 5, 6 and 10, so the
layout figures are theirs. The own checks passed on the base as in run 10.

Views
-----

The views of both revisions were built from the routed databases of this
run and read back by ``make views-check`` in fresh timer sessions with only
the views and the kit.

====================================  ==============  ==============
Read back                             Base            ECO
====================================  ==============  ==============
Instances linked                      63,206          63,357
Nets, unannotated with a load         69,125, 0       69,276, 0
Setup / hold, func, SS                19.3 / 27.9 ps  18.0 / 27.9 ps
Setup / hold, func, FF                249.7 / 8.1 ps  249.6 / 8.1 ps
Abstract in a small top               linked, 593     as the base
                                      signal pins,
                                      2,272 arcs
====================================  ==============  ==============

The view check times the block with the layout flow's extraction, which
reads 6.2 ps (base) and 5.8 ps (ECO) less setup slack at SS and 1.1 ps
and 1.4 ps more hold slack at FF than the sign-off with its own
extraction. ``make worst-paths`` equals the sign-off's
worst slacks exactly on both revisions, and its paths are those of run 10.
The abstract leaves the monitor keep-out open on the device layers and M1 to
M4 (``lef_keepout: 10 obstructions opened at (86.4, 70.74) to (100.4,
84.74)``).

Not run
-------

The rule deck drew its default 77 windows in this run. The two further
draws of run 10 were not repeated, since the layouts are the same.
