# ==============================================================================
# route_antennas_drt.tcl  Antenna repair after the detailed route
# ==============================================================================

# The flow's own repair after the detailed route stops the stage when a
# diode cannot be legalized (DPL-0036), and the route is lost with it (run
# drt-full). The diodes of bank b0's read-port clock, whose pin lies on
# the core's top edge, are put above the die and never legalize (run
# ant-p8). This repair writes the route first, leaves out the diodes that
# land outside the core, and routes again with the ECO's retry on DRT-1231.

if {$::env(SKIP_ANTENNA_REPAIR_POST_DRT)} {
    puts "Antenna repair after the detailed route skipped"
    return
}

set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_unrepaired.odb

set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

source $::env(FLUTING_FLOW)/padding.tcl
if {[catch {repair_antennas} message]} {
    puts "Antenna repair stopped: $message"

    # Diodes outside the core
    set core    [$block getCoreArea]
    set removed 0
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
            [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "Antenna repair: $removed diodes outside the core left out"
    detailed_placement
}

set added 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        incr added
    }
}
puts "Antenna repair: $added diodes placed"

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
