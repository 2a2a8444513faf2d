Run 12: hold cells and power of release 1.0
===========================================

``scripts/hold_power.py`` read the routed base and ECO layouts of release 1.0
(run 11, commit e85d2ad) with their sign-off runs. Each hold-repair cell is
classed by the worst hold path through its output at FF, timed with the
sign-off's FF parasitics and the functional constraints (the session's worst
hold slack, 6.97 ps base and 6.66 ps ECO, equals the sign-off's). A cell found
in the layout written after the clock tree was inserted by the repair that
follows the tree, and the others by the repair at global route. Power is the
sign-off's on the workload at TT, split by the cells of the netlist.

Hold-repair cells
-----------------

Both revisions carry the same 4,400 cells (361.3 um2, 4.0% of the standard
cells). The ECO stage added none.

====================  =====  ========  ==========  ============  ===============
Path class            Cells  um2       After tree  Global route  Median slack ps
====================  =====  ========  ==========  ============  ===============
Scan neighbour        711    57.2      400         311           24.9
Input port            1,283  105.1     863         420           51.2
Memory pin            2,392  197.9     2,059       333           43.8
Register to register  14     1.1       7           7             28.5
Clock crossing        0      0         0           0             -
Total                 4,400  361.3     3,329       1,071         42.5
====================  =====  ========  ==========  ============  ===============

2,997 are BUFx2 and 1,386 BUFx4 of RVT. The kit's hold buffers (HB1xp67 to
HB4xp67) never occur, because the flow's cell list bars every ``*xp*`` cell.
Half of the cells sit on paths with over 40 ps of hold slack, four times the
10 ps margin of the repair, so the repair padded far more than its margin.

Power
-----

===================  ======  ========  ======
Group                Cells   mW        Share
===================  ======  ========  ======
Clock tree           417     2.403     4.0%
Registers            9,284   4.367     7.3%
Combinational logic  49,095  3.270     5.5%
Hold-repair cells    4,400   0.122     0.2%
Memories, Liberty    10      28.774    48.0%
Memories, fixed      10      21.000    35.0%
Total                        59.936
===================  ======  ========  ======

The fixed part is the specification's macro power, which the sign-off adds
to what Liberty gives. Leakage is 1.360 mW, of which the standard cells take
0.071 mW (SLVT 78% of it, from 9.6% of the cells). The standard cells take
10.16 mW in all, so the 5% asked of the whole block (3.0 mW) is 30% of theirs.

Clock gating
------------

Each unit has one gate, instantiated in the RTL. Two are open almost all the
time, and behind them sit the largest clock loads of the block.

==============  =====  =========  ============  =======
Gate of         Flops  ENA duty   Registers mW  Tree mW
==============  =====  =========  ============  =======
u_mb_ctrl       1,013  0.95       1.029         0.529
u_edge_store    1,036  0.95       0.960         0.489
u_requant       1,741  0.41       0.897         0.332
u_src_ingest    564    0.63       0.366         0.213
u_satd          503    0.35       0.255         0.081
nine others     4,155  0 to 0.32  0.596         0.234
no gate (clk)   231    1          0.236         0.498
no gate (hclk)  61     1          0.030         0.054
==============  =====  =========  ============  =======

6,791 of the 9,280 flops have their own enable in the RTL, folded by
synthesis into the logic ahead of their D pin, and no gate of their own.

Threshold voltages
------------------

=======  ======  =====  ==========
Flavour  Cells   Share  Leakage mW
=======  ======  =====  ==========
RVT      46,474  73.5%  0.0058
LVT      10,649  16.9%  0.0096
SLVT     6,073   9.6%   0.0558
=======  ======  =====  ==========

Causes
------

- Memory pins take over half of the hold cells. The SRAMs' inputs need 50 ps
  of hold, and each SRAM's clock came from its own buffer fed beside a leaf of
  the tree, so it arrived 40 to 70 ps after the registers that write it (at
  FF after the tree, 175 ps at an ``u_lvl_out`` SRAM against 130 ps at the
  flop that writes it). Most input-port cells are on ports that feed the
  same SRAMs.
- Scan neighbours were stitched after global placement, before the tree
  chose the leaves, so a link often joins flops of different leaves.
- The repair pads endpoints that already meet its margin, and with BUFx2 as
  its only small buffer it needs two or three cells for what one hold buffer
  gives (HB4xp67 gives 42 ps at FF for the area of a BUFx4, twice a BUFx2).
- Leakage is too small to move the total. Power follows the clock: registers
  and tree behind the two gates that are always open, and the registers with
  enables of their own that no gate serves.
