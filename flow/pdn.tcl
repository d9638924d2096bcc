# ==============================================================================
# pdn.tcl  Power grid on met4 and met5 with SRAM connections
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net vccd1 -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net vssd1 -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power vccd1 -ground vssd1

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# met4 straps over the logic, met5 straps over everything. The supply enters
# as block pins on the met5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.60 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.60 -pitch 27.20 -offset 13.60
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM rings
# ------------------------------------------------------------------------------

# Each SRAM has vccd1 and vssd1 rings with met4 sides. The met5 straps cross
# them, so only the vias are added.
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8} \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
