Run 14: record of release 1.1
=============================

``make signoff SIGNOFF_OPTIONS=--record`` ran in the working tree at commit
2e0dc61, which holds the flow of run 13, and renewed ``runs/signoff.csv``.
The base revision passed every check but ``faults``, which stopped with no
space left on the disk for its copies of the project. The build folder then
held 14 GB of earlier runs; after they were cleared, ``--only faults`` passed
13 of 13 on the same layout, and ``make checks`` and the ECO revision's
sign-off (``make eco-signoff SIGNOFF_OPTIONS=--record``) ran on their own.

::

    SIGNOFF FAIL imr (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record
    PASS  faults       13 of 13 items passed, 125 s
    SIGNOFF PASS imr_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures that moved
------------------

The record moves every layout figure, since the layout flow changed, and
none of the function or outline: synthesis, the bench and the outline are
those of release 1.0.

=====================  ===========  ===========  ====================================
Figure, base           Run 11       Run 14       Why
=====================  ===========  ===========  ====================================
Power, mW              59.936       56.286       clock gates of the layout, smaller
                                                 tree buffers, fewer hold cells
Cell area, um2         8,968.7      8,758        4,400 hold cells became 1,330 hold
                                                 buffers, 211 gates added
Setup slack, ps        +25.5        +28.7        setup repaired with 8 ps in hand,
                                                 recovery floor 25 ps
Hold slack, ps         +7.0         +5.9         hold repaired at endpoints that
                                                 miss, mended at 9 ps
Wire length, um        431,894      424,523      fewer cells, shorter scan links
Timed endpoints        40,136       40,558       the layout's clock gates
Excepted endpoints     11,444       11,940       the same
=====================  ===========  ===========  ====================================

=====================  ===========  ===========  ====================================
Figure, ECO            Run 11       Run 14       Why
=====================  ===========  ===========  ====================================
Power, mW              59.952       56.302       as the base
Cell area, um2         8,980.5      8,773.6      as the base
Setup slack, ps        +23.8        +19.5        the change loads paths that the
                                                 recovery left at 25 ps; swaps mend
                                                 them to 5 ps in the flow's timing
Hold slack, ps         +6.7         +6.4         as the base
ECO cells changed      173          269          237 added (64 of them hold
                                                 buffers), 32 swapped
Wire length, um        433,425      426,477      as the base
=====================  ===========  ===========  ====================================

The own checks passed: every chain shifts 64 bits, the reset check holds on
the netlist and the RTL, SLVT is 7.13% of the cells, the layout check passes,
and the throughput run is equal to the reference RTL over 16,387 cycles.

The mutant flow without the three modules kept out was tried again with the
sign-off command of this run (1.6d), on the same RTL. It still fails before
any mutant, as in run 8::

    ERROR mutants      0 of 1 items passed, 63 s
            error run: with no mutant on, run test=workload of imr_tb does not pass on the RTL as Yosys reads it: BENCH FAIL at 156.820 ns, cycle 132, command 1: reconstruction beat 2 (block 2 of its macroblock) is 0 949d5cd9a33e9b5d2ed30c98ea6e79af, expected 0 909e63e0ab3c9b5d3ad60593e77477b2

so the three ``tool:`` entries stay.
