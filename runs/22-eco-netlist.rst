Run 22: the ECO revisions' synthesized netlist
===============================================

The sign-off's ``equiv`` check of ``imr_1ghz_eco`` left registers undecided
in runs 19 and 20: three bits of ``u_requant.s4_skip_cost`` in the first,
and 35 in the second, under more load (19 bits of ``s4_skip_cost`` and 16
of ``u_intra_pred.pred_out``). The check compares the routed netlist,
register by register, with the netlist that the configuration names as
synthesized, and that was the full synthesis of the patched RTL. The layout
ECO copies only the cones of the changed registers from that synthesis into
the routed base, so every other register keeps the base's cone. The full
synthesis maps some of those cones differently, the sum of squares behind
``s4_skip_cost`` among them, and the check's SAT sweeping gives up on the
two forms of the same sum. At 850 MHz the two syntheses happened to lie
close enough for a proof.

Fix
---

``scripts/eco_netlist.py`` (``make eco-netlist``) writes the ECO revision's
synthesized netlist as the layout ECO builds it: the base's synthesized
netlist with the patch's cones added at the 16 coded-block flags' D pins,
the two new registers added, and the gates that the rewired pins leave
without loads removed. It then simulates the netlist it wrote beside the
full synthesis on 16,384 patterns and stops if any register, macro or
output pin differs. Both ECO configurations now name it as their
synthesized netlist. The layouts, the patch and the RTL are unchanged.

=====================  ===============================  ===========================
Level                  Full synthesis of the patched    Patched base netlist
                       RTL (run 19)                     (this run)
=====================  ===============================  ===========================
``imr_eco``            6 of 6 items, 54,951 cells       6 of 6 items in 47 s,
                                                        54,420 cells
``imr_1ghz_eco``       3 of 9,286 registers             6 of 6 items in 52 s,
                       undecided, 715.6 s               58,959 cells
=====================  ===============================  ===========================

The runs were ``signoff run ... --only equiv,size`` on the routed layouts
of run 19 at commit 9026cbf, each with an out folder of its own. The 1 GHz
run also reported that nothing failed under the pending row of run 19, and
the row was removed. ``--only size --record`` then renewed the two levels'
``synth_cells`` in ``runs/signoff.csv`` (commit eba60f8). The netlist
script added 156 cone cells and removed 28 gates at 1 GHz, and 171 and 22
at 850 MHz.

Mutant flow, tried again
------------------------

The sign-off command's mutant flow was run once more on ``imr`` with the
three ``[[mutants.keep]]`` entries taken out of a scratch copy of the
configuration (``--only mutants``). Its copy without a mutant still failed
the workload run (reconstruction beat 2 of block 2 wrong at cycle 132), as
in runs 8, 14 and 17, so the three entries stay.

Not checked
-----------

The patched netlist and the full synthesis are compared by simulation
alone in this run. A changed pin that the patch's random simulation misses
would be missing from both the layout and the patched netlist, and only the
``rtl`` check, which holds the routed netlist to the patched RTL (with part
of its compare points on random cycles), would see it.
