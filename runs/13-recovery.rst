Run 13: hold cells and power recovered on the release outline
=============================================================

The measurement of release 1.0 (run 12) pointed at four causes: SRAM clocks
late against the registers that write them, scan neighbours on different
leaves, a repair that pads endpoints which already meet its margin with
BUFx2 chains, and clock power in registers that reload their own value. Each
fix below was judged on the flow's own reports after global routing and
extraction, and the candidates on the sign-off's slack and power checks
alone (``--only``, each with its own folder). The RTL did not change, and
synthesis gives the release 1.0 netlist byte for byte.

Fixes
-----

Hold cells.
  Hold is repaired once, on the global routes, with the kit's hold buffers
  HB1xp67 to HB4xp67 allowed for that repair alone. The platform's list bars
  every ``*xp*`` cell "to ease congestion": the pattern is aimed at the
  fractional-drive logic cells (INVxp33, NAND2xp5 and the like), whose narrow
  footprints crowd pins, and it catches the hold buffers by their drive name.
  An HB4xp67 gives 42 ps at FF for the area of a BUFx4, twice what a BUFx2
  gives. The repair is told to pad only the endpoints that miss the margin.
  The repair after the tree now repairs setup alone.

SRAM clocks.
  Each SRAM's clock buffer is fed from higher up the tree while that brings
  its clock nearer to the mean arrival of the registers that write it, never
  more than 10 ps ahead of them or of the clock's mean register arrival, from
  which the input ports are timed. After the tree the SRAMs now sit within
  about 20 ps of their registers (they were 40 to 70 ps late).

Scan.
  The chains are stitched again right after the tree, leaf by leaf, with the
  same ports, domains and lengths (468 and 469 on ``clk``, 892 on ``hclk``).
  Links within one leaf went from 6,353 to 8,827 of 9,262, and the longest
  link from 131.6 to 44.3 um. Hold cells on shift paths fell from 183 to 24
  in a pair of runs with and without the restitch.

Margin.
  The spread between the hold slack on the global routes and on the
  sign-off's extraction was measured endpoint by endpoint on run J of the
  table below (``scripts/hold_spread.py``): median 0.2 ps, 95% 3.8 ps at SI
  pins, 6.7 ps at D pins and 10.6 ps at SRAM pins. The repair margin at
  global route stays at 5 ps, above most of it, because a new stage after routing then mends hold
  on the extracted wires where an endpoint misses 9 ps, the largest spread
  measured between the flow's extraction and the sign-off's (8.7 ps at an
  SRAM data pin, run O; median 1.2 ps), and first lets ``repair_design``
  mend the slew of hold buffers that ended up on longer wires than the
  repair foresaw. Hold cells may not take a path below 20 ps of setup.

Leakage.
  A stage after the hold mend moves cells with over 30 ps of setup slack at
  SS toward RVT, in place, and takes back any swap that leaves a path under
  20 ps, a hold endpoint worse or a new electrical violation.

Clock power.
  The tree is built from BUFx4 to BUFx12 in place of BUFx12 alone. Behind
  the units' gates, the layout adds a gate of its own to every group of at
  least 12 flops that hold their value whenever one net of their input logic
  is at one level. The gate's enable is that net, its test enable the unit
  gate's, and the input logic stays as it is, so each flop holds the same
  value in every cycle and only loses the clock edges at which it would
  have reloaded itself. Each such enable is proved from the cells'
  functions over the cone before the gate goes in, and the equivalence
  checker proves the placed netlist equal to the RTL.

Runs
----

Each row is a build of the whole flow on the scripts of its time. Hold
cells are those of the final layout; slacks are the flow's own final report
unless marked (s), the sign-off's slack check on that layout.

===  ================================================  ==========  =========  =========  ========
Run  Change                                            Hold cells  Setup ps   Hold ps    Power mW
===  ================================================  ==========  =========  =========  ========
1.0  release 1.0 (run 11)                              4,400       +25.5 (s)  +7.0 (s)   59.936
A    hold on the global routes with hold buffers       3,142       +15.5      +4.5       -
B    SRAM clocks balanced on their leaf                2,408       +12.9      +7.9       -
C    SRAM clocks balanced on their writers             2,687       +13.0      +8.1       -
G    hold cells taken out again where not needed       3,377       -1.9       +8.9       -
I    endpoints that meet the margin not padded         1,456       +17.6      +1.1       59.848
J    tree of BUFx4 to BUFx12                           1,526       +25.8      -2.6       59.632
K    hold mended after routing, 6 ps                   1,632       +25.8      +6.2       -
M    scan restitched on the tree                       983         +20.3      +6.4       -
O    leakage recovery                                  983         +23.9 (s)  -1.5 (s)   59.494
P    clock gates, one net, groups of 12                1,140       +16.8      +6.4       -
S    mend at 9 ps, hold cells keep 20 ps of setup      1,187       +18.6 (s)  +5.3 (s)   56.997
T    recovery floor 25 ps, floorplan built again       1,508       +12.0      +9.2       -
U    SRAM feed never ahead of the port reference       1,589       +22.7      +9.2       -
V    hold cells of the setup repair taken out          1,480       +28.6 (s)  +5.6 (s)   57.021
W    clock gates for two nets and groups of 8,         1,330       +22.7      +9.1       -
     hold margin 2 ps on the global routes
===  ================================================  ==========  =========  =========  ========

Run G took out 1,219 cells that seemed idle, and the repair that followed
put 1,808 back, so it was dropped. Run L (the repair after the tree without
its finishing steps) lost 10 ps of setup and was dropped too.

Run S passed every check of a whole sign-off but the record, with setup
+18.6 ps at SS, under the 20 ps that the leakage recovery must leave. Its
own timing had read 20.0 ps, and the sign-off's slack check run alone on the
same layout +22.7 ps, with the same power and hold figures, so only a whole
sign-off run is taken as the reading. The floor of the recovery went to 25 ps. Run T
then built the floorplan again from the same inputs and came out with a
different placement: the clock-gate script broke ties between groups of
equal size by the nets' handles, which are addresses. It now breaks them by
net name, and two builds of the floorplan of run W are equal byte for byte.

In run T the worst paths were writes from the edge ports into the line
memories, each through a chain of five BUFx2 and BUFx4 that the setup repair
after the tree had put in for hold (240 ps). That repair pads hold on its
own, on placement estimates and without the hold buffers, even when it is
asked for setup alone. Its hold cells now come out again at once (279 in run
W), and the SRAM feed no longer climbs ahead of the clock's mean register
arrival, from which the input ports are timed.
