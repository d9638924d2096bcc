# ==============================================================================
# check_floorplan.tcl  Placed design against the floorplan targets
# ==============================================================================

# Usage: FLUTING_RESULTS=<flow results folder> openroad -exit -no_init scripts/check_floorplan.tcl
# Reads 1_synth.odb for the synthesized cell area and 3_place.odb for the rest.

set results $::env(FLUTING_RESULTS)
set project [file dirname [file dirname [file normalize [info script]]]]
set misses 0

proc check {name value ok {unit ""}} {
    upvar misses misses
    set verdict [expr {$ok ? "ok" : "MISS"}]
    puts [format "%-44s %14s %-4s %s" $name $value $unit $verdict]
    if {!$ok} {
        incr misses
    }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# ------------------------------------------------------------------------------
# Synthesized cell area
# ------------------------------------------------------------------------------

set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $results/1_synth.odb
set synth_block [[$synth_db getChip] getBlock]
set synth_dbu [[$synth_db getTech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$synth_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $synth_dbu / $synth_dbu}]
    }
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------

read_db $results/3_place.odb
set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set macros {}
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        set placed_area [expr {$placed_area + $area}]
    }
}

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set free_area [expr {$core_width * $core_height - $macro_area}]

puts [format "%-44s %14.2f um" "die width"   [microns [$die dx]]]
puts [format "%-44s %14.2f um" "die height"  [microns [$die dy]]]
puts [format "%-44s %14.2f um" "core width"  $core_width]
puts [format "%-44s %14.2f um" "core height" $core_height]
puts [format "%-44s %14.0f um2" "synthesized standard-cell area" $cell_area]
puts [format "%-44s %14.0f um2" "macro area" $macro_area]
puts [format "%-44s %14.0f um2" "placed standard-cell area" $placed_area]
puts [format "%-44s %14.1f %%" "placed utilization outside macros" [expr {100 * $placed_area / $free_area}]]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was fixed at the RTL freeze (4d0947e) at 44.0% of the core
# outside the macros. A later netlist keeps that outline, and its own
# starting utilization may only fall below the freeze's.
set frozen_die {2250.32 1701.96}
set die_size [list [format %.2f [microns [$die dx]]] [format %.2f [microns [$die dy]]]]
check "die frozen at 2250.32 x 1701.96" [join $die_size " x "] [expr {$die_size eq $frozen_die}] um
set utilization [expr {100 * $cell_area / $free_area}]
check "utilization outside macros (44.0 at freeze, at most 45)" [format %.1f $utilization] \
    [expr {$utilization <= 45}] %
set aspect [expr {$core_width / $core_height}]
check "core aspect W:H (1.30 to 1.40)" [format %.3f $aspect] [expr {$aspect >= 1.30 && $aspect <= 1.40}]
check "macros" [llength $macros] [expr {[llength $macros] == 9}]

# ------------------------------------------------------------------------------
# Macro rows, gaps and keep-outs
# ------------------------------------------------------------------------------

proc macro {name} {
    foreach inst $::macros {
        if {[string match "*${name}.*" [$inst getName]]} {
            return $inst
        }
    }
    error "check_floorplan: no macro matches $name"
}

foreach row {{u_bank_b0 u_bank_b1 u_bank_b2} {u_bank_a0 u_bank_a1 u_bank_a2}} {
    foreach west [lrange $row 0 1] east [lrange $row 1 2] {
        set gap [microns [expr {[[[macro $east] getBBox] xMin] - [[[macro $west] getBBox] xMax]}]]
        check "gap $west to $east (at least 50)" [format %.1f $gap] [expr {$gap >= 50}] um
    }
}
foreach name {u_bank_b0 u_bank_b1 u_bank_b2} {
    set edge [microns [expr {[$core yMax] - [[[macro $name] getBBox] yMax]}]]
    check "$name below the north core edge" [format %.2f $edge] [expr {abs($edge) < 0.01}] um
}
foreach name {u_bank_a0 u_bank_a1 u_bank_a2} {
    set edge [microns [expr {[[[macro $name] getBBox] yMin] - [$core yMin]}]]
    check "$name above the south core edge" [format %.2f $edge] [expr {abs($edge) < 0.01}] um
}
set west_channel [microns [expr {[[[macro u_tone_map] getBBox] xMin] - [$core xMin]}]]
set east_channel [microns [expr {[$core xMax] - [[[macro u_erasure_map] getBBox] xMax]}]]
check "u_tone_map channel to the west core edge (40)" [format %.1f $west_channel] \
    [expr {abs($west_channel - 40) < 0.5}] um
check "u_erasure_map channel to the east core edge (40)" [format %.1f $east_channel] \
    [expr {abs($east_channel - 40) < 0.5}] um

# Rows and cells stay 8 um clear of every macro
set keep_out [expr {round(8 * [[ord::get_db_tech] getDbUnitsPerMicron]) - 1}]
set intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $keep_out}]
    set y1 [expr {[$box yMin] - $keep_out}]
    set x2 [expr {[$box xMax] + $keep_out}]
    set y2 [expr {[$box yMax] + $keep_out}]
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area xMin] < $x2 && [$area xMax] > $x1 && [$area yMin] < $y2 && [$area yMax] > $y1} {
            incr intruders
        }
    }
}
check "rows inside an 8 um macro keep-out" $intruders [expr {$intruders == 0}]

# ------------------------------------------------------------------------------
# Macro orientation
# ------------------------------------------------------------------------------

# Side of a macro on which a group of its pins lies, from their placed shapes
proc pin_side {inst pattern} {
    set box [$inst getBBox]
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set pin [$iterm getBBox]
        set x [expr {$x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {$y + ([$pin yMin] + [$pin yMax]) / 2.0}]
        incr count
    }
    if {!$count} {
        error "check_floorplan: [$inst getName] has no pin $pattern"
    }
    set dx [expr {($x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
    set dy [expr {($y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
    if {abs($dx) > abs($dy)} {
        return [expr {$dx > 0 ? "east" : "west"}]
    }
    return [expr {$dy > 0 ? "north" : "south"}]
}

# Bank port 0 data faces the band and its controls a gap, never the core
# edge. Table data faces the band, and the tone map's port 0 controls its
# channel to the core edge.
set expected {
    u_bank_b0     dout0* south  addr0* east
    u_bank_b1     dout0* south  addr0* west
    u_bank_b2     dout0* south  addr0* west
    u_bank_a0     dout0* north  addr0* east
    u_bank_a1     dout0* north  addr0* west
    u_bank_a2     dout0* north  addr0* west
    u_basis       dout0* north  dout1* south
    u_tone_map    din0*  north  addr1* east
    u_erasure_map din0*  north  addr0* west
}
foreach {name first first_side second second_side} $expected {
    set inst [macro $name]
    foreach pattern [list $first $second] side [list $first_side $second_side] {
        set found [pin_side $inst $pattern]
        check "$name [string trim $pattern *] side ([$inst getOrient])" $found [expr {$found eq $side}]
    }
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------

proc port_side {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin xMin] <= [$die xMin]} { return west }
    if {[$pin xMax] >= [$die xMax]} { return east }
    if {[$pin yMax] >= [$die yMax]} { return north }
    if {[$pin yMin] <= [$die yMin]} { return south }
    return inside
}

set gap_west [[[macro u_bank_b1] getBBox] xMax]
set gap_east [[[macro u_bank_b2] getBBox] xMin]
set sides {in_* west core_* west scan_in* west scan_en west test_mode west out_* east scan_out* east ahb_* north}
set counts {}
set wrong {}
set outside_gap 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set found [port_side $bterm]
    dict incr counts $side
    if {$found ne $side} {
        lappend wrong "$name on $found"
    }
    if {$side eq "north"} {
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        if {[$pin xMin] < $gap_west || [$pin xMax] > $gap_east} {
            incr outside_gap
        }
    }
}
dict for {side count} $counts {
    check "ports expected on the $side edge" $count 1
}
check "ports on the wrong edge" [llength $wrong] [expr {![llength $wrong]}]
foreach line [lrange $wrong 0 9] {
    puts "    $line"
}
check "AHB ports outside the north gap" $outside_gap [expr {$outside_gap == 0}]

# The clock pin sits between the tone map and the north banks, level with
# the row above the basis where the root gates stand
set clock_pin [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_y [expr {([$clock_pin yMin] + [$clock_pin yMax]) / 2}]
set above_table [microns [expr {$clock_y - [[[macro u_tone_map] getBBox] yMax]}]]
set below_banks [microns [expr {[[[macro u_bank_b0] getBBox] yMin] - $clock_y}]]
check "core_clk above the tone map" [format %.1f $above_table] [expr {$above_table > 0}] um
check "core_clk below the north banks" [format %.1f $below_banks] [expr {$below_banks > 0}] um

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
set signal_layers {}
set supply_layers {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$bterm getSigType] in {POWER GROUND}} {
                dict set supply_layers $layer 1
            } else {
                dict set signal_layers $layer 1
            }
        }
    }
}
set signal_layers [lsort [dict keys $signal_layers]]
set supply_layers [lsort [dict keys $supply_layers]]
check "signal pin layers (met2 to met4)" [join $signal_layers ,] \
    [expr {[llength $signal_layers] && ![llength [lsearch -all -inline -not -regexp $signal_layers {^met[234]$}]]}]
check "supply pin layers (met5)" [join $supply_layers ,] [expr {$supply_layers eq "met5"}]

set grid_layers {}
foreach name {vccd1 vssd1} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        check "supply net $name" missing 0
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            # Via stacks leave short landing shapes on met2 and met3
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 10 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
                dict set grid_layers [[$wire getTechLayer] getName] 1
            }
        }
    }
}
set grid_layers [lsort [dict keys $grid_layers]]
check "grid layers (met1 rails, met4, met5)" [join $grid_layers ,] [expr {$grid_layers eq "met1 met4 met5"}]

# Routing range in the flow settings
set settings [read [open $project/flow/config.mk]]
foreach {variable value} {MIN_ROUTING_LAYER met1 MAX_ROUTING_LAYER met4} {
    set found [expr {[regexp -line "^export\\s+$variable\\s*=\\s*(\\S+)" $settings -> setting] ? $setting : "unset"}]
    check "flow $variable ($value)" $found [expr {$found eq $value}]
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# The SDCs time scan_in[7] and scan_out[7] in the AHB domain and the other
# chain ports in the core domain
set chain_domains {}
set chain_file [open $results/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) \d+$} $line -> k domain]} {
        lappend chain_domains $k $domain
    }
}
close $chain_file
set expected_domains {0 core_clk 1 core_clk 2 core_clk 3 core_clk 4 core_clk 5 core_clk 6 core_clk 7 ahb_clk}
set chain_domains [lsort -stride 2 -integer $chain_domains]
check "chain domains (7 ahb_clk, 0 to 6 core_clk)" [dict get [dict merge {7 none} $chain_domains] 7] [expr {$chain_domains eq $expected_domains}]

puts ""
if {$misses} {
    puts "Floorplan check: $misses misses"
    exit 1
}
puts "Floorplan check: every target met"
