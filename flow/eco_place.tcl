# ==============================================================================
# eco_place.tcl  Placement steps of a repair on a routed database
# ==============================================================================
#
# Sourced by flow/eco_repair.tcl (the repair on the base's routed database)
# and eco/eco.tcl (the kit-update ECO), and by flow/eco_route.tcl for the
# instance names in its messages: the snapshot of cells and nets that
# a round compares with, the legalization of new and resized cells only, and
# the nets that lose their wires to be routed again.

# An instance by the name that a tool's message gives, with or without the
# escapes of the written netlist
proc fluting_find_inst {block name} {
    foreach candidate [list $name [string map {"\\" ""} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    return "NULL"
}

# Cell masters and places, and each net's pins: what a round of repair
# compares with to find the cells that stay locked and the nets to route
proc fluting_snapshot {block} {
    set insts [dict create]
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        dict set insts [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
    set nets [dict create]
    foreach net [$block getNets] {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return [list $insts $nets]
}

# Only new and resized cells move: every other placed cell is locked while
# the placer legalizes
proc fluting_legalize {block old_insts report} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $old_insts $name]} {
            continue
        }
        if {[lindex [dict get $old_insts $name] 0] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source $::env(FLUTING_FLOW)/padding.tcl
    detailed_placement -report_file_name $report

    # On the seventh pass's base the placer left 12 of the cells that timing
    # repair had resized overlapping locked neighbours, and a conb_1 of the base
    # with an antenna diode against it broke its padding (run eco-p10a). The
    # cells that the check names, on either side, locked or firm, are unlocked
    # and the placer runs again, up to three times, with the conb_1 cells within
    # 5 um of a named cell, since a padding miss names one cell of the pair.
    for {set round 1} {1} {incr round} {
        utl::teeStringBegin
        set failed [catch {check_placement -verbose} message]
        set log [utl::teeStringEnd]
        if {!$failed} {
            break
        }
        if {$round > 3} {
            error "legalize: placement still illegal after $round legalizations: $message"
        }
        set named [dict create]
        foreach line [split $log "\n"] {
            foreach word [regexp -all -inline {\S+} $line] {
                set inst [fluting_find_inst $block $word]
                if {$inst ne "NULL" && [$inst getPlacementStatus] in {LOCKED FIRM}} {
                    dict set named $word $inst
                }
            }
        }
        # A padding miss names one cell of the pair: conb_1 cells nearby move too
        set reach [expr {round(5 * [$block getDbUnitsPerMicron])}]
        foreach inst [dict values $named] {
            set box [$inst getBBox]
            foreach other [$block getInsts] {
                if {[[$other getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [$other getPlacementStatus] ni {LOCKED FIRM}} {
                    continue
                }
                set b [$other getBBox]
                if {[$b xMax] >= [$box xMin] - $reach && [$b xMin] <= [$box xMax] + $reach &&
                    [$b yMax] >= [$box yMin] - $reach && [$b yMin] <= [$box yMax] + $reach} {
                    dict set named [$other getName] $other
                }
            }
        }
        foreach inst [dict values $named] {
            $inst setPlacementStatus PLACED
        }
        puts "Legalization $round left the placement illegal; [dict size $named] fixed cells named by the check, or conb_1 beside them, unlocked"
        detailed_placement
    }
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# A net is routed again when it is new, its pins changed, or one of its
# cells changed master or place. Returns the count of such nets.
proc fluting_touch {block old_insts old_nets} {
    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$net getName]
        set changed [expr {![dict exists $old_nets $name]}]
        if {!$changed} {
            set pins {}
            foreach iterm [$net getITerms] {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
            set changed [expr {[lsort $pins] ne [dict get $old_nets $name]}]
        }
        if {!$changed} {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lassign [$inst getLocation] x y
                if {[list [[$inst getMaster] getName] $x $y [$inst getOrient]] ne [dict get $old_insts [$inst getName]]} {
                    set changed 1
                    break
                }
            }
        }
        if {$changed} {
            incr touched
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    return $touched
}
