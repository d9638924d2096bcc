# ==============================================================================
# model.tcl  Liberty timing model of one corner
# ==============================================================================

source [file join [file dirname [info script]] views.tcl]

set corner $::env(HANDOFF_CORNERS)
read_sdc $::env(HANDOFF_MODEL_SDC)
write_timing_model -library_name fluting_$corner -cell_name fluting $::env(HANDOFF_OUT)/lib/fluting_$corner.lib
puts "Timing model of $corner from $::env(HANDOFF_MODEL_SDC)"
report_clock_latency -digits 3
