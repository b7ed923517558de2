# ============================================================================
# detail_route.tcl
# Detailed routing on the global routes
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/optimize.tcl

set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The guides of the global route are kept in the database. Partitions end on
# M6 and the top on M7, as in global routing.
if {$level eq "prach_top"} {
    set top_layer M7
} else {
    set top_layer M6
}
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/droute_drc.rpt \
    -verbose 1

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set channel [open $report_dir/droute_summary.rpt w]
puts $channel "router violations: [drt::detailed_route_num_drvs]"
puts $channel "antenna violations: [check_antennas -report_file $report_dir/droute_antenna.rpt]"
close $channel

save_stage droute
