Run 2: first placement of the full design
=========================================

The first placement of the full design (commit effbaba, four requantizer
lanes, 233.28 x 155.52 um die) came out at -109.9 ps WNS and -8,727.8 ps TNS
on ``clk``.

Cause
-----

Synthesis had started the paths from ``rst_n`` and ``hresetn`` late in the
period, because the constraints bound them only by ``set_max_delay`` and
give them no input delay. It judged the clock out of reach and relaxed every
path of the clock, so the whole netlist was mapped for area.

Fix
---

The synthesis script gives the two reset pins an input delay of zero. The
constraints themselves are unchanged. Placement then gave:

==============  ========  =========
Figure          Before    After
==============  ========  =========
WNS, clk        -109.9    -25.9
TNS, clk        -8,727.8  -79.6
WNS, hclk       -         +308.2
Hold, clk (FF)  -         -8.9
Utilization     -         53%
==============  ========  =========

The worst path after the fix runs from ``rec_ready`` into the reservation
count of the reconstruction buffer (-25.9 ps, 2.2% of the period), within
the 5% allowed before routing. Five endpoints fail. A trial that took the
link's ready out of the read decision failed the cycle-for-cycle comparison
with the pre-restructuring RTL on the throughput run (440 of 16,387 cycles
differ), so it was dropped and the path is left to repair after the clock
tree. High synthesis effort gave -65.5 ps, worse, and is not used.

Hold before the clock tree (-8.9 ps at FF) is left to the repair after the
tree.
