# ==============================================================================
# fluting_common.tcl  Clocks, ports and crossings shared by every mode
# ==============================================================================

# The mode file sets core_period, ahb_period, scan_en_value and test_mode_value.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ahb_clk  -period $ahb_period  [get_ports ahb_clk]

set_clock_uncertainty -setup 0.40 [get_clocks {core_clk ahb_clk}]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk ahb_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {core_clk ahb_clk}]
}

# ------------------------------------------------------------------------------
# Test controls
# ------------------------------------------------------------------------------

# The flow leaves both free (FLUTING_TEST_FREE), so that scan shift paths get
# hold repair there. Sign-off reads each mode with its values held.
if {![info exists ::env(FLUTING_TEST_FREE)]} {
    set_case_analysis $scan_en_value   [get_ports scan_en]
    set_case_analysis $test_mode_value [get_ports test_mode]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2   -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {core_clk ahb_clk}]

set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ahb_h* ahb_irq}]

# The kit's SRAM views limit input slew to 40 ps, which no driver meets. The
# flow reads a copy without that limit, so this bound holds their inputs.
set_max_transition 0.75 [current_design]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% at every corner
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_8x1024_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# ------------------------------------------------------------------------------
# Clock references and AHB reset
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ahb_reference  [at_mean_arrival ahb_clk]

# ahb_rst_n is released synchronously by the fabric, so it is timed as an
# AHB input in every mode
set_input_delay {*}$ahb_reference -max 11.0 [get_ports ahb_rst_n]
set_input_delay {*}$ahb_reference -min 0.0  [get_ports ahb_rst_n]

# ------------------------------------------------------------------------------
# Tone input and output
# ------------------------------------------------------------------------------

set_input_delay  {*}$core_reference -max 5.3 [get_ports in_*]
set_input_delay  {*}$core_reference -min 0.0 [get_ports in_*]
set_output_delay {*}$core_reference -max 6.0 [get_ports out_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports out_*]

# ------------------------------------------------------------------------------
# AHB-Lite slave
# ------------------------------------------------------------------------------

set ahb_inputs  [get_ports ahb_h* -filter "direction == input"]
set ahb_outputs [get_ports {ahb_h* ahb_irq} -filter "direction == output"]

set_input_delay  {*}$ahb_reference -max 11.0 $ahb_inputs
set_input_delay  {*}$ahb_reference -min 0.0  $ahb_inputs
set_output_delay {*}$ahb_reference -max 11.0 $ahb_outputs
set_output_delay {*}$ahb_reference -min 0.0  $ahb_outputs

# ------------------------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------------------------

# Each bound is one period of the capturing clock. The receiving half acts
# only two or more of its own edges after the toggle reaches its first
# stage, so held data that arrives within the bound is stable when the
# synchronized toggle releases it. Hold is meaningless between unrelated
# clocks and is not checked.
set request_held [get_cells {u_bus_bridge.request_toggle* u_bus_bridge.request_write* u_bus_bridge.request_addr* u_bus_bridge.request_wdata*}]
set answer_held  [get_cells {u_bus_bridge.answer_toggle* u_bus_bridge.answer_rdata* u_bus_bridge.answer_error*}]

# Request toggle and held request, AHB to core
set_max_delay $core_period -ignore_clock_latency -from $request_held -to [get_clocks core_clk]
set_false_path -hold -from $request_held -to [get_clocks core_clk]

# Answer toggle and held answer, core to AHB (the slave captures the answer)
set_max_delay $ahb_period -ignore_clock_latency -from $answer_held -to [get_clocks ahb_clk]
set_false_path -hold -from $answer_held -to [get_clocks ahb_clk]

# Interrupt level from the register file into its synchronizer
set irq_first_stage [get_cells u_bus_bridge.u_irq_sync.stage1*]
set_max_delay $ahb_period -ignore_clock_latency -from [get_clocks core_clk] -to $irq_first_stage
set_false_path -hold -from [get_clocks core_clk] -to $irq_first_stage

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

# The AHB reset reaches the core half's reset synchronizer, a crossing like
# the toggles. Its arrival already counts the 11 ns input delay from the AHB
# edge, so the bound adds that to one core period for the wire itself.
set_max_delay [expr {$core_period + 11.0}] -ignore_clock_latency -from [get_ports ahb_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports ahb_rst_n] -to [get_clocks core_clk]

# core_rst_n is asynchronous and is asserted asynchronously in both domains.
# Its release is synchronized there, so only its arrival within one period of
# each capturing clock is bounded. The zero input delay only gives the timer a
# clocked start, without which it calls the test-mode bypass unconstrained.
set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_max_delay $ahb_period  -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks ahb_clk]
set_false_path -hold -from [get_ports core_rst_n]
