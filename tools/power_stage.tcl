# ============================================================================
# power_stage.tcl
# TT power of one layout stage, by laypnr
# ============================================================================

# Activity comes from POWER_ACTIVITY, the workload annotation of the sign-off
# run of the same synthesis, matched by name against POWER_FINAL_CELLS, the
# table that scripts/power_stage_cells.py writes from its final netlist.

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

set stage $::env(POWER_STAGE)
if {[info exists ::env(POWER_DB)]} {
    read_db $::env(POWER_DB)
} else {
    read_verilog $::env(POWER_NETLIST)
    link_design $::env(POWER_TOP)
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

# The kit's layer RC is given in the units of its Liberty, so the wires are
# estimated before set_cmd_units changes them for the port loads.
if {[info exists ::env(POWER_SPEF)]} {
    read_spef $::env(POWER_SPEF)
    set wires extracted
} else {
    source $::env(KIT_DIR)/setRC.tcl
    # The tree was built with its wires estimated on M5, as flow/cts.tcl sets.
    if {$stage eq "cts"} {
        set_wire_rc -clock -layer M5
    }
    estimate_parasitics -placement
    set wires estimated
}
puts "WIRES $wires"

set_cmd_units -time ns -capacitance pF -resistance kOhm
foreach sdc $::env(POWER_SDC) {
    source $sdc
}

# ----------------------------------------------------------------------------
# Final cells and activity
# ----------------------------------------------------------------------------

# Lines of instance, cell, made by synthesis (1 or 0), output pin and its net
set file [open $::env(POWER_FINAL_CELLS)]
gets $file
while {[gets $file line] >= 0} {
    lassign [split $line \t] name cell made pin net
    set final_cell($name) $cell
    set from_synthesis($name) $made
    set final_net($name/$pin) $net
}
close $file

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

proc pin_function {cell pin} {
    global functions
    if {![info exists functions($cell/$pin)]} {
        set lib_pin [lindex [get_lib_pins -quiet */$cell/$pin] 0]
        set functions($cell/$pin) [expr {$lib_pin eq "" ? "" : [get_property $lib_pin function]}]
    }
    return $functions($cell/$pin)
}

proc annotate {pin name} {
    lassign $::workload($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# Every pin of a register, macro or clock gate that the final layout has
# under the same name takes its activity. Other cells take it on their
# outputs only, and only where the final cell has the same function there,
# since repair may swap the inputs of a cell. Their inputs and every pin
# of a cell that the final layout lacks are left to propagation.
foreach port [get_ports *] {
    set name [plain $port]
    if {[info exists workload($name)]} {
        lassign $workload($name) density duty
        set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
    }
}

array set kinds {}
set stage_only {}
foreach inst [get_cells *] {
    set lib_cell [$inst liberty_cell]
    if {$lib_cell eq "NULL"} {
        continue
    }
    set name [plain $inst]
    set cell [get_property $inst ref_name]
    if {[string match fake* $cell]} {
        set kind macro
    } elseif {[string match ICG* $cell]} {
        set kind gate
    } elseif {[get_property $lib_cell is_sequential]} {
        set kind register
    } else {
        set kind logic
    }
    set kinds($name) $kind
    if {![info exists final_cell($name)]} {
        lappend stage_only $name
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set pin_name [get_property $pin lib_pin_name]
        set key "$name.$pin_name"
        if {$kind ne "logic"} {
            if {[info exists workload($key)]} {
                annotate $pin $key
            }
        } elseif {[get_property $pin direction] eq "output" && [info exists workload($key)]
                  && [pin_function $cell $pin_name] ne ""
                  && [pin_function $cell $pin_name] eq [pin_function $final_cell($name) $pin_name]} {
            # The flow numbers the cells it adds, so a later stage can give a
            # removed cell's name to another one. Those must drive the same net.
            if {$from_synthesis($name) || ([info exists final_net($name/$pin_name)]
                                          && $final_net($name/$pin_name) eq [plain [$pin net]])} {
                annotate $pin $key
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Power per instance
# ----------------------------------------------------------------------------

file mkdir $::env(POWER_OUT)
set table [open $::env(POWER_OUT)/instances.tsv w]
set pins_out [open $::env(POWER_OUT)/origins.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
puts $pins_out "pin\tkind\tin_final\tdirection\torigin\tsource"
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
    set name [plain $inst]
    puts $table [join [list $name [get_property $inst ref_name] \
                           {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    set in_final [info exists final_cell($name)]
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        set direction [get_property $pin direction]
        set origin [lindex [get_property $pin activity] 2]
        # An input that only copies its net's driver is exact where that
        # driver, or the input port, was annotated.
        set source -
        if {$direction eq "input" && $origin eq "propagated"} {
            set net [$pin net]
            set net_name [plain $net]
            if {![info exists sources($net_name)]} {
                set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
                if {$driver ne ""} {
                    set sources($net_name) [lindex [get_property $driver activity] 2]
                } else {
                    set port [lindex [get_ports -quiet -of_objects $net] 0]
                    set sources($net_name) [expr {$port eq "" ? "none" : "port"}]
                }
            }
            set source $sources($net_name)
        }
        puts $pins_out [join [list [plain $pin] $kinds($name) $in_final $direction $origin $source] \t]
    }
}
close $table
close $pins_out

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

write_verilog $::env(POWER_OUT)/netlist.v
puts "STAGE ONLY CELLS [llength $stage_only]"
report_power -digits 6
