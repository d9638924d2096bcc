# ==============================================================================
# check_constraints.tcl  One mode's SDC on the placed design
# ==============================================================================

# Environment: FLUTING_ODB, FLUTING_MODE_SDC, FLUTING_VIEWS, PDK_ROOT

set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [glob $::env(FLUTING_VIEWS)/*.lib] {
    read_liberty $lib
}
read_db $::env(FLUTING_ODB)

# ------------------------------------------------------------------------------
# SDC read with every warning taken as an error
# ------------------------------------------------------------------------------

# A pattern that matches nothing is only a warning to the timer
tee -variable sdc_log [list read_sdc $::env(FLUTING_MODE_SDC)]
set warnings [regexp -all -inline -line {^\[WARNING STA-\d+\].*$} $sdc_log]
foreach line $warnings {
    puts "Error: $line"
}
if {[llength $warnings]} {
    error "check_constraints: [llength $warnings] warnings reading $::env(FLUTING_MODE_SDC)"
}

# ------------------------------------------------------------------------------
# Loops and clocks
# ------------------------------------------------------------------------------

tee -variable setup_log {check_setup -verbose -loops -generated_clocks -multiple_clock}
if {[string trim $setup_log] ne ""} {
    error "check_constraints: check_setup reports problems"
}

# ------------------------------------------------------------------------------
# Unclocked registers
# ------------------------------------------------------------------------------

# The clock of an unused SRAM port is tied off, and only such pins may go
# without a clock
tee -variable clock_log {check_setup -verbose -no_clock}
set tied 0
set unclocked {}
foreach line [split $clock_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set drivers {}
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net ne "" && $net ne "NULL"} {
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_property [get_cells -of_objects $pin] ref_name]
        }
    }
    if {[lsort -unique $drivers] eq "sky130_fd_sc_hd__conb_1"} {
        incr tied
    } else {
        lappend unclocked $name
    }
}
puts "Clock pins tied off: $tied"
if {[llength $unclocked]} {
    error "check_constraints: [llength $unclocked] unclocked register pins"
}

# ------------------------------------------------------------------------------
# Unconstrained endpoints
# ------------------------------------------------------------------------------

# Scan inputs float until the chains are stitched after placement. They are
# counted apart, and every other unconstrained endpoint fails.
tee -variable endpoint_log {check_setup -verbose -unconstrained_endpoints}
set floating 0
set unconstrained {}
foreach line [split $endpoint_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    if {[regexp {/(SCD|SCE)$} $name]} {
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [get_property $pin direction] eq "input"} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || $net eq "NULL"} {
                incr floating
                continue
            }
        }
    }
    lappend unconstrained $name
}
puts "Unconnected scan inputs (chains not stitched): $floating"
if {[llength $unconstrained]} {
    error "check_constraints: [llength $unconstrained] unconstrained endpoints"
}

tee -variable unconstrained_log {report_checks -unconstrained -path_delay max -format end -group_path_count 5}
if {[regexp {unconstrained} $unconstrained_log]} {
    error "check_constraints: unconstrained paths remain"
}

# ------------------------------------------------------------------------------
# Crossings without a bound
# ------------------------------------------------------------------------------

# A path between the two clocks that no exception covers is timed in the
# capturing clock's own group
foreach {launch capture} {ahb_clk core_clk core_clk ahb_clk} {
    tee -variable crossing_log [list report_checks -from [get_clocks $launch] -to [get_clocks $capture] \
        -path_group $capture -format end -group_path_count 5]
    if {[regexp {VIOLATED|MET} $crossing_log]} {
        error "check_constraints: $launch to $capture paths without a bound"
    }
}

puts "Constraints $::env(FLUTING_MODE_SDC): read clean, every endpoint constrained"
