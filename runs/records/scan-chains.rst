=====================================
Scan chains and shift simulation
=====================================

Run ``scan-hook``: the placement of run place-n6 (6 slots) repeated with
``flow/scan_stitch.tcl`` as the flow's hook after global placement, then the
flow's timing repair and detailed placement, in ``build/scan/hook``. The
chain trace and the shift simulation ran on its placed database.

Chains
------

A chain never mixes the two clocks. The AHB domain has 118 scan flip-flops
and forms chain 7, on the scan pins nearest the AHB logic. The core domain,
with its three gated groups, forms chains 0 to 6 of 991 or 992 flops, each a
horizontal band walked column by column from west to east. Every
synchronizer's first stage is stitched just before its own second stage, so
it feeds nothing else and no chain ends on one. No lockup latch is used:
``test_mode`` opens every clock gate in shift mode, so every hop is a
same-edge path of one clock, and the skew left after the clock tree is for
hold repair. The trace from each ``scan_out`` back to its ``scan_in`` gave::

    Chain 0: 991 flops from scan_in[0]
    ...
    Chain 6: 991 flops from scan_in[6]
    Chain 7: 118 flops from scan_in[7]
    Chains match the stitched order: 7058 flops

Timing repair then added 915 buffers, against 760 without the chains.

Shift simulation
----------------

``scripts/scan_shift.sh`` writes the placed netlist, holds ``test_mode`` and
``scan_en`` high, runs both clocks at 40 ns in Icarus with the kit's cell
models, and shifts 1100, a single one in 32 zeros and 1100 again through
every chain. Each chain reproduced the pattern after exactly its length, with
an unknown counted as a mismatch (``SCAN PASS``, 0 errors on all eight
chains). On a copy with the scan input of the 541st flop of chain 3 cut, the
simulation reported ``SCAN FAIL`` with 1,122 of 1,122 bits wrong on chain 3,
and the trace also stopped it (``chain 3 starts at nothing after 540
flops``).

Shift timing
------------

With ``constraints/fluting_shift.sdc``, ideal clocks, setup at the slow corner
and hold at the fast one, shift mode had +15.35 ns of worst setup slack and
+0.136 ns of worst hold slack. All scan paths have less than 0.6 ns of hold
slack, so the clock tree will bring hold buffers on hops between branches.
This was not measured after a clock tree.

In CI the chains are traced on every placement (``make scan-check``). The
shift simulation takes about 8 minutes and runs with ``make scan-shift``.
