# ==============================================================================
# fluting_shift.sdc  Scan shift mode constraints
# ==============================================================================

set core_period     40.0
set ahb_period      40.0
set scan_en_value   1
set test_mode_value 1

# The flow reads a copy of this file from its results, so it names the folder
set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLUTING_CONSTRAINTS)]} {
    set constraints_dir $::env(FLUTING_CONSTRAINTS)
}
source [file join $constraints_dir fluting_common.tcl]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# A chain stays in one clock domain, so each scan port is timed against both
# shift clocks, which the tester drives in phase. scan_en is held by case
# analysis here and carries the budget only as a scan port.
set scan_core [at_mean_arrival core_clk]
set scan_ahb  [at_mean_arrival ahb_clk]
set scan_inputs [get_ports scan_* -filter "direction == input"]

set_input_delay  {*}$scan_core -max 16.0 $scan_inputs
set_input_delay  {*}$scan_core -min 0.0  $scan_inputs
set_input_delay  {*}$scan_ahb  -max 16.0 $scan_inputs -add_delay
set_input_delay  {*}$scan_ahb  -min 0.0  $scan_inputs -add_delay
set_output_delay {*}$scan_core -max 16.0 [get_ports scan_out*]
set_output_delay {*}$scan_core -min 0.0  [get_ports scan_out*]
set_output_delay {*}$scan_ahb  -max 16.0 [get_ports scan_out*] -add_delay
set_output_delay {*}$scan_ahb  -min 0.0  [get_ports scan_out*] -add_delay
