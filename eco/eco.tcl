# ==============================================================================
# eco.tcl  Kit-update ECO on the base database
# ==============================================================================

source [file join [file dirname [info script]] eco_views.tcl]

set block   [ord::get_db_block]
set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)

set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*}
eco_time "views read"

# ------------------------------------------------------------------------------
# Base snapshot
# ------------------------------------------------------------------------------

source $::env(FLUTING_FLOW)/eco_place.tcl
lassign [fluting_snapshot $block] old_insts old_nets

# Metal fill of the final stage blocks the router, and the flow's final
# stage draws it again on the ECO database
if {$routed} {
    foreach fill [$block getFills] {
        odb::dbFill_destroy $fill
    }
    remove_fillers
}

# ------------------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------------------

# Each barred master maps to stages of allowed cells. A stage is a master and
# its input pins, each fed by a pin of the barred cell or by the output of an
# earlier stage (@0, @1). The last stage drives the barred cell's output net
# and keeps its instance name. Nets take other names than the stages, since
# Verilog gives instances and nets one name space.
#
# dlygate4sd3_1 gives 0.37 to 0.39 ns at ff and dlymetal6s6s_1 0.17 to 0.23 ns,
# so two in a chain keep the hold delay; at ss the chain is about 0.15 ns
# slower than the gate it replaces.
set replacements {
    dlygate4sd1_1   {{dlymetal6s4s_1 {A A}}}
    dlygate4sd2_1   {{dlymetal6s6s_1 {A A}}}
    dlygate4sd3_1   {{dlymetal6s6s_1 {A A}} {dlymetal6s6s_1 {A @0}}}
    clkdlybuf4s15_1 {{clkbuf_1 {A A}}}
    clkdlybuf4s15_2 {{clkbuf_2 {A A}}}
    clkdlybuf4s18_1 {{clkbuf_1 {A A}}}
    clkdlybuf4s18_2 {{clkbuf_2 {A A}}}
    clkdlybuf4s25_1 {{clkbuf_1 {A A}}}
    clkdlybuf4s25_2 {{clkbuf_2 {A A}}}
    clkdlybuf4s50_1 {{clkbuf_1 {A A}}}
    clkdlybuf4s50_2 {{clkbuf_2 {A A}}}
    xor3_1          {{xor2_1 {A A B B}} {xor2_1 {A @0 B C}}}
    xor3_2          {{xor2_1 {A A B B}} {xor2_2 {A @0 B C}}}
    xor3_4          {{xor2_1 {A A B B}} {xor2_4 {A @0 B C}}}
    xnor3_1         {{xor2_1 {A A B B}} {xnor2_1 {A @0 B C}}}
    xnor3_2         {{xor2_1 {A A B B}} {xnor2_2 {A @0 B C}}}
    xnor3_4         {{xor2_1 {A A B B}} {xnor2_4 {A @0 B C}}}
    mux4_1          {{mux2_1 {A0 A0 A1 A1 S S0}} {mux2_1 {A0 A2 A1 A3 S S0}} {mux2_1 {A0 @0 A1 @1 S S1}}}
    mux4_2          {{mux2_1 {A0 A0 A1 A1 S S0}} {mux2_1 {A0 A2 A1 A3 S S0}} {mux2_2 {A0 @0 A1 @1 S S1}}}
    mux4_4          {{mux2_2 {A0 A0 A1 A1 S S0}} {mux2_2 {A0 A2 A1 A3 S S0}} {mux2_4 {A0 @0 A1 @1 S S1}}}
}
set barred {^sky130_fd_sc_hd__(dlygate4sd|clkdlybuf4s|mux4|xor3_|xnor3_)}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output pin"
}

# New stages sit on the barred cell's origin until legalization
proc replace_barred {block inst stages} {
    set db   [ord::get_db]
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    set inputs [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set inputs [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set output [[output_iterm $inst] getNet]
    odb::dbInst_destroy $inst

    set last [expr {[llength $stages] - 1}]
    set outputs {}
    set index 0
    foreach stage $stages {
        lassign $stage cell pins
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        set stage_name [expr {$index == $last ? $name : "${name}_stage$index"}]
        set new [odb::dbInst_create $block $master $stage_name]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        foreach {pin source} $pins {
            if {[string index $source 0] eq "@"} {
                set net [lindex $outputs [string range $source 1 end]]
            } else {
                set net [dict get $inputs $source]
            }
            [$new findITerm $pin] connect $net
        }
        if {$index == $last} {
            set net $output
        } else {
            set net [odb::dbNet_create $block "${name}_net$index"]
        }
        [output_iterm $new] connect $net
        lappend outputs $net
        incr index
    }
}

proc count_barred {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $::barred [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

puts "Barred instances before the ECO: [count_barred $block]"

if {$routed} {
    eco_parasitics
    eco_constraints

    puts "Base database, derived views, before the replacement:"
    source $::env(FLUTING_FLOW)/corner_slack.tcl
    global_route -start_incremental
}

set replaced [dict create]
foreach inst [$block getInsts] {
    set cell [string range [[$inst getMaster] getName] [string length sky130_fd_sc_hd__] end]
    if {[dict exists $replacements $cell]} {
        replace_barred $block $inst [dict get $replacements $cell]
        dict incr replaced $cell
    }
}
dict for {cell count} $replaced {
    puts [format "Replaced %-18s %6d" $cell $count]
}
set left [count_barred $block]
puts "Barred instances after the replacement: $left"
if {$left > 0} {
    error "eco: $left barred instances have no replacement"
}
global_connect
eco_time "barred cells replaced"

if {$routed} {
    eco_parasitics_again
} else {
    eco_parasitics
}
puts "After the replacement, derived views:"
source $::env(FLUTING_FLOW)/corner_slack.tcl

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------

# Every corner is repaired at once. The typical corner lies between the two
# others, so the margins set at ss and ff leave it with slack.
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -repair_tns 100 -verbose
eco_time "timing repaired"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------



# Incremental global route of the nets without wires, detailed route, fill
# cells. The antenna repair follows in a session of its own
# (eco/eco_antennas.tcl).
proc eco_route_all {reports} {
    global_route -end_incremental -allow_congestion
    eco_time "global route"
    source $::env(FLUTING_FLOW)/eco_route.tcl
    fluting_eco_route $reports/eco_drc.rpt $::env(ECO_ROUTE_ROUNDS)
    check_antennas -report_file $reports/eco_route_antennas.log
    filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
    check_placement
    global_connect
    eco_time "routed"
}

fluting_legalize $block $old_insts $reports/eco_placement.json
eco_time "legalized"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

puts "Nets touched by the ECO: [fluting_touch $block $old_insts $old_nets]"
if {$routed} {
    eco_route_all $reports
} else {
    puts "Routing skipped: the base database has no routes"
}

eco_parasitics
puts "After the ECO, derived views:"
source $::env(FLUTING_FLOW)/corner_slack.tcl

eco_write $results
