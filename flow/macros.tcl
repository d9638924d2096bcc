# ==============================================================================
# macros.tcl  SRAM placement from the data flow
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc find_macro {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*${name}.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macros: [llength $found] macros match $name"
    }
    return [lindex $found 0]
}

# Lower left corner in database units, on the 5 nm manufacturing grid
proc put_macro {inst x y orient} {
    set grid 5
    $inst setOrient $orient
    $inst setLocation [expr {$x / $grid * $grid}] [expr {$y / $grid * $grid}]
    $inst setPlacementStatus FIRM
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [$inst getBBox]
    puts [format "Macro %-32s %-4s at %9.3f %9.3f" [$inst getName] $orient \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Highest top edge at or below y that lies 1.2 um above a 6.9 um routing tile
# line. Global routing overflowed at SRAM top edges 2.5 um or more above one.
proc tile_top {y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set tile [expr {round(6.9 * $dbu)}]
    set offset [expr {round(1.2 * $dbu)}]
    return [expr {($y - $offset) / $tile * $tile + $offset}]
}

# ------------------------------------------------------------------------------
# Buffer banks
# ------------------------------------------------------------------------------

# Banks lie flush with the long core edges, port 0 (bottom edge and lower
# left edge) towards the central band and the left-edge pins towards a gap.
# The outline puts each bank top on the routing tile rule already.
set bank_b0 [find_macro u_bank_b0]
set bank_width  [[$bank_b0 getMaster] getWidth]
set bank_height [[$bank_b0 getMaster] getHeight]
set middle [expr {([$core xMin] + [$core xMax] - $bank_width) / 2}]
set north  [expr {[$core yMax] - $bank_height}]
set south  [$core yMin]

put_macro $bank_b0                 [$core xMin]                   $north MY
put_macro [find_macro u_bank_b1]   $middle                        $north R0
put_macro [find_macro u_bank_b2]   [expr {[$core xMax] - $bank_width}] $north R0
put_macro [find_macro u_bank_a0]   [$core xMin]                   $south R180
put_macro [find_macro u_bank_a1]   $middle                        $south MX
put_macro [find_macro u_bank_a2]   [expr {[$core xMax] - $bank_width}] $south MX

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

# Tone map at the west end of the band and erasure map at the east end, so
# that only the basis stands in the band's middle. The basis is turned MX,
# so that its port 1 faces the fit engine in the lower sub-band and its
# port 0 the read path to reconstruction in the upper one, and the logic
# spreads over both sub-bands: in a trial with the channel blockages, the
# global route's overflow fell from 37,508 with R0 to 15,326 (runs grt-ch5
# and grt-mx) and placed slack at the slow corner rose from -0.543 to
# +1.042 ns (runs place-ch and place-mx). An island at each end of the band as well
# overflowed global routing (record floorplan-routability). A 40 um channel
# to the core edge takes the side pins that face it.
#
# The row of tables sits 55 um below the band's middle, so that the upper
# sub-band is 253 um high and the lower one 140 um. Centred, the upper
# sub-band carried the bank B port registers, the basis port 0 path, the
# registers, the AHB side and the east-west buses and overflowed its
# horizontal tracks. On a 2.5% smaller trial outline the same global route
# overflowed by 8,204 centred, 6,716 35 um lower, 4,976 55 um lower and
# over 10,000 at 75 and 95 um (runs grt-p2 to grt-c95), and by 3,821 on the
# frozen outline 55 um lower (run grt-p4).
set tone_map    [find_macro u_tone_map]
set basis       [find_macro u_basis]
set erasure_map [find_macro u_erasure_map]
set table_drop  [expr {55 * $dbu}]
set band_middle [expr {([$core yMin] + [$core yMax]) / 2 - $table_drop}]
set channel     [expr {40 * $dbu}]

proc band_bottom {inst middle} {
    set height [[$inst getMaster] getHeight]
    return [expr {[tile_top [expr {$middle + $height / 2}]] - $height}]
}

set basis_x   [expr {([$core xMin] + [$core xMax] - [[$basis getMaster] getWidth]) / 2}]
set erasure_x [expr {[$core xMax] - $channel - [[$erasure_map getMaster] getWidth]}]
put_macro $tone_map    [expr {[$core xMin] + $channel}] [band_bottom $tone_map $band_middle]    MX
put_macro $basis       $basis_x                          [band_bottom $basis $band_middle]       MX
put_macro $erasure_map $erasure_x                        [band_bottom $erasure_map $band_middle] MX

# The edge channels carry wires. Their blockages are soft, because a hard
# one cuts the rows under it and strands their taps.
set west [$tone_map getBBox]
set east [$erasure_map getBBox]
[odb::dbBlockage_create $block [$core xMin] [$west yMin] [$west xMin] [$west yMax]] setSoft
[odb::dbBlockage_create $block [$east xMax] [$east yMin] [$core xMax] [$east yMax]] setSoft

# ------------------------------------------------------------------------------
# Channels between banks
# ------------------------------------------------------------------------------

# The 90 um channels between the banks of each row carry wires only, under
# soft blockages. Opened to cells, they spread the logic over about
# 150,000 um2 more, but global routing overflowed by 55,480 against 22,321
# in the same global-route trial (run grt-a45), and detailed routing did
# not converge (record signoff-pass1).
set narrow [expr {100 * $dbu}]
foreach {west east} [list u_bank_b0 u_bank_b1 u_bank_b1 u_bank_b2 u_bank_a0 u_bank_a1 u_bank_a1 u_bank_a2] {
    set left  [[find_macro $west] getBBox]
    set right [[find_macro $east] getBBox]
    if {[$right xMin] - [$left xMax] < $narrow} {
        set blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
        $blockage setSoft
    }
}
