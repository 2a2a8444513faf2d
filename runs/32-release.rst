Run 32: release 1.4
===================

``make -k release`` from a fresh clone of commit 60171fe with an empty
``build/`` (a link to a new folder), beside the locked limits, started at
23:59 and ended at 01:37 (1 h 38 min), with exit status 0. It built the
layouts of all six levels and signed each off at the release bars, one
sign-off at a time. Two earlier starts, from 6eedef3 and a66b08d, were
stopped by hand for the faults of the netlist proof's cut stage that run 31
describes.

    SIGNOFF PASS imr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imr_rq8: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_rq8_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every recorded figure lay within the record's tolerance of
``runs/signoff.csv``; ``imr``'s equal its rows, which are run 25's, to the
last digit.

=================  ========  ========  ==========  ===========  ============
Level              Setup     Hold      Power (TT)  Wire (um)    Views' setup
=================  ========  ========  ==========  ===========  ============
``imr``            +28.5 ps  +7.6 ps   56.353 mW   419,759      +25.1 ps
``imr_eco``        +30.0 ps  +7.6 ps   56.377 mW   422,318      +23.5 ps
``imr_1ghz``       +25.4 ps  +8.0 ps   67.040 mW   439,832      +25.0 ps
``imr_1ghz_eco``   +21.8 ps  +8.0 ps   67.068 mW   442,352      +24.0 ps
``imr_rq8``        +27.9 ps  +7.7 ps   57.142 mW   497,640      +25.0 ps
``imr_rq8_eco``    +27.8 ps  +7.7 ps   57.169 mW   501,247      +22.8 ps
=================  ========  ========  ==========  ===========  ============

The views' setup is the worst setup at SS that ``make views-check`` reads
on each level's views, with the flow's extraction
(``runs/reports/views-check.txt``).

Release 1.3's levels
--------------------

The four-lane synthesized netlists are those of release 1.3 byte for byte
(``make netlist-unchanged``, in CI at 60171fe: 11 of 11 steps passed in
9 min 49 s from a fresh clone with an empty ``HOME``). The four 1.3 levels give run 26's sign-off figures to the digits that it
reported, and their worst setup and hold paths (``make worst-paths``, with
and without ``REVISION=eco``) equal the files that run 26 committed in
``runs/reports/`` byte for byte. Run 26 kept no checksums of its layouts,
so they were not compared byte for byte; the six pictures that
``make picture``, ``picture-eco`` and ``picture-spares`` make of them equal
the files in ``doc/images/`` byte for byte. The eight-lane pictures there
are this run's (the earlier ones had been drawn at another size); its
eight-lane layouts equal, as DEF, those of run 31's working build, which
gave run 30's sign-off figures to the last digit. ``runs/signoff.csv`` had kept
run 25's figures for the 1 GHz levels until run 31; ``imr_1ghz_eco``'s
layout is run 26's, whose spares differ from run 25's (run 26).

ECO netlist proofs
------------------

=================  ======  ==============================================  ======
Level              Points  How                                             Time
=================  ======  ==============================================  ======
``imr_eco``        10,959  2,928 by structure and simulation, 8,031 by     27 s
                           ABC in groups
``imr_1ghz_eco``   10,959  2,865 by structure and simulation, 8,026 by     758 s
                           ABC in groups, 68 by ABC alone within 120 s
                           (the cut stage proved none of them)
``imr_rq8_eco``    11,543  3,410 by structure and simulation, 8,040 by     616 s
                           ABC in groups, 93 over cuts of 14 to 32 values
                           in six groups (31 cases simulated, the
                           longest 16.7 s)
=================  ======  ==============================================  ======

All three pass with no point differing or undecided and no boundary
problem.

Project checks
--------------

``make checks`` passed on the three bases: the chains shift, SLVT is
7.73%, 11.88% and 7.88% of the cells, no SRAM input pin is under 10 ps of
hold at FF (worst 14.5, 13.4 and 13.8 ps), the layout check passes and the throughput compare
is equal. The ECO revisions' memory hold passed too (worst 14.6, 14.7 and 15.0 ps). The views of all six
levels were read back (``views-check: pass`` each), and the worst paths and
the ports' hold were written for each.

After the release
-----------------

In the release clone, ``make signoff-base SIGNOFF_OPTIONS=--record`` signed
off ``imr`` once more with ``--record`` (SIGNOFF PASS, 29 passed, record
not applicable) and left ``runs/signoff.csv`` unchanged, so every level's
rows now come from a record run of 1.4 whose figures the release run gave
again. ``.ci/run`` passed 11 of 11 steps from a fresh clone of 5b78d40, the
release notes' commit, with an empty ``HOME`` in 10 min 28 s.
