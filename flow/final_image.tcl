# ==============================================================================
# final_image.tcl  Picture of the routed layout
# ==============================================================================

# Usage: FLUTING_ODB=... FLUTING_IMAGE=....png [FLUTING_MARKERS=category] openroad -gui -no_init -no_splash flow/final_image.tcl
# FLUTING_MARKERS names a marker category to show, such as "Global route".

read_db $::env(FLUTING_ODB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/Fill cell" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

if {[info exists ::env(FLUTING_MARKERS)] && $::env(FLUTING_MARKERS) ne ""} {
    gui::select_marker_category [$block findMarkerCategory $::env(FLUTING_MARKERS)]
}

set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
save_image -area $area -width 640 $::env(FLUTING_IMAGE)
exit
