Integration notes
=================

IMR is delivered as a hard block for the transcoder chip, which places four
instances. This chapter lists what the chip receives and what it must
provide.

Views
-----

Both revisions are delivered. ``make views`` builds every view of the
signed-off base from a clean checkout under ``build/views/base/``, and
``make views REVISION=eco`` those of the ECO revision under
``build/views/eco/``. The two abstracts are the same, since the ECO keeps
the pins and the outline.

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
The views are written from constraints without the port driving cells, since
the chip's own drivers replace them.

Clocks and resets
-----------------

``clk`` must be an 850 MHz clock with at most the uncertainty of the
Interface chapter, and ``hclk`` the 400 MHz fabric clock. The two are
asynchronous and the block keeps every crossing inside, so the chip needs no
exception between them at the block's pins. ``rst_n`` and ``hresetn`` may be
asserted asynchronously; the block synchronizes their release. In scan shift
both clocks run at 100 MHz with ``scan_en`` and ``test_mode`` high.

Port budgets
------------

The block is timed with the port budgets of the specification, counted from
the mean clock arrival at the port registers: 470 ps on the source link,
530 ps on the inter-edge and levels links, 640 ps on the reconstruction link,
1.25 ns on the AHB-Lite ports against ``hclk``, and 30% of the period on the
other ports. Inputs are driven by ``BUFx2_ASAP7_75t_R``, outputs load 5 fF,
and the reconstruction link 10 fF because its writer is across the die. The
chip's wiring to these pins must fit within the rest of each period.

Pins and floorplan
------------------

The source link enters on the west edge, the levels and reconstruction links
leave on the east edge, and the inter-edge link and the AHB-Lite ports are on
the north edge. Clock, resets and scan are on the south edge. Signals use M1
to M7 only, so the chip may route over the block on M8 and M9 outside the
block's own straps. The 14 x 14 um keep-out at 40% of the width and
mid-height holds one of the chip's process and temperature monitors, which
the chip places there with its own M1 to M4 wiring.

Power
-----

The supply pins are the block's M9 straps (``VDD`` and ``VSS``). The chip
feeds them from its bump array over the block. The block is signed off at
2% static drop per rail with the supply applied at the bump points over it.
The chip's own grid and package drop add to this, so the chip's budget must
allow for the block's share.
