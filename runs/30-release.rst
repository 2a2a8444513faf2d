Run 30: release 1.4, resumed by hand
====================================

``make -k release RELEASE_OPTIONS="--release --record"`` started from a
fresh clone of commit 273ef94 with an empty ``build/``, beside the locked
limits, on eight cores a flow. It built the layouts of all six levels, then
stopped twice:

* The sign-off refuses ``--record`` beside ``--release`` ("CI and releases
  compare figures with the record; write it in a run of your own"), so no
  level was signed off by that call.
* The eight-lane ECO netlist's proof left 168 compare points undecided
  (run 29), which stopped ``imr_rq8_eco``'s layout.

The run was then resumed in the same clone and build folder, one sign-off
at a time, after pulling a4c62f7 (the ``imr_rq8`` record rows) and
20716b3 (the ECO proof as a check of its own):

=================  ================  ==================================
Level              Options           Verdict
=================  ================  ==================================
``imr_rq8``        ``--release``     SIGNOFF PASS, 30 passed
``imr``            ``--release``     SIGNOFF PASS, 30 passed
``imr_eco``        ``--release``     SIGNOFF PASS, 30 passed
``imr_rq8_eco``    ``--record``      SIGNOFF PASS, 29 passed (record
                                     not applicable)
``imr_rq8_eco``    ``--release``     SIGNOFF PASS, 30 passed
``imr_1ghz``       -                 not signed off in this run
``imr_1ghz_eco``   -                 not signed off in this run
=================  ================  ==================================

Every sign-off took about 16 minutes. The ``imr`` and ``imr_eco`` figures
lay within the record's tolerance of ``runs/signoff.csv``; ``imr_rq8``'s
equal its record rows to the last digit. The 1 GHz levels were not signed
off again: the job queued to start them after the eight-lane ECO waited on
its own command line and never started, and the session's time ran out.
Their layouts were built in this run; they were not compared byte for
byte with run 26's. ``make record`` was not run, so ``runs/signoff.csv``
keeps run 25's figures for the 1 GHz levels and gains only the eight-lane
rows.

The eight-lane views of both revisions were built (``make release-views
GRADE=rq8``), and ``make worst-paths`` and ``make port-hold`` ran on the
base; the ECO revision's worst paths, ``make drc-review GRADE=rq8`` and
the view checks' excerpts were not finished before the session ended.
``make checks GRADE=rq8`` passed: chains of 505 to 506 and 892 flops
shift, SLVT 7.88%, 0 of 1,260 SRAM pins under 10 ps (worst 13.8 ps), the
layout check, and the throughput compare equal over 15,107 cycles.

``.ci/run`` passed (11 of 11 steps, 15 min 30 s) from a fresh clone of
78a39bf with an empty ``HOME``.

Two CI runs before it failed and decided fixes. At 0a40fc9, ``make units``
failed on every eight-lane run of the ``mb_ctrl`` index check, which read
the whole group index (fixed in ed5e460). At ed5e460, ``place-1ghz``
failed in 15 s because the layout flow ran synthesis and floorplan side by
side under ``-j2`` (fixed in 78a39bf).

No sign-off check failed on any level signed off here, so the project has
no ``signoff/pending`` rows. The open items of 1.4 are project checks and
runs not made: the ECO netlist proof (run 29), the 1 GHz sign-offs, the
record run, and ``make drc-review GRADE=rq8``. The README lists them.
