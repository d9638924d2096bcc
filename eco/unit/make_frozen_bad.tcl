# ==============================================================================
# make_frozen_bad.tcl  Databases that break the ECO's frozen state
# ==============================================================================

read_db $::env(FROZEN_BAD_SOURCE)
set block [ord::get_db_block]

switch $::env(FROZEN_BAD_KIND) {
    macro {
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                lassign [$inst getLocation] x y
                $inst setPlacementStatus PLACED
                $inst setLocation [expr {$x + 460}] $y
                $inst setPlacementStatus FIRM
                puts "Moved [$inst getName] by 0.46 um"
                break
            }
        }
    }
    chain {
        set first ""
        foreach inst [$block getInsts] {
            set scan [$inst findITerm SCD]
            if {$scan eq "NULL" || [$scan getNet] eq "NULL"} continue
            if {$first eq ""} {
                set first $scan
            } elseif {[$scan getNet] ne [$first getNet]} {
                set first_net [$first getNet]
                set second_net [$scan getNet]
                $first disconnect
                $scan disconnect
                $first connect $second_net
                $scan connect $first_net
                puts "Swapped the scan inputs of [[$first getInst] getName] and [$inst getName]"
                break
            }
        }
    }
}
write_db $::env(FROZEN_BAD_DATABASE)
