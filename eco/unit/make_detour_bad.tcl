# ==============================================================================
# make_detour_bad.tcl  A routed ECO database with a clock net on a detour
# ==============================================================================
#
# The bad input of the ECO's detour check (eco/eco_detours.tcl). On a copy
# of a routed ECO database (DETOUR_BAD_SOURCE), the clock net of the clock
# pin DETOUR_BAD_PIN loses its wires and guides. Its new guides, on met1 to
# met4, run only from each pin's gcell west along the pin's gcell row to a
# column DETOUR_BAD_WEST um west of the pins' box, and along that column
# over the pins' rows; li1 covers each pin's gcell. The detailed router
# routes the net there, ECO_ROUTE_ROUNDS rounds, so that the net is far
# longer than its pins need while its driver, a clock buffer, stays within
# its capacitance limit. The database is written to DETOUR_BAD_DATABASE.

source [file join [file dirname [info script]] .. eco_wires.tcl]
source [file join $::env(FLUTING_FLOW) eco_route.tcl]

read_db $::env(DETOUR_BAD_SOURCE)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

set pin [string last / $::env(DETOUR_BAD_PIN)]
set name [string range $::env(DETOUR_BAD_PIN) 0 [expr {$pin - 1}]]
set inst [fluting_find_inst $block $name]
if {$inst eq "NULL"} {
    # The database keeps the escapes of the brackets in a name
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
}
if {$inst eq "NULL"} {
    error "make_detour_bad: no cell for $::env(DETOUR_BAD_PIN)"
}
set iterm [$inst findITerm [string range $::env(DETOUR_BAD_PIN) [expr {$pin + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
    error "make_detour_bad: $::env(DETOUR_BAD_PIN) is not on a clock net"
}
set net [$iterm getNet]
set points [eco_pin_points $net]
set tree [expr {double([eco_spanning_length $points]) / $dbu}]
puts [format "Net %s: routed %.1f um, pins' spanning tree %.1f um, %d pins" [$net getName] \
    [expr {double([eco_wire_length $net]) / $dbu}] $tree [llength $points]]

set grid    [$block getGCellGrid]
set lines_x [$grid getGridX]
set lines_y [$grid getGridY]
set die     [$block getDieArea]
set li1     [$tech findLayer li1]
lassign [eco_points_box $points] x0 y0 x1 y1
set west [expr {max($x0 - round($::env(DETOUR_BAD_WEST) * $dbu), [$die xMin])}]

odb::dbWire_destroy [$net getWire]
foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
}
set boxes [list [eco_grid_box $lines_x $lines_y $west $y0 $west $y1 0 $die]]
foreach point $points {
    lassign $point x y
    lappend boxes [eco_grid_box $lines_x $lines_y $west $y $x $y 0 $die]
    set guide [odb::dbGuide_create $net $li1 $li1 [eco_grid_box $lines_x $lines_y $x $y $x $y 0 $die] 0]
    $guide setIsConnectedToTerm 1
}
foreach box $boxes {
    foreach name {met1 met2 met3 met4} {
        set layer [$tech findLayer $name]
        odb::dbGuide_create $net $layer $layer $box 0
    }
}

fluting_eco_route $::env(DETOUR_BAD_DATABASE).drc.rpt $::env(ECO_ROUTE_ROUNDS)
set length [expr {double([eco_wire_length $net]) / $dbu}]
puts [format "Net %s routed round a column %.1f um west of its pins: %.1f um against a spanning tree of %.1f um (%s)" \
    [$net getName] $::env(DETOUR_BAD_WEST) $length $tree \
    [expr {[eco_over_bound $length $tree] ? "over the detour bound" : "within the detour bound"}]]
if {![eco_over_bound $length $tree]} {
    error "make_detour_bad: the net is not over the detour bound"
}
write_db $::env(DETOUR_BAD_DATABASE)
