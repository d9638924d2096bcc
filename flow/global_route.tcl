# ==============================================================================
# global_route.tcl  Padding, layer adjustments and clock rules
# ==============================================================================

source $::env(FLUTING_FLOW)/padding.tcl

# Set here, not in fastroute.tcl, because the placer reads them too and
# inflates cells. Met1 carries the cells' rails and pin landings and met2
# their escapes, so global routing counts only part of their tracks. With
# 0.15 and 0.10 on met1 and met2 the global route overflowed by 2,378 only,
# but the detailed router left 151,034 violations, 77,650 of them shorts on
# met1, and did not converge (record route-drt): those values counted tracks
# that the detailed router cannot use. With 0.60 and 0.45 the global router
# stopped with GRT-0229 in its sixth round against overflow (run grt-a60).
set_routing_layers -signal met1-met4 -clock met1-met4
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

# Repair at this step can stop with GRT-0183 (heap underflow) on a clock
# net that keeps the tree's non-default rule, so clock nets take defaults
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The flow's later incremental routes (after repair and power recovery) stop
# with GRT-0116 on any overflow that the first route left, since only the
# first one takes GLOBAL_ROUTE_ARGS. Each incremental end takes
# -allow_congestion as well, so that the overflow is judged by the detailed
# router and the sign-off.
#
# With FLUTING_CLOCK_FIRST = 1 the first full route runs in two phases.
# Phase 1 routes the clock nets (and the nets of ports, which the second
# phase cannot take back) alone, on an empty grid: they route with no
# overflow and so keep off the macros. The other signal nets are then taken
# off the design and put back, unchanged, inside an incremental route, which
# routes only them, around the clock routes, with the rounds against
# overflow. Routed in one phase with the rest, the trunk and heads of the
# tree were sent over the macros and around the crowded upper sub-band, and
# the tree at global-route parasitics had 5.985 ns of insertion and 2.177 ns
# of skew against 4.003 and 0.575 after the tree step (runs grt-p7 and
# grt-cf, record route-pass5).
proc fluting_clock_first {args} {
    set block [ord::get_db_block]
    # Flat nets only: a hierarchical database's module nets are not carried
    if {[info exists ::env(OPENROAD_HIERARCHICAL)] && $::env(OPENROAD_HIERARCHICAL)} {
        error "clock first: a hierarchical database is not supported"
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        if {[llength [$net getBTerms]] > 0} continue
        $net setSpecial
        lappend held $net
    }
    puts "Clock first: phase 1 routes [expr {[llength [$block getNets]] - [llength $held]}] nets, holds [llength $held]"
    ::fluting_global_route {*}$args

    # A net that the first phase skipped is unknown to the router, which
    # stops on a change of its pins inside an incremental route; a net
    # made again inside it is routed as a new one
    set saved {}
    foreach net $held {
        set iterms [$net getITerms]
        lappend saved [list [$net getName] [$net isDoNotTouch] $iterms]
        foreach iterm $iterms {
            $iterm disconnect
        }
        odb::dbNet_destroy $net
    }
    ::fluting_global_route -start_incremental
    foreach item $saved {
        lassign $item name dont_touch iterms
        set net [odb::dbNet_create $block $name]
        foreach iterm $iterms {
            $iterm connect $net
        }
        if {$dont_touch} {
            $net setDoNotTouch 1
        }
    }
    set phase2 [list -end_incremental -allow_congestion -verbose]
    set index [lsearch $args -congestion_report_file]
    if {$index >= 0} {
        lappend phase2 -congestion_report_file [lindex $args [expr {$index + 1}]]
    }
    puts "Clock first: phase 2 routes [llength $saved] nets"
    ::fluting_global_route {*}$phase2
}

if {[info commands ::fluting_global_route] eq ""} {
    rename ::global_route ::fluting_global_route
    proc ::global_route {args} {
        set incremental [expr {"-start_incremental" in $args || "-end_incremental" in $args}]
        if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
            lappend args -allow_congestion
        }
        if {!$incremental && [info exists ::env(FLUTING_CLOCK_FIRST)] && $::env(FLUTING_CLOCK_FIRST)
            && ![info exists ::fluting_clock_first_done]} {
            set ::fluting_clock_first_done 1
            return [uplevel 1 [list fluting_clock_first {*}$args]]
        }
        return [uplevel 1 [list ::fluting_global_route {*}$args]]
    }
}

# Repair buffers over the macros move off them before legalization
source $::env(FLUTING_FLOW)/off_macros.tcl
