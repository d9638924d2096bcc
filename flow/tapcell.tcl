# ==============================================================================
# tapcell.tcl  Tap cells and macro keep-outs
# ==============================================================================

# Rows are cut 8 um around every macro, which keeps standard cells clear of
# the SRAM pins and rings
tapcell \
    -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x 8 \
    -halo_width_y 8
