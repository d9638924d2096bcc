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

================= ============== ==============
Figure            lead-mutants   lead-mutants6
================= ============== ==============
All modules       24 of 30       26 of 30 (86.7%)
Control logic     passed         16 of 20 (80.0%)
Line coverage     97.0%          97.4%
Branch coverage   95.7%          97.4%
================= ============== ==============

The survivors of lead-mutants6 are listed here as weaknesses of the bench.

* ``u_basis.read1_pending`` stuck at 1: the read register reloads every
  cycle. Every user of port 1 takes the word in the cycle it arrives, so no
  output changes.
* ``!core_rst_sync_n`` stuck at 0 in the reconstruction gate enable: the gate
  is then open during reset only when reconstruction asks for it. The bench
  starts from zero and sees no difference.
* ``mul2_valid`` and ``sel_valid`` in ``fit_engine`` lose their reset: the
  gated clock runs during reset, so the flops clear from their inputs.
* Four control mutants in the second entry of the reconstruction descriptor
  queue. Under the framing rules of the specification (section 3) a symbol
  closes at least 2,585 cycles after the previous one started, by which time
  that one has left, so no legal input fills the second entry. The entry is
  kept because the plan calls for a two-entry queue.
