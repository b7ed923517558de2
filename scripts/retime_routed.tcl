# ============================================================================
# retime_routed.tcl
# ECO stage's slack reports again, without repair
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/output_budgets.tcl

set report_dir $level_dir/reports
file mkdir $report_dir

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF_FILE)
}
convert_output_budgets $report_dir/eco_port_delays.rpt
report_worst_slack -max -digits 1 > $report_dir/eco_wns.rpt
report_tns -digits 1              >> $report_dir/eco_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/eco_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/eco_setup_ends.rpt
