# ==============================================================================
# report_changes.tcl  Instances changed by the ECO against its base
# ==============================================================================

# Filler cells are removed and placed again on a routed database, so they
# are left out of both counts
proc placed_cells {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} {
            continue
        }
        lassign [$inst getLocation] x y
        dict set cells [$inst getName] [list [$master getName] $x $y [$inst getOrient]]
    }
    return $cells
}

foreach variable {ECO_BASE_DATABASE ECO_DATABASE} {
    if {![file isfile $::env($variable)]} {
        puts "ECO CHANGES FAIL: $::env($variable): no such file"
        exit 1
    }
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DATABASE)
set base [placed_cells [[$base_db getChip] getBlock]]
read_db $::env(ECO_DATABASE)
set eco [placed_cells [ord::get_db_block]]

# Each changed cell is listed with its change, for the except list of the
# sign-off's frozen placement
set added   0
set removed 0
set resized 0
set moved   0
set listing [open $::env(ECO_CHANGED_CELLS) w]
dict for {name cell} $base {
    if {![dict exists $eco $name]} {
        incr removed
        puts $listing "removed $name"
        continue
    }
    set now [dict get $eco $name]
    if {[lindex $now 0] ne [lindex $cell 0]} {
        incr resized
        puts $listing "resized $name"
    } elseif {[lrange $now 1 end] ne [lrange $cell 1 end]} {
        incr moved
        puts $listing "moved $name"
    }
}
dict for {name cell} $eco {
    if {![dict exists $base $name]} {
        incr added
        puts $listing "added $name"
    }
}
close $listing

set total [dict size $base]
if {$total == 0} {
    puts "ECO CHANGES FAIL: no cells in $::env(ECO_BASE_DATABASE)"
    exit 1
}
set changed [expr {$added + $removed + $resized + $moved}]
puts [format "Base cells          %8d" $total]
puts [format "ECO cells           %8d" [dict size $eco]]
puts [format "Added               %8d" $added]
puts [format "Removed             %8d" $removed]
puts [format "Resized             %8d" $resized]
puts [format "Moved               %8d" $moved]
puts [format "Changed             %8d  %6.3f%% of the base cells" $changed [expr {100.0 * $changed / $total}]]
