# ==============================================================================
# off_macros.tcl  Repair buffers off the macros before legalization
# ==============================================================================
#
# Sourced by flow/global_route.tcl. The repair after global routing buffers
# long nets along their global routes, and where a route runs over a macro
# or along the die's margin the buffer lands there. The detailed placer
# searches 500 sites and 100 rows around a cell, which does not reach out
# from the middle of a 683 x 417 um macro, and it stopped the stage
# (DPL-0036) on 12 such buffers (run route-fb) and, with only the cells over
# macros moved, on 3 buffers of wire outside the core (run grt-rep1). Ahead
# of each detailed placement in that step, every movable cell outside the
# core is brought inside it, and every one whose centre lies over a macro
# moves to the nearest point beyond the macro's nearest edge that lies in
# the core; the placer then legalizes it from there.

proc fluting_off_macros {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set dbu   [$block getDbUnitsPerMicron]
    set gap   [expr {round(1.0 * $dbu)}]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }
    set into 0
    set moved 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
            continue
        }
        set box [$inst getBBox]
        set w [expr {[$box xMax] - [$box xMin]}]
        set h [expr {[$box yMax] - [$box yMin]}]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - $w)}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $h)}]
        if {$x != [$box xMin] || $y != [$box yMin]} {
            $inst setLocation $x $y
            incr into
        }
        set cx [expr {$x + $w / 2}]
        set cy [expr {$y + $h / 2}]
        foreach m $macros {
            if {$cx <= [$m xMin] || $cx >= [$m xMax] || $cy <= [$m yMin] || $cy >= [$m yMax]} {
                continue
            }
            # Distance to each edge, with the place beyond it
            set sides [list \
                [list [expr {$cx - [$m xMin]}] [expr {[$m xMin] - $w - $gap}] $y] \
                [list [expr {[$m xMax] - $cx}] [expr {[$m xMax] + $gap}] $y] \
                [list [expr {$cy - [$m yMin]}] $x [expr {[$m yMin] - $h - $gap}]] \
                [list [expr {[$m yMax] - $cy}] $x [expr {[$m yMax] + $gap}]]]
            foreach side [lsort -integer -index 0 $sides] {
                lassign $side distance nx ny
                if {$nx >= [$core xMin] && $nx + $w <= [$core xMax] &&
                    $ny >= [$core yMin] && $ny + $h <= [$core yMax]} {
                    $inst setLocation $nx $ny
                    incr moved
                    break
                }
            }
            break
        }
    }
    puts "Off macros: $into cells brought into the core, $moved moved off macros"
}

if {[info commands ::fluting_detailed_placement] eq ""} {
    rename ::detailed_placement ::fluting_detailed_placement
    proc ::detailed_placement {args} {
        fluting_off_macros
        return [uplevel 1 [list ::fluting_detailed_placement {*}$args]]
    }
}
