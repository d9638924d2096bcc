# ==============================================================================
# fluting.toml  Sign-off configuration of the fluting level
# ==============================================================================

include = "signoff/fluting.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/work/results/sky130hd/fluting/base/1_2_yosys.v"
odb   = "build/flow/work/results/sky130hd/fluting/base/6_final.odb"
gds   = "build/flow/work/results/sky130hd/fluting/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/fluting_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fluting_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Quiet models with the kit's pins and timing, so long runs print nothing
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------

# The AHB reset is released synchronously by the fabric and is timed as an
# AHB input, so it takes the AHB budget of the specification
[[timing.port]]
name     = "ahb_rst_n"
modes    = ["func", "shift"]
input_ns = [0.0, 11.0]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

# The functional ports keep their functional budgets while the tester shifts
[[timing.port]]
name     = "in_*"
modes    = ["shift"]
input_ns = [0.0, 5.3]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

[[timing.port]]
name      = "out_*"
modes     = ["shift"]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

[[timing.port]]
name      = "ahb_h*"
modes     = ["shift"]
input_ns  = [0.0, 11.0]
output_ns = [0.0, 11.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

[[timing.port]]
name      = "ahb_irq"
modes     = ["shift"]
output_ns = [0.0, 11.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 20

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
