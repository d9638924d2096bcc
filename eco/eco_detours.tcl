# ==============================================================================
# eco_detours.tcl  Nets that an ECO route leaves over their capacitance limit
# ==============================================================================
#
# Run by eco-flow in a session of its own on the routed ECO database
# (ECO_DATABASE): after eco/eco.tcl, which routes the touched nets, and
# after eco/eco_antennas.tcl, which routes the nets of its diodes
# (ECO_DETOUR_STEP names which). The detailed router here first loads the
# design after the nets' new guides are made. The ECO's incremental global
# route runs on the base's crowded grid and can send a short net far round
# it, so that the net's capacitance comes from its route, not from its
# placement (run eco-p14).
#
# A net is a detour when its driver is over its capacitance limit at the
# slow corner and its routed length exceeds eco_detour_ratio times the
# rectilinear minimum spanning tree of its pins plus eco_detour_margin um.
# The shortest Steiner tree of the pins is no longer than that tree and
# lies inside the pins' box. Such a net loses its wires and its guides. New
# guides cover its pins' box, widened by eco_detour_widen gcells, on met1
# to met4, with li1 at each pin's gcell, and the detailed router routes it
# inside them. Its guides are then made again from its routed wires, and
# the database is extracted and checked again. A net still a detour then
# stops the ECO. Every driver over its limit is written to eco_detours.rpt
# with its verdict.

source [file join [file dirname [info script]] eco_views.tcl]
source [file join $::env(FLUTING_FLOW) eco_route.tcl]

set ::eco_detour_ratio  2.0
set ::eco_detour_margin 50.0
set ::eco_detour_widen  1

# A net's routed wires as pieces: {segment layer x0 y0 x1 y1} for each
# pair of points on a layer, {via lower upper x y} for each via, in
# database units
proc eco_wire_pieces {net} {
    set pieces {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $pieces
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set previous {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set previous {}
        } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
            set previous [lrange [$decoder getPoint] 0 1]
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne {}} {
                lappend pieces [list segment [[$decoder getLayer] getName] {*}$previous {*}$point]
            }
            set previous $point
        } elseif {$op in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA]} {
            if {$previous eq {}} {
                odb::delete_dbWireDecoder $decoder
                error "eco_detours: a via of [$net getName] has no point"
            }
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lappend pieces [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$previous]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $pieces
}

# Length of a net's routed wires in um
proc eco_wire_length {net} {
    set length 0
    foreach piece [eco_wire_pieces $net] {
        if {[lindex $piece 0] eq "segment"} {
            lassign $piece kind layer x0 y0 x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    return [expr {double($length) / [[$net getBlock] getDbUnitsPerMicron]}]
}

# Points of a net's pins in database units
proc eco_pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "eco_detours: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
        }
        lappend points [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $points
}

# Length in database units of the rectilinear minimum spanning tree of the
# points, which their shortest Steiner tree does not exceed
proc eco_spanning_length {points} {
    set count [llength $points]
    if {$count < 2} {
        return 0
    }
    set distance [lrepeat $count Inf]
    set joined [lrepeat $count 0]
    lset distance 0 0
    set total 0
    for {set step 0} {$step < $count} {incr step} {
        set best -1
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $joined $i] && ($best < 0 || [lindex $distance $i] < [lindex $distance $best])} {
                set best $i
            }
        }
        lset joined $best 1
        set total [expr {$total + [lindex $distance $best]}]
        lassign [lindex $points $best] bx by
        for {set i 0} {$i < $count} {incr i} {
            if {[lindex $joined $i]} {
                continue
            }
            lassign [lindex $points $i] x y
            set d [expr {abs($x - $bx) + abs($y - $by)}]
            if {$d < [lindex $distance $i]} {
                lset distance $i $d
            }
        }
    }
    return $total
}

proc eco_points_box {points} {
    set xs [lsort -integer [lmap p $points {lindex $p 0}]]
    set ys [lsort -integer [lmap p $points {lindex $p 1}]]
    return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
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

# The detours among the drivers over their limit, as
# {net pin limit capacitance length tree}; each over-limit net
# is written to the report with its verdict
proc eco_find_detours {block report step} {
    set dbu [$block getDbUnitsPerMicron]
    set detours {}
    set out [open $report a]
    puts $out "Check after $step"
    foreach violator [eco_capacitance_violators] {
        lassign $violator pin limit cap
        set net [eco_report_pin_net $block $pin]
        set length [eco_wire_length $net]
        set tree [expr {double([eco_spanning_length [eco_pin_points $net]]) / $dbu}]
        set detour [expr {$length > $::eco_detour_ratio * $tree + $::eco_detour_margin}]
        puts $out [format "  %-6s %s: %.1f fF against %.1f fF, routed %.1f um, pins' spanning tree %.1f um" \
            [expr {$detour ? "DETOUR" : "placed"}] $pin [expr {$cap * 1000}] [expr {$limit * 1000}] $length $tree]
        if {$detour} {
            lappend detours [list $net $pin $limit $cap $length $tree]
        }
    }
    close $out
    return $detours
}

# Index of the last grid line at or below value
proc eco_grid_index {lines value} {
    set index [lsearch -integer -sorted -bisect $lines $value]
    return [expr {max($index, 0)}]
}

proc eco_grid_box {lines_x lines_y x0 y0 x1 y1 widen die} {
    set i0 [expr {max([eco_grid_index $lines_x $x0] - $widen, 0)}]
    set j0 [expr {max([eco_grid_index $lines_y $y0] - $widen, 0)}]
    set i1 [expr {[eco_grid_index $lines_x $x1] + 1 + $widen}]
    set j1 [expr {[eco_grid_index $lines_y $y1] + 1 + $widen}]
    set gx0 [lindex $lines_x $i0]
    set gy0 [lindex $lines_y $j0]
    set gx1 [expr {$i1 < [llength $lines_x] ? [lindex $lines_x $i1] : [$die xMax]}]
    set gy1 [expr {$j1 < [llength $lines_y] ? [lindex $lines_y $j1] : [$die yMax]}]
    return [odb::new_Rect $gx0 $gy0 $gx1 $gy1]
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

# Detours found after a route are routed again inside their pins' box; the
# database stays extracted. Returns the count of nets routed again.
proc fluting_eco_detours {reports step} {
    set block [ord::get_db_block]
    set report $reports/eco_detours.rpt
    set nets {}
    foreach check [list $step "$step, detour route"] {
        set detours [eco_find_detours $block $report $check]
        puts "Detours after $check: [llength $detours] nets over their capacitance limit"
        foreach detour $detours {
            lassign $detour net pin limit cap length tree
            puts [format "Detour %s: %.1f fF against %.1f fF, routed %.1f um, pins' spanning tree %.1f um" \
                $pin [expr {$cap * 1000}] [expr {$limit * 1000}] $length $tree]
        }
        if {[llength $detours] == 0} {
            return [llength $nets]
        }
        if {[llength $nets] > 0} {
            error "eco_detours: [llength $detours] nets still over their capacitance limit on a detour after a route inside their pins' box"
        }
        set nets [lmap detour $detours {lindex $detour 0}]
        eco_guide_nets $block $nets $::eco_detour_widen
        fluting_eco_route $reports/eco_detours_drc.rpt $::env(ECO_ROUTE_ROUNDS)
        eco_guides_from_wires $block $nets
        eco_time "detours routed again"
        eco_parasitics
    }
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
set step    $::env(ECO_DETOUR_STEP)

if {!$routed} {
    puts "Detour check skipped: the database has no routes"
    eco_write $results
} else {
    eco_parasitics
    eco_constraints
    set rerouted [fluting_eco_detours $reports $step]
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
