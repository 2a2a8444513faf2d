Run 9: surviving mutants and planted faults
===========================================

Run 5 passed the mutant bars with three survivors, all of them in the
configuration fetch. Each got a test of its own, and the fetch got a bound.

====  ========================================  ==================================
No.   Mutant (run 5)                            Effect
====  ========================================  ==================================
4     ``src_ingest.sv:379``, ``header_taken &&  the fetch of the open entry is
      keep_header`` stuck at 1 in the logic of  marked stale, its answer thrown
      ``fetch_stale``                           away and fetched again after the
                                                macroblock is complete
9     ``cfg_cdc.sv:73``, ``core_state[0]``      the core side of the handshake
      stuck at 0 in ``if (fetch_req &&          returns from idle to its 16-cycle
      !ack_core)``                              settling wait whenever no fetch is
                                                pending
26    ``src_ingest.sv:388``, ``hold_entry ==    a held answer is dropped when a
      tail`` inverted in the logic of           header is taken into the other
      ``hold_valid``                            buffer
====  ========================================  ==================================

Mutants 4 and 9 only make the fetch later, and the interface chapter gave its
latency only as "about 20 cycles". The chapter now bounds each step, and the
registers are read at most 2 ``clk`` + 5 ``hclk`` cycles after the header is
written. The ``ahb`` run checks that bound at the ports: in a segment of 20
macroblocks, each ``QP_OFFSET`` write lands just after the read bound of the
next header's fetch, which must not see it. With the request delayed by four
more ``hclk`` cycles in a copy of the RTL, the run fails:

::

    BENCH FAIL at 21913.996 ns, cycle 18633, command 345: levels beat 2768 has
    qp_y 36 and qp_c 29, expected 36 and 37: the fetch saw a QP_OFFSET written
    after its read bound

The condition of mutant 26 as written (a header taken into the entry whose
answer is held) cannot occur: the held answer and the header go to the same
source buffer, the answer's write has priority over the link's, and an engine
read blocks both. The inverted form drops an answer when a header is taken
into the other buffer while the answer waits behind engine reads. A new
segment at the start of the ``fabric_reset`` run queues five fetches behind a
fabric reset to make that happen. It depends on the phase of the two clocks,
so it must be checked again if anything is added ahead of it in that run.

Each mutant was applied by hand to a copy of the RTL and the twelve runs were
made. The clean RTL passes all twelve, and the ECO revision's RTL passes them
with ``+eco``.

====  =======================  ===============================
No.   Old bench (12 runs)      New bench
====  =======================  ===============================
4     all pass                 ``ahb`` fails, command 346
9     all pass                 ``ahb`` fails, command 345
26    all pass                 ``fabric_reset`` hangs (watchdog)
====  =======================  ===============================

A new survivor
--------------

The function checks were then run on commit 5383955 (``--only lock, design,
bench, coverage, mutants``). The draw had changed with the requantizer's
rewrite, and one mutant of the control draw survived:

::

    PASS  mutants      5 of 5 items passed, 230 s
            note: survivor 111 (control): rtl/ahb_regs.sv:130: u_ahb_regs.write_now
            inverted in 'write_now && data_word == {PAGE_MODE, 6'(qp)}', in the
            logic of u_ahb_regs.lambda_mode_tbl

Under the register clock gate, the inverted enable means that the entry never
takes a write. The ``ahb`` run wrote only entries 0, 1, 2, 17 and 51 of the
tables. It now writes a value of its own into each of the 104 entries, reads
them back and restores them. With the mutant applied by hand to entry 37, the
run fails at the read-back (``register 194 read 00000109, expected
0000804a``).

==============================  ==============  ==================
Figure                          Run 5           Commit 5383955
==============================  ==============  ==================
Mutants caught, all             27 of 30        30 of 30
Mutants caught, control         20 of 20        19 of 20
Lines / branches covered        99.7 / 99.6%    99.7 / 99.6%
==============================  ==============  ==================

Planted faults
--------------

The thirteen planted faults of ``signoff/imr.faults.toml`` were run by the
sign-off's faults check (``--only design, bench, faults``) on the bench of
commit 4644d7c: ``PASS faults 13 of 13 items passed``. One of them, the lost
synchronous reset of the edge store, had passed every run before. With it,
the rest of an inter-edge burst cut by a core reset sets the sticky
``iedge_err``, but ``STATUS`` was read only at the end of the run, after later
core resets had cleared it. The ``core_reset`` run now reads ``STATUS`` right
after that burst.
