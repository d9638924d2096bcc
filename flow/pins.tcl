# ==============================================================================
# pins.tcl  Pin placement by interface and edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Port names for each pattern in turn, bus bits from the highest down
proc port_names {args} {
    set names {}
    foreach pattern $args {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        if {![llength $found]} {
            error "pins: no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary -decreasing $found]
    }
    return $names
}

# One pin a step along an edge, from a start point in microns
proc place_run {names edge start step layers} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list [expr {double([$die xMax]) / $dbu}] $along] }
            north { set location [list $along [expr {double([$die yMax]) / $dbu}]] }
        }
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

set middle [expr {double([$core yMin] + [$core yMax]) / 2 / $dbu}]
set pitch 4.0

# ------------------------------------------------------------------------------
# West: tone input, core clock and reset, scan in
# ------------------------------------------------------------------------------

# The tone map fills the middle of the west edge, so the clock, reset and
# first tone go above it and the second tone and scan inputs below it
proc macro_span {name} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}.*" [$inst getName]]} {
            set box [$inst getBBox]
            return [list [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
        }
    }
    error "pins: no macro matches $name"
}

lassign [macro_span u_tone_map] west_low west_high
set tones_upper [port_names core_clk core_rst_n in_valid in_sos in_dtu* in_tone0_i* in_tone0_q*]
set tones_lower [port_names in_tone1_i* in_tone1_q* scan_en test_mode scan_in*]
place_run [lreverse $tones_upper] west [expr {$west_high + 8}] $pitch met3
place_run $tones_lower west [expr {$west_low - 8}] -$pitch met3

# ------------------------------------------------------------------------------
# East: tone output, scan out
# ------------------------------------------------------------------------------

lassign [macro_span u_erasure_map] east_low east_high
set outputs_upper [port_names out_valid out_sos out_erase out_dtu* out_tone0_i* out_tone0_q*]
set outputs_lower [port_names out_tone1_i* out_tone1_q* scan_out*]
place_run [lreverse $outputs_upper] east [expr {$east_high + 8}] $pitch met3
place_run $outputs_lower east [expr {$east_low - 8}] -$pitch met3

# ------------------------------------------------------------------------------
# North: AHB through the gap between the second and third north banks
# ------------------------------------------------------------------------------

proc macro_box {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}.*" [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "pins: no macro matches $name"
}

# Pins alternate between met2 and met4 to fit 91 of them over the gap
set ahb [port_names ahb_hrdata* ahb_hresp ahb_hreadyout ahb_irq ahb_clk ahb_rst_n \
    ahb_hsel ahb_hready ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata*]
set gap_west [expr {double([[macro_box u_bank_b1] xMax]) / $dbu + 4}]
set gap_east [expr {double([[macro_box u_bank_b2] xMin]) / $dbu - 4}]
set step [expr {($gap_east - $gap_west) / ([llength $ahb] - 1)}]
place_run $ahb north $gap_west $step {met2 met4}

# ------------------------------------------------------------------------------
# Every signal port placed
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE" && [$bpin getPlacementStatus] ne "UNPLACED"} {
            set placed 1
        }
    }
    if {!$placed} {
        error "pins: [$bterm getName] has no place"
    }
}
