# ==============================================================================
# route_antennas_drt.tcl  Antenna repair after the detailed route
# ==============================================================================

# The flow's own repair after the detailed route stops the stage when a
# diode cannot be legalized (DPL-0036), and the route is lost with it (run
# drt-full). This repair writes the route first, repairs by
# flow/antenna_repair.tcl, which leaves out the diodes that land outside the
# core, and routes again with the ECO's retry on DRT-1231.

if {$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
    puts "Antenna repair after the detailed route skipped"
    return
}

write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

source $::env(FLUTING_FLOW)/antenna_repair.tcl
set added [fluting_repair_antennas]

# A diode beside a pin can leave it without access (DRT-1231); the ECO's
# route steps round that
if {$added} {
    set rounds 64
    if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] && $::env(DETAILED_ROUTE_END_ITERATION) ne ""} {
        set rounds $::env(DETAILED_ROUTE_END_ITERATION)
    }
    source $::env(FLUTING_FLOW)/eco_route.tcl
    fluting_eco_route $::env(REPORTS_DIR)/5_route_drc.rpt $rounds
}
