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

# The repair names its diodes ANTENNA_0, ANTENNA_1 and on in each session.
# On a database that already holds diodes of those names, as the base's
# final database does for the ECO, it failed to create the first one and
# stopped with signal 11 in RepairAntennas::setDiodeLoc (runs eco-p10b and
# eco-p11a; with the base's diodes renamed first, the same session placed
# its diodes, run ant-t5). The diodes there are held under other names
# during the repair, the new ones then numbered on from the highest held
# number, and the held names given back.
proc fluting_hold_diodes {block} {
    set held {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] -> number]} {
            lappend held [list $inst $number]
            $inst rename "fluting_held_$number"
        }
    }
    return $held
}

proc fluting_release_diodes {block held new} {
    set next 0
    foreach pair $held {
        set next [expr {max($next, [lindex $pair 1] + 1)}]
    }
    if {[llength $held] > 0} {
        foreach inst $new {
            $inst rename "fluting_new_[$inst getName]"
        }
        foreach inst $new {
            $inst rename "ANTENNA_$next"
            incr next
        }
    }
    foreach pair $held {
        [lindex $pair 0] rename "ANTENNA_[lindex $pair 1]"
    }
}

# Diodes placed, after those outside the core are left out. With
# check_placement set, the placement is checked once the diodes are in;
# where the check fails, the new diodes are legalized again with every
# other cell locked, and checked again. On the ninth pass's base built at 8
# threads, the ECO's repair put a diode 0.46 um beside the conb_1 tie cell
# of u_core_reset.stage1, inside the padding of flow/padding.tcl, and the
# ECO's antenna session stopped with DPL-0033 at its later check (runs
# eco-n16a and eco-n16); legalized again, the diode moved by two sites.
proc fluting_repair_antennas {{check_placement 0}} {
    set block [ord::get_db_block]
    set held [fluting_hold_diodes $block]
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
    set new {}
    foreach inst [$block getInsts] {
        if {[dict exists $existing [$inst getName]]} {
            continue
        }
        incr added
        lappend new $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    if {$added && $check_placement && [catch {check_placement} message]} {
        puts "Antenna repair: placement check failed ($message), new diodes legalized again"
        set locked {}
        foreach inst [$block getInsts] {
            if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        check_placement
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
    fluting_release_diodes $block $held $new
    puts "Antenna repair: $added diodes placed on [dict size $nets] nets, routed again ([llength $held] diodes held under other names)"
    return $added
}
