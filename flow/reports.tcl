# ============================================================================
# reports.tcl
# Constraint, macro and supply reports of a placed level
# ============================================================================

set report_dir $level_dir/reports
file mkdir $report_dir
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
    > $report_dir/place_check_setup.rpt

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro is fixed, inside the core, on the manufacturing grid and clear
# of every other macro
set grid   [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set channel [open $report_dir/place_macros.rpt w]
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
            && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
            lappend faults "overlaps [$other getName]"
        }
    }
    if {[llength $faults]} {
        incr illegal
    }
    puts $channel [format "%-44s %-20s %-4s %10.3f %10.3f  %s" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        [expr {[llength $faults] ? [join $faults {, }] : "legal"}]]
}
puts $channel "macros: [llength $macros], illegal: $illegal"
close $channel

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# M8 and M9 carry no resistance in the kit's set-up, and the grid check
# stops without one. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

set loose_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose_pins
        }
    }
}
set channel [open $report_dir/place_supply.rpt w]
foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net -error_file $report_dir/place_supply_$net.err} message]}]
    puts $channel "net $net: [expr {$connected ? "connected" : "not connected ($message)"}]"
}
puts $channel "supply pins without a net: $loose_pins"
close $channel
