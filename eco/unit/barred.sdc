# ==============================================================================
# barred.sdc  Virtual clock for the barred-cell block
# ==============================================================================

create_clock -name clk -period 10
set_input_delay 0 -clock clk [all_inputs]
set_output_delay 0 -clock clk [all_outputs]
