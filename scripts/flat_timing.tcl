# ============================================================================
# flat_timing.tcl
# Timing of the three levels as one netlist
# ============================================================================

# One mode and one corner a session. Without TOP_SPEF, the top's extraction,
# the run is incomplete and ends with exit 2. Faults in the inputs or the
# reports, and negative slack in a complete run, end it with exit 1.

set design     $::env(DESIGN)
set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set report_dir $::env(REPORT_DIR)
set run        ${mode}_$corner
file mkdir $report_dir

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

# Stops the run where nothing after it can be trusted
proc stop_if_failed {} {
    if {[llength $::failures]} {
        puts "flat timing $::run: [llength $::failures] faults, no figures"
        exit 1
    }
}

proc env_or_empty {name} {
    if {[info exists ::env($name)]} {
        return [string trim $::env($name)]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set partition_spefs [env_or_empty PARTITION_SPEFS]
set top_spef        [env_or_empty TOP_SPEF]
set top_estimate    [env_or_empty TOP_ESTIMATE]
if {[llength $partition_spefs] % 2} {
    fail "PARTITION_SPEFS must pair each module with a file"
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SDC_FILE) [dict values $partition_spefs]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
foreach file [concat $top_spef $top_estimate] {
    if {![file readable $file]} {
        fail "missing SPEF $file"
    }
}
stop_if_failed

# ----------------------------------------------------------------------------
# Libraries and netlists
# ----------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
}
link_design $design

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

set partitions {}
foreach cell [get_cells * -filter "is_hierarchical == true"] {
    set module [get_property $cell ref_name]
    if {[dict exists $partition_spefs $module]} {
        dict set partitions [get_full_name $cell] $module
    } else {
        fail "no SPEF for [get_full_name $cell] ($module)"
    }
}
dict for {module spef} $partition_spefs {
    if {$module ni [dict values $partitions]} {
        fail "no instance of $module in $design"
    }
}
stop_if_failed

dict for {instance module} $partitions {
    read_spef -path $instance [dict get $partition_spefs $module]
}
if {$top_spef ne ""} {
    read_spef $top_spef
    set top_parasitics "extracted from $top_spef"
} elseif {$top_estimate ne ""} {
    read_spef $top_estimate
    set top_parasitics "placement estimate $top_estimate"
} else {
    set top_parasitics "pin loads only"
}

# A driver with no load has no wire, so the extraction leaves it out. Such
# drivers (unused carry outputs, spare buffers) are listed and not counted.
proc has_load {pin} {
    set net [get_nets -quiet -of_objects $pin]
    expr {[llength $net] && [llength [get_pins -of_objects $net]] > 1}
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $report_dir/annotation_$run.rpt w]
puts $channel $annotation
close $channel

set unannotated {}
set unloaded {}
set partial ""
set totals {}
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
        lappend totals $count
        continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
        set partial $count
        continue
    }
    if {[regexp {^\S+$} $line]} {
        set owner top
        dict for {instance module} $partitions {
            if {[string match $instance/* $line]} {
                set owner $instance
            }
        }
        if {[has_load [get_pins $line]]} {
            dict lappend unannotated $owner $line
        } else {
            lappend unloaded $line
        }
        continue
    }
    fail "annotation report line not understood: $line"
}
if {[llength $totals] != 1 || $partial eq ""} {
    fail "annotation report has no counts"
}

dict for {instance module} $partitions {
    set count [expr {[dict exists $unannotated $instance] ? [llength [dict get $unannotated $instance]] : 0}]
    puts [format "%-12s %6d unannotated drivers with loads" $instance $count]
    if {$count} {
        fail "$instance has $count unannotated drivers with loads, first [lindex [dict get $unannotated $instance] 0]"
    }
}
set top_unannotated [expr {[dict exists $unannotated top] ? [llength [dict get $unannotated top]] : 0}]
puts [format "%-12s %6d unannotated drivers with loads, parasitics: %s" top $top_unannotated $top_parasitics]
puts "unloaded drivers without parasitics, not counted: [llength $unloaded]"
if {$partial ne "" && $partial > 0} {
    fail "$partial drivers are partially annotated"
}

set complete [expr {$top_spef ne "" && $top_unannotated == 0}]
if {!$complete} {
    puts "top nets unannotated, estimated"
}
if {$top_spef ne "" && $top_unannotated} {
    fail "$top_unannotated top drivers are not in $top_spef"
}
stop_if_failed

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean arrival of the built tree, which the
# constraints time once read. Its warning on nets without parasitics (STA-3366)
# repeats the count judged above.
set ::clock_tree_built 1
log_begin $report_dir/sdc_$run.log
read_sdc $::env(SDC_FILE)
log_end
set channel [open $report_dir/sdc_$run.log r]
foreach line [split [read $channel] "\n"] {
    if {[regexp {\m(WARNING|ERROR|Warning|Error)\M} $line] && ![string match {*STA-3366*} $line]} {
        fail "constraints: $line"
    }
}
close $channel
stop_if_failed

# The top's constraints name no SRAM, since the top holds none. The SRAMs
# have a typical view only, so the partitions' 10% derate is applied to them
# here as in each partition's own constraints.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_128x64 */fakeregfile_128x64}]
if {![llength $sram_cells]} {
    fail "no SRAM cell found in the Liberty of $corner"
}
stop_if_failed
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late  -cell_delay 1.10 $sram_cells

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc report_value {command pattern} {
    with_output_to_variable text $command
    if {![regexp -line $pattern $text -> value]} {
        fail "report not understood: $command: [string trim $text]"
        return ""
    }
    return $value
}

set number {(-?[0-9]+(?:\.[0-9]+)?)}
set setup_wns [report_value {report_worst_slack -max -digits 2} "^worst slack max $number\$"]
set setup_tns [report_value {report_tns -max -digits 2} "^tns max $number\$"]
set hold_wns  [report_value {report_worst_slack -min -digits 2} "^worst slack min $number\$"]
set hold_tns  [report_value {report_tns -min -digits 2} "^tns min $number\$"]

# Endpoints of one check, worst first, as {slack endpoint} pairs
proc endpoints {side count slack_limit {scope {}}} {
    set options [list -path_delay $side -group_path_count $count -endpoint_path_count 1 -format end -no_line_splits {*}$scope]
    if {$slack_limit ne ""} {
        lappend options -slack_max $slack_limit
    }
    with_output_to_variable text [list report_checks {*}$options]
    set found {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^(max_delay|min_delay)/(setup|hold) group } $line]
            || [regexp {^(Required|Endpoint)\s} $line] || [regexp {^-+$} $line] || $line eq "No paths found."} {
            continue
        }
        if {[regexp {^(\S+)(?: \([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} {
            lappend found [list $slack $pin]
            continue
        }
        fail "endpoint report line not understood: $line"
    }
    lsort -real -index 0 $found
}

set worst_setup [lrange [endpoints max 20 ""] 0 19]
set worst_hold  [lrange [endpoints min 20 ""] 0 19]

# Paths from register to register alone, free of the port budgets
set between_registers [list -from [all_registers -clock_pins] -to [all_registers -data_pins]]
set register_setup [lindex [endpoints max 1 "" $between_registers] 0 0]
set register_hold  [lindex [endpoints min 1 "" $between_registers] 0 0]
if {$register_setup eq "" || $register_hold eq ""} {
    fail "no path between registers reported"
}
# Failing endpoints by where they lie: a partition, the top's cells or a port
proc count_failing {side} {
    set count 0
    foreach item [endpoints $side 1000000 0] {
        lassign $item slack pin
        if {$slack >= 0} {
            continue
        }
        incr count
        set owner [expr {[string first / $pin] < 0 ? "port" : "top"}]
        foreach instance [dict keys $::partitions] {
            if {[string match $instance/* $pin]} {
                set owner $instance
            }
        }
        dict incr ::failing_by_owner "$side $owner"
    }
    return $count
}
set failing_by_owner {}
set failing_setup [count_failing max]
set failing_hold  [count_failing min]

set channel [open $report_dir/endpoints_$run.rpt w]
foreach {side list} [list setup $worst_setup hold $worst_hold] {
    puts $channel "worst $side endpoints, $mode mode, $corner corner (ps)"
    foreach item $list {
        puts $channel [format "  %9.2f  %s" {*}$item]
    }
    puts $channel ""
}
puts $channel [format "worst slack between registers: setup %.2f, hold %.2f" $register_setup $register_hold]
puts $channel "failing endpoints by place"
dict for {key count} $failing_by_owner {
    lassign $key side owner
    puts $channel [format "  %-6s %-12s %8d" [expr {$side eq "max" ? "setup" : "hold"}] $owner $count]
}
close $channel
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/setup_paths_$run.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} \
    > $report_dir/hold_paths_$run.rpt

# ----------------------------------------------------------------------------
# Clock arrival at the partitions
# ----------------------------------------------------------------------------

# Late rising arrival at the partition's clock pin, taken at the cells that
# the pin drives inside, and at the registers behind its data inputs and
# ahead of its outputs. Clock, reset and test ports reach every register and
# are left out.
proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc clock_pin_of {pin} {
    get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK
}

proc statistics {values} {
    set sorted [lsort -real $values]
    list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set skip_ports {clk rst_n scan_en test_mode}
set clock_table {}
dict for {instance module} $partitions {
    set clock_loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {[get_full_name $pin] ne "$instance/clk"} {
            lappend clock_loads [arrival $pin]
        }
    }
    if {![llength $clock_loads]} {
        fail "no clock load found behind $instance/clk"
        continue
    }
    set port_arrival [tcl::mathfunc::max {*}$clock_loads]

    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[regsub {\[[0-9]+\]$} $port ""] in $skip_ports} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set clock_pin [clock_pin_of $pin]
        if {[string match $instance/* [get_full_name $pin]] && [llength $clock_pin]} {
            dict set registers [get_full_name $clock_pin] [arrival $clock_pin]
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        set name [get_full_name $pin]
        if {[string match $instance/* $name] && [string match */CLK $name]} {
            dict set registers $name [arrival $pin]
        }
    }
    if {![dict size $registers]} {
        fail "no port register found in $instance"
        continue
    }
    dict set clock_table $instance [list $port_arrival {*}[statistics [dict values $registers]]]
}

# The top's own registers, for the channels' hops
set top_registers {}
foreach pin [all_registers -clock_pins -rise_clock clk -edge_triggered] {
    set name [get_full_name $pin]
    set own 1
    foreach instance [dict keys $partitions] {
        if {[string match $instance/* $name]} {
            set own 0
            break
        }
    }
    if {$own} {
        lappend top_registers [arrival $pin]
    }
}

set clock_lines {}
lappend clock_lines [format "clock clk, late rising arrival at the %s corner, %s mode (ps)" $corner $mode]
lappend clock_lines [format "%-12s %10s %10s %10s %10s %10s %10s" \
    Level "Clock pin" Registers Earliest Mean Latest Inside]
dict for {instance values} $clock_table {
    lassign $values port_arrival count earliest mean latest
    lappend clock_lines [format "%-12s %10.1f %10d %10.1f %10.1f %10.1f %10.1f" \
        $instance $port_arrival $count $earliest $mean $latest [expr {$mean - $port_arrival}]]
}
if {[llength $top_registers]} {
    lassign [statistics $top_registers] count earliest mean latest
    lappend clock_lines [format "%-12s %10s %10d %10.1f %10.1f %10.1f %10s" top - $count $earliest $mean $latest -]
} else {
    fail "no register of the top found on clk"
}

# The port budgets of the constraints count from the mean over every register
# of the flat netlist, the partitions' included
lappend clock_lines [format "%-12s %10s %10s %10s %10.1f %10s %10s" "all, budgets" - - - [mean_clock_arrival clk] - -]

# Neighbours along the sum bus, west to east, and the spread of all
lappend clock_lines ""
lappend clock_lines [format "%-26s %14s %14s" "Between" "Clock pins" "Port registers"]
set names [lsort -dictionary [dict keys $clock_table]]
set ordered [concat [lsearch -all -inline -not $names u_detector] [lsearch -all -inline $names u_detector]]
foreach west [lrange $ordered 0 end-1] east [lrange $ordered 1 end] {
    lassign [dict get $clock_table $west] west_pin - - west_mean
    lassign [dict get $clock_table $east] east_pin - - east_mean
    lappend clock_lines [format "%-26s %+14.1f %+14.1f" "$west, $east" \
        [expr {$east_pin - $west_pin}] [expr {$east_mean - $west_mean}]]
}
if {[dict size $clock_table]} {
    set pins  [lmap {instance values} $clock_table {lindex $values 0}]
    set means [lmap {instance values} $clock_table {lindex $values 3}]
    lappend clock_lines [format "%-26s %14.1f %14.1f" "spread of all partitions" \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
}

set channel [open $report_dir/clock_$run.rpt w]
puts $channel [join $clock_lines "\n"]
puts $channel ""
close $channel
report_clock_skew -digits 1 >> $report_dir/clock_$run.rpt
report_clock_skew -hold -digits 1 >> $report_dir/clock_$run.rpt
report_clock_latency -digits 1 >> $report_dir/clock_$run.rpt
puts [join $clock_lines "\n"]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

foreach {side list} [list setup $worst_setup hold $worst_hold] {
    puts "worst $side endpoints (ps)"
    foreach item $list {
        puts [format "  %9.2f  %s" {*}$item]
    }
}
puts [format "worst slack between registers: setup %.2f, hold %.2f" $register_setup $register_hold]
puts "failing endpoints by place"
dict for {key count} $failing_by_owner {
    lassign $key side owner
    puts [format "  %-6s %-12s %8d" [expr {$side eq "max" ? "setup" : "hold"}] $owner $count]
}

stop_if_failed
if {!$complete} {
    set verdict incomplete
} elseif {$setup_wns < 0 || $hold_wns < 0} {
    set verdict fail
} else {
    set verdict pass
}
set header [format "%-6s %-6s %10s %10s %10s %10s %8s %8s  %s" \
    Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS" "Setup" "Hold" Verdict]
set row [format "%-6s %-6s %10.2f %10.2f %10.2f %10.2f %8d %8d  %s" \
    $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $failing_setup $failing_hold $verdict]
set channel [open $report_dir/summary_$run.txt w]
puts $channel $row
close $channel
puts "flat timing, slack in ps, failing endpoints by check"
puts $header
puts $row

if {$verdict eq "incomplete"} {
    exit 2
}
if {$verdict eq "fail"} {
    exit 1
}
