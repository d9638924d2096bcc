# ==============================================================================
# check_grid.tcl  Supply connection checks after the power grid
# ==============================================================================

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# SRAM supply pins on their nets
# ------------------------------------------------------------------------------

set misses 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {vccd1 vssd1} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $pin} {
            puts "Error: [$inst getName]/$pin is not on net $pin"
            incr misses
        }
    }
}
if {$misses} {
    error "check_grid: $misses SRAM supply pins off their nets"
}

# ------------------------------------------------------------------------------
# Grid connectivity
# ------------------------------------------------------------------------------

# check_power_grid reports every instance or pin that the grid does not reach.
# Standard cells are not placed yet, so only taps and macros are judged.
foreach net {vccd1 vssd1} {
    if {[catch {check_power_grid -net $net -floorplanning} result]} {
        error "check_grid: $net fails: $result"
    }
    if {$result ne "" && $result != 1} {
        error "check_grid: $net fails: $result"
    }
    puts "Grid $net connected"
}
