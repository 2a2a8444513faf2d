Run 31: the 1 GHz record, the eight-lane ECO proof and the derivative's reviews
===============================================================================

Runs in a working build folder on a new machine, from commit bdf34f6 on, one
sign-off at a time.

Record of the 1 GHz levels
--------------------------

``make signoff GRADE=1ghz SIGNOFF_OPTIONS=--record`` built both 1 GHz
layouts and signed them off with ``--record``:

* ``imr_1ghz``: SIGNOFF PASS, 29 passed (``record`` not applicable). Its
  rows of ``runs/signoff.csv`` came out equal to run 25's.
* ``imr_1ghz_eco``: SIGNOFF FAIL at first. Its design file
  (``designs/imr_eco.json``) names the patched RTL in the 850 MHz grade's
  build folder, ``build/eco/rtl/``, which a build folder with no 850 MHz
  build lacks, so the design, bench, coverage, mutants, gatesim, rtl,
  macros, power, IR and goals checks could not run. Commit 68efbd6 makes
  the 1 GHz ECO sign-off make that copy first. Run again with ``--record``
  (``make eco-signoff GRADE=1ghz``): SIGNOFF PASS, 29 passed. The failed
  run had written partial rows; they were not committed.

The renewed rows (e922def) give ``imr_1ghz_eco`` a setup slack of 21.8 ps,
67.068 mW and 442,352 um of wire, where the file had kept run 25's 26.3 ps,
67.068 mW and 442,327 um. 21.8 ps and +8.0 ps of hold are the figures of
release 1.3's run 26, whose ECO layouts differ from run 25's (run 26, A
first start); ``imr_1ghz``'s +25.4 / +8.0 ps equal run 26's too. Run 26
kept no checksum of its layouts, so they could not be compared byte for
byte; the pictures that ``make picture``, ``picture-eco`` and
``picture-spares`` make from these 1 GHz layouts equal the files in
``doc/images/`` byte for byte, which at that scale shows no moved cell but
proves no more.

The ECO netlist proof at eight lanes
------------------------------------

``make eco-netlist GRADE=rq8`` at bdf34f6 failed as in run 29: 11,375 of
11,543 points proved, 168 undecided after 1,829 s (the products
``u_requant.s2_product`` of lanes 0, 2, 3, 6 and 7, ``s2_shift``,
``s2_zero_threshold``, ``s3_choose`` and ``s3_distortion_hi``; those past
the products were left only because the time ran out).

Commit 6eedef3 adds a stage to ``scripts/netlist_equiv.py`` for points that
ABC does not prove alone: ABC's ``&fraig`` merges the logic that both
netlists share, the narrowest set of shared nodes that separates the
inputs from the logic of one netlist alone is taken as free variables, and
``scripts/exhaustive.c`` simulates every value of at most 32 of them. Where
the cut is wider, the inputs of a select or enable on it are set to each of
their values and each case is cut again. What was tried on the way, on the
products of lane 0:

=====================================  ========================================
Splitting                              Result
=====================================  ========================================
inputs only, point by point            2 points of lane 0 proved in 15 min:
                                       each point its own group, about 15
                                       cases of 2^31 values each
any node on the cut, most fan-out      one group of a lane set operand bits
first                                  one by one, which narrows the cut by 1
                                       a case: stopped
any node, by the narrowest halves      lanes 0 to 6 proved in seconds after
                                       one split on the enable; lane 7's
                                       second split on an operand node
                                       differed at a value that its other
                                       nodes never give
inputs of a node of up to 4 inputs,    every lane proved: exact cases, and
each value in turn                     a case that leaves the same graph as
                                       an earlier one is not simulated again
=====================================  ========================================

With the last, the whole proof passed: 11,543 of 11,543 points in 508 s,
3,410 by structure or simulation, 8,049 by ABC in groups and alone (10 s a
point), and 84 over cuts of 11 to 32 values in six groups (31 cases
simulated, the longest 8.3 s, 275 more equal to an earlier case).

The first start of the release run, from a fresh clone of 6eedef3,
signed off ``imr``, ``imr_eco`` and ``imr_1ghz`` (SIGNOFF PASS at the
release bars), but its 1 GHz ECO proof stopped with a KeyError: a cut read
from a flow stopped early, at 64 over the limit, was no cut. Commit
a66b08d takes the whole flow or none, refuses a set of nodes that the
graph above it reads past, and tries the points that the cut leaves alone
once more within 120 s, as the proof did before the cut stage. That start
was stopped by hand, and a second one from a66b08d too, when the same 1 GHz
proof, rerun on the first start's netlists, showed a sum of products
(``u_requant.s4_skip_cost``) being split on its operand bits one at a
time, each case narrowing the cut by one, which would have spent the
proof's 1,800 s before the points could be tried alone. Commit 60171fe
requires a split to narrow the cut by two or more unless the cut is within
two of the limit (the eight-lane proof had split 60 times by one, all at
cuts of 33 and 34), and gives each group 300 s. With it, the 1 GHz ECO
proof on the first start's netlists passed: 10,959 of 10,959 points in 796
s, the cut stage proving none of the 67 that the groups left and ABC then
each of them alone within 120 s; and the eight-lane proof on this working
build passed: 11,543 of 11,543 in 590 s, 87 of them over cuts. The release
run of 1.4 (run 32) starts from 60171fe.

Reviews of the eight-lane layouts
---------------------------------

On the layouts of this working build, which give the sign-off figures of
run 30 to the last digit (``imr_rq8`` +27.9 / +7.7 ps, 57.142 mW;
``imr_rq8_eco`` +27.8 / +7.7 ps, 57.169 mW; both SIGNOFF PASS, 30 passed):

* ``make release-views GRADE=rq8``: views of both revisions read back,
  ``views-check: pass`` on each. The ECO views keep +22.8 ps of setup at SS
  (base +25.0 ps) and +9.1 ps of hold at FF (base +9.2 ps).
* ``make worst-paths REVISION=eco GRADE=rq8``: the ECO's worst paths.
* ``make drc-review GRADE=rq8``: the rule deck on draws 2 and 3 of 85
  windows each, on both revisions, with no error; with the sign-off's own
  draw, 157 of the 384 windows of each revision are covered.

The mutant flow, tried again
----------------------------

With the three ``[[mutants.keep]]`` rows taken out of a copy of
``signoff/imr.toml``, ``signoff run --only mutants`` (version 1.6d) failed
as before: with no mutant on, the workload run on the RTL as the mutant
flow reads it stops at cycle 132 ("reconstruction beat 2 ... is 0
949d5cd9..., expected 0 909e63e0..."). The rows stay.

CI
--

``.ci/run`` passed from a fresh clone of 6eedef3 with an empty ``HOME``:
11 of 11 steps in 14 min 48 s.
