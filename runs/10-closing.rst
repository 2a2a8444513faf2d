Run 10: whole sign-off of both revisions from a fresh clone
===========================================================

``make signoff`` ran once from a fresh clone of commit aefe4f8 with an empty
``build/``, on eight cores. It rebuilt every level from the RTL to GDS, made
the ECO on a copy of the routed base, and ran the sign-off of both revisions
with ``--record`` and the project's own checks. The first invocation in the
clone (``make release``) built synthesis to GDS in 5 minutes and then
stopped, because the sign-off command refuses ``--release`` together with
``--record``. ``make signoff SIGNOFF_OPTIONS=--record`` then went on in the
same clone and took 32 minutes 20 seconds.

::

    SIGNOFF PASS imr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS imr_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in that clone, since it reads the
locked limits from a folder beside the checkout. The record check wrote the
figures and compared none. ``runs/signoff.csv`` came out unchanged, so the
record of runs 5 and 6 stands.

What differs from runs 5 and 6
------------------------------

Synthesis of the rewritten requantizer (run 7) gives the netlist of run 5
byte for byte, and the flow repeats at a fixed thread count, so the routed
DEF of both revisions equals that of runs 5 and 6. Every layout figure is
therefore the same. What changed is on the side of the RTL and the bench:
the RTL check passes with nothing listed as retimed, the planted faults are
caught, and every drawn mutant is caught.

==========================  ============  ============  ============  ============
Figure                      Run 5         Run 10, base  Run 6         Run 10, ECO
==========================  ============  ============  ============  ============
Verdict                     PASS (28)     PASS (28)     PASS (29)     PASS (28)
Setup slack, func, SS       +25.5 ps      +25.5 ps      +23.8 ps      +23.8 ps
Hold slack, func, FF        +7.0 ps       +7.0 ps       +6.7 ps       +6.7 ps
Clock skew / latency        26.7 / 241    26.7 / 241    26.7 / 241    26.7 / 241
IR drop, worst rail         1.46%         1.46%         1.46%         1.46%
Power (workload)            59.9 mW       59.9 mW       60.0 mW       60.0 mW
DRC / router violations     0 / 0         0 / 0         0 / 0         0 / 0
Lines / branches covered    99.7 / 99.6%  99.7 / 99.6%  99.7 / 99.6%  99.7 / 99.6%
Mutants, all / control      90 / 100%     100 / 100%    90 / 100%     100 / 100%
RTL check                   retimed list  7 of 7        retimed list  7 of 7
Planted faults              none          13 of 13      none          none
==========================  ============  ============  ============  ============

Run 6 counted the lock check among its 29. The own checks passed on the
base: all 18 chains shift 64 bits, no control output is unknown after reset
in the netlist or the RTL, SLVT is 9.61% of the cells, the layout check
passes on both revisions, and the throughput run is equal to the reference
RTL over 16,387 cycles. The ECO stage added 173 cells, removed 22 and moved
or resized none.

Worst paths
-----------

``make worst-paths`` times the final netlist with the sign-off's own
extraction. Its worst slacks equal the sign-off's (25.46 ps of setup and
6.97 ps of hold on the base, 23.84 ps and 6.66 ps on the ECO revision).
The ten worst setup paths of ``clk`` at SS on the base, one endpoint each:

============================  ================================  =====  =========
Start                         End                               Depth  Slack, ps
============================  ================================  =====  =========
``u_requant.rq_levels[48]``   ``u_inv_xform.idc_out[38]``       31     25.5
``u_requant.rq_levels[48]``   ``u_inv_xform.idc_out[39]``       32     27.6
``u_mb_ctrl.ix_dc_sel``       ``u_inv_xform.row_term[1][21]``   31     27.9
``u_dequant.coef[9][0]``      ``u_inv_xform.row_term[11][21]``  25     29.7
``u_requant.rq_levels[17]``   ``u_inv_xform.idc_out[19]``       34     31.0
``u_edge_store.nb_above[1]``  ``u_intra_pred.pred_out[6]``      34     31.1
``u_edge_store.nb_left[49]``  ``u_intra_pred.pred_out[92]``     33     31.4
``u_edge_store.nb_above[1]``  ``u_intra_pred.pred_out[7]``      35     32.0
``u_edge_store.nb_above[1]``  ``u_intra_pred.pred_out[0]``      35     32.0
``u_edge_store.nb_above[1]``  ``u_intra_pred.pred_out[3]``      35     32.2
============================  ================================  =====  =========

The 4x4 loop limits the clock. The worst paths run from the requantizer's
levels, the dequantizer and the sequencer's DC select into the inverse
transform's DC and row stages, and from the rebuilt edges into the
predictor's outputs, with 25 to 35 cells of adders and multiplexers. No
Hadamard, compare or forward-transform register is among the ten. The worst
port path is 1.0 ps behind: ``iedge_first`` into the write data of a line
memory, with 26.5 ps, held by its 530 ps budget and four hold buffers rather
than by logic. The worst memory read has 527.9 ps, ``hclk`` 539.6 ps and the
outputs 111.4 ps (``src_ready``). On the ECO revision the same paths lead,
the first at 23.8 ps.

Hold at FF is set by scan. The worst path is the port ``scan_in[1]`` into
the scan input of ``u_requant.unit_mf[1][0]``, with 7.0 ps (3 buffers), then
``scan_in[3]`` with 14.3 ps and ``haddr[6]`` with 14.4 ps. The worst register
paths of ``clk`` are all scan neighbours with no logic between them, from
10.5 ps (``u_src_ingest.mb_cfg[37]`` to ``u_requant.s2_product[3][11]``) to
11.6 ps over the ten. On ``hclk`` the worst is 11.8 ps, and the worst output
59.7 ps (``hreadyout``).

Rule deck on more windows
-------------------------

The rule deck draws 77 of the die's 384 windows. It ran with seeds 2 and 3
on each revision, in the working tree on the layouts of runs 5 and 6, whose
DEF equals that of this run (the commands of ``make drc-review``), and
``scripts/drc_windows.py`` placed the windows on the grid.

========  =====================  =====================  ================
Draw      Base, new windows      ECO, new windows       Verdict
========  =====================  =====================  ================
Default   77                     77                     PASS, both
Seed 2    47 (124 in all)        47 (124 in all)        PASS, both
Seed 3    30 (154 in all)        29 (153 in all)        PASS, both
========  =====================  =====================  ================

No draw found a violation. Every marker fell in the 13 to 16 rules that
stock blocks break too (48,502 to 49,102 markers a draw), which the check
does not judge: most are ``V7.M8.AUX.2``, ``V4.M5.AUX.2``, ``V5.M6.AUX.2``,
``V2.M3.AUX.2``, ``LIG.S.4-5`` and ``M1.S.2``. So 154 windows of the base
and 153 of the ECO revision have been checked, and 230 and 231 have not.
