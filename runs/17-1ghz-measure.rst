Run 17: the 1 GHz grade on the release 1.1 flow
================================================

The 1 GHz grade was synthesized and placed on the release 1.1 flow with no
change but the core period (commit 656f839, ``make GRADE=1ghz place``), and
``scripts/path_classes.py`` timed the placed layout at SS with the scan
flops, the layout's clock gates, OCV and uncertainty, on placement
parasitics and ideal clocks. The flow was then run on to GDS, still
unchanged, and signed off.

Synthesis at 1,000 ps gave 58,829 cells, against 54,269 at 1,176 ps, and
estimated the layout 22 ps short once the clock trees are allowed for.

Placement
---------

The placed layout missed by 80.5 ps (the flow's own report read 81.0 ps),
with 94 failing endpoints. Worst path of each class:

============================  =======  =====  =====  ======  =====  =====  ========  =======
Class                         Slack    Fail   Depth  Launch  Cells  Wire   L/R/SLVT  Fan-out
============================  =======  =====  =====  ======  =====  =====  ========  =======
edge_store to intra_pred      -24.9    62     32     116.0   833.5  5.4    10/0/22   5
mb_ctrl.dc_term to fwd_xform  +16.0    0      21     81.9    821.9  2.8    14/5/2    3
requant s3_rate_len to s4     +13.2    0      31     64.0    839.9  5.1    11/0/20   8
into satd                     -21.3    6      15     114.0   818.6  11.0   7/6/2     4
winning mode to predictors    +139.0   0      13     105.2   675.1  16.8   1/11/1    30
rec_ready                     -18.1    2      13     589.9   339.4  13.2   0/0/13    6
lvl_ready                     +52.2    0      12     482.0   335.1  53.5   1/0/11    5
iedge_* into line SRAMs       -11.3    7      14     456.7   368.9  100.7  0/1/13    27
memory reads                  +385.4   0      3      239.8   257.8  42.5   0/3/0     2
memory writes (= iedge)       -11.3    7      14     456.7   368.9  100.7  0/1/13    27
worst of clk                  -80.5    94     25     147.7   863.6  2.2    16/0/9    9
============================  =======  =====  =====  ======  =====  =====  ========  =======

Times are in ps. Depth counts the cells between start and end, launch is
the clock-to-output delay (for a port, its input delay and driving cell),
and fan-out is the widest net on the path. The worst path of the block runs
from ``u_requant.s3_ez`` to ``u_requant.s4_skip_cost``.

The winning mode is held in ``u_mb_ctrl.pred_sel_mode``, the only mode
register that reaches all 16 predictor lanes. Its widest net is a buffer
driving 30 loads, and the class has 139 ps to spare, so it needs no
replicated register.

Causes
------

* The 4x4 loop's worst paths (``edge_store`` to ``intra_pred``, the
  requantizer's stage 3 to stage 4, and ``s3_ez`` to ``s4_skip_cost``) are
  deep carry logic: 25 to 32 cells, among them six to nine full adders and
  three to five majority gates, with under 6 ps of wire. The first is already
  SLVT in 22 of its 32 cells. The worst path has 16 LVT cells, which a swap
  to SLVT can speed up.
* The path into ``satd`` is short (15 cells) but slow: two LVT full adders of
  104 and 110 ps, six RVT full adders and an inverter of the smallest drive
  with four loads. It is bound by threshold and drive strength.
* ``rec_ready`` starts 545 ps into the period (the budget) plus a driving
  cell of 45 ps, because the port carries the 10 fF load that the
  constraints set on every ``rec_*`` port. Its 13 cells are already SLVT.
* ``iedge_*`` into the line SRAMs is wire-bound: 101 ps of wire, through a
  buffer with fan-out 27 in the middle of the die and a detour past the
  memory to the data multiplexer beside it.
* ``lvl_ready`` meets, and carries 54 ps of wire on two long nets.

Closure on the same flow
------------------------

The flow's repair after the clock tree is the cheapest fix that the causes
call for: threshold swaps and sizing on the deep and slow cones, buffering
of the long nets, with the tree's skew in the budget. It was let run to GDS
with nothing changed. Global route read +12.4 ps, the hold mend +23.1 ps,
and the sign-off's slack check +22.3 ps setup and +4.3 ps hold on the
routed layout, so no placement or RTL change was needed and the RTL stays
that of release 1.1.

Routed, with the flow's extraction and the built tree, every class meets:

============================  =======  =====  =====  ========
Class                         Slack    Depth  Cells  L/R/SLVT
============================  =======  =====  =====  ========
edge_store to intra_pred      +25.1    26     806.0  3/4/19
mb_ctrl.dc_term to fwd_xform  +25.1    19     774.1  7/8/4
requant s3_rate_len to s4     +25.3    26     789.2  2/5/19
into satd                     +25.0    19     812.4  3/14/2
winning mode to predictors    +52.3    14     760.4  2/12/0
rec_ready                     +26.6    9      269.9  3/2/4
lvl_ready                     +26.6    11     370.4  2/2/7
iedge_* into line SRAMs       +18.7    7      370.8  1/6/0
============================  =======  =====  =====  ========

Most classes end at the leakage recovery's 25 ps floor. The worst path is
now the inter-edge port into a line SRAM, which carries five hold buffers
(232 ps in all) that the hold repair put in, because the port's minimum
input delay is zero. SLVT is 13.45% of the
66,806 cells (``scripts/slvt_share``).

The whole sign-off run on this layout (25 minutes) passed 27 checks. Power
and IR failed because the workload ran the testbench at 1.176 ns, and the
record had no row for the new level. The grade's configurations now pass
the period to the testbench (``+period_ns=1.0``).

Also tried
----------

The sign-off's mutant flow was tried again, with version 1.6d, without the
three modules kept out. It failed as before: with no mutant in, the workload
run of its copy of the RTL stops at cycle 132 (reconstruction beat 2 of
block 2 wrong), so the three entries stay.
