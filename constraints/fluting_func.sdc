# ==============================================================================
# fluting_func.sdc  Functional mode constraints
# ==============================================================================

set core_period     13.333
set ahb_period      20.0
set scan_en_value   0
set test_mode_value 0

# The flow reads a copy of this file from its results, so it names the folder
set constraints_dir [file dirname [file normalize [info script]]]
if {[info exists ::env(FLUTING_CONSTRAINTS)]} {
    set constraints_dir $::env(FLUTING_CONSTRAINTS)
}
source [file join $constraints_dir fluting_common.tcl]

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# The chain ends carry functional data here that nothing samples. They keep
# the budgets of the interfaces beside them: chains 0 to 6 lie in the core
# domain and chain 7 in the AHB domain.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_reference -max 5.3  $scan_core_inputs
set_input_delay  {*}$core_reference -min 0.0  $scan_core_inputs
set_output_delay {*}$core_reference -max 6.0  $scan_core_outputs
set_output_delay {*}$core_reference -min 0.0  $scan_core_outputs
set_input_delay  {*}$ahb_reference  -max 11.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$ahb_reference  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$ahb_reference  -max 11.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ahb_reference  -min 0.0  [get_ports {scan_out[7]}]
