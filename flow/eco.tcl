# ============================================================================
# eco.tcl
# Timing repair on extracted parasitics of the routed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/optimize.tcl

set report_dir $level_dir/reports
file mkdir $report_dir
set rules $kit_dir/rcx_patterns.rules

proc extract_routed {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# ----------------------------------------------------------------------------
# Timing before repair
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
extract_routed $level_dir/eco_before.spef
report_worst_slack -max -digits 1 > $report_dir/eco_before.rpt
report_tns -digits 1              >> $report_dir/eco_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/eco_before.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $report_dir/eco_before.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/eco_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Edits go into an incremental global route, and the detailed router then
# routes the nets whose pins were added or moved. Hold keeps the 2 ps margin
# of the registered inputs. Slew is repaired on the extracted wires before
# and after timing repair, with the test ports released: the scan_en tree
# broke the 320 ps limit at SS by up to 18 ps where only the placement stage
# had repaired it, on estimated wires.
global_route -start_incremental
with_test_ports_released {
    repair_design -slew_margin 10
}
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
repair_timing -hold -hold_margin 2
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
with_test_ports_released {
    repair_design -slew_margin 10
}
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect

if {$level eq "prach_top"} {
    set top_layer M7
} else {
    set top_layer M6
}
detailed_route \
    -bottom_routing_layer M2 \
    -top_routing_layer $top_layer \
    -output_drc $report_dir/eco_drc.rpt \
    -verbose 1
set violations [drt::detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

save_stage eco

extract_routed $level_dir/eco.spef
report_worst_slack -max -digits 1 > $report_dir/eco_wns.rpt
report_tns -digits 1              >> $report_dir/eco_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/eco_wns.rpt
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -group_path_count 1 -format end \
        > $report_dir/eco_ends_$corner.rpt
}
report_checks -path_delay max -group_path_count 20 -format end > $report_dir/eco_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $report_dir/eco_hold_ends.rpt
with_test_ports_released {
    report_check_types -max_slew -max_capacitance -violators > $report_dir/eco_electrical.rpt
}
set channel [open $report_dir/eco_summary.rpt w]
puts $channel "router violations: $violations"
puts $channel "antenna violations: [check_antennas -report_file $report_dir/eco_antenna.rpt]"
write_electrical_counts $channel
close $channel
