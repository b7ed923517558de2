# ============================================================================
# port_registers.tcl
# Registers on the port paths of a synthesized level
# ============================================================================

# Run by the place-and-route tool on a synthesized netlist. Writes to
# REGISTERS_OUT the registers, one a line and without their bit index, that
# launch a path to an output port, or that an input port reaches at D or
# through the enable of their clock gate. Clock, reset and test inputs are
# left out. The list bars these registers from clock gating, since a gate
# delays their clock and the port budgets count from the mean arrival.

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_sdc $::env(SDC_FILE)

proc register_name {inst_name} {
    regsub {\$.*$} [string map {\\ {}} $inst_name] {} name
    regsub {(\[[0-9]+\])+$} $name {} name
    return $name
}

proc flops_behind {gate} {
    set flops {}
    foreach pin [get_fanout -from [get_pins $gate/GCLK] -endpoints_only] {
        lappend flops [get_full_name [get_cells -of_objects $pin]]
    }
    return $flops
}

set registers {}
set outputs 0
set inputs 0

# Launching registers of the outputs
foreach port [get_ports * -filter "direction == output"] {
    foreach pin [get_fanin -to $port -startpoints_only] {
        if {[string match */CLK [get_full_name $pin]]} {
            dict set registers [register_name [get_full_name [get_cells -of_objects $pin]]] 1
            incr outputs
        }
    }
}

# Capturing registers of the data inputs, and those behind a gate whose
# enable an input reaches
set skip {clk rst_n scan_en test_mode scan_in*}
foreach port [get_ports * -filter "direction == input"] {
    set name [get_full_name $port]
    set skipped 0
    foreach pattern $skip {
        if {[string match $pattern $name]} {
            set skipped 1
        }
    }
    if {$skipped} {
        continue
    }
    foreach pin [get_fanout -from $port -endpoints_only] {
        set cell [get_cells -of_objects $pin]
        set cell_name [get_full_name $cell]
        if {[string match ICG* [get_property $cell ref_name]]} {
            foreach flop [flops_behind $cell_name] {
                dict set registers [register_name $flop] 1
            }
        } elseif {[string match */D [get_full_name $pin]]} {
            dict set registers [register_name $cell_name] 1
        }
        incr inputs
    }
}

set out [open $::env(REGISTERS_OUT) w]
foreach name [lsort [dict keys $registers]] {
    puts $out $name
}
close $out
puts "port registers: [dict size $registers] ($outputs output and $inputs input endpoints)"
