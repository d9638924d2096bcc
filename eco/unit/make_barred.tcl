# ==============================================================================
# make_barred.tcl  Placed database of the barred-cell block
# ==============================================================================

set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(ECO_UNIT_LIBERTY)
read_verilog [file join [file dirname [info script]] barred.v]
link_design barred

initialize_floorplan -die_area {0 0 60 60} -core_area {10 10 50 50} -site unithd
source $platform/make_tracks.tcl
place_pins -hor_layers met3 -ver_layers met2

# Every cell starts at the middle and the legalizer spreads them
foreach inst [[ord::get_db_block] getInsts] {
    $inst setLocation 25000 25000
    $inst setPlacementStatus PLACED
}
detailed_placement

add_global_connection -net vccd1 -pin_pattern {^VPWR$|^VPB$} -power
add_global_connection -net vssd1 -pin_pattern {^VGND$|^VNB$} -ground
global_connect
write_db $::env(ECO_UNIT_DATABASE)
