# ==============================================================================
# extract.tcl  Parasitics of one corner from the routed wires
# ==============================================================================

read_db $::env(HANDOFF_DB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    error "extract: $::env(HANDOFF_DB) has no routed wires"
}

set corner $::env(HANDOFF_CORNER)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $::env(HANDOFF_OUT)/spef/fluting_$corner.spef
puts "Extracted $corner with $::env(HANDOFF_RULES)"
