# ==============================================================================
# report_clock_tree.tcl  Core clock skew and insertion delay, slow corner
# ==============================================================================

# Usage: FLUTING_ODB=... [FLUTING_SPEF=...] openroad -exit -no_init scripts/report_clock_tree.tcl
# Without a SPEF the parasitics are placement estimates, or with
# FLUTING_PARASITICS=global_routing those of the global route that the
# database holds (a 5_1_grt.odb).

set skew_limit      0.6
set insertion_limit 3.5

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLUTING_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(FLUTING_ODB)

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints fluting_func.sdc]
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(FLUTING_SPEF)] && $::env(FLUTING_SPEF) ne ""} {
    read_spef $::env(FLUTING_SPEF)
    set parasitics "extracted, $::env(FLUTING_SPEF)"
} elseif {[info exists ::env(FLUTING_PARASITICS)] && $::env(FLUTING_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
    set parasitics "global-route estimates"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimates"
}

# ------------------------------------------------------------------------------
# Sink latencies
# ------------------------------------------------------------------------------

# Latency of the active edge at each register and SRAM clock pin, early and
# late, with the SDC's derates. Clock gates are no sinks of the tree.
proc clock_path {pin edge side} {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    return $path
}

proc latency {path edge} {
    set time [sta::time_sta_ui [$path arrival]]
    if {$edge eq "fall"} {
        set time [expr {$time - [get_property [get_clocks core_clk] period] / 2.0}]
    }
    return $time
}

# The path queries below read arrivals without updating timing first
sta::worst_slack -max
set sinks {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set edge [::clock_arrival::active_edge [lindex [$pin vertices] 0]]
    if {$edge eq ""} continue
    set late_path  [clock_path $pin $edge max]
    set early_path [clock_path $pin $edge min]
    if {$late_path eq "" || $early_path eq ""} continue
    lappend sinks [list $pin [latency $early_path $edge] [latency $late_path $edge] [lreverse [$late_path pins]] $edge]
}
if {![llength $sinks]} {
    puts "report_clock_tree: core_clk reaches no sink"
    exit 1
}

set registers {}
set memories  {}
foreach sink $sinks {
    if {[string match sky130_sram_* [get_property [[lindex $sink 0] instance] ref_name]]} {
        lappend memories $sink
    } else {
        lappend registers $sink
    }
}

set earliest [lindex [lsort -real -index 1 $sinks] 0]
set latest   [lindex [lsort -real -index 2 $sinks] end]
set insertion [lindex $latest 2]

# ------------------------------------------------------------------------------
# Skew
# ------------------------------------------------------------------------------

# Late arrival at the latest sink against early arrival at the earliest,
# less the derate difference on the path that every sink shares (the
# common-path credit). No pair of sinks can be further apart.
proc shared_length {first second} {
    set length 0
    foreach a $first b $second {
        if {$a ne $b} break
        incr length
    }
    return $length
}

set common [lindex $latest 3]
set shared [llength $common]
foreach sink $sinks {
    set shared [expr {min($shared, [shared_length $common [lindex $sink 3]])}]
}

set credit 0.0
if {$shared > 0} {
    set branch [lindex $common [expr {$shared - 1}]]
    set edge [lindex $latest 4]
    set credit [expr {[latency [clock_path $branch $edge max] $edge] - [latency [clock_path $branch $edge min] $edge]}]
    set branch_name [get_full_name $branch]
} else {
    set branch_name "none"
}
set skew [expr {$insertion - [lindex $earliest 1] - $credit}]

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

puts "Core clock at ss_100C_1v60, 5% derates, $parasitics"
puts [format "  sinks                %6d" [llength $sinks]]
puts [format "  earliest arrival     %6.3f ns  %s" [lindex $earliest 1] [get_full_name [lindex $earliest 0]]]
puts [format "  latest arrival       %6.3f ns  %s" $insertion [get_full_name [lindex $latest 0]]]
foreach {label group} [list registers $registers SRAMs $memories] {
    if {![llength $group]} continue
    puts [format "  %-9s %5d sinks  early %6.3f to %6.3f ns, late %6.3f to %6.3f ns" $label [llength $group] \
        [lindex [lsort -real -index 1 $group] 0 1] [lindex [lsort -real -index 1 $group] end 1] \
        [lindex [lsort -real -index 2 $group] 0 2] [lindex [lsort -real -index 2 $group] end 2]]
}
puts [format "  common-path credit   %6.3f ns  up to %s" $credit $branch_name]
puts [format "  insertion delay      %6.3f ns  (limit %.1f)" $insertion $insertion_limit]
puts [format "  skew                 %6.3f ns  (limit %.1f)" $skew $skew_limit]

set missed 0
if {$insertion > $insertion_limit} {
    puts "FAIL: insertion delay [format %.3f $insertion] ns over $insertion_limit ns"
    set missed 1
}
if {$skew > $skew_limit} {
    puts "FAIL: skew [format %.3f $skew] ns over $skew_limit ns"
    set missed 1
}
if {$missed} {
    exit 1
}
puts "PASS: clock tree within its limits"
