# ==============================================================================
# check_place.tcl  Placement legality after detailed placement
# ==============================================================================

source $::env(FLUTING_FLOW)/check_macros.tcl

# check_placement reports overlaps, off-row cells and unplaced instances
set violations [check_placement -verbose]
if {$violations ne "" && $violations != 0} {
    error "check_place: $violations placement violations"
}

set unplaced 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
if {$unplaced} {
    error "check_place: $unplaced instances are not placed"
}
puts "Placement legal"
