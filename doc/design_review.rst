Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
case that fails under the plan as first written. A second review of the plan
added cases S1 to S4. Test names are runs of the top-level testbench
(``+test=NAME``), and runs are the layout and sign-off runs recorded in
``runs/``.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The lambda fetched at a macroblock's start belongs to the next macroblock, so a QP change gives wrong levels, and the first macroblock after reset runs on an unloaded register
     - serious
     - Each header written into a source buffer starts the fetch for its own QP, and a macroblock starts only when its answer is held
     - ``widths`` (QP changes every macroblock, starved input), ``core_reset`` and ``fabric_reset`` (first macroblock after each reset)
   * - R2
     - Status crosses only inside the per-macroblock handshake, so busy and the count stay stale when the engine is idle
     - moderate
     - Busy and the sticky errors cross as levels through two-flop synchronizers, the count as a Gray code
     - ``ahb`` (reads after the last macroblock and after an error raised while idle)
   * - R3
     - The header needs 130 bits or more with the position
     - moderate
     - The position is not sent; ingest counts it from the picture start and the width
     - the header bit map of the Interface chapter, ``widths``
   * - R4
     - A unit stalled by back-pressure has its clock gate closed, so its synchronous reset never acts
     - serious
     - The synchronized reset opens every clock gate of its domain
     - ``core_reset`` (reset with ``lvl_ready`` and ``rec_ready`` low, and with ``src_valid`` low)
   * - R5
     - An AHB transfer in the first cycles after ``hresetn`` rises is dropped with OKAY
     - serious
     - A transfer taken while the synchronized reset is asserted is held with ``hreadyout`` low
     - ``fabric_reset`` (write and read in the first cycle after the reset)
   * - R6
     - A core reset inside an inter macroblock's burst misaligns every later burst
     - serious
     - ``iedge_first`` marks a burst; the edge store discards beats up to it after a reset or a wrong count
     - ``framing`` (bursts of three and five beats), ``core_reset``
   * - R7
     - Pictures one or two macroblocks wide read a line column before it is written
     - moderate
     - The edge store forwards the column from its bottom-row flops or waits for the write
     - ``edges`` (widths 1 and 2, several rows)
   * - R8
     - Ready outputs fall one or two edges after the reset pin, so beats are taken during reset
     - moderate
     - Asynchronous-clear reset synchronizers whose output forces ready and valid low at once
     - ``core_reset`` (reset with valid high on every link)
   * - R9
     - Zeroing a block at the inverse transform and the levels write costs about 650 cells
     - serious
     - Reconstruction adds the residual and the levels link sends levels only when the coded-block flag is set, so the change is on the flag alone
     - ``single_level`` in both revisions, and the ECO run's disturbance figures
   * - R10
     - The locked cell ceiling of 100,000 is twice the estimate
     - none
     - Not adopted: the ceiling is twice the estimate on purpose, and ``RQ_LANES`` is set to come nearest 50,000
     - the cell count of the first full synthesis in ``runs/``
   * - R11
     - A catch-all port budget of 3 ns binds the scan ports beyond the functional period
     - moderate
     - The catch-all is 30% of the delay's clock period; resets are bounded as asynchronous inputs
     - sign-off's early run on every landing
   * - S1
     - A chroma DC level with no AC level in the block leaves three of four blocks rebuilt without their DC residual
     - serious
     - Each chroma component has a DC flag of its own, separate from the blocks' AC flags, and a chroma block is rebuilt with the DC term whatever its AC flag
     - ``chroma_dc``, and the model's own test of the same case
   * - S2
     - After a core reset the sender's stale inter-edge bursts pair with the wrong macroblocks for good
     - serious
     - Each inter header and each inter-edge beat carries a sequence number; bursts that do not match the waiting header are discarded; after a core reset, source macroblocks are dropped up to a picture start
     - ``core_reset`` (stale bursts offered after the reset), ``framing``
   * - S3
     - Link writes into a source buffer can hold off the engine's reads for longer than a loop
     - moderate
     - The engine's read always wins; the beat waits in the link register with ``src_ready`` low
     - ``backpressure`` (a burst of 16 macroblocks after a source gap), ``workload``
   * - S4
     - No output space is reserved, so a long output stall overwrites levels and overflows the reconstruction FIFO
     - serious
     - A macroblock starts only when a levels slot is free and the reconstruction FIFO has 24 words free beyond those promised
     - ``backpressure`` (stalls of 2,000 to 5,000 cycles on each output)

Eight-lane derivative
---------------------

The specification's section on the eight-lane derivative was read once,
before its RTL changed, for failures in ordinary operation, in limits,
errors and mode changes, and in the budgets. The reader confirmed the loop
and slot cycles from the sequencer's constants at ``G = 2``, the change's
scan positions, and the twelve testbench runs at eight lanes in both
revisions. Cases Q1 to Q10 are its findings.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The derivative's spare pool is a copy of the four-lane pool, while its change reads 128 bits of group levels instead of 64 and needs about twice the cells of each type, so the reserve and possibly the change itself find no spares, and a short pool can only be mended by adding cells
     - serious
     - The pool is written from the derivative's own remap at the RTL freeze, three times the need of each type, and the ECO stage stops when a type of the pool holds less than three times its remap's need
     - ``scripts/spare_pool.py`` and its tests; run 29
   * - Q2
     - The cycle-for-cycle compare and the RTL reset check build the design without the define, so at eight lanes they compare four lanes with four lanes and pass without ever running the eight-lane requantizer
     - serious
     - Both take the level's design file, with its defines, on both sides, and the eight-lane compare has a reference commit of its own from before the restructuring
     - ``make compare GRADE=rq8`` and its test on a one-line eight-lane change; run 28
   * - Q3
     - The restructuring moved only selections inside the requantizer, while the worst path starts at the unit's kind in the sequencer and runs through the DC multiplexer of ``rq_coef`` and the per-lane selects before the products
     - serious
     - The eight-lane build decodes the next unit's selects from registered values a cycle ahead, the DC multiplexer included, without a register in the loop's chain and with the four-lane structure kept
     - the eight-lane synthesis, placement and sign-off timing; runs 28 and 29
   * - Q4
     - Through release 1.3 the derivative would inherit the area, power and grid targets of the four-lane outline, which a larger design can never meet
     - moderate
     - The derivative's targets state its own outline, utilization, grid and power, reported beside the base's
     - the release targets table; README
   * - Q5
     - The derivative's sign-off configuration cannot be read before its first routed layout, because its bump feed points come from the routed DEF, and CI does not run the derivative
     - moderate
     - The feed points are written from the floorplan's grid, and CI takes the derivative through placement, the bench at eight lanes and the loop and interval limits
     - ``make ci``; ``signoff validate`` on both levels
   * - Q6
     - A metal-only ECO cannot resize a cell, so a derivative base that closes with little margin leaves its ECO revision short of the +20 ps in the views
     - moderate
     - The derivative base is closed with the base's margins, the paths from the registers that the change reads keep 105 ps through the recovery, and the base's views are checked before the ECO
     - ``make views-check GRADE=rq8``; run 29
   * - Q7
     - The read of ``rq_levels`` at ``LW*dq_grp`` can pass the end of the vector at eight lanes, because ``dq_grp`` counts on past the groups between them and has no reset
     - minor
     - The read takes only the low bits of ``dq_grp`` that number a group, which leaves the four-lane expression as it was
     - index checks of ``make units`` at eight lanes, which fail on the old RTL
   * - Q8
     - Values prepared a cycle ahead for the next unit would be overwritten by a start two cycles after the last one
     - minor
     - Prepared values have registers of their own, and starts stay four or more cycles apart as the slot table gives
     - the requantizer's unit bench at eight lanes
   * - Q9
     - The claim that every bump pad covers two straps of its rail fails for the pad columns that lie off the die
     - minor
     - The claim is made for the pads over the core, and the drop is taken from the sign-off's analysis
     - sign-off ``ir`` on both derivative levels
   * - Q10
     - The outline was set before the RTL freeze, and nothing shows that the four-lane netlists stay as released
     - minor
     - The outline is set again from the frozen netlist with a goal on the die area, and the four-lane netlists are checked against release 1.3's checksums
     - ``make netlist-unchanged`` at both grades; the layout check's utilization

Core resets of the inter-edge link and the status
-------------------------------------------------

The mend of two faults at a core reset was read in the same way, with the
requirements and the changed chapters only: a stale inter-edge burst that
paired with a new inter macroblock (T0), and a count that a read could take
bit by bit as the reset cleared it (T1). The reader worked both through the
RTL cycle by cycle at both grades. Cases T2 to T6 are its findings.

.. list-table::
   :header-rows: 1

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T0
     - After a core reset the sender still holds bursts of dropped inter macroblocks, up to one for every ``seq``, so a stale burst matches a new header's ``seq`` and its edges predict the next intra macroblock
     - serious
     - The sender keeps three rules that need no knowledge of the reset, and IMR takes and discards every beat from the reset until the first kept inter header is in its link register
     - ``core_reset``, whose last three parts give a lead of 15, a dropped picture with a burst of every ``seq``, and one held beat over 16 resets; the run fails on the RTL before the mend
   * - T1
     - ``MB_COUNT`` 5 (Gray 0111) cleared in one edge is read as 6 or 7 when the synchronizer takes the bits apart
     - low
     - A level raised at the reset's first edge zeroes the status on the fabric side, and the crossing's registers hold until it has crossed
     - the crossing's unit bench (``periph_cross_tb``), whose synchronizer takes each changed bit at once or one edge late, which fails on the RTL before the mend
   * - T2
     - The level fell three ``clk`` cycles after the cleared count loaded, less than one ``hclk`` period plus the one ``clk`` period by which the crossing's delays may differ, so at 1 GHz a late count bit read as 7
     - moderate
     - The level falls five cycles after the load, and the load comes at least four cycles after the level rises
     - ``periph_cross_tb``; the margins are derived in the specification (Clocks)
   * - T3
     - The bounds of the zero window did not count the crossing's delay or the bypassed synchronizer in ``test_mode``
     - low
     - The bounds are given for a read's data phase, 2 ``clk`` + 3 ``hclk`` after ``rst_n`` falls to 8 ``clk`` + 1 ``hclk`` after the reset ends
     - ``periph_cross_tb``
   * - T4
     - ``busy`` falls in the cycle that ``src_err`` rises, and a read sees both high, which the core never had at once
     - low
     - None in the logic: the bits are separate flags, and the interface chapter says that each bit, not their combination, is one that the core has had
     - reasoning only
   * - T5
     - A sender that makes a dropped header's edges late could send a later header of the same ``seq`` before that burst exists, which would then pair with it
     - moderate
     - The third rule counts every burst of an earlier header that can still be presented, not only those waiting
     - ``core_reset`` (the sender holds a header behind a stale burst of its ``seq``)
   * - T6
     - At power-up with ``hresetn`` released before ``clk`` runs, the status reads undefined values
     - low
     - None in the logic: the interface chapter states that the status is defined once ``clk`` has had an edge with ``rst_n`` low
     - reasoning only

The reader also found that the QP of a fetch could change after a core reset
while the fabric side still took the abandoned request. Its answer was never
used, but the QP that crosses is now loaded only as a request is raised.

Points left open by the review
------------------------------

.. list-table::
   :header-rows: 1

   * - Point
     - Resolution
     - Covered by
   * - Configuration fetch under a fabric reset in mid-handshake
     - After its reset the fabric side waits seven ``hclk`` cycles before it
       answers a pending request, so the answer register does not change
       while the core may still be capturing it. In zero-delay simulation the
       synchronizer's own release already covers the wait, so removing the
       wait is not caught by any test.
     - ``fabric_reset`` (resets during fetches); the wait itself is unchecked
   * - IR drop with the bump model
     - Each rail is fed at the chip's bumps over the block, 16 um pads on a
       50 um pitch, at the points where the block's M9 straps of that rail
       pass under a pad. The register files in the north-east corner are the
       farthest from a VSS pad and set the drop.
     - sign-off ``ir``
   * - M6 to M8 connection
     - M7 straps join the M6 straps to the M8 and M9 mesh, each pair of layers
       by its own via arrays, because stacks from M9 straight to M6 left M7
       pads wider than the layer allows and V6 cuts too close together.
     - sign-off ``grid`` and ``drc``
   * - Hold buffering at macro pins in channels
     - The 12 um channels between facing macros hold no rows, so hold buffers
       for macro pins stand at the channel mouths. Hold repair after the tree
       and at global route meets hold at FF.
     - sign-off ``slack`` at FF
   * - Source reads blocked by ingest writes
     - See S3.
     - ``backpressure``
