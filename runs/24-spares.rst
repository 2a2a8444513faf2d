Run 24: spare cells and the metal-only ECO
==========================================

Release 1.3 makes each ECO revision a metal-only change of its base. Both
base layouts get a pool of spare cells, and the ECO stage may only rewire
spares. This run sized the pool, placed it and built the ECO stage on both
grades, at the commits from 3e699e1 to the record run's, with ``build/`` and
``build/1ghz/`` built by make on 8 threads. Figures are the flow's own
extraction unless a line says otherwise; the sign-off figures are run 25's.

Pool
----

Synthesis remapped the fan-in cones of run 23's patch (171 cells at
850 MHz, 156 at 1 GHz) onto INV, NAND2, NOR2, AOI21, OAI21, AOI22 and OAI22
in LVT, with the cone held to a quarter of the period between registers and
one inverter beside each of the 89 registers that the cones read. Giving
the cone half the period instead left it 20 gates deep, which the wires
between spares could not carry (trial 1 below).

=============  ========================  ========================  =====
Type           850 MHz remap             1 GHz remap               Pool
=============  ========================  ========================  =====
INVx1          118 (89 beside a          123 (89 beside a          369
               register read)            register read)
NAND2x1        99                        98                        297
NOR2x1         76                        76                        228
AOI21x1        8                         6                         24
OAI21x1        20                        17                        60
AOI22x1        0                         3                         9
OAI22x1        6                         6                         18
XOR2x1,        0                         0                         8 each
XNOR2x1
BUFx2          0                         0                         24
HB1xp67        0                         0                         48
SDFHx1         2                         2                         6
=============  ========================  ========================  =====

The pool is three times the larger grade's need of each type, 1,099 cells
in 184 groups on one ``TIELOx1`` each: 1,283 cells and 93.4 um2, of which
the spares are 85.3 um2 and the tie cells 8.0 um2 (liberty areas).

Trials of the ECO stage
-----------------------

Each trial was a routed base and the ECO stage on it. The worst setup slack
is the ECO layout's, at SS, after detailed routing and extraction.

=====  ======================================================  ========  ========
Trial  Change                                                  850 MHz   1 GHz
=====  ======================================================  ========  ========
1      cones with half the period, 789 spares, three fifths    -612.7    -
       on all the sequencer's registers, nearest free spare
2      cones with a quarter of the period, three fifths of     -58.5     -
       the groups on the change's registers, moves and swaps
       while the cones' wire length falls
3      tap wires counted ten times in that length              -40.1     -
4      a register read from over 10 um drives a buffer or two  -0.7      -26.7
       inverters beside it
5      one spare inverter beside every register read, and the  +21.1     +20.7
       recovery keeps 105 ps on paths from those registers
6      the hold mend reads the constraints on the extracted    +21.6     +20.5
       wires (the release layouts)
=====  ======================================================  ========  ========

In trial 1 the worst path ran 20 gates through spares spread from x = 110
to 190 um, with wire delays of 50 to 186 ps a stage. In trial 2 the
change's own paths had 520 ps to spare, and the misses in trials 2 to 4 were base
paths from the registers that the cones read: ``u_mb_ctrl.blk[3]`` drove a
spare 50 um away (trial 2), ``blk[1]`` two spares 34 um away (trial 3), and
its paths into ``cand_mode`` and ``pred_sel_mode`` fell from over 60 ps to
-40 ps. In trial 4 ``u_mb_ctrl.dq_luma`` at 1 GHz fed five spares directly,
a few um away each, and its paths into the dequantizer fell to -26.7 ps.
With one inverter beside each register read, every such net takes one
spare input on about a micron of wire, and the worst paths of both ECO
layouts are base paths that the change does not touch
(``u_requant.rq_levels[32]`` to ``u_inv_xform.idc_out[38]`` at 850 MHz,
``u_edge_store.nb_left[51]`` to ``u_intra_pred.pred_out[78]`` at 1 GHz).

The tapped paths' floor of 105 ps in the leakage recovery is release 1.2's
largest loss on them, 101 ps on the global routes before its threshold
swaps, plus the 1.4 ps by which the recovery's timing read more than the
sign-off's (run 13). 6,166 cells at 850 MHz and 6,303 at 1 GHz lie behind
the 95 register outputs concerned.

Hold
----

In trial 5 the 1 GHz base's final timing read -0.7 ps of hold on the
source link (``src_data`` into ``u_src_ingest.link_data``), where the hold
mend had read +9.1 ps on the same database. The mend read the constraints
before the extracted wires, so the port budgets' reference register was
chosen from other clock arrivals than in the final timing. With the
constraints read on the extracted wires, the mend's and the final timing
agree (+9.1 and +9.3 ps at 1 GHz).

=====================  ==============  ==============  ==============  ==============
Figure                 850 MHz, 1.2    850 MHz, 1.3    1 GHz, 1.2      1 GHz, 1.3
                       (run 23)        (this run)      (run 23)        (this run)
=====================  ==============  ==============  ==============  ==============
Hold-repair cells      1,446           1,148           1,122           1,403
Hold cells beside a    -               0               -               0
spare
Setup before the       29.5 ps         28.8 ps         25.3 ps         20.0 ps
recovery
Hold, final (flow)     +9.0 ps         +8.1 ps         +9.3 ps         +9.3 ps
Design area            18,160 um2      18,218 um2      18,826 um2      18,849 um2
=====================  ==============  ==============  ==============  ==============

No hold cell is driven by a spare or drives one, so the spares cost the
hold repair nothing directly. The counts moved by 298 down and 281 up
because the spares changed where the rest was placed, and both stay under
the limit of 1,500. The 1 GHz base ends routing with 20.0 ps of setup,
under the recovery's floor of 25 ps, where release 1.2 ended with 25.3 ps.
The recovery cannot raise it, and the sign-off reads it (run 25).

ECO
---

=======================  ===============  ===============
Figure                   850 MHz          1 GHz
=======================  ===============  ===============
Spares used              329              331
Spare hold buffers used  0                0
Cells added, removed,    0                0
resized or moved
Nets rerouted (stage)    544              542
Router violations        0                0
Change's own paths,      +460.5 ps        +313.9 ps
setup
=======================  ===============  ===============

The ECO netlist stage proved the patched netlist equal to the full
synthesis of the patched RTL on both grades (10,959 points, 75 and 116 s),
with 976 and 980 unobservable cells (unused spares with their tie cells,
and the base gates that the change no longer reads) left out and the two spare flops mapped to
``u_mb_ctrl.scan_empty`` and ``u_mb_ctrl.scan_single``. A partial sign-off
of the trial 4 ECO layout at 850 MHz (``--only size,structure,equiv,rtl``)
passed all four checks, so the sign-off takes the spares in the synthesized
netlist with no entry of its own.

Not checked
-----------

The pool's placement was judged by the ECO's timing and by the picture, not
against a second change. The reserve of a third of each type is there for
one, but no second change was mapped onto it.
