# ==============================================================================
# check_macros.tcl  Macro legality: placed, inside, on grid, apart
# ==============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [expr {[[ord::get_db_tech] getManufacturingGrid]}]
if {$grid <= 0} {
    error "check_macros: the technology has no manufacturing grid"
}

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 9} {
    error "check_macros: found [llength $macros] macros, expected 9"
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name at $x $y is off the $grid database unit grid"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend faults "$name has orientation [$inst getOrient]"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set first  [[lindex $macros $i] getBBox]
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

foreach fault $faults {
    puts "Error: $fault"
}
if {[llength $faults]} {
    error "check_macros: [llength $faults] faults"
}
puts "Macros: [llength $macros] placed, fixed, on grid and apart"
