# ==============================================================================
# check_frozen.tcl  Macro placement and scan order kept by the ECO
# ==============================================================================

foreach variable {ECO_BASE_DATABASE ECO_DATABASE} {
    if {![info exists ::env($variable)] || ![file isfile $::env($variable)]} {
        puts "FROZEN FAIL: $variable names no database"
        exit 1
    }
}

# Macros and scan predecessors
proc driver_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    foreach bterm [$net getBTerms] {
        return "port [$bterm getName]"
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Buffers, inverters and delay cells that repair put on a scan path are
# passed, so each scan flop's predecessor is the flop, latch or port before it
proc scan_predecessor {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_of $iterm]
        if {$driver eq ""} {
            return "open"
        }
        if {[string match "port *" $driver]} {
            return $driver
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {[llength $inputs] != 1} {
            return [$inst getName]
        }
        set iterm [lindex $inputs 0]
    }
    return "loop"
}

proc frozen_state {block} {
    set macros [dict create]
    set chains [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            dict set macros [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
            continue
        }
        set scan [$inst findITerm SCD]
        if {$scan ne "NULL"} {
            dict set chains [$inst getName] [scan_predecessor $scan]
        }
    }
    return [list $macros $chains]
}

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(ECO_BASE_DATABASE)
lassign [frozen_state [[$base_db getChip] getBlock]] base_macros base_chains
read_db $::env(ECO_DATABASE)
lassign [frozen_state [ord::get_db_block]] eco_macros eco_chains

# Comparison
set faults {}
if {![dict size $base_macros] || ![dict size $base_chains]} {
    lappend faults "the base has [dict size $base_macros] macros and [dict size $base_chains] scan flops"
}
dict for {name place} $base_macros {
    if {![dict exists $eco_macros $name]} {
        lappend faults "macro $name is missing"
    } elseif {[dict get $eco_macros $name] ne $place} {
        lappend faults "macro $name is at [dict get $eco_macros $name], was $place"
    }
}
foreach name [dict keys $eco_macros] {
    if {![dict exists $base_macros $name]} {
        lappend faults "macro $name is new"
    }
}
dict for {name before} $base_chains {
    if {![dict exists $eco_chains $name]} {
        lappend faults "scan flop $name is missing"
    } elseif {[dict get $eco_chains $name] ne $before} {
        lappend faults "scan flop $name follows [dict get $eco_chains $name], was $before"
    }
}
foreach name [dict keys $eco_chains] {
    if {![dict exists $base_chains $name]} {
        lappend faults "scan flop $name is new"
    }
}

puts [format "Macros              %8d" [dict size $base_macros]]
puts [format "Scan flops          %8d" [dict size $base_chains]]
foreach fault [lrange $faults 0 19] {
    puts "  $fault"
}
if {[llength $faults]} {
    puts "FROZEN FAIL: [llength $faults] differences"
    exit 1
}
puts "FROZEN PASS"
