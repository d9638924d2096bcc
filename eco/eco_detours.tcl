# ==============================================================================
# eco_detours.tcl  Nets that an ECO route leaves far longer than their pins need
# ==============================================================================
#
# Run by eco-flow in a session of its own on the routed ECO database
# (ECO_DATABASE): after eco/eco.tcl, which routes the touched nets, and
# after eco/eco_antennas.tcl, which routes the nets of its diodes
# (ECO_DETOUR_STEP names which). The detailed router here first loads the
# design after the nets' new guides are made. The ECO's incremental global
# route runs on the base's crowded grid and can send a short net far round
# it, so that the net's capacitance comes from its route, not from its
# placement: a flop's output net in run eco-p14, a clock net of the basis
# read registers in the antenna repair's route on the ninth pass's base,
# whose driver's capacitance limit is far above what the detour adds.
#
# A net is a detour when it is over the bound of eco/eco_wires.tcl: its
# routed length exceeds twice the rectilinear minimum spanning tree of its
# pins plus 50 um. Every routed net but the supplies is checked, clock nets
# among them, whatever its driver's capacitance limit. A detour is kept only
# where the base routed it so and the ECO left its wires: its name and
# length are those of eco/eco_base_routes.tcl's list (ECO_BASE_DETOURS), and
# its driver is within its capacitance limit at the slow corner. Every other
# detour loses its wires and its guides. New guides cover its pins' box,
# widened by ECO_DETOUR_WIDEN gcells, on met1 to met4, with li1 at each
# pin's gcell, and the detailed router routes it inside them. Its guides are
# then made again from its routed wires, and the database is extracted and
# checked again. Every detour and every driver over its capacitance limit is
# written to eco_detours.rpt with its verdict.
#
# The router of a session loads the design once, so each session routes
# once. A detour left after the route is written to ECO_DETOURS_LEFT, and
# eco-flow runs the check again in a new session with a wider box; a detour
# left there (ECO_DETOUR_LAST set) stops the ECO.

source [file join [file dirname [info script]] eco_views.tcl]
source [file join [file dirname [info script]] eco_wires.tcl]
source [file join $::env(FLUTING_FLOW) eco_route.tcl]

# The base's own detours, as a dict of name to routed length in database
# units. The list must exist: a check without it cannot tell the ECO's
# routes from the base's.
proc eco_base_detours {file} {
    if {![file readable $file]} {
        error "eco_detours: the base's list of detours $file is missing"
    }
    set base [dict create]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {[string index $line 0] eq "#"} {
            continue
        }
        if {[catch {llength $line} count] || $count != 2 || ![string is integer -strict [lindex $line 1]]} {
            close $in
            error "eco_detours: line of $file not understood: $line"
        }
        dict set base {*}$line
    }
    close $in
    return $base
}

# Drivers over their capacitance limit at the slow corner, as
# {pin limit capacitance} in pF. Every line of the report must parse.
proc eco_capacitance_violators {} {
    utl::redirectStringBegin
    report_check_types -max_capacitance -violators -scenes slow -digits 4 -no_line_splits
    set text [utl::redirectStringEnd]
    set violators {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*$} $line] || $line eq "max capacitance" ||
            [regexp {^Pin\s+Limit\s+Cap\s+Slack$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \(VIOLATED\)$} $line -> pin limit cap]} {
            error "eco_detours: capacitance report line not understood: $line"
        }
        lappend violators [list $pin $limit $cap]
    }
    return $violators
}

# The net of a pin that the report names: instance/pin, or a port
proc eco_report_pin_net {block pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "eco_detours: port $pin not in the database"
        }
        return [$bterm getNet]
    }
    # The report gives names without the escapes that the database keeps
    set name [string range $pin 0 [expr {$slash - 1}]]
    set inst [fluting_find_inst $block $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "eco_detours: cell of $pin not in the database"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_detours: pin $pin not connected in the database"
    }
    return [$iterm getNet]
}

# The detours to route again, as a dict of net name to net. Each driver
# over its capacitance limit and each net over the detour bound is written
# to the report with its verdict: DETOUR (routed again), base (the base's
# own route, kept) or placed (within the bound).
proc eco_find_detours {block report step base} {
    set dbu [$block getDbUnitsPerMicron]
    set detours [dict create]
    set listed [dict create]
    set out [open $report a]
    puts $out "Check after $step"
    foreach violator [eco_capacitance_violators] {
        lassign $violator pin limit cap
        set net [eco_report_pin_net $block $pin]
        set length [expr {double([eco_wire_length $net]) / $dbu}]
        set tree [expr {double([eco_spanning_length [eco_pin_points $net]]) / $dbu}]
        set detour [eco_over_bound $length $tree]
        puts $out [format "  %-6s %s: %.1f fF against %.1f fF, routed %.1f um, pins' spanning tree %.1f um" \
            [expr {$detour ? "DETOUR" : "placed"}] $pin [expr {$cap * 1000}] [expr {$limit * 1000}] $length $tree]
        dict set listed [$net getName] 1
        if {$detour} {
            dict set detours [$net getName] $net
        }
    }
    set kept 0
    foreach detour [eco_routed_detours $block] {
        lassign $detour net length tree
        set name [$net getName]
        if {[dict exists $listed $name]} {
            continue
        }
        set verdict DETOUR
        if {[dict exists $base $name] && [dict get $base $name] == $length} {
            set verdict base
            incr kept
        } else {
            dict set detours $name $net
        }
        puts $out [format "  %-6s net %s (%s, driven by %s): routed %.1f um, pins' spanning tree %.1f um" \
            $verdict $name [$net getSigType] [eco_net_driver $net] [expr {double($length) / $dbu}] $tree]
    }
    close $out
    puts "Detour check after $step: [dict size $detours] nets to route again, $kept base routes kept"
    return $detours
}

# New guides for each net: its pins' box widened by widen gcells on met1 to
# met4, and li1 at each pin's gcell, which the pins' access needs
proc eco_guide_nets {block nets widen} {
    set tech    [[ord::get_db] getTech]
    set grid    [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set die     [$block getDieArea]
    set li1     [$tech findLayer li1]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set points [eco_pin_points $net]
        set box [eco_grid_box $lines_x $lines_y {*}[eco_points_box $points] $widen $die]
        foreach name {met1 met2 met3 met4} {
            set layer [$tech findLayer $name]
            odb::dbGuide_create $net $layer $layer $box 0
        }
        foreach point $points {
            set cell [eco_grid_box $lines_x $lines_y {*}$point {*}$point 0 $die]
            set guide [odb::dbGuide_create $net $li1 $li1 $cell 0]
            $guide setIsConnectedToTerm 1
        }
    }
}

# Guides of the form that the global router writes, made from each net's
# routed wires: a gcell-wide box along each segment on its layer, and at
# each via a gcell on its lower layer that names its upper layer, li1 ones
# marked as reaching a pin. The box guides of eco_guide_nets serve the
# detailed router alone: after the antenna repair's incremental global
# route, the router stopped with DRT-0218 (guide not connected) on each net
# that kept them (run eco-p15a).
proc eco_guides_from_wires {block nets} {
    set tech    [[ord::get_db] getTech]
    set grid    [$block getGCellGrid]
    set lines_x [$grid getGridX]
    set lines_y [$grid getGridY]
    set die     [$block getDieArea]
    foreach net $nets {
        foreach guide [$net getGuides] {
            odb::dbGuide_destroy $guide
        }
        set boxes [dict create]
        foreach piece [eco_wire_pieces $net] {
            if {[lindex $piece 0] eq "segment"} {
                lassign $piece kind layer x0 y0 x1 y1
                dict set boxes [list $layer $layer [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] \
                    [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]] 1
            } else {
                lassign $piece kind lower upper x y
                dict set boxes [list $lower $upper $x $y $x $y] 1
            }
        }
        set cells [dict create]
        foreach key [dict keys $boxes] {
            lassign $key lower upper x0 y0 x1 y1
            set box [eco_grid_box $lines_x $lines_y $x0 $y0 $x1 $y1 0 $die]
            set cell [list $lower $upper [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[dict exists $cells $cell]} {
                continue
            }
            dict set cells $cell 1
            set guide [odb::dbGuide_create $net [$tech findLayer $lower] [$tech findLayer $upper] $box 0]
            if {$lower eq "li1"} {
                $guide setIsConnectedToTerm 1
            }
        }
    }
}

proc eco_print_detours {block detours} {
    set dbu [$block getDbUnitsPerMicron]
    dict for {name net} $detours {
        puts [format "Detour %s (%s, driven by %s): routed %.1f um, pins' spanning tree %.1f um" \
            $name [$net getSigType] [eco_net_driver $net] \
            [expr {double([eco_wire_length $net]) / $dbu}] \
            [expr {double([eco_spanning_length [eco_pin_points $net]]) / $dbu}]]
    }
}

# Detours found after a route are routed again inside their pins' box,
# widened by widen gcells, and the database is extracted and checked again.
# The detours left are written to the file left, or stop the ECO where last
# is set. Returns the count of nets routed again.
proc fluting_eco_detours {reports step base widen left last} {
    set block [ord::get_db_block]
    set report $reports/eco_detours.rpt
    set detours [eco_find_detours $block $report $step $base]
    eco_print_detours $block $detours
    if {[dict size $detours] == 0} {
        return 0
    }
    set nets [dict values $detours]
    eco_guide_nets $block $nets $widen
    fluting_eco_route $reports/eco_detours_drc.rpt $::env(ECO_ROUTE_ROUNDS)
    eco_guides_from_wires $block $nets
    eco_time "detours routed again"
    eco_parasitics
    set still [eco_find_detours $block $report "$step, detour route in boxes widened by $widen gcells" $base]
    eco_print_detours $block $still
    if {[dict size $still] > 0} {
        if {$last} {
            error "eco_detours: [dict size $still] nets still on a detour after a route inside their pins' box widened by $widen gcells"
        }
        set out [open $left w]
        puts $out [join [dict keys $still] "\n"]
        close $out
    }
    return [llength $nets]
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set step    $::env(ECO_DETOUR_STEP)
set left    $::env(ECO_DETOURS_LEFT)
file delete $left

if {!$routed} {
    puts "Detour check skipped: the database has no routes"
    eco_write $results
} else {
    eco_parasitics
    eco_constraints
    set rerouted [fluting_eco_detours $reports $step [eco_base_detours $::env(ECO_BASE_DETOURS)] \
        $::env(ECO_DETOUR_WIDEN) $left [expr {[info exists ::env(ECO_DETOUR_LAST)] && $::env(ECO_DETOUR_LAST)}]]
    if {$rerouted} {
        check_antennas -report_file $reports/eco_detours_antennas.log
        check_placement
        global_connect
    }
    puts "Detour routes after $step: $rerouted nets routed again"
    puts "After the detour check, derived views:"
    source $::env(FLUTING_FLOW)/corner_slack.tcl
    eco_write $results
}
