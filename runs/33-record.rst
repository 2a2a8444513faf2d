Run 33: release 1.5, the mend of the core-reset faults
======================================================

The RTL changed in all six levels (commit e2b81d7): the edge store discards
inter-edge beats after a core reset until the first kept inter header is
taken, and the status crossing zeroes the fabric's view around a core reset
(interface chapter). The layouts of all six levels were built again in the
working checkout from commit 1e0e39f, and each level was signed off once
with ``--record``, one sign-off at a time, which renewed
``runs/signoff.csv``. The run at the release bars from a fresh clone
(``make release``) was not made in this run.

Spare pools
-----------

The first layouts stopped at the ECO's remap, which the pool rule refuses
when a type holds less than three times the remap's need. The change's
cones are remapped from the difference between the base's and the patched
RTL's syntheses, and the new synthesis gave them other shapes:

=======  ======================  ======================
Type     Four lanes, need        Eight lanes, need
         (old / new)             (old / new)
=======  ======================  ======================
inv      123 / 117               196 / 209
nand2    99 / 105                167 / 186
nor2     76 / 78                 143 / 147
aoi21    8 / 6                   11 / 15
oai21    20 / 23                 27 / 28
aoi22    3 / 1                   1 / 3
oai22    6 / 4                   4 / 7
=======  ======================  ======================

Both pools were written again by the rule (commit 52636e2): 1,096 spares
in 183 groups at four lanes, 1,879 in 314 groups at eight.

Sign-off
--------

The first sign-off of ``imr`` on these layouts, without ``--record``,
failed two checks. ``design`` refused 15 bench runs, where a bench may have
twelve, so the three runs of stale bursts became the last parts of
``core_reset`` (commit 1e0e39f). ``record`` refused ``excepted_endpoints``
at 11,892 against the recorded 11,940, since the RTL had changed; the
record runs below renewed it.

    SIGNOFF PASS imr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS imr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imr_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS imr_1ghz_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS imr_rq8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS imr_rq8_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================  ========  ========  ==========  ============
Level              Setup     Hold      Power (TT)  Views' setup
=================  ========  ========  ==========  ============
``imr``            +22.7 ps  +7.1 ps   56.324 mW   not read
``imr_eco``        +22.7 ps  +7.6 ps   56.346 mW   +16.3 ps
``imr_1ghz``       +26.7 ps  +7.2 ps   66.990 mW   not read
``imr_1ghz_eco``   +26.6 ps  +6.9 ps   67.018 mW   +22.0 ps
``imr_rq8``        +27.5 ps  +6.9 ps   57.247 mW   not read
``imr_rq8_eco``    +27.3 ps  +7.2 ps   57.273 mW   +23.7 ps
=================  ========  ========  ==========  ============

Own checks
----------

``make checks`` passed on the 850 MHz and 1 GHz bases: the chains shift
(16 on ``clk`` of 469 to 470 flops, 2 on ``hclk`` of 893), SLVT is 7.25%
and 11.04% of the cells, no SRAM input pin is under 10 ps of hold at FF
(worst 13.5 and 13.9 ps, and 13.5 and 14.3 ps on the ECO revisions), the
layout check passes and the throughput compare is equal over 16,387
cycles. ``scripts/hold_power.py`` counts 1,150 and 1,191 hold-repair cells.
On the eight-lane base the checks passed as well: chains of 506 to 507 and
893 flops, SLVT 7.09%, SRAM pins at least 11.2 ps (12.1 ps on the ECO
revision), the throughput compare equal over 15,107 cycles, and 1,234
hold-repair cells. The 850 MHz ECO netlist proof passed (10,974 points in
56 s).

Misses
------

Two of the project's own targets are missed and stand in
``signoff/pending``:

* The 850 MHz ECO revision keeps +16.3 ps of setup at SS in its views,
  against the +20 ps of release 1.3. The worst path is a base path into
  ``u_intra_pred.pred_out[68]``, which the base flow left at +16.0 ps in its
  own extraction: after routing 29 endpoints were under the leakage
  recovery's floor of 25 ps, which holds them at their slack, and the
  repair after global routing works to a margin of 8 ps only. The other
  two ECO revisions keep +22.0 and +23.7 ps. The next layout should repair
  setup after global routing to a margin near the recovery's floor.
* The 1 GHz ECO netlist proof leaves 10 of 10,974 points undecided
  (``u_requant.s2_product[1][17]`` to ``[26]``) after 1,846 s. ABC alone
  timed out on them, and the cut stage proved none, since the two
  syntheses build that product in shapes that split only bit by bit. No
  point differs. The sign-off's own ``equiv`` and ``rtl`` checks of
  ``imr_1ghz_eco`` pass.
* The eight-lane ECO netlist proof leaves 48 of 11,558 points undecided
  at its time-out, products and skip costs of the requantizer, with none
  differing. Run again alone, the two proofs left 9 and 48 points
  undecided after 1,857 and 1,845 s.

CI
--

``.ci/run`` passed 11 of 11 steps from a fresh clone of 1e0e39f with an
empty ``HOME`` in 26 min 0 s, beside the layouts and sign-offs of this run.
