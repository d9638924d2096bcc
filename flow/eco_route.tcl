# ==============================================================================
# eco_route.tcl  Detailed route of an ECO on a routed database
# ==============================================================================
#
# Sourced by flow/eco_repair.tcl and eco/eco.tcl once the touched nets have
# lost their wires and global routing has ended its incremental run.
#
# On the routed databases of the third pass the router stopped at the end of
# its first round with DRT-1231 (a pin without access point) on a register
# that the ECO had not touched, whatever other nets were routed again (runs
# eco-p5b, eco-p5c, ecoB). Here the router's messages are kept, and on
# DRT-1231 the wires of every net on the named cell and on the cells beside
# it are destroyed, their global routes made again, and the router run
# again. Each new stop on the same pin widens the circle (3, 10, then 30 um
# around the cell). Any other error, or DRT-1231 after the last widening,
# stops the ECO.
#
# On the fourth pass neither the routed-database repair (run eco-p6) nor the
# kit-update ECO (run eco-p6k) stopped with DRT-1231. On the fifth pass the
# kit-update ECO stopped with it on _103597_/B at a fifth of its first
# round; the retry routed the 37 nets within 3 um again, and the router's
# second start counted 51,620 violations in its first round, as many as the
# base's own first route, and ended at 1,245 after eleven rounds (run
# eco-p8).

source [file join [file dirname [info script]] eco_place.tcl]

# Nets of every cell whose outline comes within radius um of inst, inst's own
# among them, without the supplies
proc fluting_eco_nets_near {block inst radius} {
    set dbu [$block getDbUnitsPerMicron]
    set r [expr {round($radius * $dbu)}]
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $r}]
    set y0 [expr {[$box yMin] - $r}]
    set x1 [expr {[$box xMax] + $r}]
    set y1 [expr {[$box yMax] + $r}]
    set nets [dict create]
    foreach other [$block getInsts] {
        set b [$other getBBox]
        if {[$b xMax] < $x0 || [$b xMin] > $x1 || [$b yMax] < $y0 || [$b yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            dict set nets [$net getName] $net
        }
    }
    return [dict values $nets]
}

proc fluting_eco_route {report rounds} {
    set block [ord::get_db_block]
    set radii {3 10 30}
    set last_pin ""
    set step 0
    while {1} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $report -droute_end_iter $rounds -verbose 1
        } message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {Pin (\S+) does not have access point} $log -> pin]} {
            error "eco_route: the detailed route stopped: $message"
        }
        if {$pin eq $last_pin} {
            incr step
        } else {
            set step 0
        }
        if {$step >= [llength $radii]} {
            error "eco_route: DRT-1231 on $pin again after the nets within [lindex $radii end] um were routed again"
        }
        set last_pin $pin
        set radius [lindex $radii $step]
        set inst_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
        set inst [fluting_find_inst $block $inst_name]
        if {$inst eq "NULL"} {
            error "eco_route: DRT-1231 names $pin, whose cell is not in the database"
        }
        global_route -start_incremental
        set count 0
        foreach net [fluting_eco_nets_near $block $inst $radius] {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr count
            }
        }
        global_route -end_incremental -allow_congestion
        puts "ECO route: DRT-1231 on $pin; $count nets within $radius um routed again"
    }
}
