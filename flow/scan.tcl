# ==============================================================================
# scan.tcl  Scan flip-flops in place of plain ones
# ==============================================================================

# Chains are stitched by location after placement. The scan cells go in now
# so that placement and timing see their size and delay.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# scan_replace makes a new instance of the same name for every register, and
# the timer drops the old ones from the path exceptions, which then read as
# bounds on every path into a clock. They are cleared and the SDC read again.
foreach clock {core_clk ahb_clk} {
    unset_path_exceptions -setup -hold -from [get_clocks $clock]
    unset_path_exceptions -setup -hold -to [get_clocks $clock]
}
read_sdc $::env(FLUTING_SDC)
