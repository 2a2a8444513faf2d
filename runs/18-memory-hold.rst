Run 18: hold at the SRAM pins, the ECO's floor, and hold cells at 1 GHz
========================================================================

Three changes to the layout flow, each judged on both grades with the
sign-off's slack and electrical checks (``--only slack,electrical``) and
with ``scripts/memory_hold.py``, which reads the sign-off's hold at every
SRAM data, address and enable pin (1,260 pins; the write masks of the FIFOs
are tied). Commits 1f22398 to d628c4c.

Hold at the SRAM pins
---------------------

Release 1.1 mended hold after routing to 9 ps at every endpoint, the
largest spread then measured between the flow's extraction and the
sign-off's. The SRAM pins ended lowest, because the memories' views are
typical only and their hold checks are large.

::

    release 1.1, base   memory_hold: FAIL, 15 of 1260 SRAM input pins under 10 ps of hold at FF, worst 5.9 ps
    release 1.1, ECO    memory_hold: FAIL, 5 of 1260 SRAM input pins under 10 ps of hold at FF, worst 6.4 ps
    run 17, 1 GHz       memory_hold: FAIL, 45 of 1260 SRAM input pins under 10 ps of hold at FF, worst 4.3 ps

Measured endpoint by endpoint on the release 1.1 layouts
(``scripts/hold_spread.py``), the sign-off read hold at an SRAM pin up to
9.1 ps below the flow's extraction (median 3.2 ps, 95% 5.2 ps), and up to
6.6 ps below it at pins within 20 ps. The mend now repairs the SRAM pins to
18 ps in the flow's extraction: 10 ps for the sign-off, which leaves the
4 to 6 ps that a chip's flat timing has read worse on this kit, the 6.6 ps
of spread, and about a ps for the new cells' own wires. The repair keeps its
single pass, with the hold uncertainty of each SRAM clock pin raised for
that pass alone, so that placement, the setup floor and the rerouting stay
as they were. A second slew repair follows, since one hold buffer at 1 GHz
landed on a long wire. Hold cells may no longer take a path below 25 ps of
setup, the leakage recovery's floor, where 20 ps had let the recovery start
under it.

Hold cells at 1 GHz
-------------------

With the SRAM margin alone, the 1 GHz base carried 1,587 hold-repair cells,
and 954 of them were plain ``BUFx2`` and ``BUFx4`` buffers. They come from
the setup repair on the global routes: at 850 MHz that repair is taken
back, as it ends no better than it began, but at 1 GHz it is kept (from
-3.5 to +12.4 ps), and with it the 948 buffers with which it padded hold
while the hold buffers were barred. The stage after the clock tree already
takes such cells out. The global-route stage now does the same, and the
hold repair that follows does that work with the hold buffers, at the
endpoints that miss. The hold cells at 1 GHz fell to 1,122, and global
route read +16.0 ps of setup instead of +12.4 ps.

The ECO's floor
---------------

The ECO stage swapped cells until every path had 5 ps in the flow's
extraction, which the hand-off views carry, so the ECO's views read 5.9 ps
where the sign-off read 19.5 ps. It now aims at 25 ps, the base's recovery
floor. Each step tries the eight slowest cells of the worst path, keeps the
swap that most reduces the shortfall under 25 ps over all ends near it,
refuses one that takes hold through the cell under the SRAM margin, and
stops at the ECO's limit of 300 cells added or resized. The ECO's own hold
cells of its setup repair fell, since the base now carries the SRAM margin.

Results
-------

===================  ============  =========  =========  ==========  =============
Level                Hold cells    SRAM pins  Setup, SS  Hold, FF    ECO cells
===================  ============  =========  =========  ==========  =============
imr, release 1.1     1,330         5.9        +28.7      +5.9        -
imr                  1,446         13.4       +27.3      +7.2        -
imr_eco, 1.1         1,394         6.4        +19.5      +6.4        237 + 32
imr_eco              1,473         14.1       +28.7      +7.3        200 + 87
imr_1ghz, run 17     1,296         4.3        +22.3      +4.3        -
imr_1ghz             1,122         14.1       +28.6      +7.9        -
imr_1ghz_eco         1,133         14.0       +28.7      +6.7        169 + 126
===================  ============  =========  =========  ==========  =============

Slacks are in ps, from the sign-off's slack check on each layout. Hold cells
are counted by name on the final netlist (the count that
``scripts/hold_power.py`` gives on the release 1.1 netlists). ECO cells are
added plus swapped, against a limit of 300. The ECO stages' own timing ended
at 25.1 ps (850 MHz) and 25.0 ps (1 GHz), with 13 and 5 cells of the limit
left. SLVT is 7.05% of the cells at 850 MHz and 13.41% at 1 GHz.

The 850 MHz base's layout moved: setup is 1.4 ps lower than in release 1.1
and hold 1.3 ps higher, from the new hold cells at the SRAM pins (1,446
against 1,330), whose wires cost some setup where they lie on paths into the
memories.

What was not checked here
-------------------------

Only the slack and electrical checks ran on these layouts. The whole
sign-off of the four levels is run 19. Two layouts built from the same
inputs at the same thread count differed once, in the hold repair on the
global routes (1,251 against 1,250 hold buffers), while another flow ran on
the machine. A release run rebuilds every level, so its figures may differ
from these within the record's tolerance.
