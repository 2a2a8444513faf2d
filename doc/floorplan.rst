Floorplan
=========

The block is a 3:2 rectangle laid out in the order of its data. Source pixels
enter at the west edge and fill the two source buffers, the engine occupies
the middle, and levels and reconstruction leave at the east edge. The line
SRAMs sit along the north edge, under the inter-edge pins, and the AHB-Lite
registers take the north-west corner under their own pins.

All positions are computed by ``flow/floorplan.py`` from the die outline. The
layout hooks read its output and find each memory by its master name, taking
instances in name order, so that a change of the outline moves every macro,
pin group and the keep-out with it.

Outline
-------

The outline was fixed from the first synthesis of the full design, which gave
54,128 cells, 9,277 of them flip-flops, and 7,309 um\ :sup:`2` of standard
cells beside 9,292 um\ :sup:`2` of macros. Utilization counts standard cells
and macros over the core, and the target of 54% applies to the finished
layout. The cell area is therefore grown before it is divided:

======================================================  ===================
Item                                                    Area (um\ :sup:`2`)
======================================================  ===================
Standard cells at synthesis                             7,309
Scan flops (0.0729 each, ``SDFHx1`` over ``DFFHQNx1``)  676
Clock tree, buffering and repair (15% on the above)     1,198
Macros                                                  9,292
Total                                                   18,475
Core at 54%                                             34,212
======================================================  ===================

The 15% allows for the growth from a scan netlist to a routed layout, which
is 8 to 24% on this kit and larger the further timing is missed.

A 3:2 core of that area is 151 um high. The die adds margins of 2.16 um (eight
rows) at the north and south edges and 3.456 um at the east and west edges,
room for the pins and their vias. Its height is rounded up to a whole number
of rail pairs (0.54 um) and its width is 1.5 times the height, on a 0.432 um
grid that is common to the placement sites and the M5 tracks.

=========  ======================================================
Item       Value
=========  ======================================================
Die        233.28 x 155.52 um
Core       (3.456, 2.16) to (229.824, 153.36), 226.368 x 151.2 um
Core area  34,227 um\ :sup:`2`
=========  ======================================================

At the first synthesis the utilization is 48.5%. After placement, with the
scan flops, port buffers and repair, it is 53%.

Macros
------

Every memory has all of its pins on its left edge, on M4. A memory is
therefore never turned by 90 degrees, and it is mirrored (``MY``) where its
pins must face east. Each pin edge faces logic or a routing channel. Positions
are the lower-left corners in die coordinates.

=====================================  ==================  =================  ======
Instance                               Master              Position (um)      Orient
=====================================  ==================  =================  ======
``u_src_ingest.g_buffer[0].u_buffer``  fakeram_256x128     (3.456, 36.72)     MY
``u_src_ingest.g_buffer[1].u_buffer``  fakeram_256x128     (40.176, 36.72)    R0
``u_edge_store.g_line[0].u_line``      fakeram_256x64      (85.536, 110.16)   MY
``u_edge_store.g_line[1].u_line``      fakeram_256x64      (114.48, 110.16)   R0
``u_edge_store.g_line[2].u_line``      fakeram_256x64      (135.216, 110.16)  MY
``u_edge_store.g_line[3].u_line``      fakeram_256x64      (164.16, 110.16)   R0
``u_lvl_out.g_buffer[0].u_buffer``     fakeram7_64x256     (196.56, 2.16)     R0
``u_lvl_out.g_buffer[1].u_buffer``     fakeram7_64x256     (196.56, 49.68)    R0
``u_rec_out.g_fifo[0].u_fifo``         fakeregfile_128x64  (200.448, 118.8)   MY
``u_rec_out.g_fifo[1].u_fifo``         fakeregfile_128x64  (221.184, 118.8)   R0
=====================================  ==================  =================  ======

The source buffers are centred on the west edge, the western one flush with
the core, their pins facing each other across a 20 um channel that holds the
ingest logic. The line SRAMs form two facing pairs, flush with the north edge
and set back to back. The reconstruction FIFOs face each other in the
north-east corner, and the levels buffers are stacked in the south-east
corner with their pins towards the engine. Macro positions are snapped to
0.432 um in x and 2.16 um in y, which keeps the pins on the M4 and M5 tracks
and the macro edges on row boundaries.

Channels and halos
------------------

Every macro has a placement halo of 2 um. Rows are cut around the halos, and
the ASAP7 tap rules leave row pieces narrower than 14 um without taps, so such
pieces are removed after tap insertion. The channels are sized with that in
mind:

==================================  =======  ==================================
Channel                             Width    Use
==================================  =======  ==================================
Between the source buffers          20 um    16 um of rows for the ingest logic
Within a line SRAM pair             12.2 um  routing only, rows removed
Between the two line SRAM pairs     4 um     halos only
Within the FIFO pair                12.4 um  routing only, rows removed
Line SRAMs to FIFOs                 19.6 um  reconstruction output logic
Levels buffers to FIFOs (vertical)  22.3 um  full rows to the east edge
==================================  =======  ==================================

The macros flush with a core edge leave gaps under 2 um there, which the halos
cover, so no narrow row remains between a macro and the edge.

Keep-out
--------

The keep-out for the process and temperature monitor is a 14 x 14 um square
centred 40% across the die from the west edge and at mid-height, that is at
(93.31, 77.76), snapped to (86.4, 70.74) to (100.4, 84.74). It holds a
placement blockage and routing obstructions on M1 to M4. Rows that cross it,
and the rows that share a rail with its north and south edges, are split at
its sides, so that no tap or end cap falls inside and the M1 and M2 rails,
which the grid builder stops at the obstructions, end at its edges. Signals
may cross it on M5 to M7.

Pins
----

Pins on the west and east edges are on M4, those on the north and south edges
on M5. Each group is spread evenly over its span on the layer's tracks, in the
order given, bus bits by index.

=====================================  =====  ==========================================
Ports                                  Edge   Span (um)
=====================================  =====  ==========================================
``src_*``                              west   36.72 to 120.72, beside the source buffers
AHB-Lite, ``hclk``, ``hresetn``        north  3.456 to 56.896, above the registers
``iedge_*``                            north  85.536 to 180.88, above the line SRAMs
``lvl_*``                              east   2.16 to 96.48, beside the levels buffers
``rec_*``                              east   96.48 to 153.36, beside the FIFOs
``clk``                                south  126.732
``rst_n``, ``scan_en``, ``test_mode``  south  118.7 to 124.7
``scan_in``                            south  56.896 to 116.732
``scan_out``                           south  128.732 to 196.56
=====================================  =====  ==========================================

The clock pin is placed midway between the east edge of the source buffers and
the west edge of the levels buffers, under the centre of the datapath. Pins
beside a memory that is flush with the core edge are routed over the memory on
M6, since memories obstruct only M1 to M4.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The block's supply pins are its M9
straps.

=====  ==========  =====  ======  ======================================
Layer  Width (um)  Pitch  Offset  Use
=====  ==========  =====  ======  ======================================
M1     0.018       0.54   rows    followpins
M2     0.018       0.54   rows    followpins
M5     0.12        5.4    0.3     straps as the platform's
M6     0.288       5.4    0.513   straps as the platform's
M7     0.544       10.8   1.35    straps between M6 and the mesh
M8     1.6         5.4    2.7     horizontal mesh
M9     1.6         5.4    2.7     vertical mesh, the block's supply pins
=====  ==========  =====  ======  ======================================

Offsets count from the core's lower-left corner, and each pitch holds one
strap of each net, so the M8 and M9 straps of the two nets alternate every
2.7 um with 1.1 um between them. Each level joins the next through its own
via arrays, so no via stack leaves an M7 landing wider than the layer allows.
The cut pitches of the arrays keep the V6, V7 and V8 cuts at the spacing that
the rule deck asks for (0.34 by 0.08 um from M6 to M7, 0.114 um above).

The register files draw their current from one corner of the die, far from
a VSS bump, and the core's M5 and M7 straps cross each of them once. They
therefore get straps of their own over them, on M5 at a 1.08 um pitch and on
M7 at a 2.7 um pitch.

With 5.4 um between the M9 straps of one net, every 16 um bump pad of the
chip covers at least two straps of its net. The memories connect from their M4
supply pins to the M5 straps that cross them, within a 2 um halo.
