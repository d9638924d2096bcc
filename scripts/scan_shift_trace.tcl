# ==============================================================================
# scan_shift_trace.tcl  Scan chains traced on a database, netlist written
# ==============================================================================

# Environment: FLUTING_ODB, FLUTING_SCAN_CHAINS, FLUTING_NETLIST

read_db $::env(FLUTING_ODB)
set block [ord::get_db_block]

# Cells that repair may put on a scan net: one signal input, named A
proc scan_passes {inst} {
    set inputs {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
            lappend inputs [$mterm getName]
        }
    }
    return [expr {$inputs eq "A"}]
}

# Net back to the port that feeds it, through such cells
proc scan_source {net} {
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {![scan_passes $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$net eq "NULL" || [$net get1stBTerm] eq "NULL"} {
        return "nothing"
    }
    return [[$net get1stBTerm] getName]
}

# ------------------------------------------------------------------------------
# Stitched order
# ------------------------------------------------------------------------------

set expected [dict create]
set stream [open $::env(FLUTING_SCAN_CHAINS)]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain]} {
        dict set expected $chain {}
    } elseif {$line ne ""} {
        dict lappend expected $chain $line
    }
}
close $stream

# ------------------------------------------------------------------------------
# Chains walked back from scan_out
# ------------------------------------------------------------------------------

set failures 0
dict for {chain names} $expected {
    set found {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL" && [[$driver getMTerm] getName] eq "Q"} {
            set found [linsert $found 0 [$inst getName]]
            set enable [scan_source [[$inst findITerm SCE] getNet]]
            if {$enable ne "scan_en"} {
                puts "Error: [$inst getName] SCE comes from $enable"
                incr failures
            }
            set net [[$inst findITerm SCD] getNet]
        } elseif {[scan_passes $inst]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set start [scan_source $net]
    if {$start ne "scan_in\[$chain\]"} {
        puts "Error: chain $chain starts at $start after [llength $found] flops"
        incr failures
    } elseif {$found ne $names} {
        puts "Error: chain $chain holds [llength $found] flops, not the [llength $names] stitched"
        incr failures
    }
    puts "Chain $chain: [llength $found] flops from $start"
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
set stitched [llength [concat {*}[dict values $expected]]]
if {$scan_flops != $stitched} {
    puts "Error: $scan_flops scan flops, $stitched in chains"
    incr failures
}
if {$failures} {
    error "scan_shift_trace: $failures faults in the chains"
}
puts "Chains match the stitched order: $stitched flops"

write_verilog $::env(FLUTING_NETLIST)
