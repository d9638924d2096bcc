# ==============================================================================
# eco_wires.tcl  Routed length of nets against what their pins need
# ==============================================================================
#
# Sourced by eco/eco_base_routes.tcl, eco/eco_detours.tcl and
# eco/unit/make_detour_bad.tcl. A net is a
# detour when its routed length exceeds eco_detour_ratio times the
# rectilinear minimum spanning tree of its pins plus eco_detour_margin um.
# The shortest Steiner tree of the pins is no longer than that tree and lies
# inside the pins' box, so a route over the bound is far longer than the
# pins need, whatever drives the net.

set ::eco_detour_ratio  2.0
set ::eco_detour_margin 50.0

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
                error "eco_wires: a via of [$net getName] has no point"
            }
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            lappend pieces [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName] {*}$previous]
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $pieces
}

# Length of a net's routed wires in database units
proc eco_wire_length {net} {
    set length 0
    foreach piece [eco_wire_pieces $net] {
        if {[lindex $piece 0] eq "segment"} {
            lassign $piece kind layer x0 y0 x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
    }
    return $length
}

# Points of a net's pins in database units
proc eco_pin_points {net} {
    set points {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            error "eco_wires: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape"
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

# Index of the last grid line at or below value
proc eco_grid_index {lines value} {
    set index [lsearch -integer -sorted -bisect $lines $value]
    return [expr {max($index, 0)}]
}

# The gcells that cover a box in database units, widened by widen gcells, as
# a rectangle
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

# Whether a routed length is over the detour bound of a spanning tree, both
# in um
proc eco_over_bound {length tree} {
    return [expr {$length > $::eco_detour_ratio * $tree + $::eco_detour_margin}]
}

# The pin that drives a net: instance/pin, or the port's name
proc eco_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return "(no driver)"
}

# Every routed net but the supplies that is over the detour bound, as
# {net length tree} with the length in database units and the tree in um
proc eco_routed_detours {block} {
    set dbu [$block getDbUnitsPerMicron]
    set detours {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
            continue
        }
        set length [eco_wire_length $net]
        set tree [expr {double([eco_spanning_length [eco_pin_points $net]]) / $dbu}]
        if {[eco_over_bound [expr {double($length) / $dbu}] $tree]} {
            lappend detours [list $net $length $tree]
        }
    }
    return $detours
}
