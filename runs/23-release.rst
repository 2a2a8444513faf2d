Run 23: release 1.2, all four levels
====================================

``make -k release`` ran from a fresh clone of commit e1fc390 with an empty
``build/``, on eight cores a flow, in a clone beside the locked limits, so
that every level's ``lock`` check ran. Its ECO levels compare their routed
netlists with the patched synthesized netlists of run 22, which the ECO
netlist stage now also proves equal to the full synthesis of the patched
RTL. An earlier start of the same run at commit 4fb344c was stopped by
hand during the sign-off of ``imr``, after its layouts were built, to run
the release at the commit that adds the proof; it gave no verdict. The run
of e1fc390 took 3 hours 26 minutes, with the rule deck's further draws
below running beside it and, in its last 20 minutes, the CI run; its
layouts were done after 17 minutes. ``make worst-paths`` and ``make port-hold`` now
ran on every level, the 1 GHz ECO revision's included.

::

    SIGNOFF PASS imr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS imr_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS imr_1ghz_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

At the release bars every check ran, the 13 planted faults were caught on
both base revisions, and every recorded figure lay within 2% of
``runs/signoff.csv`` (run 19, with the ECO levels' ``synth_cells`` of
commit eba60f8). Every figure of the table equals that of run 20; the
routed databases of run 20 are not on this machine, so their DEFs were not
compared byte for byte.

=====================  ============  ============  ============  =============
Figure                 imr           imr_eco       imr_1ghz      imr_1ghz_eco
=====================  ============  ============  ============  =============
Sign-off               PASS          PASS          PASS          PASS
Setup slack, SS        +27.3 ps      +28.7 ps      +28.6 ps      +28.7 ps
Hold slack, FF         +7.2 ps       +7.3 ps       +7.9 ps       +6.7 ps
Hold, SRAM pins        +13.4 ps      +14.1 ps      +14.1 ps      +14.0 ps
Power, workload at TT  56.29 mW      56.31 mW      66.84 mW      66.87 mW
Standard-cell area     8,765.3 um2   8,778.7 um2   9,431.3 um2   9,442.9 um2
Placed cells           60,759        60,935        66,633        66,774
Synthesized cells      54,269        54,420        58,829        58,959
SLVT share             7.05%         7.09%         13.41%        13.48%
IR drop, worst rail    1.45%         1.45%         1.70%         1.70%
ECO cells changed      -             287           -             295
Macroblock / loop      392 / 24      392 / 24      392 / 24      392 / 24
=====================  ============  ============  ============  =============

The synthesized cells of the ECO levels are those of the patched netlist
(run 22). ``scripts/hold_power.py``, run by hand on this run's four routed
layouts and sign-off folders after the run, counted 1,446, 1,473, 1,122 and
1,133 hold-repair cells, as in run 20. The hold at the SRAM pins is ``scripts/memory_hold.py`` on each
sign-off run, and the SLVT share is counted on each final layout. The own
checks passed on both grades: the scan chains shift, the reset X checks, the
SLVT share, the layout check, the throughput compare (equal over 16,387
cycles) and the SRAM pins' hold. The views of every level were built and
read back. The sign-off excerpts in ``runs/reports/`` are this run's. Its
own checks, clock reports, view checks and worst-path reports printed the
same as run 20's, so those excerpts stand as committed, and the layout
pictures that ``make picture`` and ``make picture-eco`` make from this run's
layouts equal those in ``doc/images/`` byte for byte.

ECO netlist, proved
-------------------

The ECO netlist stage (``make eco-netlist``) now runs
``scripts/netlist_equiv.py`` on the netlist that it writes, against the full
synthesis of the patched RTL. Both netlists' logic between their shared
registers, clock gates, macros and ports goes into one AIGER miter, and a
compare point is proved by structural hashing, shown to differ by random
simulation, or passed to ABC (``iprove``). On the release run:

==========  ===============  ==============  ==========  =========  ======
Grade       Compare points   To ABC          Proved      Differ     Time
==========  ===============  ==============  ==========  =========  ======
850 MHz     10,961           8,013           10,961      0          167 s
1 GHz       10,961           8,076           10,961      0          201 s
==========  ===============  ==============  ==========  =========  ======

Run alone on the layouts of commit 4fb344c, the same checks took 77 s and
110 s. Against a bad input, the base's synthesized netlist in place of the
patched one at 850 MHz, it reported the 16 flags whose next state the ECO
changes as differing, 15 of them found by ABC after 8,192 random patterns
had missed them, and the two new registers as present in one netlist only,
and failed (191 s). Its tests fail on a difference at one input pattern in
2^24, a missing register, an unreadable netlist and a missing ABC.

Mutant flow, tried again
------------------------

With version 1.6d of the sign-off command, its mutant flow was run on
``imr`` with the three ``[[mutants.keep]]`` entries taken out of a scratch
copy of the configuration (``--only mutants``). Its copy without a mutant
still failed the workload run, at 156.820 ns, cycle 132, reconstruction
beat 2 of block 2, as in runs 8, 14, 17 and 22, so the three entries stay.

Rule deck on more windows, 850 MHz grade
----------------------------------------

The rule deck was run with seeds 2 and 3 on both 850 MHz revisions of this
run (``--only drc``, each with an out folder of its own, beside the release
run), as ``make drc-review`` does, and ``scripts/drc_windows.py`` placed the
windows on the grid.

========  =====================  =====================  ================
Draw      Base, new windows      ECO, new windows       Verdict
========  =====================  =====================  ================
Default   77                     77                     PASS, both
Seed 2    46 (123 in all)        47 (124 in all)        PASS, both
Seed 3    33 (156 in all)        32 (156 in all)        PASS, both
========  =====================  =====================  ================

So 156 windows of each 850 MHz revision of 1.2 have been checked, and 228
have not; those of the 1 GHz revisions are in run 21.

Not checked
-----------

``scripts/netlist_equiv.py`` compares the next-state logic and the clocks of
registers that both netlists name alike; it does not compare the registers'
own cell types beyond flop against latch. Both netlists come from the same
synthesis script, and the sign-off's ``equiv`` and ``rtl`` checks compare
the routed netlist's registers with the patched netlist and the RTL.
