# ==============================================================================
# antenna_repair.tcl  Antenna repair on a routed database
# ==============================================================================
#
# Sourced by flow/route_antennas_drt.tcl after the base's detailed route and
# by eco/eco.tcl after the ECO's route. The flow's repair stops the session
# when the detailed placer cannot legalize a diode (DPL-0036): the diodes of
# bank b0's read-port clock, whose pin lies on the core's top edge, are put
# above the die and never legalize (runs ant-p8 and eco-p6k). Here the
# diodes that land outside the core are left out and the rest legalized.
# The caller routes again where diodes were placed.

# Diodes placed, after those outside the core are left out
proc fluting_repair_antennas {} {
    set block [ord::get_db_block]
    set existing [dict create]
    foreach inst [$block getInsts] {
        dict set existing [$inst getName] 1
    }

    source $::env(FLUTING_FLOW)/padding.tcl
    if {[catch {repair_antennas} message]} {
        puts "Antenna repair stopped: $message"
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
    return $added
}
