Run 27: the spare pool's reserve on a second change
===================================================

The specification keeps a reserve in the spare pool for one more change of
about the size of the ECO. ``make eco-reserve`` tries it. It takes the
routed ECO revision as the base of a second change, maps the same remapped
cones once more onto the spares that the ECO left free, proves the result
equal to the ECO's synthesis (the fresh cones take over the flags' D pins,
and the first change's cones are left without loads) and rewires it on a
copy of the routed ECO revision as the ECO stage does. Being the same cones
on the same registers, it is the hardest case for distance, because the
inverters beside the tapped registers and the nearest spares of each type
are already in use. Its timing is the flow's, on its own extraction; no
sign-off was run on it. The runs below were made in the working build
folder, on the layouts of run 26, at the commits named.

First trial
-----------

The trial found three faults of the mapping and the stage. The first two
were fixed before the run of commit 871b347 in the table below:

* The relays that ``scripts/eco_spares.py`` gives a register read from
  afar were named ``tap_N``, as are the remap's own inverters beside the
  registers. In the second change they took over the taps' nets, and the
  netlist proof failed on 18 next states (all 16 flags and the two new
  registers). They are now ``relay_N`` (2f62550).
* The ECO stage counted a spare that an earlier change had wired in as
  left, and could have taken such a hold buffer again. It now takes a spare
  as free only while its logic inputs are on tie nets (871b347).
* At 1 GHz the changed ends missed setup, in the flow's timing:

::

  max_delay/setup group clk
  u_mb_ctrl.cbf[8]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1188.1 1427.1 -239.0 (VIOLATED)
  tns max -1824.5

The worst path ran from ``u_requant.rq_grp_lvl[22]`` through a relay pair
(126.6 and 93.0 ps) to the register's tap inverter (117.9 ps) and twelve
cone gates. The nearest free inverter to the register lay 25 to 62 um away,
while the tap itself sat 11 to 25 um away, so the relay made a detour of
about 150 um in front of a single reader. The rest came from cone cells
spread further than in the first change (7,258 um of cone wire against
2,563 um).

Fix
---

Commit ef76f29 gives a register whose only far reader is one inverter no
relay. Once the nets of a path add up to over 200 um of wire, it then moves
or swaps the cells of the longest path while that path shortens, and keeps
each register net within its length (or 10 um) because it also loads the
base's own paths. The first changes' longest paths are 151 um (850 MHz) and
167 um (1 GHz) and they drive no relay, so their netlists come out the same
byte for byte, and the ECO layouts rebuilt at ef76f29 equal those of
run 26.

=========================  ============  ============  ============  ============
Figure                     850 MHz,      850 MHz,      1 GHz,        1 GHz,
                           871b347       ef76f29       871b347       ef76f29
=========================  ============  ============  ============  ============
Spares used                382           329           392           331
Relays                     32            0             34            0
Cone wire                  6,749 um      7,374 um      7,258 um      8,071 um
Longest path's wire        -             256 um        -             270 um
Changed ends, setup        +146.5 ps     +312.1 ps     -239.0 ps     +107.1 ps
Changed ends, hold         +42.3 ps      +43.3 ps      +51.6 ps      +53.9 ps
Setup, whole block         +18.4 ps      +17.8 ps      -239.0 ps     +16.1 ps
Hold, whole block          +8.2 ps       +8.1 ps       +9.1 ps       +9.1 ps
Nets rerouted              612           547           618           551
=========================  ============  ============  ============  ============

The cone wire of 871b347 leaves out the relays. Both runs at ef76f29
proved 10,959 points (``netlist_equiv: 10959 points, 10959 proved, 0
differ, 0 undecided``), added, removed, resized and moved no cell, needed no
spare hold buffer and left no router violation. The whole block's worst
setup path in the second change is the base path from
``u_requant.rq_levels[55]`` to ``u_inv_xform.idc_out[59]``, 17.8 and
16.1 ps, against 22.3 and 19.1 ps after the first change. The cones do not
touch it, and its own wires are unchanged; its net ``_013497_`` reads 7.4 fF
against 6.6 fF, which points to coupling from rerouted neighbours.

Spares left after both changes:

==========  ==========  ==========
Type        850 MHz     1 GHz
==========  ==========  ==========
INV         133         123
NAND2       99          101
NOR2        76          76
AOI21       8           12
OAI21       20          26
AOI22       9           3
OAI22       6           6
BUF         24          24
HB1         48          48
XOR2/XNOR2  8 / 8       8 / 8
Flops       2           2
==========  ==========  ==========

Not checked
-----------

The second changes were not signed off and no views were made of them, so
their timing is the flow's alone. After them, five types at 850 MHz (NAND2,
NOR2, AOI21, OAI21, OAI22) and four at 1 GHz (INV, NOR2, AOI22, OAI22) hold
exactly the need of one more change of this size, so a third change would
fit only if it were no larger. A change that reads other
registers than the ECO's, or several far readers of one register, would
still take a relay, and the relay's second inverter is placed at the
readers' mean, not on the way; this trial does not exercise it.
