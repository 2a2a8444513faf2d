Integration notes
=================

IMR is delivered as a hard block for the transcoder chip, which places four
instances. It comes in two speed grades, 850 MHz and 1 GHz, and in each
grade two revisions are delivered until picture-quality approval chooses
between them: the base and the ECO revision of the Functional ECO notes. The
four levels share the outline, pins, macros, keep-out and grid, and the two
revisions of a grade share the clock tree and, from release 1.3, their base
layers. This chapter lists what the chip receives and what it must provide.
Its figures are those of release 1.5, from run 34, unless they name another
run.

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
                                       netlists, the remap onto the spares
                                       and the metal-only change to the
                                       routed base, in ``build/eco/final/``
``make eco-signoff``         ECO       the layout check and the sign-off, in
                                       ``build/signoff/imr_eco/``
``make views REVISION=eco``  ECO       the views, in ``build/views/eco/``
``make signoff``             both      both sign-offs, and the project's own
                                       checks on the base
===========================  ========  ========================================

From release 1.3 the two revisions of a grade share their base layers. The
base layout holds a pool of spare cells, and the ECO revision is made only
by rewiring some of them: every cell, fill included, keeps its master and
its place, and only the wires and vias of M1 to M7 differ. The grid's straps
on M8 and M9, the pins, the outline and the clock tree are the same in both.
If picture-quality approval chooses the ECO after the base layers are made,
a metal-only respin of the M1 to M7 masks and their vias turns a base wafer
into the ECO revision. The abstract, the pins and the grid that the chip
sees do not change with the revision, while the timing views and the netlist
do.

These build the 850 MHz grade. With ``GRADE=1ghz`` each target builds the
1 GHz grade instead, into ``build/1ghz/`` and against the levels
``imr_1ghz`` and ``imr_1ghz_eco`` (``make views GRADE=1ghz`` writes
``build/1ghz/views/base/``). The two grades share the RTL, the outline, the
pins, the macros, the keep-out and the grid, and differ in their netlists
and layouts.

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
the block a few ps apart from the sign-off. In run 34 the views of all six
levels were written and read back. The view check reads, in mode func:

=======================  ===============  ===============  ===============
Level                    Setup at SS      Hold at FF       Sign-off setup
=======================  ===============  ===============  ===============
850 MHz base             25.1 ps          9.2 ps           +28.2 ps
850 MHz ECO              22.1 ps          9.2 ps           +26.0 ps
1 GHz base               23.9 ps          9.1 ps           +26.7 ps
1 GHz ECO                23.3 ps          8.9 ps           +26.6 ps
Eight-lane base          25.0 ps          9.1 ps           +27.5 ps
Eight-lane ECO           23.7 ps          9.1 ps           +27.3 ps
=======================  ===============  ===============  ===============

The base flow keeps 25 ps in its own extraction where it can. Before the
leakage recovery swaps any cell toward RVT, it raises the paths that end
the routing under that floor by faster flavours in place. In run 34 this
lifted every such path of the 850 MHz and eight-lane bases. On the 1 GHz
base three endpoints stayed under the floor, because no further swap on
their paths met the recovery's conditions, and the stage ended at
+23.5 ps. The metal-only ECO can mend timing only with spare buffers and
rerouting, so each ECO revision keeps what its rewired nets leave, at least
the 20 ps that release 1.3 asks. The hold figures of the Hold section are
the sign-off's.

Clocks and resets
-----------------

``clk`` must be an 850 MHz or a 1 GHz clock, by the grade, with at most the
uncertainty of the Interface chapter, and ``hclk`` the 400 MHz fabric clock. The two are
asynchronous and the block keeps every crossing inside, so the chip needs no
exception between them at the block's pins. ``rst_n`` and ``hresetn`` may be
asserted asynchronously, and the block synchronizes their release. In scan
shift both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

The chip balances its clock tree against the block's insertion delay, which
the project's clock report gives for each grade's base in run 34. It is taken from the
clock pin to each register clock pin, midway between early and late arrival,
and the spread between the earliest and the latest register is the skew. The
last column is the largest distance of a memory's clock pin from the mean,
over the ten memories on ``clk``.

=======  ======  =====  =====  ========  =========  ========  ===========  ============
Grade    Corner  Clock  Sinks  Min (ps)  Mean (ps)  Max (ps)  Spread (ps)  Macros (ps)
=======  ======  =====  =====  ========  =========  ========  ===========  ============
850 MHz  SS      clk    7,517  270.3     278.9      299.9     29.6         25.4
850 MHz  SS      hclk   1,788  215.3     218.2      223.4     8.1          none
850 MHz  FF      clk    7,517  147.9     155.3      171.6     23.8         19.5
850 MHz  FF      hclk   1,788  116.4     120.5      125.1     8.7          none
1 GHz    SS      clk    7,517  255.3     276.3      302.4     47.1         31.6
1 GHz    SS      hclk   1,788  219.8     236.6      240.6     20.7         none
1 GHz    FF      clk    7,517  140.4     154.2      168.7     28.3         19.1
1 GHz    FF      hclk   1,788  122.6     131.5      134.1     11.5         none
=======  ======  =====  =====  ========  =========  ========  ===========  ============

The mean insertion delay grows by 122 to 124 ps on ``clk`` and 98 to
105 ps on ``hclk`` from FF to SS, so the chip's tree must be balanced at
both corners. The two grades' trees differ by 2.6 ps on ``clk`` and 18 ps on
``hclk`` at SS, and the chip must balance each grade against its own means.

No clock report is made of the ECO revisions. Their sign-off's ``frozen``
check (run 34) finds the clock tree of each unchanged, with no exception,
since the two flops that the change uses are spare flops that the base
already hangs on leaves of the sequencer's clock gate (the 7,517 sinks on
``clk`` count them). The table therefore stands for the ECO revision as
well.

Port budgets
------------

The block is timed with the port budgets of the specification, counted from
the mean clock arrival at the port registers. The 1 GHz grade keeps the
850 MHz grade's share of the period, rounded up to the picosecond.

=============================  =========  =========
Ports                          850 MHz    1 GHz
=============================  =========  =========
Source link                    470 ps     400 ps
Inter-edge and levels links    530 ps     451 ps
Reconstruction link            640 ps     545 ps
Scan on ``clk``, test pins     353 ps     301 ps
AHB-Lite, against ``hclk``     1,250 ps   1,250 ps
Scan on ``hclk``               750 ps     750 ps
=============================  =========  =========

Inputs are driven by ``BUFx2_ASAP7_75t_R``, outputs load 5 fF,
and the reconstruction link 10 fF because its writer is across the die. The
chip's wiring to these pins must fit within the rest of each period. The
minimum delay is 0 ps on every port but the two resets.

Hold
----

The worst hold slack of the block is found at FF, and it is the same in
both modes. At every SRAM data, address and enable pin of the four levels
the block keeps at least 13.5 ps (1,260 pins a level, read from the
sign-off's timing by ``scripts/memory_hold.py``), since the flow mends those
pins to 18 ps in its own extraction. Between other registers the worst is a
scan input: 7.1 and 7.6 ps at 850 MHz and 7.2 and 6.9 ps at 1 GHz, base
and ECO (run 34). At the ports hold is taken against the minimum delay of 0 ps,
with the 8 ps hold uncertainty and 5% OCV of the sign-off.

==========================  ===============  ===============  ===============  ===============
Ports                       850 MHz, input   850 MHz, output  1 GHz, input     1 GHz, output
                            base / ECO (ps)  base / ECO (ps)  base / ECO (ps)  base / ECO (ps)
==========================  ===============  ===============  ===============  ===============
Source link                 9.7 / 10.2       111.3 / 110.8    7.9 / 7.6        120.9 / 121.2
Inter-edge link             8.8 / 9.3        70.1 / 69.6      14.5 / 14.2      78.0 / 78.3
Levels link                 28.7 / 29.1      76.5 / 76.1      12.9 / 12.5      74.6 / 75.0
Reconstruction link         21.5 / 22.0      64.0 / 63.6      29.3 / 28.9      62.2 / 62.6
AHB-Lite                    8.7 / 8.7        74.7 / 74.7      10.4 / 10.4      67.6 / 67.6
Scan, chains 0 to 15        7.1 / 7.6        49.4 / 49.1      7.2 / 6.9        59.8 / 60.2
Scan, chains 16 and 17      26.8 / 26.8      121.2 / 121.2    38.1 / 38.1      106.7 / 106.7
==========================  ===============  ===============  ===============  ===============

``make port-hold`` reads these with the sign-off's parasitics and
constraints in an OpenROAD session whose worst hold slack equals the
sign-off's. The worst input path runs from ``scan_in[4]`` into a scan
input at both grades (``u_edge_store`` at 850 MHz, ``u_mb_ctrl`` at 1 GHz),
and among the functional links from ``hwdata[14]`` into ``u_ahb_regs`` at
850 MHz and from ``src_data[104]`` into ``u_src_ingest`` at 1 GHz.

Flat timing of a block inside a top has read hold 4 to 6 ps worse on this kit
than the block's own sign-off. The SRAM pins keep at least 7 ps beyond that
loss. Between registers the block leaves 8.5 to 9.1 ps, and at the scan
inputs 6.9 to 7.6 ps, which is at the edge of that loss, so the chip's flat
timing must check hold at the scan inputs of every instance, and a miss
there is mended in the block. At the ports the chip must leave 6 ps of every
slack above to that loss, which leaves at least 0.9 ps at the inputs (scan
on ``clk`` at 1 GHz, ECO) and 43.1 ps at the outputs, and that is all that
the chip's own skew and hold
at those pins may take.

Pins
----

The source link enters on the west edge, the levels and reconstruction links
leave on the east edge, and the inter-edge link and the AHB-Lite ports are on
the north edge, where ``hclk`` and ``hresetn`` lead the AHB-Lite group.
``clk``, ``rst_n``, ``scan_en``, ``test_mode`` and the scan ports are on the
south edge.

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

The drop is static, from the power of the workload run at TT at each
grade's clock (56.32 mW and 56.34 mW at 850 MHz, 66.99 mW and 67.02 mW at
1 GHz, base and ECO, in run 34). The specification's limit of 2% per rail
covers the block, the chip's grid and the package together, since their
drops add. The chip's grid and package must therefore keep within what the
block leaves at each instance.

=======  =======  ===============  ===============  ===========================
Grade    Net      Drop, base       Drop, ECO        Left of the 2% for the chip
=======  =======  ===============  ===============  ===========================
850 MHz  ``VDD``  0.96% (6.75 mV)  0.96% (6.75 mV)  1.04%
850 MHz  ``VSS``  1.45% (10.2 mV)  1.45% (10.2 mV)  0.55%
1 GHz    ``VDD``  1.23% (8.64 mV)  1.23% (8.64 mV)  0.77%
1 GHz    ``VSS``  1.70% (11.9 mV)  1.70% (11.9 mV)  0.30%
=======  =======  ===============  ===============  ===========================

The worst point on ``VDD`` is an SRAM clock buffer near the north edge, at
(183.2, 152.0) on both grades, and on ``VSS`` the
north-east reconstruction FIFO at (225.3, 135.4), in the north-east corner,
which no ``VSS`` pad covers. At 1 GHz the chip has 0.30% of ``VSS`` left
there, so its grid and package must hold the drop near that corner
especially low.

Estimates
---------

Two kinds of figure rest on data that the kit does not have, and are
estimates:

* The timing of every path into, out of or through a memory. The kit's
  memories have a typical timing view only, so the constraints derate their
  delays by 10% either way at both corners. This holds for such paths in
  both runs and for the arcs through the memories in the timing views.
* The power and the IR drop. The kit's memory Liberty views carry internal
  power, and the sign-off adds the specification's figure for each memory
  instance to it: 3 mW for each 256x128 memory, 2 mW for each 256x64 or
  64x256 memory and 1.5 mW for each two-port memory, 21 mW in all, at
  850 MHz, and 3.53, 2.36 and 1.77 mW, 24.76 mW in all, at 1 GHz. The
  memories are therefore counted twice, and the table below gives each
  level's power from the same split with the specification's figures
  alone. The drop, and the chip's share of the 2% in the drop table, were
  computed at the higher power. The drop can only fall with less current,
  so they bound the drop at the specification's figures from above. The
  activity comes from a simulation without cell delays, so glitch power is
  left out.

==========  ===========  ==================  ==================  ===============
Level       Power (TT)   Memories, Liberty   Memories, fixed     Specification's
                                                                 figures alone
==========  ===========  ==================  ==================  ===============
850 MHz     56.32 mW     28.774 mW           21.000 mW           27.55 mW
1 GHz       66.99 mW     33.612 mW           24.760 mW           33.38 mW
Eight-lane  57.25 mW     28.778 mW           21.000 mW           28.47 mW
==========  ===========  ==================  ==================  ===============

The split is that of ``scripts/hold_power.py`` on the bases of run 34; the
ECO revisions differ by less than 0.03 mW.

The rule deck draws 77 of the die's 384 windows in a run. Over three draws
it checked 159 windows of each 850 MHz revision and 157 of each 1 GHz
revision of run 34, with no violation, so the chip's own DRC of its merged
layout must cover the block in full.

Eight-lane derivative (release 1.4)
-----------------------------------

``imr_rq8`` and its ECO revision ``imr_rq8_eco`` are a product of their
own: the 850 MHz block with eight requantizer lanes (the design files
``designs/imr_rq8.json`` and ``designs/imr_rq8_eco.json`` set
``IMR_RQ_LANES=8``), which shortens the 4x4 loop to 22 cycles and the
macroblock interval to 360. They are built with ``GRADE=rq8`` by the
targets above, into ``build/rq8/``. The ports, clocks, port budgets, macro
powers, routing layers and IR-drop limit are those of the 850 MHz grade
(``signoff/imr_rq8.limits.toml``); the outline, the macro places, the pin
positions and the grid are the derivative's own (specification, section
Eight-lane derivative). The pin positions below are read from the routed
DEF of run 30.

=========================  ==============================================
Item                       Eight-lane derivative
=========================  ==============================================
Outline                    245.376 x 163.62 um (3:2), core 238.464 x
                           159.3 um
Keep-out                   14 x 14 um, (91.152, 74.79) to (105.152,
                           88.79) um, no cells and no M1 to M4
Source link                west edge, M4, 131 pins, centres y = 39.18
                           to 122.556 um
AHB-Lite and ``hclk``      north edge, M5, 88 pins, x = 3.756 to
                           56.604 um
Inter edges                north edge, M5, 135 pins, x = 97.98 to
                           192.636 um
Levels link                east edge, M4, 68 pins, y = 2.844 to
                           95.772 um
Reconstruction link        east edge, M4, 131 pins, y = 96.732 to
                           161.196 um
Core clock, reset, test    south edge, M5: ``clk`` at x = 132.78 um,
                           ``rst_n`` at 125.772 um, ``test_mode`` at
                           129.804 um, 37 scan pins at 58.716 to
                           206.604 um
Signal layers              M1 to M7; M8 and M9 carry the grid, M8 at a
                           pitch of 5.31 um
Supply bumps               VDD at x = 22.688 to 222.688 um in steps of
                           25 um, y = 31.81, 81.81 and 131.81 um; VSS
                           offset by 25 um
=========================  ==============================================

The views are made as for the base (``make views GRADE=rq8``, with
``REVISION=eco`` for the ECO revision, read back by ``make views-check``),
into ``build/rq8/views/``. Run 34 signs off +27.5 ps of setup at SS and
+6.9 ps of hold at FF on ``imr_rq8``, and +27.3 and +7.2 ps on
``imr_rq8_eco``. Read back from the views, with the flow's extraction, the
base keeps +25.0 ps of setup at SS and +9.1 ps of hold at FF, and the ECO
revision +23.7 and +9.1 ps.
