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
# The nets that get diodes lose their wires and are routed globally again;
# the caller then runs the detailed router.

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

    # The router keeps a net that has its wires, so a diode on it stays
    # unconnected: on the seventh pass the 1,622 diodes of 798 nets were
    # left open (run signoff-p10). Each net with a new diode loses its wires
    # and gets a global route again, so that the next detailed route
    # reaches the diode.
    set added 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            continue
        }
        incr added
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    if {$added} {
        global_route -start_incremental
        foreach net [dict values $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental -allow_congestion
    }
    puts "Antenna repair: $added diodes placed on [dict size $nets] nets, routed again"
    return $added
}
