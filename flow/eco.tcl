# ============================================================================
# eco.tcl
# Timing repair on extracted parasitics of the routed level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/optimize.tcl
source $::env(FLOW_DIR)/output_budgets.tcl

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

# Repair works on the output budgets as the sign-off timer counts them
convert_output_budgets $report_dir/eco_before_port_delays.rpt repair
report_worst_slack -max -digits 1 > $report_dir/eco_before.rpt
report_tns -digits 1              >> $report_dir/eco_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/eco_before.rpt
report_checks -path_delay max -group_path_count 20 -format end >> $report_dir/eco_before.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $report_dir/eco_before.rpt

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# The sign-off command extracts the routed wires itself, and on the top's
# long clock tree (about 300 ps at FF) it reads the clock nets some 4 to 5%
# slower than the flow's extraction. Where a path joins two branches of that
# tree, sign-off then sees up to 4 ps less hold slack than the flow: a scan
# hop between two stations read +3.47 ps in the flow and -0.41 ps in
# sign-off's run of the same layout, and sign-off's FF extraction read into
# the flow's timing gave the same -0.41 ps. Hold repair here keeps 8 ps at
# the top. The partitions' trees are shorter and their flow hold read at or
# below sign-off's, so they keep the 2 ps of their registered inputs.
set hold_margin [dict get {prach_top 8 prach_slice 2 prach_detector 2} $level]

# Edits go into an incremental global route, and the detailed router then
# routes the nets whose pins were added or moved. Slew is repaired on the extracted wires before
# and after timing repair, with the test ports released: the scan_en tree
# broke the 320 ps limit at SS by up to 18 ps where only the placement stage
# had repaired it, on estimated wires.
global_route -start_incremental
with_test_ports_released {
    repair_design -slew_margin 10
}
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin

# Hold repair also pads ends whose hold is met narrowly, and may resize a
# port buffer for it: the buffer of sum1_data[47] went from a BUFx2 in LVT
# to a BUFx4 in RVT with 13.6 ps of hold in hand, 16 ps slower, and the
# detector's worst setup path fell to +0.4 ps. Input port buffers whose hold
# slack is already above the margin keep their cells while it runs.
set port_buffers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [get_clocks -quiet [$bterm getName]]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set output [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/Y]
        if {[llength $output] && [get_property $output slack_min] > $hold_margin} {
            lappend port_buffers $inst
        }
    }
}
foreach inst $port_buffers {
    $inst setDoNotTouch 1
}
repair_timing -hold -hold_margin $hold_margin
foreach inst $port_buffers {
    $inst setDoNotTouch 0
}
puts "input port buffers held during hold repair: [llength $port_buffers]"
repair_timing -setup -repair_tns 100 -setup_margin $::setup_margin
with_test_ports_released {
    repair_design -slew_margin 10
}

# A registered input has about 8 ps between its setup and hold limits at SS,
# and hold repair can leave its buffer a little too slow for setup:
# u_combiner.field_q[89] missed setup by 0.8 ps in sign-off behind a BUFx4
# that hold repair put there, and setup repair left it. Output ports and
# port buffers fare alike: rsp_data[28] read -1.1 ps behind a hold buffer and
# u_combiner.field_q[121] -0.04 ps behind a BUFx2 port buffer and a hold
# buffer, once routed. At every register input and output port whose setup
# slack is below twice the hold margin, each hold buffer and input port
# buffer within three stages before it takes the size and threshold that
# leave the most of the worse of its setup and hold slack over the hold
# margin, if that beats its present cell. The margin on the setup side
# covers the change that routing and sign-off's extraction bring: such ends
# lost up to 1.5 ps in routing, and the detector's worst setup read +1.2 ps
# in sign-off when they were balanced against no setup margin.
proc window_score {pin margin} {
    expr {min([get_property $pin slack_max], [get_property $pin slack_min]) - $margin}
}

proc balance_hold_buffers {hold_margin} {
    set block [ord::get_db_block]
    set choices {}
    foreach name {BUFx2 BUFx3 BUFx4 BUFx4f} {
        foreach flavour {R L} {
            lappend choices [[ord::get_db] findMaster ${name}_ASAP7_75t_$flavour]
        }
    }

    # Register inputs and output ports short of setup, with their nets
    set ends {}
    foreach inst [$block getInsts] {
        set d [$inst findITerm D]
        if {$d eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [get_pins [get_full_name [get_cells [$inst getName]]]/D]
        if {[get_property $pin slack_max] < 2 * $hold_margin} {
            lappend ends $pin [$d getNet] [$inst getName]
        }
    }
    foreach port [get_ports -quiet * -filter "direction == output"] {
        set bterm [$block findBTerm [get_full_name $port]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL" && [get_property $port slack_max] < 2 * $hold_margin} {
            lappend ends $port [$bterm getNet] [get_full_name $port]
        }
    }

    set changed 0
    foreach {pin net end} $ends {
        for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set net [[$buffer findITerm A] getNet]
            if {![string match hold* [$buffer getName]] && ![string match input* [$buffer getName]]} {
                continue
            }
            if {[$buffer isDoNotTouch]} {
                continue
            }
            set present [$buffer getMaster]
            set best $present
            set best_score [window_score $pin $hold_margin]
            foreach master $choices {
                if {$master eq "NULL" || $master eq $present} {
                    continue
                }
                $buffer swapMaster $master
                set value [window_score $pin $hold_margin]
                if {$value > $best_score} {
                    set best $master
                    set best_score $value
                }
            }
            $buffer swapMaster $best
            if {$best ne $present} {
                puts [format "%-20s %-22s to %-22s at %s, %+.1f ps" [$buffer getName] [$present getName] \
                    [$best getName] $end $best_score]
                incr changed
            }
        }
    }
    puts "hold and port buffers resized before ends short of setup: $changed"
}

if {$level ne "prach_top"} {
    balance_hold_buffers $hold_margin
}

# Setup repair at placement can take out a partition's port buffer and drive
# the port's loads from the pin (cmd_in_data[31] of the slice in one build,
# which the sign-off command failed), or put an inverter of its own there.
# Every such port gets a buffer back, and no repair follows (58 in the slice
# of that build, with no change in its worst slack).
proc buffer_bare_ports {} {
    set added 0
    foreach port [get_ports * -filter "direction != inout"] {
        set name [get_full_name $port]
        if {[llength [get_clocks -quiet $name]] || $name in {scan_en test_mode}} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {!$bare} {
            continue
        }
        set box [$bterm getBBox]
        insert_buffer -buffer_cell [get_lib_cells BUFx4f_ASAP7_75t_R] -net [get_full_name [get_nets -of_objects $port]] \
            -buffer_name eco_port_buffer -net_name eco_port_net \
            -location [list [microns [$box xMin]] [microns [$box yMin]]]
        puts "port buffer put back on $name"
        incr added
    }
    puts "port buffers put back: $added"
}

if {$level ne "prach_top"} {
    buffer_bare_ports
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
convert_output_budgets $report_dir/eco_port_delays.rpt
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
