# ============================================================================
# place.tcl
# Placement, scan stitching and repair before the clock tree
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/optimize.tcl
source $::env(FLOW_DIR)/spares.tcl

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

stitch_scan_chains

# ----------------------------------------------------------------------------
# Spare islands
# ----------------------------------------------------------------------------

# Spares come after the chains, which they stay out of
insert_spare_islands $::env(SPARE_PLAN)

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# Every port that switches meets a buffer first. At the top the buffers of
# the stream ports stand in the north strip between the pins and the slices.
if {$level eq "prach_top"} {
    set buffer_master [get_lib_cells BUFx4f_ASAP7_75t_R]
    lassign [core_box] - - - core_top
    set index 0
    foreach port [get_ports * -filter "direction != inout"] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]] || $name in {scan_en test_mode}} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set place {}
        set pin_box [$bterm getBBox]
        if {[microns [$pin_box yMin]] > $core_top} {
            set place [list -location [list [microns [$pin_box xMin]] [expr {$core_top - 1.0}]]]
        }
        insert_buffer -buffer_cell $buffer_master -net [get_full_name [get_nets -of_objects $port]] \
            -buffer_name port_buffer -net_name port_net {*}$place
        incr index
    }
    # Repair may otherwise remove a port buffer that costs setup slack
    set_dont_touch [get_cells port_buffer*]
    puts "port buffers at the top: $index"
} else {
    buffer_ports -inputs -outputs
}

# scan_en and test_mode are held by case analysis in functional mode, which
# would keep their nets unbuffered. They get buffer trees with slew to spare,
# since their wires grow at routing (test_mode's reached 321 ps against the
# 320 ps limit with 15% in hand).
estimate_parasitics -placement
repair_design -case_ports -slew_margin 25
detailed_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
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
