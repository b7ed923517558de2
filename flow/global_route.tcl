# ============================================================================
# global_route.tcl
# Global routing and timing on its wires
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/optimize.tcl
source $::env(FLOW_DIR)/output_budgets.tcl

set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Capacity
# ----------------------------------------------------------------------------

# The lower layers lose tracks to the cells' pins and to the rails, so they
# are reserved more than the upper ones
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4-M6 0.2
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

global_route \
    -guide_file $level_dir/route.guide \
    -congestion_report_file $report_dir/route_congestion.rpt \
    -allow_congestion \
    -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -global_routing
convert_output_budgets $report_dir/route_port_delays.rpt
report_worst_slack -max -digits 1 > $report_dir/route_wns.rpt
report_tns -digits 1              >> $report_dir/route_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/route_wns.rpt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end \
        > $report_dir/route_ends_$corner.rpt
}
report_clock_skew -digits 1 > $report_dir/route_skew.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/route_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report_dir/route_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/route_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/route_electrical.rpt

save_stage route
