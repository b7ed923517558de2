# ============================================================================
# place.tcl
# Placement, scan stitching and repair before the clock tree
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/optimize.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report_dir $level_dir/reports
file mkdir $report_dir
report_worst_slack -max -digits 1 > $report_dir/place_wns.rpt
report_tns -digits 1              >> $report_dir/place_wns.rpt
report_worst_slack -min -digits 1 >> $report_dir/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format end > $report_dir/place_setup_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $report_dir/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
report_design_area > $report_dir/place_area.rpt
source $::env(FLOW_DIR)/reports.tcl

save_stage place
