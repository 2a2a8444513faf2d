IMR specification
=================

IMR re-encodes the intra macroblocks of a decoded HEVC picture as H.264
Intra4x4 macroblocks. For each 4x4 luma block it maps the HEVC intra mode to
the nearest H.264 directions, predicts each candidate from rebuilt
neighbours, costs it by Hadamard SATD, and codes the winner's residual with a
rate-distortion-optimized requantizer. The rebuilt samples feed the next
block. Chroma is treated alike, with one mode for the macroblock and the 2x2
DC transform. Levels and rebuilt samples leave on separate links, so the
entropy coder and the reference-picture writer downstream run independently.

The transcoder chip holds four instances. Each serves one all-intra 1080p60
channel or an equal load.

Performance
-----------

A 1080p picture is 120 x 68 macroblocks (8,160), so one channel at 60
pictures a second needs 489,600 macroblocks a second, and the four channels
of an instance's share give 434 core cycles a macroblock at 850 MHz. IMR is
specified for at most 420 cycles a macroblock in the worst case, which leaves
3% of margin for gaps at picture starts and for inter macroblocks.

The luma blocks of a macroblock depend on each other through their rebuilt
edges, so the 16 blocks run one after another through a loop of 24 cycles:
16 x 24 = 384 cycles. The 36 cycles left per macroblock cover the start of
the macroblock, and chroma runs in the cycles of the loop that luma leaves
free, so it adds nothing. The loop and the macroblock interval are measured
by the testbench's throughput run and held by the sign-off goals
``bench_loop_cycles`` (at most 24) and ``bench_mb_cycles`` (at most 420).

The requantizer's width (``RQ_LANES``, coefficients a cycle) sets the size.
It is 4, which makes each block's requantization four groups of four
coefficients. Eight would save two cycles a block at about twice the
requantizer's area.

Clocks and modes
----------------

=========  ===========  ========  ==============================================
Clock      Frequency    Mode      Use
=========  ===========  ========  ==============================================
``clk``    850 MHz or   func      the whole datapath and every macro
           1 GHz
``hclk``   400 MHz      func      AHB-Lite registers and the fabric side of the
                                  configuration crossing
both       100 MHz      shift     scan shift, ``scan_en`` and ``test_mode`` high
=========  ===========  ========  ==============================================

The block comes in two speed grades, which differ only in the period of
``clk``: 1,176 ps at 850 MHz and 1,000 ps at 1 GHz. Both are built from one
RTL and one set of constraint files, in which the period is a variable
(``constraints/grade_1ghz.sdc`` sets it for 1 GHz). The core-clock port
budgets keep the same share of the period in both grades (interface
chapter), and ``hclk`` and the shift clocks are the same.

``clk`` and ``hclk`` are asynchronous. The only paths between them are the
configuration fetch (a four-phase handshake through two-flop synchronizers,
with the answer held in a register that does not change while the
acknowledge is high) and the status (levels through two-flop synchronizers,
the macroblock count in Gray code). Both are bounded in the constraints by a
maximum delay of one ``clk`` period, without clock latency. The QP that
crosses is loaded as a request is raised and has no reset, so a core reset
cannot change it while the fabric side may still take an abandoned request.
A core reset clears the status in one step, which the synchronizers could
take bit by bit. The core therefore raises a level (``status_clear``) at the
reset's first edge that zeroes the status on the fabric side, holds the
registers of the crossing until three cycles after the reset ends, and
lowers the level five cycles after they have loaded the cleared values.
Each margin, at least four and five ``clk`` cycles, exceeds one ``hclk``
period plus the one ``clk`` period by which the crossing's delays may differ,
at either grade.

Timing is signed off at SS (0.63 V, 100 C) with maximum RC for setup and at
FF with minimum RC for hold as well, with 5% on-chip variation, 35 ps of
setup uncertainty on ``clk``, 75 ps on ``hclk`` and 8 ps of hold uncertainty.
The SRAM macros have typical views only, so they carry a 10% derate, and
every figure that rests on them is an estimate.

Resets
------

``rst_n`` resets the core and ``hresetn`` the fabric side. Each is asserted
asynchronously and released through a two-stage synchronizer of
asynchronous-clear flops in its own domain, bypassed in ``test_mode``. Every
other flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The synchronized reset forces the links' ready and valid
outputs low as soon as the pin falls, and opens every clock gate of its
domain so that gated flops see it. What each reset alone does is given in the
interface chapter.

Clock gating and scan
---------------------

Each unit's pipeline is gated by one ICG cell through the ``clock_gate``
wrapper, enabled by the unit's activity or by reset, with ``scan_en`` as the
test enable. Behind these, the layout adds an ICG cell of its own to every
group of at least 8 flops whose input logic holds their value whenever one
net of it, or each of two, is at one level. Those nets make the gate's
enable, and the unit gate's test enable is its test enable. The input logic stays as it is, so
every flop holds the same value in every cycle, and the gate only removes
the clock edges at which the flop would reload itself.

Every flop except the reset synchronizers' is a scan flop (``SDFHx1``, whose
output is inverted). There are 16 chains on ``clk`` and two on ``hclk``,
balanced within 5% in each domain, stitched after global placement and
stitched again along the clock tree's leaves once the tree is built.

Memories
--------

========================  ======================  =====  =======================
Use                       Macro                   Count  Organisation
========================  ======================  =====  =======================
Source buffers            ``fakeram_256x128``     2      even and odd
                                                         macroblocks, eight
                                                         slots of 32 words
Line SRAMs                ``fakeram_256x64``      4      one word a macroblock
                                                         column: luma left and
                                                         right halves, Cb, Cr
Levels buffers            ``fakeram7_64x256``     2      16 levels a word, two
                                                         slots of 32 words each
Reconstruction FIFO       ``fakeregfile_128x64``  2      side by side, 128
                                                         words of 128 bits
========================  ======================  =====  =======================

The line SRAMs hold 256 macroblock columns, so pictures up to 4,096 samples
wide. The kit ships no simulation model for ``fakeram7_64x256`` and one with
wrong ports for ``fakeregfile_128x64``, so the project has its own models of
all four macros in ``sim/``.

Power
-----

The static IR drop must stay within 2% on each rail. The analysis adds the
macro powers of the specification (3 mW for each source buffer, 2 mW for
each line SRAM and levels buffer, 1.5 mW for each FIFO at 850 MHz, and
3.53, 2.36 and 1.77 mW at 1 GHz) to the internal power that the kit's memory
Liberty views give for the workload, so it counts the memories twice and
bounds the drop at the specification's figures from above. It feeds each
rail at the chip's bump array over the block (16 um pads on a 50 um pitch).
The power and the drop of each level, and the power with the
specification's figures alone, are in the integration notes.

Functional change
-----------------

One functional ECO follows the netlist freeze: a 4x4 luma block whose final
levels are a single level of magnitude one at scan position 6 or later is
zeroed and its coded-block flag cleared. Because the coded-block flag alone
decides whether reconstruction adds the residual and whether the levels link
carries the block, the change is made on the flag in cycle 19 of the loop
and adds no cycle. Both revisions are delivered.

Physical design
---------------

Spare cells
~~~~~~~~~~~

Both base layouts carry a pool of spare cells, so that the functional change
can be made after the base layers as a metal-only respin. The pool is sized
from the change itself. Its fan-in cones (the 16 coded-block flags and the
two new registers) are remapped onto a few spare types by synthesis, with
one inverter beside each register that the cones read, so that the base's
net takes a single input, and with the cone given a quarter of the period
between its registers. The pool holds three times the larger grade's count
of each type: twice for the change, and once more as a reserve for another
change of about the same size.

=========  ================  ======  =====  ====================================
Type       Cell              Needed  Pool   Threshold and reason
=========  ================  ======  =====  ====================================
inv        ``INVx1``         117     351    LVT, as every spare gate: the
                                            cones run up to 20 gates deep with
                                            wire between spares, and must meet
                                            the 1 GHz loop
nand2      ``NAND2x1``       105     315    LVT
nor2       ``NOR2x1``        78      234    LVT
aoi21      ``AOI21x1``       6       18     LVT
oai21      ``OAI21x1``       23      69     LVT
aoi22      ``AOI22x1``       1       3      LVT
oai22      ``OAI22x1``       4       12     LVT
xor2       ``XOR2x1``        0       8      LVT, reserve for an arithmetic
                                            change
xnor2      ``XNOR2x1``       0       8      LVT, as xor2
buf        ``BUFx2``         0       24     LVT, for a register read from
                                            afar and for setup mends
hold       ``HB1xp67``       0       48     RVT, the flow's own hold cell,
                                            the most delay for its size
flop       ``SDFHx1``        2       6      LVT, as the base's flops, and a
                                            scan flop in the base's chains
=========  ================  ======  =====  ====================================

The needed counts are the larger of the two grades' remaps. The 850 MHz
remap needs 117 inverters (89 of them beside the registers read), 105 NAND2,
78 NOR2, 23 OAI21, 1 AOI22 and 3 OAI22; the 1 GHz remap needs 115, 100, 71,
6 AOI21, 21, 1 and 4. The pool is 1,096 cells in 183 groups, each group on one
``TIELOx1`` cell that ties every input of its members low, with the outputs
left open.

The spares enter the design as a netlist stage after synthesis
(``scripts/spares.py``), so the synthesized netlist that the sign-off
compares with already holds them. They are placed after global placement:
a quarter of the groups on a grid over the core, three fifths on the
registers that the change reads and writes (the requantizer's group outputs
``rq_grp_lvl`` and ``rq_coded``, and the sequencer's ``cbf``, ``blk``,
``dq_grp``, ``dq_luma`` and ``lw_luma``), and the rest on the levels and
reconstruction registers. The six spare flops sit beside the coded-block
flags, clocked by the sequencer's clock gate, so that a new register of the
change needs no new clock branch. Detailed placement legalizes the spares
with the rest, and from there on they are fixed and dont_touch: no repair,
recovery or hold mend touches them. Rows alone are used, so none lands in
the keep-out or a macro halo.

Every path from the registers that the change reads keeps 105 ps of setup
slack at SS through the leakage recovery, where other paths keep 25 ps.
Release 1.2's change took up to 101 ps of slack on such paths, on the global
routes before its threshold swaps, and the recovery's timing reads up to
1.4 ps more than the sign-off's. Where a path ends the routing under
25 ps, cells on it first move to a faster flavour in place, one at a time,
as long as the path gains and no neighbouring pin loses setup under 25 ps
or hold at FF under 30 ps. A path that still ends under 25 ps keeps its
thresholds.

Release targets
---------------

Each release adds targets of its own to those above. They apply to both
revisions unless stated otherwise.

=======  ==============================  =====================================
Release  Target                          Limit
=======  ==============================  =====================================
1.1      hold-repair cells               at most 1,500 a revision
1.1      power, workload at TT           5% below release 1.0 (59.94 mW base,
                                         59.95 mW ECO)
1.1      standard-cell area              below release 1.0's 8,968.7 um2
1.1      outline, macros, pins, keep-    those of release 1.0
         out and grid
1.2      1 GHz grade                     both revisions signed off at 1 GHz
                                         in the 850 MHz outline, with SLVT
                                         at most 35% of the cells
1.2      hold at every SRAM data,        at least +10 ps at FF, all four
         address and enable pin          levels
1.2      hold-repair cells               at most 1,500 a level
1.2      ECO timing in the views         positive setup slack with margin in
                                         the flow's own extraction, which the
                                         views carry
1.2      850 MHz levels                  the release 1.1 targets
1.3      each ECO revision               a metal-only change of its base:
                                         no cell added, removed, resized or
                                         moved, only wires and vias on M1
                                         to M7
1.3      spare cells                     twice the change's need of each
                                         type, and the need again in reserve
1.3      ECO timing in the views         at least +20 ps of setup
1.3      all four levels                 the release 1.2 targets
1.4      eight-lane derivative and its   the release 1.3 targets on an outline
         ECO revision                    of their own, loop at most 22 cycles
                                         and macroblock interval at most 360
1.4      derivative's area, power and    its own outline at 54% utilization,
         grid                            with a grid rebuilt for it, and power
                                         at TT and standard-cell area reported
                                         beside the base's, in place of the
                                         release 1.0 and 1.1 figures
1.4      four-lane levels                as released in 1.3
=======  ==============================  =====================================

Hold at the SRAM pins is held above the others because the memories have
typical views only, and a chip that times the block flat has read hold 4 to
6 ps worse than the block alone on this kit.

Eight-lane derivative
---------------------

The derivative ``imr_rq8`` is the 850 MHz block with ``RQ_LANES = 8``. It is
built from the same RTL, whose top parameter takes its default from the
define ``IMR_RQ_LANES``, and its design file (``designs/imr_rq8.json``) sets
the define, because the testbench does not override parameters. Its ECO
revision ``imr_rq8_eco`` carries the functional change as a metal-only change
on its own spares. Clocks, port budgets, macro powers, routing layers and the
IR drop limit are those of the four-lane 850 MHz block. The four-lane levels
are unchanged by the derivative, and their synthesized netlists must stay the
same as release 1.3's.

Loop at eight lanes
~~~~~~~~~~~~~~~~~~~

A block's 16 coefficients are requantized in two groups of eight, so the
groups, the coded-block flag and every step after them come two cycles
earlier than with four lanes. The loop is 22 cycles and the macroblock
interval 16 x 22 + 8 = 360 cycles, the limits of the derivative.

=======  =====================================================================
Cycle    Work
=======  =====================================================================
0 - 4    candidate ``k`` predicted in cycle ``k``, SATD input in ``k + 1``
5 - 8    costs of candidates 0 to 4 compared
9        winner predicted again
10       residual and row transform
11       column transform
12       ``rq_start``; groups 0 and 1 visible in cycles 16 and 17
16 - 17  dequantization of group ``g`` in cycle ``16 + g``
17       coded-block flag visible (``rq_done``) and the level word written
18 - 19  inverse transform, rows then columns
19       source read of the next block
20       reconstruction, with the residual when the flag is set
21       rebuilt edges and reconstruction word written; the next block's
         cycle 0 follows
=======  =====================================================================

The chroma slot table keeps its issue cycles: costing and the DC terms are
issued in cycles 10 to 17 of blocks 0 to 2, and the AC chains read their
sources in cycles 16 and 20 of blocks 3 to 6. The chain steps follow with
``G = 2`` and wrap at 22 cycles. The Cr DC transform therefore moves from
cycle 23 of block 2 to cycle 1 of block 3 and its requantizer start to
cycle 2, and the forward transform of the second AC chain of each block falls
in cycle 0 of the next. The units are then used as follows, with no unit
taken twice in a cycle and the requantizer started at most every second
cycle.

====================  ===========  ==========================================
Unit                  Luma         Chroma
====================  ===========  ==========================================
source read           19           11 to 18; 16 and 20
predictor             0 to 4, 9    12 to 19; 17 and 21; 6 and 10
SATD input            1 to 5       13 to 20
forward transform     10           13 to 20; 18 and 0
requantizer start     12           20 and 2; Cr DC in 2 of block 3
dequantizer           16 and 17    3 and 4, 7 and 8
inverse transform     18           5 and 9; inverse DC in 3 and 7
reconstruction        20           7 and 11
level words           17           3 and 7
reconstruction words  21           8 and 12
====================  ===========  ==========================================

Requantizer at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every latency of the microarchitecture stays as it is, so the 22-cycle loop
has no cycle to spare and the requantizer must do eight products and eight
rate-distortion decisions in each cycle of the 1,176 ps period. On the first
eight-lane synthesis the worst path before repair ran from the sequencer's
start and the unit's kind, through the per-lane choice of coefficient and
multiplier, into the products (``u_requant.s2_product``), and missed by
185.5 ps against 156.1 ps for four lanes. The eight-lane build of the
requantizer is restructured without a register in the loop's chain, and its
four-lane text elaborates as before, so the released netlists do not change.

=============================  ================================================
Path at eight lanes            Change
=============================  ================================================
start and kind to the          Each lane forms its product from the operands
products                       that the requantizer's own group count selects,
                               and the unit's kind and the start choose among
                               finished products afterwards. Chroma DC lanes 1
                               to 3, whose coefficient and scale class differ
                               from the scan order, have a product of their
                               own. Values are thus prepared for every case and
                               the late selection picks one, as the carry-free
                               divider looks up a result for each carry and
                               selects it once the carry is known (The Design
                               and Implementation of the Algorithm and
                               Architecture of the Carry-Free Divider,
                               section 3).
shift to the rate multiplier   The bit length of the scaled level is taken from
                               the product's bit length less the shift, beside
                               the shifter instead of after it.
skip cost over eight lanes     The sum of squares is kept as two sums of four
                               lanes, which stage 4 takes off one after the
                               other, so that it is resolved once in the stage
                               that uses it (A Low Power Multiplier with
                               Modified Carry Save Array, section 2.3).
=============================  ================================================

The eight-lane outputs must be equal cycle for cycle to those of the RTL
before the restructuring (``make compare-rq8``).

Size and outline
~~~~~~~~~~~~~~~~

The first eight-lane synthesis, before the restructuring, gave 67,621 cells,
9,778 of them flip-flops, and 8,858 um\ :sup:`2` of standard cells beside the
9,292 um\ :sup:`2` of macros (the first size run gave 68,110 cells). The
restructured requantizer adds about 500 cells and 90 flip-flops. The
derivative's RTL is frozen at the first synthesis of the restructured RTL
(run 28), which gives 68,135 cells, 9,868 of them flip-flops, and
8,944 um\ :sup:`2` of standard cells, far under the limit of 136,000 cells.
The outline follows the base's rule from that count, and is measured by the
project's layout check (54% utilization of the core, within 3 points).

======================================================  ===================
Item                                                    Area (um\ :sup:`2`)
======================================================  ===================
Standard cells at synthesis                             8,944
Scan flops (0.0729 each)                                719
Clock tree, buffering and repair (15% on the above)     1,449
Macros                                                  9,292
Total                                                   20,404
Core at 54%                                             37,786
======================================================  ===================

That gives a die of 245.376 x 163.62 um (40,148 um\ :sup:`2`, held by the
goal ``die_area_um2``) and a core of 238.464 x 159.3 um
(37,987 um\ :sup:`2`), 11% more than the base's. At sign-off the base's
standard cells come to 1.21 times their synthesized area, which puts the
derivative's at about 10,800 um\ :sup:`2`.

The floorplan is computed by the base's rules from the derivative's outline,
so each macro keeps its place in the data flow and each channel its width,
and the extra width and height go to the engine between them. Positions are
lower-left corners in die coordinates.

===========================  ===========  ============================  ======
Macro                        Count        Position (um)                 Orient
===========================  ===========  ============================  ======
source buffers               2            (3.456, 38.88),               MY, R0
                                          (40.176, 38.88)
levels buffers               2            (208.656, 2.16),              R0
                                          (208.656, 49.68)
reconstruction FIFOs         2            (212.544, 127.44),            MY, R0
                                          (233.256, 127.44)
line SRAMs                   4            x = 97.632, 126.576,          MY, R0
                                          147.312, 176.256; y = 118.8
===========================  ===========  ============================  ======

The 14 x 14 um keep-out is centred 40% across from the west edge and at
mid-height, from (91.152, 74.79) to (105.152, 88.79), between the source
buffers and the line SRAMs. It holds no cells and no M1 to M4 routing.

=========  ===============  =====  ============================================
Edge       Span (um)        Layer  Pins
=========  ===============  =====  ============================================
west       38.88 - 122.88   M4     source link
north      3.456 - 56.896   M5     AHB-Lite
north      97.632 - 192.98  M5     inter edges
east       2.16 - 96.48     M4     levels link
east       96.48 - 161.46   M4     reconstruction link
south      56.896 - 208.66  M5     ``clk`` at 132.78, resets, test and scan
=========  ===============  =====  ============================================

Signals are routed on M1 to M7. The grid keeps the base's layers, widths and
via arrays. Its M8 pitch is rebuilt for the outline: the core's 159.3 um
height takes 30 pitches of 5.31 um, so the horizontal mesh ends half a pitch
from the core's edge at the top as at the bottom. Every 16 um bump pad over
the core still covers at least two straps of its rail, while the pad columns
beyond the east and west edges of the core feed nothing, as in the base. The
base's drop was 1.45% at 56.35 mW over 34,227 um\ :sup:`2` of core, set by
the register files in the north-east corner. The derivative's power density
is estimated at about a tenth more, and its register files are as far from a
VSS feed as the base's, which leaves the drop inside the 2% limit. The
sign-off's drop analysis on the derivative's layout decides it.

Spares and the change at eight lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The functional change is the base's patch (``eco/imr_eco.patch``), which
applies to the restructured RTL unchanged. With eight lanes the luma groups
are two (``dq_grp`` 0 and 1), lane ``i`` of group ``g`` holds scan position
``8g + i``, and the two registers follow the groups in cycles 16 and 17. The
flag is changed in cycle 17, so the change adds no cycle and the loop stays at
22. Its cones read eight lanes of group levels instead of four.

The derivative's pool (``flow/spare_pool_rq8.tsv``) is sized from its own
remapped change at the RTL freeze, by the base's rule: three times the need
of each type, twice for the change and once as a reserve, with the base's
XOR, XNOR, buffer and hold-buffer additions. The remap takes 220 cells of the
cones to 595 spare cells, 153 of them inverters beside the registers read, and
the pool is 1,879 cells in 314 groups.
The ECO's remap stage stops when a type of the pool holds less than three
times its need (``scripts/spare_pool.py``).

=========  ================  ======  =====
Type       Cell              Needed  Pool
=========  ================  ======  =====
inv        ``INVx1``         209     627
nand2      ``NAND2x1``       186     558
nor2       ``NOR2x1``        147     441
aoi21      ``AOI21x1``       15      45
oai21      ``OAI21x1``       28      84
aoi22      ``AOI22x1``       3       9
oai22      ``OAI22x1``       7       21
xor2       ``XOR2x1``        0       8
xnor2      ``XNOR2x1``       0       8
buf        ``BUFx2``         0       24
hold       ``HB1xp67``       0       48
flop       ``SDFHx1``        2       6
=========  ================  ======  =====

The pool is placed as in the base, denser on the registers that the change
reads and writes. The ECO revision must use spares only, keep at least
+20 ps of setup in its views, and leave ``base_layers``, ``clock_tree``,
``pins``, ``pin_order`` and ``outline`` unchanged with the grid's layers above
M7.
