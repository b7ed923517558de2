# ============================================================================
# power_breakdown.tcl
# Per-instance TT power of one level, by laypnr
# ============================================================================

# Activity from POWER_SAIF under POWER_SCOPE, or else from POWER_ACTIVITY,
# the workload annotation of a sign-off run.

proc plain {object} {
    string map {\\ {}} [get_full_name $object]
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_TOP)

read_spef $::env(POWER_SPEF)

set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach sdc $::env(POWER_SDC) {
    source $sdc
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------

if {[info exists ::env(POWER_SAIF)]} {
    read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
} else {
    # Lines of the form: set "::so::activity(NAME)" {DENSITY DUTY}, with the
    # density in toggles per second and NAME the pin with '.' for '/'.
    set file [open $::env(POWER_ACTIVITY)]
    set lines 0
    while {[gets $file line] >= 0} {
        if {![regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $line -> name density duty]} {
            if {[string match {set *} $line]} {
                error "unparsed activity line: $line"
            }
            continue
        }
        set workload([subst -nocommands -novariables $name]) [list $density $duty]
        incr lines
    }
    close $file
    puts "ACTIVITY LINES $lines"
    foreach port [get_ports *] {
        set name [plain $port]
        if {[info exists workload($name)]} {
            lassign $workload($name) density duty
            set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
        }
    }
    foreach pin [get_pins -hierarchical *] {
        set name [string map {/ .} [plain $pin]]
        if {[info exists workload($name)]} {
            lassign $workload($name) density duty
            set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
        }
    }
}

# ----------------------------------------------------------------------------
# Power per instance
# ----------------------------------------------------------------------------

file mkdir $::env(POWER_OUT)
set table [open $::env(POWER_OUT)/instances.tsv w]
set left [open $::env(POWER_OUT)/unannotated.txt w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
set pins 0
set unannotated 0
array set origins {}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    puts $table [join [list [plain $inst] [get_property $inst ref_name] \
                           {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        if {$origin ni {user saif vcd}} {
            puts $left "[plain $pin]\t$origin"
            incr unannotated
        }
    }
}
close $table
close $left

# Pin activity of clock gates, registers and macros, for the gating figures
set gates [open $::env(POWER_OUT)/pins.tsv w]
puts $gates "pin\tdensity_per_s\tduty\torigin"
foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^(ICG|DFF|SDF|fake)} $cell]} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        lassign [get_property $pin activity] density duty origin
        puts $gates [join [list [plain $pin] $density $duty $origin] \t]
    }
}
close $gates
puts "PINS $pins UNANNOTATED $unannotated"
foreach origin [lsort [array names origins]] {
    puts "ORIGIN $origin $origins($origin)"
}
report_power -digits 6
