# ==============================================================================
# power_idle.tcl  Standard-cell power at full load and at idle
# ==============================================================================

# Usage: FLUTING_ODB=... FLUTING_NETLIST=... openroad -exit -no_init scripts/power_idle.tcl
#        FLUTING_ODB=... FLUTING_LOAD_VCD=... FLUTING_IDLE_VCD=... FLUTING_VCD_SCOPE=... \
#            [FLUTING_SPEF=...] openroad -exit -no_init scripts/power_idle.tcl
# The first form writes the netlist for simulation, the second reports power.

set ratio_limit      0.15
set annotation_floor 0.95

read_db $::env(FLUTING_ODB)

if {[info exists ::env(FLUTING_NETLIST)]} {
    write_verilog $::env(FLUTING_NETLIST)
    exit 0
}

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__tt_025C_1v80.lib
foreach lib [glob $::env(FLUTING_VIEWS)/*.lib] {
    read_liberty $lib
}

# ------------------------------------------------------------------------------
# Constraints and parasitics
# ------------------------------------------------------------------------------

# The tree builder marks the nets it drives as clock nets
set tree_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        incr tree_nets
    }
}
if {$tree_nets > 0} {
    set ::clock_tree_built 1
    set clocks "propagated clocks, $tree_nets tree nets"
} else {
    set clocks "ideal clocks, no clock tree"
}
read_sdc [file join [file dirname [info script]] .. constraints fluting_func.sdc]

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(FLUTING_SPEF)] && $::env(FLUTING_SPEF) ne ""} {
    read_spef $::env(FLUTING_SPEF)
    set parasitics "extracted, $::env(FLUTING_SPEF)"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------------------------
# Window power
# ------------------------------------------------------------------------------

package require json

# Both files carry the same header, so the second read replaces every
# activity of the first
proc window_power {vcd} {
    read_vcd -scope $::env(FLUTING_VCD_SCOPE) $vcd

    tee -quiet -variable annotation {report_activity_annotation}
    set counts [dict create]
    foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
        dict set counts $origin $count
    }
    if {![dict exists $counts vcd]} {
        error "power_idle: no annotation count in\n$annotation"
    }
    set pins [tcl::mathop::+ {*}[dict values $counts]]

    tee -quiet -variable report {report_power -format json -digits 6}
    set groups [json::json2dict $report]
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $groups $group total]} {
            error "power_idle: no $group group in the power report"
        }
    }
    return [dict create groups $groups share [expr {double([dict get $counts vcd]) / $pins}] \
        cells [expr {[dict get $groups Total total] - [dict get $groups Macro total]}]]
}

set full [window_power $::env(FLUTING_LOAD_VCD)]
set idle [window_power $::env(FLUTING_IDLE_VCD)]

if {[dict get $full cells] <= 0.0} {
    error "power_idle: no standard-cell power at full load"
}
set ratio [expr {[dict get $idle cells] / [dict get $full cells]}]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

proc milliwatts {window group} {
    return [expr {1e3 * [dict get $window groups $group total]}]
}

puts "Standard cells at tt_025C_1v80, SRAM macros excluded"
puts "  clocks       $clocks"
puts "  parasitics   $parasitics"
if {$tree_nets == 0} {
    puts "  note         without a tree the clock nets have no wire load, and the"
    puts "               port-driven core_clk and ahb_clk nets count no switching power"
}
puts ""
puts [format "  %-16s %10s %10s" group "full (mW)" "idle (mW)"]
foreach group {Sequential Combinational Clock} {
    puts [format "  %-16s %10.3f %10.3f" [string tolower $group] [milliwatts $full $group] [milliwatts $idle $group]]
}
puts [format "  %-16s %10.3f %10.3f" "macros, excluded" [milliwatts $full Macro] [milliwatts $idle Macro]]
puts [format "  %-16s %9.1f%% %9.1f%%" "pins annotated" [expr {100 * [dict get $full share]}] [expr {100 * [dict get $idle share]}]]
puts ""
puts [format "P_full  %8.3f mW" [expr {1e3 * [dict get $full cells]}]]
puts [format "P_idle  %8.3f mW" [expr {1e3 * [dict get $idle cells]}]]
puts [format "ratio   %8.3f    (limit %.2f)" $ratio $ratio_limit]

set verdict PASS
if {$ratio > $ratio_limit} {
    set verdict FAIL
}
foreach window {full idle} {
    set share [dict get [set $window] share]
    if {$share < $annotation_floor} {
        puts [format "Only %.1f%% of the pins annotated in the %s window, under %.0f%%" \
            [expr {100 * $share}] $window [expr {100 * $annotation_floor}]]
        set verdict FAIL
    }
}
puts "POWER $verdict"
