# ==============================================================================
# report_hold_buffers.tcl  Hold-repair share of standard-cell area
# ==============================================================================

# Usage: FLUTING_ODB=... openroad -exit -no_init scripts/report_hold_buffers.tcl

set limit  8.0
set target 3.0

read_db $::env(FLUTING_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Timing repair names each hold buffer holdN. The kit-update ECO replaces a
# barred holdN by a chain whose last stage keeps the name holdN and whose
# earlier stages are holdN_stage0, holdN_stage1 (eco/eco.tcl), so each stage
# counts. Delay cells are counted apart, because the kit update bans
# dlygate4sd and its replacement is larger.
set cell_area  0.0
set hold_area  0.0
set delay_area 0.0
set hold_count 0
set hold_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+(_stage\d+)?$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
        dict incr hold_masters [$master getName]
    }
    if {[string match *__dly* [$master getName]]} {
        set delay_area [expr {$delay_area + $area}]
    }
}
if {$cell_area == 0.0} {
    puts "report_hold_buffers: no standard cells in $::env(FLUTING_ODB)"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "Standard-cell area     %12.1f um2" $cell_area]
puts [format "Hold buffers           %12.1f um2  %6d cells  %5.2f%%" $hold_area $hold_count $share]
puts [format "Delay cells, any use   %12.1f um2                %5.2f%%" $delay_area [expr {100.0 * $delay_area / $cell_area}]]
dict for {name count} $hold_masters {
    puts [format "  %-36s %6d" $name $count]
}

if {$share > $limit} {
    puts [format "FAIL: hold buffers take %.2f%% of cell area, over %.0f%%" $share $limit]
    exit 1
}
if {$share > $target} {
    puts [format "WARN: hold buffers take %.2f%% of cell area, over the %.0f%% aim" $share $target]
} else {
    puts [format "PASS: hold buffers take %.2f%% of cell area" $share]
}
