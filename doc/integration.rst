Integration notes
=================

IMR is delivered as a hard block for the transcoder chip, which places four
instances. Two revisions are delivered until picture-quality approval
chooses between them: the base and the ECO revision of the Functional ECO
notes. They share the outline, pins, macros, keep-out, grid and clock tree.
This chapter lists what the chip receives and what it must provide. Figures
are those of release 1.1 and come from run 15, the release run, which signed
off both revisions from a fresh clone. Its layouts equal those of run 14.

Building
--------

Each revision is built from the checkout with make. Every target first
builds what it needs, so each line of the table works from a clean checkout.
The ECO revision is made on a copy of the routed base database, so its
targets build the base layout first.

===========================  ========  ========================================
Target                       Revision  Builds
===========================  ========  ========================================
``make final``               base      synthesis, floorplan, placement and
                                       scan, clock tree, routing, hold mend,
                                       leakage recovery, extraction and GDS,
                                       in ``build/final/``
``make signoff-base``        base      the clock report and the sign-off, in
                                       ``build/signoff/imr/``
``make views``               base      the views, in ``build/views/base/``
``make eco-final``           ECO       the patched copy of the RTL, its
                                       synthesis, the comparison of the two
                                       netlists and the change to the routed
                                       base, in ``build/eco/final/``
``make eco-signoff``         ECO       the layout check and the sign-off, in
                                       ``build/signoff/imr_eco/``
``make views REVISION=eco``  ECO       the views, in ``build/views/eco/``
``make signoff``             both      both sign-offs, and the project's own
                                       checks on the base
===========================  ========  ========================================

Views
-----

Both revisions have the same set of views, and the two abstracts are the
same, since the ECO keeps the pins and the outline.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``imr.gds``
     - chip assembly, DRC and LVS
   * - Abstract
     - ``imr.lef``
     - chip placement and routing
   * - Timing
     - ``imr_SS.lib``, ``imr_FF.lib``
     - chip timing, one corner a file
   * - Netlist
     - ``imr.v``
     - chip netlist and simulation
   * - Parasitics
     - ``imr_SS.spef``, ``imr_FF.spef``
     - flat timing of the chip
   * - Constraints
     - ``imr_func.sdc``, ``imr_shift.sdc``
     - the block's own modes

Each timing view is written in a session with one corner loaded, because a
view written with several corners loaded takes the slow corner's
clock-to-output at the fast corner and hides hold misses at the chip level.
The timing views are written from constraints without the port driving
cells, since the chip's own drivers replace them. The two parasitics files
are the same, because the kit has one set of extraction rules for both
corners.

The constraint views are plain SDC that stands alone, with propagated clocks.
The port budgets count from a reference register, the one nearest the mean
clock arrival at both corners, which is found on the routed netlist and its
parasitics when the views are written. No other file is sourced.
``make views-check`` (with ``REVISION=eco`` for the ECO revision) loads every
view in fresh timer sessions that hold only the views and the kit. It links
the netlist, applies each mode's constraints without a warning, annotates
every loaded net from the parasitics, and links the abstract and the timing
views as a cell of a small top.

The parasitics views come from the layout flow's extraction. The sign-off
extracts the layout again with its own via resistances, so the views time
the block a few ps apart from the sign-off. In mode func, the view check of
the base reads 25.1 ps of setup slack at SS and 9.1 ps of hold slack at FF,
where the sign-off of run 15 reads 28.7 ps and 5.9 ps. On the ECO revision
the views read 5.9 ps of setup, where the sign-off reads 19.5 ps, because
the ECO stage mends setup to 5 ps in the flow's own timing. The hold figures of the
Hold section are the sign-off's.

Clocks and resets
-----------------

``clk`` must be an 850 MHz clock with at most the uncertainty of the
Interface chapter, and ``hclk`` the 400 MHz fabric clock. The two are
asynchronous and the block keeps every crossing inside, so the chip needs no
exception between them at the block's pins. ``rst_n`` and ``hresetn`` may be
asserted asynchronously, and the block synchronizes their release. In scan
shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

The chip balances its clock tree against the block's insertion delay, which
the project's clock report gives for the base in run 15. It is taken from the
clock pin to each register clock pin, midway between early and late arrival,
and the spread between the earliest and the latest register is the skew. The
last column is the largest distance of a memory's clock pin from the mean,
over the ten memories on ``clk``.

======  =====  =====  ========  =========  ========  ===========  ============
Corner  Clock  Sinks  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)  Macros (ps)
======  =====  =====  ========  =========  ========  ===========  ============
SS      clk    7,498  253.4     267.6      311.5     58.1         52.7
SS      hclk   1,786  212.5     217.8      221.0     8.5          none
FF      clk    7,498  139.9     148.9      179.6     39.7         31.8
FF      hclk   1,786  117.4     119.7      122.9     5.4          none
======  =====  =====  ========  =========  ========  ===========  ============

The insertion delay grows by 119 ps on ``clk`` and 98 ps on ``hclk`` from FF
to SS, so the chip's tree must be balanced at both corners. Release 1.1 adds
a layer of clock gates behind the units' gates, which makes the tree 26 ps
deeper on ``clk`` at SS than in release 1.0 and spreads its leaves wider, so
the chip must balance against the new means.

No clock report is made of the ECO revision. Its sign-off (run 15) finds the
clock tree unchanged apart from the two flops that the change adds, which
its frozen check lists as the only allowed changes. They hang on two
existing leaves of the sequencer's clock gate, which brings ``clk`` to 7,500
sinks. The table therefore stands for the ECO revision as well, and its
mean arrivals on ``clk``, as the sign-off measures them, are within 0.2 ps
of the base's.

Port budgets
------------

The block is timed with the port budgets of the specification, counted from
the mean clock arrival at the port registers: 470 ps on the source link,
530 ps on the inter-edge and levels links, 640 ps on the reconstruction link,
1.25 ns on the AHB-Lite ports against ``hclk``, and 30% of the period on the
other ports. Inputs are driven by ``BUFx2_ASAP7_75t_R``, outputs load 5 fF,
and the reconstruction link 10 fF because its writer is across the die. The
chip's wiring to these pins must fit within the rest of each period. The
minimum delay is 0 ps on every port but the two resets.

Hold
----

The worst hold slack of the block is found at FF, and it is the same in
both modes. Between registers it is 5.9 ps in the base and 6.4 ps in the ECO
revision (run 15), both into an SRAM data pin of ``u_lvl_out``. At the
ports it is taken against the minimum delay of 0 ps, with the 8 ps hold
uncertainty and 5% OCV of the sign-off.

============================  =====================  =====================
Ports                         Input to register,     Register to output,
                              base / ECO (ps)        base / ECO (ps)
============================  =====================  =====================
Source link                   10.3 / 10.4            134.1 / 134.0
Inter-edge link               9.7 / 9.8              123.8 / 123.6
Levels link                   25.8 / 26.0            80.8 / 80.6
Reconstruction link           13.6 / 13.8            69.1 / 68.9
AHB-Lite                      8.9 / 8.9              56.3 / 56.3
Scan, chains 0 to 15          12.7 / 12.9            56.3 / 56.1
Scan, chains 16 and 17        46.3 / 46.3            125.9 / 125.9
============================  =====================  =====================

The worst input path runs from ``haddr[2]`` to
``u_ahb_regs.data_word[0]``, and the worst output path from
``u_ahb_regs.data_valid`` to ``hreadyout``. These figures were read with the
sign-off's parasitics and constraints in an OpenROAD session whose worst hold
slack equals the sign-off's.

Flat timing of a block inside a top has read hold 4 to 6 ps worse on this kit
than the block's own sign-off. Between registers the block now leaves 5.9 ps
in the base and 6.4 ps in the ECO revision, at the SRAM data pins, which is
at the edge of that loss. The chip's flat timing must therefore check hold at
the SRAM data pins of every instance, and a miss there is mended in the block.
At the ports the chip must leave 6 ps of every slack above to that loss,
which leaves at least 2.9 ps at the inputs (AHB-Lite) and 50.1 ps at the
outputs, and that is all that the chip's own skew and hold at those pins may
take.

Pins
----

The source link enters on the west edge, the levels and reconstruction links
leave on the east edge, and the inter-edge link and the AHB-Lite ports are on
the north edge. Clock, resets and scan are on the south edge.

Keep-out
--------

The keep-out for one of the chip's process and temperature monitors is the
square from (86.40, 70.74) to (100.40, 84.74) um in die coordinates. It is
14 x 14 um, centred 40% of the width from the west edge and at mid-height,
(93.31, 77.76), and snapped to the sites and rows. The block places no cell
in it and routes no wire on M1 to M4 inside it, and the layout check holds
both revisions to that. The block's M1 and M2 rails end at its edges. Its
signal wires cross the keep-out on M5 to M7 and its grid on M5 to M9, so the
monitor and its wiring must stay on M1 to M4.

The abstract leaves the keep-out open on the device layers and on M1 to M4,
and obstructs every other layer over the whole outline. The chip places the
monitor there by hand, since its placer sees the block's outline as taken.

Routing over the block
----------------------

The block routes its signals on M2 to M7. Its grid takes M8 and M9 over the
whole core with straps 1.6 um wide, ``VDD`` and ``VSS`` in turn every
2.7 um, which leaves 1.1 um between two straps. The kit asks for 1.0 um
beside a wire wider than 1 um over a parallel run longer than 1.8 um, so no
wire of the chip fits between the straps, and the abstract obstructs M8 and
M9 over the whole outline as well. The chip can therefore route no signal
across the block on M1 to M9.

Power
-----

The supply pins are the block's M9 straps, 41 on ``VDD`` and 42 on ``VSS``,
running south to north. The chip feeds them from its bump array over the
block. The drop analysis of the sign-off feeds them from 16 um pads on a
50 um pitch, which ``make power-sources`` writes into the sign-off
configuration from the routed layout. The ``VDD`` pads are centred on the
die's centre and the ``VSS`` pads are offset by 25 um east and north, so
that the two nets form one checkerboard. Each pad feeds every strap of its
net that it covers, at points 2 um apart, and the analysis takes these
points as ideal supplies. The ECO leaves M9 unchanged, so the same points
serve both revisions.

=======  ====================================  ======================  ======
Net      Pad centres, x (um)                   Pad centres, y (um)     Points
=======  ====================================  ======================  ======
``VDD``  16.64, 66.64, 116.64, 166.64, 216.64  27.76, 77.76, 127.76    459
``VSS``  41.64, 91.64, 141.64, 191.64          2.76, 52.76, 102.76,    390
                                               152.76
=======  ====================================  ======================  ======

The ``VSS`` pads of the south and north rows lie partly off the die. The chip
must place each instance so that its bumps fall on these points, or repeat
the analysis with its own.

The drop is static, from the power of the workload run at TT (56.29 mW for
the base and 56.30 mW for the ECO revision in run 15). The specification's
limit of 2% per rail covers the block, the chip's grid and the package
together, since their drops add. The chip's grid and package must therefore keep within what the
block leaves at each instance.

=======  ===============  ===============  ===========================
Net      Drop, base       Drop, ECO        Left of the 2% for the chip
=======  ===============  ===============  ===========================
``VDD``  1.09% (7.66 mV)  1.09% (7.66 mV)  0.91%
``VSS``  1.45% (10.2 mV)  1.45% (10.2 mV)  0.55%
=======  ===============  ===============  ===========================

The worst point on ``VDD`` is an SRAM clock buffer near the north edge at
(198.1, 150.9), and on ``VSS`` the north-east reconstruction FIFO at
(225.3, 135.4), in the north-east corner, which no ``VSS`` pad covers.

Estimates
---------

Two kinds of figure rest on data that the kit does not have, and are
estimates:

* The timing of every path into, out of or through a memory. The kit's
  memories have a typical timing view only, so the constraints derate their
  delays by 10% either way at both corners. This holds for such paths in
  both runs and for the arcs through the memories in the timing views.
* The power and the IR drop. The memories' views carry no power, so the
  analysis takes the specification's figures of 3 mW for each 256x128
  memory, 2 mW for each 256x64 or 64x256 memory and 1.5 mW for each
  two-port memory, 21 mW in all. The activity comes from a simulation
  without cell delays, so glitch power is left out.

The rule deck draws 77 of the die's 384 windows in a run. Over three draws
it has checked 157 windows of the base and 155 of the ECO revision (run 16),
with no violation, so the chip's own DRC of its merged layout must cover the
block in full.
