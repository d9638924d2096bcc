# ==============================================================================
# eco_timing.tcl  Timing repair on the routed database
# ==============================================================================
#
# Runs inside the flow's environment (make flow-eco) on the routed and
# filled 5_3_fillcell.odb and writes 5_route.odb, which the final stage
# reads, so that a second run starts from the router's result again. One
# round: extracted parasitics, setup and hold repair at both corners,
# legalization of the new and resized cells only, new routes for the nets
# whose pins changed, fill cells again.

source $::env(SCRIPTS_DIR)/load.tcl

# The repair mends the last misses of a routed design. Its detailed route
# goes over every violation that the flow's router left, which on a layout
# with many takes as long as a full round of the router, so on such a
# layout the repair is skipped and the routed database goes on unchanged.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
    error "eco_timing: the router's report $report is missing"
}
set violations 0
set channel [open $report r]
while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
        incr violations
    }
}
close $channel
puts "Markers in the router's report: $violations"

load_design 5_3_fillcell.odb 5_route.sdc
if {$violations > $::env(FLUTING_ECO_MAX_VIOLATIONS)} {
    orfs_write_db $::env(RESULTS_DIR)/5_route.odb
    puts "ECO skipped: $violations markers in the router's report, over $::env(FLUTING_ECO_MAX_VIOLATIONS)"
    puts "ECO database written: 5_route.odb"
} else {
    source $::env(FLUTING_FLOW)/eco_repair.tcl
}
