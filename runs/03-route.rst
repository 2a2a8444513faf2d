Run 3: clock tree, routing and the supply grid
==============================================

The first pass from placement to GDS, on a copy of the placement of run 2
(commit 6a1ede1), closed timing but failed routing, the rule deck and the IR
drop. The fixes are in commit b514dfd and the grid changes after it.

Routing faults at the east FIFO
-------------------------------

With the east reconstruction FIFO on the 0.432 um grid, its 24 nm pins had
their centres on M5 tracks, and detailed routing left 361 violations, all at
x = 221.2 um. Every other macro's pin centres sit between tracks. Moving
that FIFO one pin width west (x = 221.160) routed with no violation.

Grid faults
-----------

The rule deck, run on 77 of 384 windows, found two faults of the grid: V6
cuts 34 nm apart in the stacks from the M9 straps down to M6 (V6.S.1-2-3), and
the M7 pads of those stacks 1.576 um wide against a 640 nm limit (M7.W.2).
M7 straps of 0.544 um now join M6 to the M8 and M9 mesh, each pair of layers
by its own via arrays, with the cut pitch that the deck wants on V6.

Static IR drop
--------------

The drop is held at 2% on each rail with each rail fed at the chip's bumps
over the block. The north-east corner, which holds the two reconstruction
FIFOs, is about 35 um from the nearest VSS pad.

==========================================  =========  =========  ==================
Grid                                        VDD drop   VSS drop   Worst place
==========================================  =========  =========  ==================
M8 and M9 every 10.8 um, M6 to M9 stacks    2.04%      4.66%      east FIFO
M7 straps added, FIFOs' own M5 straps       pass       3.78%      east FIFO
M8 and M9 every 5.4 um, FIFO straps 0.216   pass       2.16%      east FIFO
FIFOs' own M7 straps as well                pass       1.46%      (worst rail)
==========================================  =========  =========  ==================

With the denser mesh, most of what was left was local to the east FIFO (from
about 5 mV in the grid around it to 15.1 mV at the macro), where one core M7
strap of each rail crossed the macro. M7 straps every 2.7 um over the
register files brought the worst rail to 1.46% (10.2 mV), and the layout
checks then passed (sign-off ``layout`` group: placement, grid, macros,
routing, power and IR). Routing stayed clean, with +16.0 ps of setup slack at
SS and +7.4 ps of hold at FF in the flow's own report.

Timing after routing
--------------------

The clock tree has about 7,500 sinks on ``clk``, with 20 to 27 ps of skew and
about 240 ps of mean insertion delay at SS. The SRAM clock pins are hung on
the register tree. Hold repair added about 4,800 buffers after the tree and
at global route. After routing and extraction, the flow's own report gives
+20.0 ps of setup slack at SS and +8.4 ps of hold slack at FF, with no router
violation and a global-route overflow of 11 tracks on 11 gcell edges that
detailed routing cleared.
