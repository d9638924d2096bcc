# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ==============================================================================

# Sourced as POST_GLOBAL_PLACE_TCL, after global placement. Timing repair
# then buffers the new nets, and detailed placement legalizes the port
# buffers placed here.

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Clock port behind buffers, inverters and clock gates
proc scan_clock_root {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst  [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        set net [$input getNet]
    }
    return [[$net get1stBTerm] getName]
}

# Columns are walked up and down in turn, west to east. A column width of
# sqrt(3 A / n) balances the runs along a column against the jumps across it.
proc scan_serpentine {units start_y} {
    set xs [lsort -integer [lmap unit $units {lindex $unit 0}]]
    set ys [lsort -integer [lmap unit $units {lindex $unit 1}]]
    set xmin [lindex $xs 0]
    set ymin [lindex $ys 0]
    set ymax [lindex $ys end]
    set area [expr {double([lindex $xs end] - $xmin + 1) * ($ymax - $ymin + 1)}]
    set width [expr {max(10000, int(sqrt(3.0 * $area / [llength $units])))}]
    set first_up [expr {2 * $start_y < $ymin + $ymax}]

    set keyed {}
    foreach unit $units {
        lassign $unit x y
        set column [expr {($x - $xmin) / $width}]
        set height [expr {($column % 2 == 0) == $first_up ? $y - $ymin : $ymax - $y}]
        lappend keyed [list $column $height $unit]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order {*}[lindex $item 2 2]
    }
    return $order
}

# Port buffer at the core edge, legalized later
proc scan_port_buffer {block name input output x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc scan_pin_y {block port} {
    set box [[$block findBTerm $port] getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------------------
# Scan flops and synchronizer stages
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        dict set flops [$inst getName] $inst
    }
}

# A synchronizer's first stage travels with its second stage, so that no
# chain ends on it and it feeds nothing but its own next stage
set follower [dict create]
set led      [dict create]
dict for {name inst} $flops {
    if {[regexp {^(.+)\.stage1(\$.*)$} $name -> prefix suffix] &&
        [dict exists $flops $prefix.stage2$suffix]} {
        dict set follower $name [dict get $flops $prefix.stage2$suffix]
        dict set led $prefix.stage2$suffix 1
    }
}

# ------------------------------------------------------------------------------
# Placement units by clock domain
# ------------------------------------------------------------------------------

set units  [dict create]
set sizes  [dict create]
set branch [dict create]
dict for {name inst} $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    dict set branch $inst [$clock_net getName]
    if {[dict exists $led $name]} continue
    set members [list $inst]
    if {[dict exists $follower $name]} {
        lappend members [dict get $follower $name]
    }
    set box    [$inst getBBox]
    set domain [scan_clock_root $clock_net]
    dict lappend units $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $members]
    dict incr sizes $domain [llength $members]
}

# ------------------------------------------------------------------------------
# Chains per domain and their ports
# ------------------------------------------------------------------------------

# Each domain takes chains in proportion to its flops, one at least, and the
# largest takes the rest. Ports go to domains in the order of their mean
# height, and the chains of a domain are horizontal bands of equal size.
set chain_count 8
set ports {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend ports [list $k [scan_pin_y $block "scan_in\[$k\]"]]
}
set ports [lmap item [lsort -integer -index 1 $ports] {lindex $item 0}]

set shares [dict create]
set left   $chain_count
set domains [lmap domain [dict keys $sizes] {list $domain [dict get $sizes $domain]}]
foreach item [lrange [lsort -integer -index 1 $domains] 0 end-1] {
    lassign $item domain size
    set share [expr {max(1, round(double($chain_count) * $size / [dict size $flops]))}]
    dict set shares $domain $share
    incr left -$share
}
dict set shares [lindex [lsort -integer -index 1 $domains] end 0] $left

set heights {}
dict for {domain list} $units {
    set sum 0.0
    foreach unit $list {
        set sum [expr {$sum + [lindex $unit 1]}]
    }
    lappend heights [list $domain [expr {$sum / [llength $list]}]]
}

set chains [dict create]
set bands  [dict create]
set next   0
foreach item [lsort -real -index 1 $heights] {
    set domain [lindex $item 0]
    set share  [dict get $shares $domain]
    set size   [dict get $sizes $domain]
    set band   0
    set taken  0
    foreach unit [lsort -integer -index 1 [dict get $units $domain]] {
        if {$taken >= round(double($size) * ($band + 1) / $share)} {
            incr band
        }
        dict lappend bands [expr {$next + $band}] $unit
        incr taken [llength [lindex $unit 2]]
    }
    for {set band $next} {$band < $next + $share} {incr band} {
        set k [lindex $ports $band]
        dict set chains $k [list $domain [scan_serpentine [dict get $bands $band] \
            [scan_pin_y $block "scan_in\[$k\]"]]]
    }
    incr next $share
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# No lockup latches. A core chain passes between the ungated clock and the
# three gated branches, but test_mode holds the gates open in shift mode, so
# each hop is a same-edge path of one clock whose tree is balanced, and hold
# repair after the tree covers what skew remains.
set core [$block getCoreArea]
set west [$core xMin]
set east [expr {[$core xMax] - [[[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] getWidth]}]
set enable [odb::dbNet_create $block scan_en_buffered]
scan_port_buffer $block scan_en_buffer [[$block findBTerm scan_en] getNet] $enable \
    $west [scan_pin_y $block scan_en]

set ties {}
set chain_file [expr {[info exists ::env(FLUTING_SCAN_CHAINS)] ?
    $::env(FLUTING_SCAN_CHAINS) : "$::env(RESULTS_DIR)/scan_chains.txt"}]
set stream [open $chain_file w]
foreach k [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $k] domain order
    set y [scan_pin_y $block "scan_in\[$k\]"]
    set previous [odb::dbNet_create $block scan_chain${k}_in]
    scan_port_buffer $block scan_chain${k}_in_buffer \
        [[$block findBTerm "scan_in\[$k\]"] getNet] $previous $west $y

    puts $stream "chain $k $domain [llength $order]"
    set changes 0
    set position 0
    foreach flop $order {
        puts $stream [$flop getName]
        if {$position > 0 && [dict get $branch $flop] ne [dict get $branch $last]} {
            incr changes
        }
        foreach pin {SCD SCE} {
            if {[[$flop findITerm $pin] getNet] ne "NULL"} {
                [$flop findITerm $pin] disconnect
            }
        }
        [$flop findITerm SCD] connect $previous
        [$flop findITerm SCE] connect $enable
        set output [$flop findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_chain${k}_q$position]
        }
        set previous [$output getNet]
        set last $flop
        incr position
    }

    # The RTL ties scan_out low until the chains exist
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm disconnect
            lappend ties [$iterm getInst]
        }
    }
    scan_port_buffer $block scan_chain${k}_out_buffer $previous $port_net $east $y
    puts "Scan chain $k: [llength $order] flops on $domain, $changes clock branch changes"
}
close $stream

foreach inst [lsort -unique $ties] {
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
