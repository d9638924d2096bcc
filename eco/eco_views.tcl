# ==============================================================================
# eco_views.tcl  Corners, views and parasitics of an ECO session
# ==============================================================================

# Seconds since the session started, printed after each step
set started [clock seconds]
proc eco_time {step} {
    puts [format "Time %-28s %6d s" $step [expr {[clock seconds] - $::started}]]
}

set corners {slow typical fast}
set ::env(CORNERS) $corners

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# The SRAMs have a typical view only, which every corner takes
define_corners {*}$corners
foreach corner $corners library {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95} {
    read_liberty -corner $corner $::env(ECO_LIBERTY)/sky130_fd_sc_hd__$library.lib
    foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} {
        read_liberty -corner $corner $::env(FLUTING_VIEWS)/${sram}_TT_1p8V_25C.lib
    }
}

# ------------------------------------------------------------------------------
# Database and constraints
# ------------------------------------------------------------------------------

read_db $::env(ECO_DATABASE)
read_sdc $::env(ECO_SDC)
source $::env(ECO_SETRC)
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
puts "Database $::env(ECO_DATABASE): [expr {$routed ? {routed} : {not routed}}]"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Routed wires are extracted with the rules that sign-off gives each corner
# (max, nominal, min), written as SPEF and read back for that corner alone.
# Extraction runs on a copy in a session of its own, since extraction in
# this session rewrites the wires and the detailed router then stops on them
# (DRT-1010, run eco-p5). A database without routes is timed on placement
# estimates from the layer RC.
proc eco_parasitics {} {
    global routed corners
    if {!$routed} {
        estimate_parasitics -placement
        return
    }
    set copy $::env(ECO_RESULTS)/extract.odb
    write_db $copy
    foreach corner $corners rules {max nom min} {
        set ::env(EXTRACT_DATABASE) $copy
        set ::env(EXTRACT_RULES) $::env(ECO_RCX)/rules.openrcx.sky130A.$rules.calibre
        set ::env(EXTRACT_SPEF) $::env(ECO_RESULTS)/$corner.spef
        exec openroad -exit -no_init -no_splash $::env(FLUTING_FLOW)/extract_spef.tcl \
            > $::env(ECO_RESULTS)/extract_$corner.log 2>@1
        read_spef -corner $corner $::env(ECO_RESULTS)/$corner.spef
    }
    file delete $copy
}

# After cells are replaced, the annotation read before holds the nets with
# the pins that they had. On the seventh pass's base, with the base's
# antenna diodes in place, slack at ss then read -12.808 ns at a diode pin
# that no path reaches, and repair_timing stopped on it with signal 11 in
# sta::PathExpanded; read again, the same SPEF gave -0.420 ns (run eco-dbg10).
# The SPEF is therefore read again for each corner once the netlist has
# changed. Pins of the removed cells are reported as not connected (STA-1651).
proc eco_parasitics_again {} {
    global routed corners
    if {!$routed} {
        estimate_parasitics -placement
        return
    }
    foreach corner $corners {
        read_spef -corner $corner $::env(ECO_RESULTS)/$corner.spef
    }
}

# ------------------------------------------------------------------------------
# Constraints on the routes
# ------------------------------------------------------------------------------

# The written SDC keeps the reference register that the base's tree step
# chose for the port budgets, which arrives up to 0.19 ns after this
# database's mean. The project's SDC is read again on the extracted routes,
# so that the budgets count from the mean at every corner.
set ::eco_constraints [file normalize [file join [file dirname [info script]] .. constraints]]
proc eco_constraints {} {
    set ::clock_tree_built 1
    set ::env(FLUTING_TEST_FREE) 1
    set ::env(FLUTING_CONSTRAINTS) $::eco_constraints
    uplevel #0 [list source $::env(FLUTING_CONSTRAINTS)/fluting_func.sdc]
    puts "Port budgets from [get_full_name [lindex $::core_reference 3]] and [get_full_name [lindex $::ahb_reference 3]]"
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# The ECO database, its DEF and its netlist
proc eco_write {results} {
    write_db $results/eco.odb
    write_def $results/eco.def
    write_verilog $results/eco.v
    eco_time "written"
    puts "ECO database written: $results/eco.odb"
}
