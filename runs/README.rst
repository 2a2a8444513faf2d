Runs
====

Each row is a run that decided something. Timing is at SS with maximum RC,
5% OCV and the specification's uncertainty (setup) or at FF (hold), in ps on
``clk``. Area is the placed standard-cell and macro area. A dash means that
the stage did not produce the figure. The record of each run is the ``.rst``
file of its number.

====  ==========  ===========  ======  ========  ======  =========  =====  ==========  ========
No.   Commit      Stage        WNS     TNS       Hold    Overflow   DRC    Area (um2)  Record
====  ==========  ===========  ======  ========  ======  =========  =====  ==========  ========
1     3598648     synthesis    -       -         -       -          -      -           ``01``
2     effbaba     placement    -109.9  -8727.8   -       -          -      -           ``02``
3     effbaba     placement    -25.9   -79.6     -8.9    -          -      17979       ``02``
====  ==========  ===========  ======  ========  ======  =========  =====  ==========  ========
