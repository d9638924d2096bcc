# ==============================================================================
# fluting.toml  Sign-off configuration of the fluting level
# ==============================================================================

include = "signoff/fluting.limits.toml"
design  = "design.json"

# About 120,000 cells and nine macros on a 2.3 x 1.7 mm die: every tool of the
# run gets four times its usual time
patience = 4

# The flow's results; another run's folder can be given with -D results=...
[vars]
results = "build/flow/work/results/sky130hd/fluting/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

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

# Quiet models with the kit's pins and timing, so long runs print nothing.
# The LEFs are the run-time copies with antenna gate areas on the inputs,
# which the layout was made with.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef   = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v"]

# The SRAM views ask for 0.04 ns transitions on address and mask pins, which
# no cell of the kit drives. The flow holds every data and control input of
# the macros to 0.15 ns at ss, and the project's SRAM pin check reports it.
[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM views' 0.04 ns transition limit is met by no cell of the kit; the flow holds these pins to 0.15 ns at ss, so their timing is extrapolated from 40 ps"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ------------------------------------------------------------------------------
# Netlist structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, and IDLE and BUSY are told from them by HTRANS[1] alone (interface datasheet, sections 2.4 and 5.1)"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_bus_bridge.request_toggle", "u_bus_bridge.answer_toggle", "u_reg_file.irq"]
reason = "bridge request and answer toggles and the interrupt level, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from   = ["u_bus_bridge.request_write", "u_bus_bridge.request_addr", "u_bus_bridge.request_wdata",
          "u_bus_bridge.answer_rdata", "u_bus_bridge.answer_error"]
reason = "held stable while the toggle crosses and captured only after the synchronized toggle"

[[crossing]]
scheme = "reset"
from   = ["ahb_rst_n"]
to     = ["u_bus_bridge.u_ahb_reset_core.stage1", "u_bus_bridge.u_ahb_reset_core.stage2"]
modes  = ["func"]
reason = "the AHB reset reaches the bridge's core half through a reset_sync in the core clock: asserted asynchronously, released after two core edges"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a reset_sync in each clock that it resets"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "ahb_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers, and the tester holds both resets while it shifts"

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

# In functional mode the scan ports carry functional data that nothing
# samples, with the budgets of the interfaces beside them
[[timing.port]]
name     = "scan_in*"
modes    = ["func"]
input_ns = [0.0, 5.3]
driver   = "sky130_fd_sc_hd__buf_2"
load_ff  = 10

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 10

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
