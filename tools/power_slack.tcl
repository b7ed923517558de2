# ============================================================================
# power_slack.tcl
# Worst setup slack of each cell at SS, by laypnr
# ============================================================================

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# Early and late arrival of a clock's rising edge at a pin
proc clock_arrival {clock pin} {
    if {![sta::is_clock $pin]} {
        error "[plain $pin] is not on a clock network"
    }
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising edge of [get_name $clock] at [plain $pin]: $text"
    }
    list $early $late
}

# An output delay against a reference pin, as the sign-off timer takes it
proc referenced_output_delay {args} {
    sta::parse_key_args set_output_delay args keys {-clock -reference_pin} \
        flags {-rise -fall -max -min -clock_fall -add_delay -source_latency_included \
               -network_latency_included}
    if {[llength $args] != 2 || [llength $keys(-reference_pin)] != 1 || [info exists flags(-clock_fall)]
        || [info exists flags(-max)] == [info exists flags(-min)]} {
        error "set_output_delay with a reference pin needs one pin, the rising edge and one of -max and -min"
    }
    lassign $args delay ports
    set clock $keys(-clock)
    set pin $keys(-reference_pin)
    set key [get_name $clock],[plain $pin]
    if {![info exists ::reference_arrivals($key)]} {
        set ::reference_arrivals($key) [clock_arrival $clock $pin]
    }
    lassign $::reference_arrivals($key) early late
    set arrival [expr {[info exists flags(-max)] ? $late : $early}]
    set options [list -clock $clock]
    foreach flag {-rise -fall -max -min -add_delay} {
        if {[info exists flags($flag)]} {
            lappend options $flag
        }
    }
    set_output_delay {*}$options [expr {$delay - $arrival}] $ports
}

suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)
read_spef $::env(POWER_SPEF)
# The sign-off timing SDC gives loads in fF.
set_cmd_units -time ns -capacitance fF -resistance kOhm

# Each input of a gate is timed on its own, as the sign-off timer does. With
# laypnr's default, some delays and setup times read slightly apart.
set_joint_inputs 0

# Output delays with -reference_pin are held back and given against the clock,
# less the reference pin's arrival. laypnr would count them from the pin's
# early arrival with reconvergence credit, while the sign-off timer takes the
# late arrival with no credit.
file mkdir $::env(POWER_OUT)
set held {}
foreach sdc $::env(POWER_SDC) {
    set input [open $sdc]
    set plain_sdc $::env(POWER_OUT)/[file rootname [file tail $sdc]].plain.sdc
    set output [open $plain_sdc w]
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*set_output_delay\s.*-reference_pin\s} $line]} {
            lappend held [regsub {^\s*set_output_delay} $line referenced_output_delay]
        } else {
            puts $output $line
        }
    }
    close $input
    close $output
    read_sdc $plain_sdc
}
foreach command $held {
    uplevel #0 $command
}
puts "output delays against a reference pin: [llength $held]"
foreach key [lsort [array names reference_arrivals]] {
    puts "reference $key early:late $reference_arrivals($key)"
}

report_worst_slack -max -digits 4
report_tns -digits 4

# A cell's slack is the worst of its output pins; INF where nothing is timed.
set table [open $::env(POWER_OUT)/slack.tsv w]
puts $table "instance\tcell\tslack_ns"
foreach inst [get_cells *] {
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set worst INF
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
            set worst $slack
        }
    }
    puts $table [join [list [plain $inst] [get_property $inst ref_name] $worst] \t]
}
close $table
