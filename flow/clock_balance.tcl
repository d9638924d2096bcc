# ==============================================================================
# clock_balance.tcl  Delay buffers ahead of early clock leaves
# ==============================================================================

# Each leaf of the core tree is judged by the latest late arrival at its
# sinks at the slow corner, so that balancing never adds insertion delay. A clock buffer in front of a leaf delays it by 0.21 to
# 0.26 ns there, so a leaf gets as many as fit into its lead on the latest
# leaf at the larger figure, and a second round mends what the first left.
set balance_step   0.26
set balance_rounds 3
set balance_cell   sky130_fd_sc_hd__clkbuf_2

# SRAM clock pins act on the falling edge in the kit's views, so their
# latency counts from the falling edge of the clock
proc leaf_arrivals {} {
    set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
    set arrivals {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![string match clock_*_leaf_* $name]} continue
        set net [get_nets -of_objects [get_pins $name/X]]
        set latest 0.0
        set count 0
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set vertex [lindex [$pin vertices] 0]
            set edge [::clock_arrival::active_edge $vertex]
            if {$edge eq ""} continue
            set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
            if {$path eq "NULL" || $path eq ""} continue
            set time [sta::time_sta_ui [$path arrival]]
            if {$edge eq "fall"} {
                set time [expr {$time - $half_period}]
            }
            set latest [expr {$count ? max($latest, $time) : $time}]
            incr count
        }
        if {$count} {
            dict set arrivals $name $latest
        }
    }
    return $arrivals
}

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set added 0

# Whole branches first: a branch whose every leaf is early by more than one
# step gets clock buffers between its gate and its head buffers, which spares
# a chain in front of each of its leaves.
estimate_parasitics -placement
sta::worst_slack -max
set arrivals [leaf_arrivals]
if {![dict size $arrivals]} {
    error "clock_balance: no clock leaves found"
}
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach inst [$block getInsts] {
    if {![regexp {^u_gate_(\w+)\.u_cell$} [$inst getName]]} continue
    set branch [lindex [split [$inst getName] _.] 2]
    set lead ""
    dict for {name arrival} $arrivals {
        if {[string match clock_${branch}_leaf_* $name]} {
            set lead [expr {$lead eq "" ? $latest - $arrival : min($lead, $latest - $arrival)}]
        }
    }
    if {$lead eq ""} continue
    set count [expr {int(floor($lead / $balance_step))}]
    set box [$inst getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
        set gclk [get_nets -of_objects [get_pins [$inst getName]/GCLK]]
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net $gclk \
            -location $location -buffer_name clock_${branch}_delay_$index -net_name clock_${branch}_delay_${index}_net
        incr added
    }
    puts [format "Clock balance branch %-6s early by %.3f ns, %d buffers after the gate" $branch $lead $count]
}
detailed_placement

# Then middle buffers whose every leaf is early by more than one step
estimate_parasitics -placement
sta::worst_slack -max
set arrivals [leaf_arrivals]
set middles_delayed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match clock_*_middle_* $name]} continue
    set lead ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
        set leaf [get_full_name [$pin instance]]
        if {![dict exists $arrivals $leaf]} continue
        set gap [expr {$latest - [dict get $arrivals $leaf]}]
        set lead [expr {$lead eq "" ? $gap : min($lead, $gap)}]
    }
    if {$lead eq ""} continue
    set count [expr {int(floor($lead / $balance_step))}]
    set box [$inst getBBox]
    set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
    for {set index 0} {$index < $count} {incr index} {
        set input [get_pins $name/A]
        insert_buffer -buffer_cell $balance_cell -net [get_nets -of_objects $input] -load_pins $input \
            -location $location -buffer_name clock_balance_$added -net_name clock_balance_${added}_net
        incr added
    }
    if {$count} {
        incr middles_delayed
    }
}
puts "Clock balance: $middles_delayed middle buffers delayed, $added delay buffers so far"
detailed_placement
for {set round 1} {$round <= $balance_rounds + 1} {incr round} {
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrivals [leaf_arrivals]
    if {![dict size $arrivals]} {
        error "clock_balance: no clock leaves found"
    }
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "Clock balance round %d: %d leaves, latest arrival %.3f to %.3f ns" \
        $round [dict size $arrivals] $earliest $latest]
    if {$round > $balance_rounds} break

    set inserted 0
    dict for {name arrival} $arrivals {
        set count [expr {int(floor(($latest - $arrival) / $balance_step))}]
        if {$count < 1} continue
        set box [[$block findInst $name] getBBox]
        set location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
        for {set index 0} {$index < $count} {incr index} {
            set input [get_pins $name/A]
            insert_buffer -buffer_cell $balance_cell -net [get_nets -of_objects $input] -load_pins $input \
                -location $location -buffer_name clock_balance_$added -net_name clock_balance_${added}_net
            incr added
            incr inserted
        }
    }
    if {!$inserted} break

    # The new buffers stand on their leaves until legalized
    detailed_placement
}
puts "Clock balance: $added delay buffers"
