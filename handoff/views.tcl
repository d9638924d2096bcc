# ==============================================================================
# views.tcl  Liberty, database and parasitics of a hand-off session
# ==============================================================================

set corners $::env(HANDOFF_CORNERS)
set libraries [dict create \
    ss_100C_1v60 $::env(HANDOFF_LIB_SS) \
    tt_025C_1v80 $::env(HANDOFF_LIB_TT) \
    ff_n40C_1v95 $::env(HANDOFF_LIB_FF)]

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The SRAMs have a typical view only, which every corner takes
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $libraries $corner]
    foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
        read_liberty -corner $corner $::env(FLUTING_VIEWS)/${sram}_TT_1p8V_25C.lib
    }
}

# ------------------------------------------------------------------------------
# Database and parasitics
# ------------------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
source $::env(HANDOFF_SETRC)

if {$::env(HANDOFF_SPEF) ne ""} {
    foreach corner $corners {
        read_spef -corner $corner $::env(HANDOFF_SPEF)/fluting_$corner.spef
    }
    puts "Parasitics: extracted, $::env(HANDOFF_SPEF)/fluting_<corner>.spef"
} else {
    estimate_parasitics -placement
    puts "Parasitics: placement estimates, the database is not routed"
}
