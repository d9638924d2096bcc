# ==============================================================================
# eco_repair.tcl  Repair round of the routed database
# ==============================================================================
#
# Sourced by eco_timing.tcl with 5_3_fillcell.odb loaded. Writes 5_route.odb.

set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Parasitics of the routed wires, as the final report extracts them, from a
# copy in a session of its own. Extraction in this session rewrites the
# wires, and the detailed router then stopped on 132 of them with DRT-1010
# (non-orthogonal wire, run eco-p5).
proc fluting_extract {} {
    set copy $::env(RESULTS_DIR)/5_4_eco_extract.odb
    set spef $::env(RESULTS_DIR)/5_4_eco_extract.spef
    write_db $copy
    set ::env(EXTRACT_DATABASE) $copy
    set ::env(EXTRACT_RULES) $::env(RCX_RULES)
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -exit -no_init -no_splash $::env(FLUTING_FLOW)/extract_spef.tcl \
        > $::env(LOG_DIR)/5_4_eco_extract.log 2>@1
    read_spef $spef
    file delete $copy
}

source $::env(FLUTING_FLOW)/eco_place.tcl

fluting_extract
puts "Before the repair, extracted parasitics:"
source $::env(FLUTING_FLOW)/corner_slack.tcl

remove_fillers
lassign [fluting_snapshot $block] old_insts old_nets

global_route -start_incremental

# Slew and capacitance first, on the extracted routes. The placed design met
# them on estimates, but the routed one of signoff-pass2 had 1,702 slew
# misses at ss, the SRAM inputs (0.589 ns against 0.15) among them.
repair_design -verbose
repair_timing -setup_margin 0 -hold_margin $::env(FLUTING_ECO_HOLD_MARGIN) -repair_tns 100 \
    -match_cell_footprint -verbose

fluting_legalize $block $old_insts $::env(REPORTS_DIR)/5_4_eco_placement.json
set touched [fluting_touch $block $old_insts $old_nets]
puts "ECO nets routed again: $touched"

global_route -end_incremental -allow_congestion
source $::env(FLUTING_FLOW)/eco_route.tcl
fluting_eco_route $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(FLUTING_ECO_ROUTE_ROUNDS)
filler_placement $::env(FILL_CELLS)
check_placement

fluting_extract
puts "After the repair, extracted parasitics:"
source $::env(FLUTING_FLOW)/corner_slack.tcl

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "ECO database written: 5_route.odb"
