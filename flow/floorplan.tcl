# ==============================================================================
# floorplan.tcl  Outline from the synthesized cell area
# ==============================================================================

# The floorplan step's timing repair sees wire-load estimates and an
# unbuffered reset tree, and loops on them for hours. Placement repairs both.
set ::env(SETUP_SLACK_MARGIN) -1000

# An outline frozen in config.mk (DIE_AREA and CORE_AREA) is kept as it is
if {[info exists ::env(CORE_AREA)] && $::env(CORE_AREA) ne ""} {
    puts "Floorplan: frozen die $::env(DIE_AREA), core $::env(CORE_AREA)"
    return
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Measured areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set bank_width 0.0
set banks      0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[string match *u_bank_* [$inst getName]]} {
            set bank_width [expr {double([$master getWidth]) / $dbu}]
            incr banks
        }
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$banks != 6} {
    error "floorplan: found $banks buffer banks, expected 6"
}

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------

# Utilization counts standard cells against the core outside the macros
set utilization 0.44
set core_area [expr {$macro_area + $cell_area / $utilization}]

# The aspect ratio stays near 4:3 unless a row of three banks then leaves
# gaps under 60 um, which is what routed between SRAMs on this kit
set gap_target 60.0
set gap_minimum 50.0
set row_width [expr {3 * $bank_width + 2 * $gap_target}]
set aspect [expr {max(4.0 / 3.0, $row_width * $row_width / $core_area)}]
if {$aspect < 1.30 || $aspect > 1.40} {
    error [format "floorplan: aspect %.3f is outside 1.30 to 1.40" $aspect]
}

set site_width 0.46
set row_height 2.72
set core_width [expr {ceil(sqrt($core_area * $aspect) / $site_width) * $site_width}]
set gap [expr {($core_width - 3 * $bank_width) / 2}]
if {$gap < $gap_minimum} {
    error [format "floorplan: bank gaps of %.1f um are under %.0f um" $gap $gap_minimum]
}

# ------------------------------------------------------------------------------
# Edges on the routing grid
# ------------------------------------------------------------------------------

# Global routing overflowed at SRAM top edges 2.5 um or more above a 6.9 um
# tile line and routed at 0.8 to 1.5 um, so every bank top is put 1.2 um above
proc tile_offset {y} {
    set tile 6.9
    return [expr {$y - floor($y / $tile) * $tile}]
}

# Rows start on multiples of the row height from the die origin
set margin 10.12
set bank_height 416.54
set bottom [expr {ceil($margin / $row_height) * $row_height}]
while {abs([tile_offset [expr {$bottom + $bank_height}]] - 1.2) > 0.35} {
    set bottom [expr {$bottom + $row_height}]
}

set rows [expr {int(ceil($core_area / $core_width / $row_height))}]
while {abs([tile_offset [expr {$bottom + $rows * $row_height}]] - 1.2) > 0.35} {
    incr rows
}
set core_height [expr {$rows * $row_height}]

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$bottom + $core_height + $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $bottom [expr {$margin + $core_width}] [expr {$bottom + $core_height}]]

puts [format "Floorplan: cell area %.0f um2, macro area %.0f um2, target core %.0f um2" $cell_area $macro_area $core_area]
puts [format "Floorplan: core %.2f x %.2f um (aspect %.3f), bank gaps %.1f um" $core_width $core_height [expr {$core_width / $core_height}] $gap]
puts "Floorplan: die $::env(DIE_AREA), core $::env(CORE_AREA)"
