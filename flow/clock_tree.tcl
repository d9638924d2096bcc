# ==============================================================================
# clock_tree.tcl  Core clock trunk, root gates and branch trees
# ==============================================================================

source $::env(FLUTING_FLOW)/padding.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Every stage is clkbuf_16. The ungated branch, which runs at idle too, has
# leaves of fewer sinks. As clkbuf_8 its leaves reached slews of 0.53 ns at
# the slow corner, and with clkbuf_8 in every stage it became the latest
# branch by 0.3 ns.
set ::buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set ::leaf_sinks    [expr {[info exists ::leaf_override] ? $::leaf_override : 28}]
set ::small_sinks   [expr {[info exists ::leaf_override] ? $::leaf_override : 16}]
if {![info exists ::head_spread]} {
    set ::head_spread 0.1
}
if {![info exists ::heads_wide]} {
    set ::heads_wide 4
}
# Options for trials: the ungated branch's own spread and repeaters on the
# trunk, off by default, each made the insertion delay worse on the frozen
# placement (record route-fb). The lower gates' group size, the leaves a
# lower gate drives without a buffer, and the loads of a head of the
# ungated branch were set by trials on the placement of signoff-pass2
# (runs cts-q1 to cts-q11): spreading those heads towards their loads made
# the latest arrival 0.86 ns later, and groups of two to five moved it by
# up to 0.3 ns either way.
if {![info exists ::free_spread]} {
    set ::free_spread $::head_spread
}
if {![info exists ::trunk_repeaters]} {
    set ::trunk_repeaters 0
}
if {![info exists ::subgate_group]} {
    set ::subgate_group 4
}
if {![info exists ::subgate_direct]} {
    set ::subgate_direct 3
}
if {![info exists ::leaf_span]} {
    set ::leaf_span 200
}
if {![info exists ::head_loads]} {
    set ::head_loads 4
}
if {![info exists ::clock_stages]} {
    set ::clock_stages 3
}

# ------------------------------------------------------------------------------
# Free points
# ------------------------------------------------------------------------------

# Macros with a 10 um halo. A buffer that would land on one is moved to the
# nearest edge of that box, so that legalization does not carry it far.
set halo [expr {10 * $dbu}]
set ::clock_tree_keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_tree_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc free_point {x y} {
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - 20000)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - 3000)}]
    foreach box $::clock_tree_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
        set moves [list [list [expr {$x0 - $x}] 0] [list [expr {$x1 - $x}] 0] \
            [list 0 [expr {$y0 - $y}]] [list 0 [expr {$y1 - $y}]]]
        set best ""
        foreach move $moves {
            lassign $move dx dy
            set nx [expr {$x + $dx}]
            set ny [expr {$y + $dy}]
            if {$nx < [$core xMin] || $nx > [$core xMax] || $ny < [$core yMin] || $ny > [$core yMax]} continue
            set length [expr {abs($dx) + abs($dy)}]
            if {$best eq "" || $length < [lindex $best 0]} {
                set best [list $length $nx $ny]
            }
        }
        if {$best ne ""} {
            lassign $best length x y
        }
    }
    return [list $x $y]
}

proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ------------------------------------------------------------------------------
# Root gates
# ------------------------------------------------------------------------------

# The gates sit side by side, on the site grid, in the free row nearest the
# core centre
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set row_height [expr {round(2.72 * $dbu)}]
set root_y [expr {$centre_y / $row_height * $row_height}]
lassign [free_point $centre_x $root_y] root_x root_y
set root_y [expr {$root_y / $row_height * $row_height}]

set gates {}
foreach inst [$block getInsts] {
    if {[regexp {^u_gate_\w+\.u_cell$} [$inst getName]]} {
        lappend gates [$inst getName]
    }
}
set gates [lsort $gates]
if {[llength $gates] < 4} {
    error "clock_tree: found only [llength $gates] root gates"
}
set site [expr {round(0.46 * $dbu)}]
set pitch [expr {26 * $site}]
set root_x [expr {[$core xMin] + ($root_x - [$core xMin]) / $site * $site}]
set offset -2
foreach name $gates {
    set inst [$block findInst $name]
    $inst setLocation [expr {$root_x + $offset * $pitch}] $root_y
    $inst setPlacementStatus PLACED
    incr offset
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------

# One buffer beside the clock pin drives the trunk to the gates, so that the
# port's driver sees only a short wire
set bterm [$block findBTerm core_clk]
set pin_box [[lindex [$bterm getBPins] 0] getBBox]
insert_buffer -net core_clk -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [expr {double([$core xMin]) / $dbu + 4}] [expr {double([$pin_box yMin]) / $dbu}]] \
    -buffer_name clock_trunk -net_name clock_trunk_net

# Repeaters split the trunk into equal spans
set pin_x [expr {[$core xMin] + round(4 * $dbu)}]
set pin_y [$pin_box yMin]
for {set index 1} {$index <= $::trunk_repeaters} {incr index} {
    set fraction [expr {double($index) / ($::trunk_repeaters + 1)}]
    set trunk_net [[[$block findInst [lindex $gates 0]] findITerm CLK] getNet]
    insert_buffer -net [$trunk_net getName] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -location [list [expr {($pin_x + $fraction * ($root_x - $pin_x)) / double($dbu)}] \
            [expr {($pin_y + $fraction * ($root_y - $pin_y)) / double($dbu)}]] \
        -buffer_name clock_trunk_repeater_$index -net_name clock_trunk_repeater_${index}_net
}

# ------------------------------------------------------------------------------
# Branch trees
# ------------------------------------------------------------------------------

# Every branch has the same three buffer stages after its gate: head
# buffers, middle buffers and the leaves, so that the branches differ only
# in wire. Wide branches get up to four heads, each driving a strip of the
# branch, so that no stage drives much more than 0.3 pF. Sinks are split into
# groups of equal count by recursive bisection across the longer side of
# each group.
proc split_points {items parts} {
    if {$parts <= 1} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set first [expr {$parts / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $parts)}]
    return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
        [split_points [lrange $sorted $cut end] [expr {$parts - $first}]]]
}

proc centroid {items} {
    set sx 0.0
    set sy 0.0
    foreach item $items {
        set sx [expr {$sx + [lindex $item 1]}]
        set sy [expr {$sy + [lindex $item 2]}]
    }
    set count [llength $items]
    return [list [expr {round($sx / $count)}] [expr {round($sy / $count)}]]
}

# Item: {iterm x y}. A new buffer drives the items and is returned as an item.
proc drive_items {items master name} {
    set block [ord::get_db_block]
    lassign [free_point {*}[centroid $items]] x y
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $items {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
    }
    return [list [$inst findITerm A] $x $y]
}

# The heads of a branch with lower gates are built again over all their
# loads, middle buffers and repeaters alike, at most ::head_loads to a
# head, so that no head drives a wide net of many loads
proc rehead {gate_name branch heads} {
    set block [ord::get_db_block]
    set gate [$block findInst $gate_name]
    set gclk [[$gate findITerm GCLK] getNet]
    set gate_box [$gate getBBox]
    set items {}
    foreach head $heads {
        set inst [[lindex $head 0] getInst]
        set net [[$inst findITerm X] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            lappend items [list $iterm {*}[pin_point $iterm]]
        }
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        [$inst findITerm A] disconnect
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
    }
    set count [expr {int(ceil(double([llength $items]) / $::head_loads))}]
    set index 0
    foreach group [split_points $items $count] {
        set head [drive_items $group $::buffer_master clock_${branch}_head_$index]
        [lindex $head 0] connect $gclk
        set hx [expr {round([$gate_box xMin] + $::free_spread * ([lindex $head 1] - [$gate_box xMin]))}]
        set hy [expr {round([$gate_box yMin] + $::free_spread * ([lindex $head 2] - [$gate_box yMin]))}]
        lassign [free_point $hx $hy] hx hy
        [[lindex $head 0] getInst] setLocation $hx $hy
        incr index
    }
    puts [format "Clock branch %-6s %d heads over %d loads" $branch $count [llength $items]]
}

proc build_branch {gate_name branch} {
    set block [ord::get_db_block]
    set master $::buffer_master
    set leaf_sinks [expr {$branch eq "free" ? $::small_sinks : $::leaf_sinks}]
    set gate [$block findInst $gate_name]
    set gclk [[$gate findITerm GCLK] getNet]

    # SRAM clock pins get leaves of their own, one for each pin, so that
    # their arrival can be balanced apart from the registers around them
    set sinks {}
    set macro_pins {}
    set sub_gates {}
    foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend sub_gates [list $iterm {*}[pin_point $iterm]]
        } elseif {[[[$iterm getInst] getMaster] isBlock]} {
            dict lappend macro_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [list $iterm {*}[pin_point $iterm]]
        } else {
            lappend sinks [list $iterm {*}[pin_point $iterm]]
        }
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set width [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {$::clock_stages == 3} {
        set upper 1
        set heads [expr {$width > 1500.0 ? $::heads_wide : max(1, ($width > 750.0 ? $::heads_wide / 2 : $::heads_wide / 4))}]
    } elseif {$width > 1500.0} {
        set heads 4
        set upper 2
    } elseif {$width > 750.0} {
        set heads 2
        set upper 2
    } else {
        set heads 1
        set upper 4
    }
    set leaves [expr {int(ceil(double([llength $sinks]) / $leaf_sinks))}]
    set middle [expr {max(1, int(ceil(sqrt(double($leaves) / ($heads * $upper)))))}]
    set leaf   [expr {int(ceil(double($leaves) / ($heads * $upper * $middle)))}]

    set gate_box [$gate getBBox]
    set index 0
    set head_index 0
    set all_middles {}
    set all_heads {}
    foreach head_group [split_points $sinks $heads] {
        set uppers {}
        foreach upper_group [split_points $head_group $upper] {
            set middles {}
            foreach middle_group [split_points $upper_group $middle] {
                set leaf_items {}
                foreach group [split_points $middle_group $leaf] {
                    lappend leaf_items [drive_items $group $master clock_${branch}_leaf_$index]
                    incr index
                }
                lappend middles [drive_items $leaf_items $master clock_${branch}_middle_${head_index}_[llength $uppers]_[llength $middles]]
            }
            lappend all_middles {*}$middles
            if {$upper == 1} {
                set uppers $middles
                continue
            }
            lappend uppers [drive_items $middles $master clock_${branch}_upper_${head_index}_[llength $uppers]]
        }
        set head [drive_items $uppers $master clock_${branch}_head_$head_index]
        lappend all_heads $head

        # A head stands a tenth of the way from the gate to its middle
        # buffers. Stacked beside the gates, the heads and the long nets that
        # leave them overflowed global routing around the root.
        [lindex $head 0] connect $gclk
        incr head_index
        set spread [expr {$branch eq "free" ? $::free_spread : $::head_spread}]
        set hx [expr {round([$gate_box xMin] + $spread * ([lindex $head 1] - [$gate_box xMin]))}]
        set hy [expr {round([$gate_box yMin] + $spread * ([lindex $head 2] - [$gate_box yMin]))}]
        lassign [free_point $hx $hy] hx hy
        [[lindex $head 0] getInst] setLocation $hx $hy
        lset head 1 $hx
        lset head 2 $hy
        lset all_heads end $head
    }
    # A gate below the root (read capture in an SRAM wrapper, write data in
    # the tone buffer, the table ports) stands in the place of a middle
    # buffer: it drives its leaves itself and moves to their centroid. The
    # gates are grouped by place, at most ::subgate_group to a group, and a
    # repeater at each group's centroid drives the group's clock pins from a
    # head. With every gate on one of the two heads beside the root, each head
    # drove about 20 gates across the die on 1.07 pF of routed wire, with
    # slews up to 3.3 ns, and set the insertion delay, the skew and the hold
    # misses (record signoff-pass2). A clkbuf_16 between each gate and its
    # leaves made that path one stage longer than the other branches.
    #
    # An SRAM clock pin behind such a gate gets a leaf of its own, so that the
    # balance can delay it apart from the registers of its gate. On a shared
    # leaf the macro pins came 0.27 ns early, and skew was 0.809 ns against
    # 0.563 ns with leaves of their own (runs tree-p3 and cts-t2).
    set gate_index 0
    set placed_gates {}
    foreach sub_gate $sub_gates {
        lassign $sub_gate clock_pin gx gy
        set gate_inst [$clock_pin getInst]
        set gate_net [[$gate_inst findITerm GCLK] getNet]
        set gated {}
        set gated_macros {}
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} {
                lappend gated_macros [list $iterm {*}[pin_point $iterm]]
            } else {
                lappend gated [list $iterm {*}[pin_point $iterm]]
            }
        }
        set parts [expr {int(ceil(double([llength $gated]) / $::leaf_sinks))}]
        set leaf_items {}
        if {$parts} {
            foreach group [split_points $gated $parts] {
                lappend leaf_items [drive_items $group $master clock_${branch}_leaf_$index]
                incr index
            }
        }
        foreach item $gated_macros {
            lappend leaf_items [drive_items [list $item] $master clock_${branch}_leaf_$index]
            incr index
        }
        set extent 0
        if {[llength $gated] > 1} {
            set xs [lmap item $gated {lindex $item 1}]
            set ys [lmap item $gated {lindex $item 2}]
            set extent [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        }
        if {[llength $leaf_items] > $::subgate_direct || $extent > 2 * $::leaf_span} {
            # A gate with many leaves drives them through a clkbuf_16 beside
            # it: on its own, the basis read gate drove nine leaves over
            # 0.27 pF at a slew of 1.18 ns
            set driver [drive_items $leaf_items $master clock_${branch}_middle_gate_$gate_index]
            [lindex $driver 0] connect $gate_net
            lassign $driver -> gx gy
            $gate_inst setLocation $gx [expr {$gy + round(2.72 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
            $gate_inst setPlacementStatus PLACED
        } elseif {[llength $leaf_items]} {
            foreach item $leaf_items {
                [lindex $item 0] connect $gate_net
            }
            lassign [free_point {*}[centroid $leaf_items]] gx gy
            $gate_inst setLocation $gx $gy
            $gate_inst setPlacementStatus PLACED
        }
        lappend placed_gates [list $clock_pin $gx $gy]
        incr gate_index
    }
    if {[llength $placed_gates]} {
        set groups [expr {int(ceil(double([llength $placed_gates]) / $::subgate_group))}]
        set repeater_index 0
        foreach group [split_points $placed_gates $groups] {
            set repeater [drive_items $group $master clock_${branch}_middle_sub_$repeater_index]
            incr repeater_index
            # The head with the fewest loads takes it, the nearest of those
            set nearest ""
            foreach candidate $all_heads {
                set net [[[[lindex $candidate 0] getInst] findITerm X] getNet]
                set loads [expr {[llength [$net getITerms]] - 1}]
                set distance [expr {abs([lindex $candidate 1] - [lindex $repeater 1]) + abs([lindex $candidate 2] - [lindex $repeater 2])}]
                if {$nearest eq "" || $loads < [lindex $nearest 0] ||
                        ($loads == [lindex $nearest 0] && $distance < [lindex $nearest 1])} {
                    set nearest [list $loads $distance $net]
                }
            }
            [lindex $repeater 0] connect [lindex $nearest 2]
        }
        rehead $gate_name $branch $all_heads
        set all_heads {}
    }

    # Each SRAM leaf hangs on the nearest middle buffer
    foreach {macro pins} $macro_pins {
        lassign [drive_items $pins $master clock_${branch}_leaf_$index] input lx ly
        incr index
        set nearest ""
        foreach candidate $all_middles {
            set distance [expr {abs([lindex $candidate 1] - $lx) + abs([lindex $candidate 2] - $ly)}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                set nearest [list $distance [lindex $candidate 0]]
            }
        }
        $input connect [[[[lindex $nearest 1] getInst] findITerm X] getNet]
    }
    puts [format "Clock branch %-6s %5d sinks, %4d leaves (%d x %d x %d x %d)" $branch [llength $sinks] $index $heads $upper $middle $leaf]
}

foreach gate $gates {
    regexp {^u_gate_(\w+)\.u_cell$} $gate -> branch
    build_branch $gate $branch
}

# ------------------------------------------------------------------------------
# Spread leaves
# ------------------------------------------------------------------------------

# Groups of equal count can spread wide where sinks are sparse. A leaf whose
# sinks span more than ::leaf_span um (half perimeter) is split, and each part
# gets a leaf of its own on the same parent. Without this, 316 clock pins
# had more than 150 ps of slew at the typical corner, and 24 with it; the
# extra leaves load the middle buffers and added 0.3 ns of insertion delay
# (record route-fb).
if {![info exists ::leaf_span]} {
    set ::leaf_span 200
}
if {$::leaf_span > 0} {
    set span [expr {$::leaf_span * $dbu}]
    set split_count 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match clock_*_leaf_* $name]} continue
        set net [[$inst findITerm X] getNet]
        set items {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lappend items [list $iterm {*}[pin_point $iterm]]
        }
        if {[llength $items] < 2} continue
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent <= $span} continue
        set parts [expr {int(ceil(double($extent) / $span))}]
        set parent [[$inst findITerm A] getNet]
        set groups [split_points $items $parts]
        # The first part keeps the leaf, moved to its centroid
        lassign [free_point {*}[centroid [lindex $groups 0]]] lx ly
        $inst setLocation $lx $ly
        set part 0
        foreach group [lrange $groups 1 end] {
            incr part
            lassign [drive_items $group [$inst getMaster] ${name}_$part] input
            $input connect $parent
        }
        incr split_count
    }
    puts "Clock leaves split for their span: $split_count"
}

global_connect
detailed_placement
