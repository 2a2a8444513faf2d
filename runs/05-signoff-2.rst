Run 5: whole sign-off, base revision signed off
===============================================

The whole sign-off ran again on the layout of commit 66eeca2, which carries
the three fixes of run 4 (port buffers, the status crossing's entry and the
requantizer's retimed registers). It took 24 minutes with six checks at a
time and ended ``SIGNOFF PASS imr: 28 passed`` (frozen, antenna, rebuilt,
levels, faults and record do not apply). ``runs/signoff.csv`` holds its
figures, and ``runs/reports/imr-signoff.txt`` the report without the passed
items.

==========================  ============  ============
Figure                      Run 4         Run 5
==========================  ============  ============
Verdict                     FAIL (3)      PASS
Setup slack, func, SS       +20.8 ps      +25.5 ps
Hold slack, func, FF        +7.4 ps       +7.0 ps
Clock skew / latency        22.0 / 244    26.7 / 241
Port skew                   13.9 ps       17.5 ps
IR drop, worst rail         1.46%         1.46%
Utilization                 53.5%         53.7%
Power (workload)            59.9 mW       59.9 mW
DRC / router violations     0 / 0         0 / 0
Lines / branches covered    99.7 / 99.6%  99.7 / 99.6%
Mutants, all / control      90 / 100%     90 / 100%
==========================  ============  ============

The project's own checks (``make checks``) passed on the same layout: all 18
chains shift a 64-bit pattern, every control output is known and idle after
reset in the final netlist and the RTL, SLVT is 9.61% of the cells, the
layout check holds the outline, keep-out, pins, macros, layers and chains to
their targets (utilization 53.7%, chains of 468 to 469 flops on ``clk`` and
892 on ``hclk``), and the throughput run's outputs equal those of the
pre-restructuring RTL in all 16,387 cycles. ``runs/reports/imr-checks.txt``
has their summary lines.

What was not checked: the IR figure rests on the macros' powers of the
specification, the SRAM timing on typical-only views with a 10% derate (so
both are estimates), and the rule deck ran on 77 of the die's 384 windows.
Three modules are kept out of the mutant draw because of a fault of the
mutant flow (see ``signoff/imr.toml``).

The project's clock report (``make clock-report``, ``runs/reports/imr-clocks.txt``)
on the same layout gives the insertion delay at each register clock pin:

======  =====  =====  ==========  ==========  ==========  ======  ===================
Corner  Clock  Sinks  Min (ps)    Mean (ps)   Max (ps)    Spread  Macros off the mean
======  =====  =====  ==========  ==========  ==========  ======  ===================
SS      clk    7498   231.3       242.0       258.0       26.7    44.8 ps (10 macros)
SS      hclk   1786   192.2       194.2       201.3       9.1     none
FF      clk    7498   130.9       138.7       154.2       23.3    34.2 ps (10 macros)
FF      hclk   1786   110.9       112.8       119.2       8.4     none
======  =====  =====  ==========  ==========  ==========  ======  ===================
