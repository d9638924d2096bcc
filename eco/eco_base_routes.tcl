# ==============================================================================
# eco_base_routes.tcl  The base database's own detours
# ==============================================================================
#
# Run by eco-flow in a session of its own on the base database
# (ECO_DATABASE) before the detour checks. Each net of the base that is
# over the detour bound (eco/eco_wires.tcl) is written to ECO_BASE_DETOURS
# with its routed length in database units, one Tcl list {name length} a
# line. The detour check keeps such a net as the base routed it while the
# ECO leaves its wires as they were, that is while its name and length are
# unchanged; the check acts on every other net over the bound. A base
# without routes gives an empty list.

source [file join [file dirname [info script]] eco_wires.tcl]

read_db $::env(ECO_DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set detours [eco_routed_detours $block]

set out [open $::env(ECO_BASE_DETOURS) w]
puts $out "# Base database $::env(ECO_DATABASE): nets over the detour bound, name and routed length in database units"
foreach detour $detours {
    lassign $detour net length tree
    puts $out [list [$net getName] $length]
}
close $out

puts "Base routes: [llength $detours] nets over the detour bound, written to $::env(ECO_BASE_DETOURS)"
foreach detour $detours {
    lassign $detour net length tree
    puts [format "Base detour %s (%s): routed %.1f um, pins' spanning tree %.1f um" \
        [$net getName] [$net getSigType] [expr {double($length) / $dbu}] $tree]
}
