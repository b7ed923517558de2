# ============================================================================
# port_budgets.tcl
# Clocks, port delays and exceptions of a constraints file
# ============================================================================

# Run by tclsh with one SDC file as argument. The file is evaluated with
# stand-ins for the timing commands, which print what the constraints set,
# tab-separated, one record a line. A command without a stand-in, a get_ports
# option or a delay option that is not known stops the run with exit 1.

if {[llength $argv] != 1 || ![file readable [lindex $argv 0]]} {
    puts stderr "usage: tclsh port_budgets.tcl SDC_FILE (readable)"
    exit 1
}
set sdc_file [lindex $argv 0]

proc emit {args} {
    puts [join $args "\t"]
}

proc refuse {text} {
    puts stderr "port_budgets: $::sdc_file: $text"
    exit 1
}

# ----------------------------------------------------------------------------
# Object queries
# ----------------------------------------------------------------------------

# A bus index left unquoted, as in scan_in[19], is read back as written, the
# way the timer's own reader takes it
rename unknown tcl_unknown
proc unknown {args} {
    if {[llength $args] == 1 && [regexp {^[0-9]+(:[0-9]+)?$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
    }
    refuse "command without a stand-in: [lindex $args 0]"
}

# Ports stand as their patterns, with the direction of a filter appended
proc get_ports {args} {
    set patterns {}
    set suffix ""
    while {[llength $args]} {
        set args [lassign $args word]
        switch -- $word {
            -filter {
                set args [lassign $args filter]
                if {![regexp {^direction == (input|output)$} $filter -> direction]} {
                    refuse "get_ports filter not known: $filter"
                }
                set suffix ":$direction"
            }
            -quiet {}
            default {
                if {[string match -* $word]} {
                    refuse "get_ports option not known: $word"
                }
                lappend patterns {*}$word
            }
        }
    }
    lmap pattern $patterns {string cat $pattern $suffix}
}

proc all_inputs {args} {
    if {$args eq "-no_clocks"} {
        return ALL_INPUTS_BUT_CLOCKS
    }
    if {[llength $args]} {
        refuse "all_inputs option not known: $args"
    }
    return ALL_INPUTS
}

proc all_outputs {args} {
    return ALL_OUTPUTS
}

proc get_clocks {name} {
    return clock:$name
}

proc get_lib_cells {args} {
    return {}
}

# The helper of the sign-off command names the register nearest the mean
# clock arrival as the reference of the port delays
proc at_mean_arrival {clock} {
    list -clock $clock -reference mean
}

rename source source_file
proc source {file} {
    if {[file tail $file] ne "sdc.tcl"} {
        refuse "source of $file"
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

proc create_clock {args} {
    array set option {-name "" -period ""}
    set objects [lindex $args end]
    array set option [lrange $args 0 end-1]
    emit clock $option(-name) $option(-period) [join $objects " "]
}

proc set_clock_uncertainty {args} {
    lassign $args side value clock
    emit uncertainty [string range $clock 6 end] [string trimleft $side -] $value
}

proc set_case_analysis {value ports} {
    emit case $value [join $ports " "]
}

# Derates on named cells are those of the SRAMs in these constraints
proc set_timing_derate {args} {
    emit derate [string trimleft [lindex $args 0] -] [string trimleft [lindex $args 1] -] [lindex $args 2] \
        [expr {[llength $args] == 4 ? "SRAMs" : "all"}]
}

proc set_driving_cell {args} {
    emit driver [lindex $args 1]
}

proc set_load {value objects} {
    emit load $value
}

proc port_delay {direction arguments} {
    set clock ""
    set reference ""
    set side ""
    set value ""
    set ports {}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        switch -- $word {
            -clock     { set arguments [lassign $arguments clock] }
            -reference { set arguments [lassign $arguments reference] }
            -max - -min { set side [string trimleft $word -]; set arguments [lassign $arguments value] }
            default {
                if {[string match -* $word]} {
                    refuse "$direction delay option not known: $word"
                }
                set ports $word
            }
        }
    }
    if {$clock eq "" || $side eq "" || ![llength $ports]} {
        refuse "$direction delay without a clock, a side or ports"
    }
    emit $direction $clock $side $value $reference [join $ports " "]
}

proc set_input_delay {args} {
    port_delay input $args
}

proc set_output_delay {args} {
    port_delay output $args
}

proc exception {kind arguments} {
    set words {}
    foreach word $arguments {
        lappend words [join $word " "]
    }
    emit exception $kind {*}$words
}

proc set_max_delay {args} {
    exception max_delay $args
}

proc set_false_path {args} {
    exception false_path $args
}

proc set_multicycle_path {args} {
    exception multicycle $args
}

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

emit file [file tail $sdc_file]
if {[catch {source_file $sdc_file} message]} {
    refuse $message
}
