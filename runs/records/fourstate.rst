=============================
Four-state run after reset
=============================

Run ``fourstate``: ``make fourstate`` at commit ec36180, Icarus 13, testbench
run ``r7_ahb_reset`` with the monitor ``tb/fourstate_check.v``.

The monitor checks ``out_valid``, ``out_sos`` and ``out_erase`` from the third
``core_clk`` edge after each core reset, ``out_dtu`` whenever ``out_valid`` is
high, and ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_irq`` from the first
``ahb_clk`` edge after each AHB reset::

    BENCH PASS
    FOURSTATE PASS: 104393 checked edges

On a copy of the RTL whose ``out_valid`` reset value was made unknown, the
same run failed at the first checked edge::

    FOURSTATE unknown core control output at 153000 ns: valid x sos 0 erase 0
    FOURSTATE FAIL: 1 unknown control outputs in 104393 checked edges

Tone and data outputs are not checked for unknowns, because the data path has
no reset and is qualified by ``out_valid``.
