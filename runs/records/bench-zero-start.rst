==============================================
Testbench from a zero start: first table write
==============================================

Run ``lead-check`` (``signoff run signoff/fluting.toml --only lock,design,bench``)
at commit 48672be, with the twelve-run testbench then at eleven runs.

Cause
-----

Every run stopped at the first tone-map write when the simulator started all
flip-flops at zero, and passed from random or all-ones starts. The bench
printed::

    ERROR op 123 (kind 1, address 0000) at cycle 7830: result 3, read 00000000,
    expected 00000073 mask ffffffff alt 00000000, 4001 wait states
    ERROR watchdog at cycle 54081, op 131

A trace showed ``tmap1_csb`` low during the write, so the register file held
the write off for ever behind a port-1 read of the same entry. The port-1
enable of ingress is a flop of the front clock group with an asynchronous
reset. With ``core_rst_n`` low from the first instant, a simulator sees no
reset edge, and the front gate was closed, so the flop saw no clock edge either
and kept its start value of zero. Silicon would have cleared it, but the bench
exposes the same fault in any gated flop whose reset is needed.

Fix
---

The three gate enables now include the inverted synchronized core reset, so
every gated group is clocked while the core is in reset and each flop samples
its reset. The cost is a few gated clock edges during reset.

=========================== ============ ===========
Runs passing                Before       After
=========================== ============ ===========
Zero start (signoff bench)  0 of 11      11 of 11
Random and all-ones start   11 of 11     11 of 11
=========================== ============ ===========
