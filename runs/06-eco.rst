Run 6: the functional ECO, signed off
=====================================

The ECO revision was made by ``make eco-final`` on a copy of the routed base
of run 5 (commit 66eeca2), with the ECO stage of commit 35b11cf, and the
whole sign-off of ``signoff/imr_eco.toml`` ran on it in 25 minutes. It ended
``SIGNOFF PASS imr_eco: 29 passed`` (antenna, rebuilt, levels, faults and
record do not apply). ``runs/reports/imr_eco-signoff.txt`` holds the report
without the passed items.

The patched RTL's netlist differs from the base's in the next state of the 16
coded-block flag registers and in two new registers. Their fan-in cones were
copied into the routed database, and the gates that lost their loads were
removed.

==========================  ========  =========  ===================
Figure                      Base      ECO        Target
==========================  ========  =========  ===================
Cells added                 -         173        with resized, 300
Cells resized               -         0
Cells removed               -         22
Cells moved                 -         0 (0%)     at most 2%
Nets rerouted               -         341
Setup slack, func, SS       +25.5 ps  +23.8 ps   at least 0
Hold slack, func, FF        +7.0 ps   +6.7 ps    at least 0
IR drop, worst rail         1.46%     1.46%      at most 2%
Macroblock interval         392       392        at most 420
4x4 loop                    24        24         at most 24
DRC / router violations     0 / 0     0 / 0      none
==========================  ========  =========  ===================

The frozen checks found no change to the pins, their order, the outline, the
clock tree (beyond the two new flops on two existing leaves), the placement of
the base's cells, or the grid above M7. Equivalence proved the ECO layout's
netlist equal to the ECO synthesis, and the RTL check held it to the patched
RTL. The bench ran every run against the model with the ECO option, and the
new flops joined scan chains 5 and 6 (470 flops each).

The ECO is larger than the roughly 100 gates of the estimate because the
cones copied are those of the whole flag logic as synthesized from the
patched RTL, of which 22 gates replace the base's. It is within the 300
cells of the specification.

The ECO layout's picture is ``doc/images/imr_eco.png`` (``make picture-eco``);
at this scale it looks the same as the base's, since no base cell moved.
