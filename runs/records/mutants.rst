=====================================
Mutation score and coverage
=====================================

Runs ``lead-mutants`` (commit af09963, 8 slots) and ``lead-mutants6``
(commit 342e810, 6 slots): ``signoff run signoff/fluting.toml --only
mutants,coverage``.

The first mutation run, before the limits run existed, caught 24 of 30
mutants over all modules (80%, bar 85%) and passed the control draw. Two of
its survivors pointed at functions that no run reached: bit 7 of a window's
basis base in reconstruction, and the saturation of the residual sum. The
limits run (``r9_limits``) was added for them, with windows at high bases
and residual, pilot-error and threshold saturation, and each new check was
seen to fail on a corrupted expectation.

Run ``mutants-tb2`` (commit 9415fa8, 6 slots) followed the port-sharing and
reset work below: ``signoff run signoff/fluting.toml --only mutants,coverage
--out build/signoff/mut -j 4``, with the bench run ``bench-tb2`` (``--only
bench``) on the same commit. All twelve bench runs passed, and the reports
gave::

    PASS  bench        16 of 16 items passed, 17 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 317 s
    all pass 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent, 2 set aside)

================= ============== ================ ================
Figure            lead-mutants   lead-mutants6    mutants-tb2
================= ============== ================ ================
All modules       24 of 30       26 of 30 (86.7%) 28 of 30 (93.3%)
Control logic     passed         16 of 20 (80.0%) 16 of 20 (80.0%)
Line coverage     97.0%          97.4%            97.46%
Branch coverage   95.7%          97.4%            97.22%
================= ============== ================ ================

Port sharing
------------

The macro models now return X on the written bytes of a port-1 read of the
address that port 0 writes in the same cycle, and print a warning, where they
used to return the old word. The hold-off of specification section 7.2 could
not be observed before. Run ``r2_table_ports`` replaces ``r2_idle_tables``,
whose idle accesses it keeps, because the bench is at the sign-off's limit
of twelve runs. It adds symbols during which pilot entries of the tone map
and monitor words of the basis are written again with their own values,
each released a few cycles ahead of the stream's read of it, with the lead
stepped over the range in which the write reaches port 0 in the read's
cycle.

On a local copy of the RTL with both hold-offs removed, the run failed under
Verilator and Icarus, and the design passed under both. The Verilator run
printed::

    WARNING fluting_tb.dut.u_tone_map.u_macro: port 0 writes and port 1 reads address 52 ...
    WARNING fluting_tb.dut.u_basis.u_macro: port 0 writes and port 1 reads address 6 ...
    ERROR symbol 3 beat 56 cycle 17302: got tones ee5fd218eef5 erase 0 dtu 22, expected ee5fd218fef4 0 22
    test r2_table_ports: 7 output symbols checked, 0 cut by reset, 0 core resets, 36 errors

The tone map collided eight times and the basis three. With the tone-map
hold-off alone removed, the run failed on one ``LAST_PILOT`` read, and with
the basis hold-off alone removed, on 35 output beats and registers. Under
Icarus, with both removed, the basis collision made ``out_erase`` unknown
(3,081 errors). The bench cannot count the warnings, since the sign-off bars
a bench from reaching inside the design, so a collision fails a run through
the outputs and registers only.

Resets in the fit pipeline
--------------------------

Run ``r7_core_reset`` gained two resets of three cycles. The first falls
while ``mul2_valid`` and ``mul1_valid`` are high, on the monitor beats of
slot 2. The second falls in the solve of a symbol, with ``sel_valid`` high
and before its decision, so that the symbol is neither logged nor sent.
Counter reads follow each release, and symbols follow as soon as the
registers are loaded again. The model drops a symbol whose decision a reset
cuts, and the run failed with 1,027 errors when the generator still expected
that symbol.

Survivors
---------

The survivors of mutants-tb2 are listed here with the reason each one
stands.

* ``mul2_valid`` and ``sel_valid`` in ``fit_engine`` lose their reset. The
  front gate is open while ``core_rst_sync_n`` is low, which lasts at least
  two ``core_clk`` edges, and the stage before each flop is reset, so both
  clear from their inputs in any reset. A local copy in which both flops
  kept their state through the reset still passed the new ``r7_core_reset``.
  A stale ``mul2_valid`` adds to accumulators that the next first beat
  clears, and a stale ``sel_valid`` carries step flags that the reset has
  already cleared, so no output or register can show either.
* Four control mutants in the second entry of the reconstruction descriptor
  queue: ``!tail_valid`` stuck at 1 in ``tail_from_desc``, ``tail_from_desc``
  stuck at 1 as the tail payload's load, ``head_from_tail`` stuck at 1 as
  the condition of ``head_decided``, and ``!pop`` stuck at 1 in
  ``tail_valid``. Under the framing rules the head is free at least 409
  cycles before the next symbol closes (specification, section 5.2), so no
  input fills the second entry. The third also shows only if a decision
  arrives before the head reaches READY, one cycle after the close, while
  the decision comes 2 ``NOTCHES`` + 18 cycles after the last beat. A probe
  in a local build of all twelve runs saw ``tail_valid`` low throughout and
  at least 429 cycles from a pop to the next close (``r9_limits``). The
  entry is kept because the plan calls for a two-entry queue.

The survivors of lead-mutants6 beyond these, ``u_basis.read1_pending``
stuck at 1 and ``!core_rst_sync_n`` stuck at 0 in the reconstruction gate
enable, are not in the draw of mutants-tb2.

The gate-level runs, the four-state check (``make fourstate``) and the full
sign-off were not run with these changes.
