Run 7: RTL check without the requantizer's retimed entry
========================================================

Runs 4 to 6 passed the sign-off's RTL check only with every requantizer
register listed under ``[[retimed]]``, although nothing in the flow retimes.
The check was run alone on the base without that entry (``--only rtl``),
against the final netlist of commit 66eeca2.

::

    FAIL  rtl          4 of 6 items passed, 376 s
            fail registers: 559 of 9122 registers' next states differ from the RTL:
              u_requant.s2_active[0], u_requant.s2_active[3], u_requant.s2_negative[0],
              u_requant.s2_negative[1], u_requant.s2_negative[2] and 554 more
            note: 313 registers of the RTL have no partner: u_requant.s2_product[91], ...
            note: 281 registers of the final netlist have no partner:
              u_requant.s4_context_out[0][0], u_requant.s4_context_out[0][1], ...

The check wrote no counterexample (its SAT pass ended with ``# DONE``), so the
cause was read from the register names. Synthesis names the registers of an
unpacked array by element and bit (``u_requant.s2_product[3][22]``), while the
check's RTL reader gave the same array as one flat vector
(``u_requant.s2_product[91]``). Every array with this mismatch is a pipeline
register of the requantizer loaded by a whole-array assignment, such as
``s2_product <= s1_product``. For the one-bit arrays the names still paired,
but with the elements in the opposite order, so ``s2_active[0]`` of one side
met ``s2_active[3]`` of the other and the next states differed. No register
outside the requantizer differed or went without a partner.

This is a construct that two readers of the same RTL take differently, not a
retiming. The 20 whole-array assignments of stages 2 to 4 were rewritten as
element-by-element loops (commit ed4af57), and the ``[[retimed]]`` entries were
removed from both configurations.

==============================  =================  ==================
Figure                          Before (66eeca2)   After (ed4af57)
==============================  =================  ==================
RTL check, without the entry    FAIL, 4 of 6       PASS, 7 of 7
Registers that differ           559                0
Registers without a partner     313 / 281          0 / 0
Synthesized netlist             reference          byte for byte equal
Routed DEF, base                reference          byte for byte equal
==============================  =================  ==================

After the change 902 of 29,553 compare points rest on 20,000 random cycles
rather than a proof (``hrdata[0]`` and others), as the check reports for
points it cannot decide. Synthesis gives the same netlist from the rewritten
RTL, so the layouts of both revisions are unchanged, and the requantizer's
unit bench passes.
