Run 8: mutant flow on the sequencer, mode mapper and edge store
===============================================================

The sign-off's mutant check keeps ``mode_mapper``, ``edge_store`` and
``mb_ctrl`` out of its draw. The check was run alone (``--only mutants``) on
commit 66eeca2 with each of the three in turn left in the draw and the other
two kept. Each run stopped at the copy without a mutant:

::

    ERROR mutants      2 of 3 items passed, 71 s
            error run: with no mutant on, run test=workload of imr_tb does not pass on
            the RTL as Yosys reads it: BENCH FAIL at 156.820 ns, cycle 132, command 1:
            reconstruction beat 2 (block 2 of its macroblock) is
            0 949d5cd9a33e9b5d2ed30c98ea6e79af, expected 0 909e63e0ab3c9b5d3ad60593e77477b2

==============  ==============================================================
Left in draw    First failure of test=workload on the copy without a mutant
==============  ==============================================================
mode_mapper     cycle 132, reconstruction beat 2 is 0 949d5cd9...,
                expected 0 909e63e0...
edge_store      cycle 132, reconstruction beat 2 is 0 949e5bda...,
                expected 0 909e63e0...
mb_ctrl         cycle 446, levels beat 0 is 1 0 0000000000000002,
                expected 1 0 4222620225226722
==============  ==============================================================

Every run of the bench failed in the same way, while the same bench passes
on the RTL as written.

Cause
-----

The mutant flow reads the RTL into Yosys and writes it back as Verilog for
the bench's simulator, Verilator 5.046. Each write to a variable part-select
comes back as a mask and a part-select read of the data at a negative base.
For ``cand_mode[4*slot +: 4] = list_mode[i]`` in ``mode_mapper`` (line 118),
cut down to ``cand[4*slot +: 4] = mode``, the written-back Verilog is:

::

    assign _0_ = - { slot, 2'h0 };
    assign _1_ = $signed(_0_) < 0 ? 4'hf << - _0_ : 4'hf >> _0_;
    assign _2_ = - { slot, 2'h0 };
    wire [3:0] _9_ = mode;
    assign _3_ = _9_[$signed(_2_) +: 20];
    assign cand = _3_ & _1_;

This is legal and means what the RTL means: the read places ``mode`` at bit
``4*slot`` with unknown bits around it, and the mask keeps only that field.
Yosys's own evaluation of its netlist agrees with the RTL. Verilator warns
(``SELRANGE``, "Extracting 20 bits from only 4 bit number") and evaluates the
read as if the base were 0, so every field after the first is written as
zero. The same construct appears at ``edge_store`` lines 240, 241 and 297
and ``mb_ctrl`` line 753, and these are the only lines that Verilator flags
in the three bench builds.

==========================  ==============  ================  ==========
Module, RTL against the     Verilator       Icarus Verilog    Project's
written-back copy                                             simulator
==========================  ==============  ================  ==========
``mode_mapper``, every      229,376 of      0                 0
input (262,144)             262,144 differ
five-line reproduction      60 of 128       0                 0
(``cand[4*slot +: 4]``)
``edge_store``, 5,000       6,189 samples   0                 not run
random cycles               differ
``mb_ctrl``, 20,000         20,134 samples  0                 not run
random cycles               differ
==========================  ==============  ================  ==========

With only the negative-base reads rewritten as shifts, Verilator gave no
difference on any of the three modules. The whole mutant bench was not rerun
with that rewrite.

What stands in
--------------

The fault lies in the sign-off command's mutant flow, so the three modules
stay under ``[[mutants.keep]]`` with reasons that start with 'tool:' and
state what was seen. The design was not changed to suit the flow. In their
place, thirteen deliberate faults in the three modules are planted by the
sign-off's faults check (``signoff/imr.faults.toml``, six in ``mb_ctrl``,
three in ``mode_mapper`` and four in ``edge_store``), each of which must fail
the testbench, and binds in the unit benches check every variable index and
part-select of the three modules on every clock edge in all top-level runs
(``make units``). Each of the 44 index checks was seen to fire on a copy of
the RTL with the indexed vector shortened.
