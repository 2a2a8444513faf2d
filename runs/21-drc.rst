Run 21: rule deck on more windows, 1 GHz grade
==============================================

The rule deck draws 77 of the die's 384 windows. ``make drc-review
GRADE=1ghz`` ran it with seeds 2 and 3 on each 1 GHz revision, on the
layouts of run 19, whose DEFs equal those of the release run (run 20), at
commit 475ce4a, beside the release run. ``scripts/drc_windows.py`` placed the
windows on the grid. It took 73 minutes, since the release run loaded the
machine at the same time.

========  =====================  =====================  ================
Draw      Base, new windows      ECO, new windows       Verdict
========  =====================  =====================  ================
Default   77                     77                     PASS, both
Seed 2    51 (128 in all)        51 (128 in all)        PASS, both
Seed 3    27 (155 in all)        27 (155 in all)        PASS, both
========  =====================  =====================  ================

No draw found a violation. Every marker fell in the 15 to 16 rules that
stock blocks break too (47,583 to 49,113 markers a draw), which the check
does not judge. So 155 windows of each 1 GHz revision have been checked, and
229 have not. The 850 MHz layouts of release 1.2 had the default draw of
their sign-off runs only.
