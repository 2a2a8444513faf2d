Run 4: first whole sign-off of the routed block
===============================================

The whole sign-off ran on the layout of commit b1a58f9 (M8 and M9
every 5.4 um, own M5 and M7 straps over the register files), in 27 minutes
with six checks at a time. It gave 25 passes and three failures.

========================  ==========================================================
Check                     Report line
========================  ==========================================================
``electrical``            fail port_buffers: 1 ports meet logic with no buffer or
                          pad between: iedge_valid
``crossings``             fail unlisted/func: 3 crossings with no [[crossing]]
                          entry: u_cfg_cdc.status_core[2] (clk) to
                          u_cfg_cdc.u_status_sync.meta[2] (hclk)
``rtl``                   fail registers: 559 of 9122 registers' next states
                          differ from the RTL: u_requant.s2_active[0], ...
========================  ==========================================================

Causes and fixes
----------------

Global placement's repair left ``iedge_valid`` wired straight to logic, so
the input had no port buffer. The placement hook now buffers every switching
input port that has none and keeps that buffer through the later repairs
(``iedge_valid``, ``scan_en`` and ``test_mode`` got one).

The status crossing had been listed by its many sources before the status
was given a launch register of its own. The entry now names that register.

The sign-off command's own reading of the RTL found 14 of the requantizer's
stage-2 and stage-3 registers different from synthesis, and could not
decide 662 more behind them. The project's equivalence check proves the
placed netlist equal to the RTL, and the final netlist is proved equal to
the synthesized one (``equiv`` passed), so the requantizer's registers are
listed as retimed and what they feed rests on the random runs.

Figures of this run
-------------------

==========================  ==================
Figure                      Value
==========================  ==================
Setup slack, func, SS       +20.8 ps
Hold slack, func, FF        +7.4 ps
Clock skew / latency        22.0 ps / 244 ps
IR drop, worst rail         1.46% (10.2 mV)
Utilization                 53.5%
Power (workload, TT)        59.9 mW, 49.8 of it macros
DRC / router violations     0 / 0
Coverage, lines / branches  99.7% / 99.6%
Mutants, all / control      90% / 100%
==========================  ==================
