Run 16: rule deck on more windows, release 1.1
==============================================

The rule deck draws 77 of the die's 384 windows. It ran with seeds 2 and 3
on each revision, on the layouts of run 14, whose DEFs equal those of the
release run (run 15), with the commands of ``make drc-review``. The first
draw of the base ran under ``make drc-review``; the other three ran side by
side with the same commands, each with its own folder, to save time. ``scripts/drc_windows.py`` placed the windows on the grid.

========  =====================  =====================  ================
Draw      Base, new windows      ECO, new windows       Verdict
========  =====================  =====================  ================
Default   77                     77                     PASS, both
Seed 2    47 (124 in all)        46 (123 in all)        PASS, both
Seed 3    33 (157 in all)        32 (155 in all)        PASS, both
========  =====================  =====================  ================

No draw found a violation. Every marker fell in the 15 to 16 rules that
stock blocks break too (48,444 to 50,091 markers a draw), which the check
does not judge. So 157 windows of the base and 155 of the ECO revision have
been checked, and 227 and 229 have not.
