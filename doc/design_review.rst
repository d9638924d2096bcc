=====================================
Fluting-INC impulse and RFI canceller
=====================================

Design review
=============

1 Findings
----------

The plan was reviewed before design work by working concrete cases through
it. Rows R1 to R11 come from that review and rows S1 to S5 from a second pass
over the plan. Every finding held for the plan, and the plan and the
specification were changed as stated. Severity is high where the design would
corrupt data, hang or miss a target, and medium where it would degrade a
result or leave a target without margin.

The findings are listed below. A row is closed only by a passing run recorded
in the run table. In the last column ``test=NAME`` names a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1
     - With back-to-back symbols, symbol n streams out from cycle 1,053 to
       2,076 after its first beat, but the bank, DTU index and windows
       switched at the ``in_sos`` of symbol n+1 (cycle 1,562). The rest of
       symbol n was read from the wrong bank with a changed ``out_dtu``.
     - high
     - Separate write and read bank selects. A descriptor queued at the last
       beat carries the read bank, DTU index and the windows sampled at
       ``in_sos``, and reconstruction and the log take every per-symbol value
       from it (specification, sections 4.1 and 8.2).
     - ``test=r1_bank_switch``
   * - R2
     - Tables loaded after reset with no symbols flowing never reached the
       macros, because their port registers sat in stopped clock groups, so
       ``ahb_hreadyout`` stayed low. Erasure-map reads between upstream slots
       waited about 39,000 cycles.
     - high
     - Every table port that AHB shares is driven from port registers in
       ``reg_file``, which is on the ungated branch, so a table access needs
       no gate to open. Wait states are bounded at 12 (specification,
       section 7.1).
     - ``test=r2_table_ports``
   * - R3
     - The two inverse Gram words of a slot come through basis port 1 at one
       word a cycle, so a solve of one notch a cycle could not be fed (30
       cycles instead of 18 at 12 notches). The twelve solve multipliers it
       needed also distorted the size estimate.
     - medium
     - One notch every two cycles with four solve and two residual
       multipliers. The implemented latency is 2 ``NOTCHES`` + 26, 50 cycles
       at 12 slots (specification, section 9).
     - ``test=workload`` (latency at the chosen ``NOTCHES``),
       ``test=r3_all_notches``
   * - R4
     - With one of 16 pilots inside a notch window and an interferer 20 dB
       above the per-pilot error floor, the pilot error rose about six times
       its mean while the residual stayed low. Every symbol was erased, and
       erased symbols never update the statistics.
     - medium
     - Pilots inside any enabled window are left out of the pilot error
       (specification, section 4.5).
     - ``test=r4_interferer``
   * - R5
     - With gaps allowed anywhere in the period, the last beat of symbol n
       could come at cycle 1,561 and the first of n+1 at 1,562. Symbol n+1
       then cleared the accumulators during the solve of n, shared basis
       port 1 with it and replaced the windows n still used.
     - high
     - A symbol closes at most 1,100 cycles after its first beat, which
       leaves at least 462 idle cycles for solve and decision. Windows travel
       in the descriptor. A symbol that misses the limit closes incomplete,
       is sent erased and is counted (specification, section 3).
     - ``test=r5_gap_limit``
   * - R6
     - After reset the history is empty, so mean and deviation are zero and
       the first symbol is erased. It never enters the statistics, and
       neither does any later symbol. A lasting 3 dB step of the noise floor
       locks the statistics the same way.
     - high
     - Absolute thresholds until 16 symbols are accepted. An erase run
       longer than ``RUN_LIMIT`` sets status, raises ``ahb_irq`` and restarts
       the warm-up. Reset values are fixed (specification, sections 4.7 and
       6.2).
     - ``test=r6_warmup``
   * - R7
     - Each bridge half was reset only by its own domain. A core reset during
       a write repeated a write already answered with ERROR, an AHB reset
       after an odd number of accesses left the toggles unequal and hung the
       next access, and a transfer in the first cycle after ``ahb_rst_n`` was
       lost behind a reset synchronizer.
     - high
     - Both halves are reset by both resets, the other domain's through a
       ``reset_sync`` in their own clock. ``ahb_rst_n`` is timed as a
       synchronous input with no synchronizer in the slave. An access to the
       core in reset waits and ends with ERROR after 64 ``ahb_clk`` cycles
       (specification, section 7.3).
     - ``test=r7_core_reset`` and ``test=r7_ahb_reset`` (each reset alone
       during a read and during a write, and an access in the first cycle
       after each reset)
   * - R8
     - An ``in_sos`` after 700 beats dropped the open symbol with no solve,
       output or log entry, leaving a stale erasure-map entry. A missing
       ``in_sos`` let beats 1,024 and 1,025 overwrite word 0 of the bank
       being read.
     - medium
     - A symbol closes at its 1,024th beat and later beats are dropped and
       counted. A short symbol closes 1,100 cycles after its first beat and
       is solved, sent with its missing tones zero and ``out_erase`` set, and
       logged. An early ``in_sos`` no longer closes it (see S1).
     - ``test=r8_framing`` (short symbol, long symbol, missing ``in_sos``)
   * - R9
     - Counting the macros inside the 44% gave a core of 6.38 mm2 in which
       the macros were 37.6%, while the requirements say the macros take
       most of the die.
     - high
     - Utilization is standard-cell area over the core area outside the
       macros, measured by a project script. The outline follows from it
       (specification, section 10.1).
     - floorplan check in CI, placed layout picture
   * - R10
     - On the first plan's 2.9 mm die the tree came to 3.86 ns of insertion
       (1.46 mm trunk 0.92 ns, root 0.40 ns, gate 0.54 ns, four levels over
       2 mm 2.0 ns), 4.05 ns with the 5% late derate. Derates on 2.5 ns of
       unshared path took about 0.25 ns of the 0.6 ns skew.
     - high
     - The smaller die of R9 with a trunk of about 1.1 mm, the ungated group
       on its own branch balanced with the gated ones, and a level-by-level
       budget confirmed by a trial tree before RTL freeze (specification,
       section 11.1).
     - skew and insertion report on the first routed run, slow corner with
       derates
   * - R11
     - The kit update bans ``dlygate4sd``. Its replacement by
       ``dlymetal6s6s_1`` cells costs about 2.8 times the area, so a base
       design with hold buffers near 8% of cell area would break the limit
       after the ECO.
     - medium
     - Base hold repair is kept under about 3% of cell area. The break-even
       is 2.97%, so the base flow aims at 2.5% (specification, section
       12.3).
     - hold-buffer share report on the base and on the ECO database
   * - S1
     - A short symbol corrupted a good neighbour that was sent unerased. An
       early ``in_sos`` closed the short symbol and moved writing to a bank
       still being read, and the new solve overwrote the single coefficient
       store.
     - high
     - A symbol closes only at its 1,024th beat or 1,100 cycles after its
       first beat. Any ``in_sos`` within 1,562 cycles of the last accepted
       one is dropped with its beats and counted (specification, section 3).
     - ``test=r8_framing``, with the neighbour checked exact and unerased
   * - S2
     - A core reset shorter than the bridge timeout during an AHB access left
       ``ahb_hreadyout`` low for good, or answered OKAY for a write that was
       lost.
     - high
     - An access in flight when the AHB side sees the core in reset ends with
       ERROR (specification, section 7.3).
     - ``test=r7_core_reset``
   * - S3
     - ``ahb_rst_n`` cleared bridge flip-flops of the core half
       asynchronously while the core logic they drive was running, so a
       table write could land at a mixed address.
     - high
     - The other domain's reset reaches each bridge half through a
       ``reset_sync`` and a ``sync_2ff`` as a synchronous clear. A pending
       access completes or drops whole, and the AHB-half data registers have
       no reset (specification, section 7.3).
     - ``test=r7_ahb_reset`` with the tables read back, and the clock-domain
       crossing check of the sign-off (structure only, because simulation
       cannot show the glitch)
   * - S4
     - Moving a notch during traffic mixed old and new tables in one symbol.
     - medium
     - ``NOTCH_BUSY`` for each slot, and the procedure of the specification,
       section 6.3.
     - ``test=notch_move`` (a slot moved during traffic)
   * - S5
     - ``u_bank_a0`` oriented MY put its port 0 pins against the south core
       edge instead of the central band.
     - medium
     - Every south-row bank is turned R180 or MX so that its port 0 edge
       faces the central band, and the floorplan check reads the placed pin
       positions to confirm the side (specification, section 10.2).
     - floorplan check in CI, placed layout picture

2 Changes after the first layout runs
-------------------------------------

The first runs changed the floorplan, the clock tree and the clock gating.
The changed plan (specification, sections 8.4, 10, 11.1, 11.2 and 12.3) was
then worked through again by the same method. Rows L1 to L3 give the change
that each run called for, and rows L4 to L6 what the second pass found in the
changed plan.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - L1
     - Three table islands across the band left two sub-bands joined only
       between the islands, and global routing overflowed by 11,207.
     - high
     - Tone map and erasure map at the ends of the band, 40 um from the core
       edge, with only the basis in the middle (specification, section 10.2).
     - records backend-trial and floorplan-routability
   * - L2
     - The tool's tree on the gated nets gave 4.72 to 5.9 ns of insertion and
       1.7 to 2.9 ns of skew, because it moved the gates and put 13 clusters
       on each last buffer.
     - high
     - The project's tree script: trunk buffer, five root gates, three
       buffer stages behind each, and a balance script (specification,
       section 11.1).
     - record clock-tree-builder, skew and insertion report
   * - L3
     - About 1,140 registers on the ungated clock gave an idle power ratio of
       0.242 against the limit of 0.15.
     - high
     - A gate for the configuration registers that opens on a register
       write, and a read-capture gate in every SRAM wrapper.
     - record power-idle (0.190 with the tree, still open)
   * - L4
     - The insertion budget added stage delays to 2.65 ns with 0.72 ns of
       margin, while the balance brings every branch to the slowest one,
       measured at 3.45 to 3.54 ns. The budget hid a miss of the limit.
     - high
     - The budget now takes the measured slowest path, stage by stage, and
       the miss is listed until a run meets it.
     - skew and insertion report on the routed run
   * - L5
     - One balance step is 0.21 to 0.26 ns, so a leaf can stay up to 0.26 ns
       early, and skew can reach about 0.56 ns before routing.
     - medium
     - No finer step is used yet. The margin is tracked in the report of
       each run.
     - skew and insertion report on the routed run
   * - L6
     - The unused port 1 pins of the four corner banks face the core edges,
       so their tie-offs must route in the 10 um die margin.
     - medium
     - Kept. Detailed routing shows whether the margin serves.
     - detailed route and DRC of the routed run

3 Changes for routability and idle power
----------------------------------------

The closure work turned the basis to MX, put the soft blockages back over
the bank channels, lowered the row of tables, and added 26 clock gates below
the ungated root branch (specification, sections 10.2, 11.1 and 11.2). The
changed sections alone were worked through again by the same method, against
the requirements, by a reviewer who had no part in the change. Rows M1 to M4
are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - M1
     - A register behind a lower gate passes the root gate, a head, the
       lower gate, a clkbuf_16 and a leaf. With 2.23 ns to the head output
       and 0.60 ns for leaf and pin (route-fb), gate and buffer must fit in
       0.67 ns to meet the 3.5 ns limit, and one gate stage measured
       0.78 ns. About 35 lower gates on four heads, chosen by load, give
       each head some ten loads across the die.
     - high
     - Open. Tried: the lower gate driving its leaves itself, on the
       nearest head (cts-t1, latest arrival 4.198 against 4.091 ns), and the
       lower gates on the nearest middle buffer (cts-t3, head loads 3 in
       place of 20, insertion 5.056 ns). Neither was taken. On the routed
       database each head drove 1.07 pF of wire, with slews up to 3.3 ns,
       which set the hold and port-skew misses of signoff-pass2. Section 4
       gives the change that followed.
     - tree trials cts-p2, cts-t1 and cts-t3; signoff-pass2
   * - M2
     - The adopted floorplan still overflowed global routing (15,326 in
       grt-mx), before the lower gates' nets, and the free area outside
       the channels is used to about 51%.
     - high
     - The row of tables was lowered by 55 um (4,976 against 8,204 on the
       same netlist and a trial outline, runs grt-c50 and grt-p2; 3,821 on
       the frozen outline, run grt-p4). Zero overflow, the acceptance of a
       detailed route, is not reached yet.
     - global route of the routed run
   * - M3
     - The placement paragraph of 10.2 still gave the R0 assignment, fit
       engine above and basis port 0 below, against the MX orientation.
     - medium
     - Rewritten for MX and the lowered row.
     - n/a (document)
   * - M4
     - A core reset in the cycle after an SRAM access closes the macro's
       port gate before the edge that latches the deselect, so the macro
       keeps an active chip select through reset.
     - medium
     - No change. With the clock stopped the macro starts no cycle, and the
       first access after reset opens the gate with the chip select of that
       access. The flags behind the port gates reset asynchronously.
     - none aimed at this cycle; test=r7_core_reset resets in mid-traffic
       and passes on this RTL

4 Ungated branch rebuilt
------------------------

After the second full pass, each lower gate of the ungated branch was given
a repeater near it and the branch's heads were limited to four loads
(specification, section 11.1). That section alone was worked through again,
against the requirements, by a reviewer who had no part in the change. Rows
T1 to T3 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 33 18

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - T1
     - A register behind a lower gate with a clkbuf_16 beside it passes
       seven cells against five on a gated branch. For the input data gate
       of ``ingress`` (about 60 registers) the reviewer's stage sum is 3.62
       to 3.77 ns at ss with derates, over the 3.5 ns limit, and the kit
       update's wire capacitance adds about 0.05 ns.
     - high
     - Open. The tree step measures 4.003 ns (cts-p5). Replacing the
       always-open root gate by a buffer, or a lower gate for each three
       leaves, changes the netlist after the freeze and was not done. The
       skew, which sets the hold misses, is within its limit at the tree
       step.
     - cts-p5; project-p5 on the routed database (insertion 4.839 ns)
   * - T2
     - One clkbuf_16 drives the 1.1 mm trunk to five gates. At 0.19 to
       0.24 pF its slew at the typical corner is 0.19 to 0.25 ns, over
       150 ps.
     - medium
     - No change. The 150 ps limit, as the sign-off measures it, covers the
       register and SRAM clock pins, and the trunk drives only the five root
       gates. A trunk repeater (the tree script's trunk option) made the
       insertion delay worse on an earlier placement (record route-fb).
     - signoff-pass3: 16 of the 7,267 register clock pins that the check
       covers are over 150 ps (up to 243.1 ps, basis read registers)
   * - T3
     - The registers of the basis read gate lie above and below the basis,
       so the centroid of its leaves falls inside the macro. The gate is
       moved to the nearest edge of the macro's halo and reaches the far
       leaves around it, about 0.13 ns later.
     - low
     - No change. The gate and its buffer stand at the halo's edge, and
       the balance delays the other leaves to the latest one.
     - cts-p5; project-p5 (skew 1.352 ns on the routed database, set by
       the ungated branch's head nets, record signoff-pass3)

