# ============================================================================
# final.tcl
# Fill, final database and timing on extracted parasitics
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/output_budgets.tcl

set report_dir $level_dir/reports
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Filler cells only. Decap cells placed after routing can break the spacing
# to wires that already pass over the gaps.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

# Database and DEF are written before extraction, which drops the router's
# patches
save_stage final
write_verilog $level_dir/final.v

# ----------------------------------------------------------------------------
# Timing at SS and FF
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, which both corners read
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $level_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $level_dir/final.spef
}
convert_output_budgets $report_dir/final_port_delays.rpt

report_worst_slack -max -digits 1 > $report_dir/final_wns.rpt
report_tns -digits 1              >> $report_dir/final_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/final_wns.rpt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end \
        > $report_dir/final_ends_$corner.rpt
    report_checks -path_delay max -scenes $corner -group_path_count 50 -format end \
        > $report_dir/final_setup_ends_$corner.rpt
    report_checks -path_delay min -scenes $corner -group_path_count 50 -format end \
        > $report_dir/final_hold_ends_$corner.rpt
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded \
    > $report_dir/final_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -format full_clock_expanded \
    > $report_dir/final_hold_paths.rpt
report_clock_skew -digits 1 > $report_dir/final_skew.rpt
with_test_ports_released {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_electrical.rpt
}
report_design_area > $report_dir/final_area.rpt
