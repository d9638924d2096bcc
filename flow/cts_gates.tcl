# ==============================================================================
# cts_gates.tcl  Clock gates and the ungated branch at the tree root
# ==============================================================================

source $::env(FLUTING_FLOW)/padding.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# Root point
# ------------------------------------------------------------------------------

# The root lies at the die centre, which the basis table covers, so it moves
# to the nearest row above or below that no macro covers
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set halo     [expr {10 * $dbu}]

set covers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend covers [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc covered {x y covers} {
    foreach box $covers {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

set row_height [expr {round(2.72 * $dbu)}]
set root_y ""
for {set step 0} {$step < 400 && $root_y eq ""} {incr step} {
    foreach y [list [expr {$centre_y + $step * $row_height}] [expr {$centre_y - $step * $row_height}]] {
        if {![covered $centre_x $y $covers]} {
            set root_y $y
            break
        }
    }
}
if {$root_y eq ""} {
    error "cts_gates: no free row near the die centre"
}

# ------------------------------------------------------------------------------
# Ungated branch
# ------------------------------------------------------------------------------

# The tree builder takes every sink on the root net, the gates included,
# into one H-tree and leaves the gates at its leaves. The ungated registers
# and the SRAMs therefore move behind a gate of their own that is always
# open (GATE high, SCE low), the same cell as the others, so that the four
# branches start together at the root and have equal gate delays.
set gates {u_gate_front.u_cell u_gate_recon.u_cell u_gate_stats.u_cell}
set root  [$block findNet core_clk]

set free_gate [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__sdlclkp_4] u_gate_free]
set free_tie  [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] u_gate_free_tie]
set free      [odb::dbNet_create $block clk_free]
set open      [odb::dbNet_create $block clk_free_open]
set test      [odb::dbNet_create $block clk_free_test]

set moved 0
foreach iterm [$root getITerms] {
    if {[[$iterm getInst] getName] in $gates} continue
    $iterm disconnect
    $iterm connect $free
    incr moved
}
[$free_gate findITerm CLK]  connect $root
[$free_gate findITerm GCLK] connect $free
[$free_gate findITerm GATE] connect $open
[$free_gate findITerm SCE]  connect $test
[$free_tie findITerm HI]    connect $open
[$free_tie findITerm LO]    connect $test
global_connect
puts "Ungated branch: $moved sinks behind u_gate_free"

# ------------------------------------------------------------------------------
# Gates side by side
# ------------------------------------------------------------------------------

set pitch  [expr {12 * $dbu}]
set offset -2
foreach name [concat $gates u_gate_free u_gate_free_tie] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "cts_gates: no instance $name"
    }
    $inst setLocation [expr {$centre_x + $offset * $pitch}] $root_y
    $inst setPlacementStatus PLACED
    incr offset
}

# ------------------------------------------------------------------------------
# Root buffer
# ------------------------------------------------------------------------------

# A clock buffer on the root net makes the tree builder leave that net as it
# is (CTS-0105) and build a tree behind each gate only
insert_buffer -net core_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [expr {double($centre_x - 3 * $pitch) / $dbu}] [expr {double($root_y) / $dbu}]] \
    -buffer_name clock_root -net_name clock_root

detailed_placement

foreach name [concat $gates u_gate_free] {
    set box [[$block findInst $name] getBBox]
    puts [format "Clock gate %-22s at %9.3f %9.3f" $name \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
