# ============================================================================
# place.tcl
# Placement, scan stitching and repair before the clock tree
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Partitions end on M6, and the top owns M7 over them
if {$level eq "prach_top"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# Fractional-drive cells crowd the pins, as in synthesis
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# A fanout bound makes repair build a tree for scan_en, which reaches every
# scan flop and is held constant by case analysis in functional mode
set_max_fanout 24 [current_design]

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

save_stage place
