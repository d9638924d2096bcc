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

# A chain stays in one clock domain, so each scan port is timed against the
# clock of its chain: chains 0 to 6 in the core domain, chain 7 in the AHB
# domain. scan_en is held by case analysis here and carries the budget only
# as a scan port.
set scan_core [at_mean_arrival core_clk]
set scan_ahb  [at_mean_arrival ahb_clk]
set scan_core_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$scan_core -max 16.0 $scan_core_inputs
set_input_delay  {*}$scan_core -min 0.0  $scan_core_inputs
set_output_delay {*}$scan_core -max 16.0 $scan_core_outputs
set_output_delay {*}$scan_core -min 0.0  $scan_core_outputs
set_input_delay  {*}$scan_ahb  -max 16.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$scan_ahb  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$scan_ahb  -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$scan_ahb  -min 0.0  [get_ports {scan_out[7]}]
