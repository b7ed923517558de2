# ============================================================================
# clock_entry.tcl
# Clock insertion delay and skew across the levels
# ============================================================================

# One corner a session, on the flat netlist of the top and the partitions
# with their extracted parasitics. Writes CLOCK_FILE, tab-separated, times in
# ps. Ends with exit 1 on a missing input, an unannotated net or an empty
# group.

set design     $::env(DESIGN)
set corner     $::env(CLOCK_CORNER)
set clock_file $::env(CLOCK_FILE)

set failures {}
proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

proc stop_if_failed {} {
    if {[llength $::failures]} {
        puts "clock entry $::corner: [llength $::failures] faults, no figures"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set partition_spefs [string trim $::env(PARTITION_SPEFS)]
set top_spef        [string trim $::env(TOP_SPEF)]
if {[llength $partition_spefs] % 2 || ![llength $partition_spefs]} {
    fail "PARTITION_SPEFS must pair each module with a file"
}
foreach file [concat $::env(LIB_FILES) $::env(NETLISTS) $::env(SDC_FILE) [dict values $partition_spefs] $top_spef] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {$top_spef eq ""} {
    fail "TOP_SPEF is empty"
}
stop_if_failed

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
    if {![dict exists $partition_spefs $module]} {
        fail "no SPEF for [get_full_name $cell] ($module)"
        continue
    }
    dict set partitions [get_full_name $cell] $module
}
stop_if_failed
dict for {instance module} $partitions {
    read_spef -path $instance [dict get $partition_spefs $module]
}
read_spef $top_spef

# A driver without loads has no wire in the extraction and is not counted
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set counted 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
        if {[regexp {^Found (\d+) partially} $line -> partial] && $partial > 0} {
            fail "$partial drivers are partially annotated"
        }
        incr counted [regexp {^Found} $line]
        continue
    }
    if {![regexp {^\S+$} $line]} {
        fail "annotation report line not understood: $line"
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $line]]
    if {[llength $net] && [llength [get_pins -of_objects $net]] > 1} {
        incr unannotated
    }
}
if {$counted != 2} {
    fail "annotation report has no counts"
}
if {$unannotated} {
    fail "$unannotated drivers with loads have no parasitics"
}
stop_if_failed

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The built tree is timed as propagated. Arrivals are taken without the
# constraints' derates, as the tree stands at the corner.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The port delays count from one register's clock pin, which the sign-off
# helper that the constraints source picks as the one nearest the mean
# latency. It is asked again here, with the derates still in force as when
# the constraints were read.
set references {}
foreach clock {clk ring_clk} {
    set options [at_mean_arrival $clock]
    set index [lsearch -exact $options -reference_pin]
    if {$index < 0} {
        fail "the constraints' helper names no reference register of $clock"
        continue
    }
    dict set references $clock [lindex $options [expr {$index + 1}]]
}
stop_if_failed
unset_timing_derate

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

proc arrival {pin} {
    get_property $pin arrival_max_rise
}

proc owner_of {name} {
    foreach instance [dict keys $::partitions] {
        if {[string match $instance/* $name]} {
            return $instance
        }
    }
    return top
}

proc statistics {values} {
    set sorted [lsort -real $values]
    list [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

set records {}
dict for {clock pin} $references {
    lappend records [join [list reference $clock [get_full_name $pin] [format %.2f [arrival $pin]]] "\t"]
}

proc record_group {name kind values} {
    if {![llength $values]} {
        fail "no $kind found for $name"
        return
    }
    lappend ::records [join [list group $name $kind {*}[lmap value [statistics $values] {format %.2f $value}]] "\t"]
}

# Clock pins of the registers on each clock, by owner. SRAMs are left out,
# since their clock pins are not registers of the port budgets.
set by_owner {}
foreach clock {clk ring_clk} {
    foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
        if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        set name [get_full_name $pin]
        dict lappend by_owner [list $clock [owner_of $name]] $name [arrival $pin]
    }
}

# Every register of clk, the reference of the port budgets
set all_clk {}
dict for {key pairs} $by_owner {
    if {[lindex $key 0] eq "clk"} {
        lappend all_clk {*}[dict values $pairs]
    }
}
record_group all clk_registers $all_clk

dict for {key pairs} $by_owner {
    lassign $key clock owner
    if {$owner eq "top"} {
        record_group top ${clock}_registers [dict values $pairs]
    }
}

# Each partition: its clock pin, taken at the cells that the pin drives
# inside, all its registers, and the registers behind its data inputs and
# ahead of its outputs. Clock, reset and test ports reach every register and
# are left out.
set skip_ports {clk rst_n scan_en test_mode}
dict for {instance module} $partitions {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
        if {[get_full_name $pin] ne "$instance/clk" && [get_property $pin direction] eq "input"} {
            lappend loads [arrival $pin]
        }
    }
    record_group $instance clock_pin $loads

    set registers {}
    if {[dict exists $by_owner [list clk $instance]]} {
        set registers [dict get $by_owner [list clk $instance]]
    }
    record_group $instance clk_registers [dict values $registers]

    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
        set port [regsub {\[[0-9]+\]$} [lindex [split [get_full_name $pin] /] end] ""]
        if {$port in $skip_ports} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }
    set port_registers {}
    foreach pin [get_fanout -from $inputs -endpoints_only] {
        set clock_pin [get_full_name [get_cells -of_objects $pin]]/CLK
        if {[dict exists $registers $clock_pin]} {
            dict set port_registers $clock_pin [dict get $registers $clock_pin]
        }
    }
    foreach pin [get_fanin -to $outputs -startpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $registers $name]} {
            dict set port_registers $name [dict get $registers $name]
        }
    }
    record_group $instance port_registers [dict values $port_registers]
}
stop_if_failed

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir [file dirname $clock_file]
set channel [open $clock_file w]
puts $channel [join [list corner $corner [file tail $::env(SDC_FILE)]] "\t"]
foreach clock [all_clocks] {
    puts $channel [join [list period [get_name $clock] [get_property $clock period]] "\t"]
}
puts $channel [join $records "\n"]
close $channel
puts [join $records "\n"]
puts "clock entry $corner: [llength $records] groups in $clock_file"
