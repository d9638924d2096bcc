# ==============================================================================
# image.tcl  Instance boxes of a placed database for the picture
# ==============================================================================

# Usage: FLUTING_ODB=... FLUTING_BOXES=... openroad -exit -no_init flow/image.tcl
# Each line holds a group (macro, the unit name, or other) and a box in um.

read_db $::env(FLUTING_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set channel [open $::env(FLUTING_BOXES) w]

set die [$block getDieArea]
puts $channel [format "die %.2f %.2f %.2f %.2f" 0 0 \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Synthesis keeps unit names on registers only. Other cells take the unit
# of a named cell that they share a net with, over a few rounds.
set unit {}
foreach inst [$block getInsts] {
    if {[regexp {^(u_[a-z_]+)[./]} [$inst getName] -> name]} {
        dict set unit $inst $name
    }
}
for {set round 0} {$round < 4} {incr round} {
    foreach inst [$block getInsts] {
        if {[dict exists $unit $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {[dict exists $unit $neighbour]} {
                    dict set unit $inst [dict get $unit $neighbour]
                    break
                }
            }
            if {[dict exists $unit $inst]} break
        }
    }
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set group macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
        continue
    } elseif {[dict exists $unit $inst]} {
        set group [dict get $unit $inst]
    } else {
        set group other
    }
    set box [$inst getBBox]
    puts $channel [format "%s %.2f %.2f %.2f %.2f" $group \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        puts $channel [format "pin %.2f %.2f %.2f %.2f" \
            [expr {double([$box xMin]) / $dbu - 2}] [expr {double([$box yMin]) / $dbu - 2}] \
            [expr {double([$box xMax]) / $dbu + 2}] [expr {double([$box yMax]) / $dbu + 2}]]
    }
}
close $channel
