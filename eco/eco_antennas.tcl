# ==============================================================================
# eco_antennas.tcl  Antenna repair of the routed ECO database
# ==============================================================================
#
# Run by eco-flow after eco/eco.tcl, in a session of its own, on the routed
# ECO database (ECO_DATABASE). In the ECO's own session the repair placed its
# diodes, but the detailed route that followed stopped with DRT-1231 on 151
# diodes, base diodes among them (run eco-p11c): the router of that session
# had already loaded the design, and the repair's diodes took the names of
# the base's diodes while those were held under other names
# (flow/antenna_repair.tcl), so the router's view of the diodes no longer
# matched the database. Here the router first loads the design after the
# repair, with the final names.

source [file join [file dirname [info script]] eco_views.tcl]

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

if {!$routed} {
    puts "Antenna repair skipped: the database has no routes"
} else {
    # The fill cells of eco/eco.tcl leave no room for diodes; they are placed
    # again after the repair
    remove_fillers

    source $::env(FLUTING_FLOW)/antenna_repair.tcl
    set added [fluting_repair_antennas 1]
    eco_time "antennas repaired"
    if {$added} {
        source $::env(FLUTING_FLOW)/eco_route.tcl
        fluting_eco_route $reports/eco_drc.rpt $::env(ECO_ROUTE_ROUNDS)
        eco_time "routed"
    }
    check_antennas -report_file $reports/eco_antennas.log
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    check_placement
    global_connect

    eco_parasitics
    eco_constraints
    puts "After the antenna repair, derived views:"
    source $::env(FLUTING_FLOW)/corner_slack.tcl

    eco_write $results
}
