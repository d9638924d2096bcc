# ==============================================================================
# fluting-eco.toml  Sign-off of the kit-update ECO database
# ==============================================================================

include = "signoff/fluting.toml"
name    = "fluting-eco"

# ------------------------------------------------------------------------------
# Derived kit
# ------------------------------------------------------------------------------

# Written by make kit-update: the barred cells left out, wire capacitance
# raised 12% on met1 to met3 and 8% on met4 and met5
[[corner]]
name = "ss_100C_1v60"
lib  = "build/kit-update/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx  = "build/kit-update/rcx/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib  = "build/kit-update/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx  = "build/kit-update/rcx/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib  = "build/kit-update/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx  = "build/kit-update/rcx/rules.openrcx.sky130A.min.calibre"

# ------------------------------------------------------------------------------
# Frozen base
# ------------------------------------------------------------------------------

# The ECO keeps the outline, the pins and their order. Macro placement and
# scan-chain order are held by the project's own check, since the ECO moves
# new and resized cells.
# The ECO database is the flow variant eco: make eco-signoff passes its
# folder as the results variable.
[frozen]
start  = "build/flow/work/results/sky130hd/fluting/base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "kit update taken as an ECO on the signed-off base database"
