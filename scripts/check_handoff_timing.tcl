# ============================================================================
# check_handoff_timing.tcl
# Clock-to-output of a hand-off timing view at each corner
# ============================================================================

set level    $::env(LEVEL)
set port     $::env(PROBE_PORT)
set corners  $::env(CORNERS)
set lib_dir  $::env(HANDOFF_DIR)/lib
set work_dir $::env(WORK_DIR)
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Views and probe
# ----------------------------------------------------------------------------

# Each corner reads its own file, so the figures below come from three
# separate views of one cell
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $lib_dir/${level}_$corner.lib
}

# A wrapper joins the clock and one registered output to ports of its own
set probe $work_dir/probe_$level.v
set channel [open $probe w]
puts $channel "module probe (clk, out);"
puts $channel "  input clk;"
puts $channel "  output out;"
puts $channel "  $level u_level (.clk(clk), .$port\(out));"
puts $channel "endmodule"
close $channel
read_verilog $probe
link_design probe

# The clock is propagated, so that the view's own tree delay counts in full.
# With an ideal clock the timer takes that delay off the arrival.
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_output_delay 0 -clock clk [get_ports out]

# ----------------------------------------------------------------------------
# Clock to output
# ----------------------------------------------------------------------------

set failed 0
set arrivals {}
foreach corner $corners {
    set ends [find_timing_paths -path_delay max -scenes $corner -to [get_ports out]]
    if {[llength $ends] == 0} {
        puts "FAIL  $level $corner: no path from clk to $port"
        set failed 1
        continue
    }
    set arrival [get_property [lindex $ends 0] arrival]
    lappend arrivals $arrival
    puts [format "%-16s %-8s clk to %-12s %8.1f ps" $level $corner $port $arrival]
}

# Slower corners must give longer delays, and no two corners the same
if {!$failed} {
    for {set index 1} {$index < [llength $arrivals]} {incr index} {
        set slower [lindex $arrivals [expr {$index - 1}]]
        set faster [lindex $arrivals $index]
        if {!($slower > $faster)} {
            puts [format "FAIL  %s: %s gives %.1f ps, not more than %s with %.1f ps" $level \
                [lindex $corners [expr {$index - 1}]] $slower [lindex $corners $index] $faster]
            set failed 1
        }
    }
}
if {$failed} {
    exit 1
}
puts "PASS  $level timing views"
