# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

lassign [core_box] core_left core_bottom core_right core_top
set block [ord::get_db_block]
set die   [$block getDieArea]
set die_left   [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right  [microns [$die xMax]]
set die_top    [microns [$die yMax]]

# Ports of a pattern, bus bits in ascending order
proc ports_of {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

# Pin shapes are as wide as the layer's minimum wire, the only width of its
# width table that a track takes, and 0.192 um long, which meets the minimum
# area on M4 to M7. A square pin breaks the width table and the rule that
# wires and pins join as rectangles.
set pin_sizes {
    M3 {0.018 0.192}
    M4 {0.192 0.024}
    M5 {0.024 0.192}
    M6 {0.192 0.032}
    M7 {0.032 0.192}
}

# Spreads the ports evenly along an edge between two coordinates, or from a
# start at a fixed pitch when one is given
proc place_group {names edge layer from to {pitch 0}} {
    if {![llength $names]} {
        error "no ports for the group starting at $from on the $edge edge"
    }
    if {$pitch == 0} {
        set pitch [expr {($to - $from) / double([llength $names])}]
        set from  [expr {$from + $pitch / 2}]
    }
    set position $from
    foreach name $names {
        switch $edge {
            north { set location [list $position $::die_top] }
            south { set location [list $position $::die_bottom] }
            west  { set location [list $::die_left $position] }
            east  { set location [list $::die_right $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [dict get $::pin_sizes $layer] \
            -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

# ----------------------------------------------------------------------------
# East and west buses
# ----------------------------------------------------------------------------

# The slices' sums, feedthrough lanes and command bus cross the die east to
# west on M6 through the central band of the slices, which starts 46.32 um
# above the core (edge strip and south SRAM row). Every partition uses the
# same slots, so that a bit leaves one partition at the height where the next
# takes it. Slot group g holds the sum that is g hops from its slice: own sum
# (0) and lanes 0 to 2 (1 to 3), then the command bus (4).
set bus_top [expr {$core_top - 46.32}]
set slot_pitch 0.256
proc slot_y {group bit} {
    expr {$::bus_top - $::slot_pitch * (48 * $group + $bit + 1)}
}
proc place_bus {names edge group} {
    place_group $names $edge M6 [slot_y $group 0] 0 -$::slot_pitch
}

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

if {$level eq "prach_slice"} {
    place_bus [ports_of thru_in_0*]    west 0
    place_bus [ports_of thru_in_1*]    west 1
    place_bus [ports_of thru_in_2*]    west 2
    place_bus [ports_of cmd_out_data*] west 4

    place_bus [ports_of sum_data*]     east 0
    place_bus [ports_of thru_out_0*]   east 1
    place_bus [ports_of thru_out_1*]   east 2
    place_bus [ports_of thru_out_2*]   east 3
    place_bus [ports_of cmd_in_data*]  east 4

    # Stream from the beamformer, straight above the slice
    set stream [concat [ports_of smp_valid] [ports_of smp_ready] [ports_of smp_tag*] [ports_of smp_data*]]
    place_group $stream north M5 [expr {$core_left + 20}] [expr {$core_right - 20}]

    # Configuration from the south channel, west of the clock
    set middle [expr {($core_left + $core_right) / 2}]
    place_group [ports_of cfg_data*] south M5 [expr {$core_left + 4}] [expr {$middle - 30}]
    place_group [ports_of rsp_data*] south M5 [expr {$middle + 30}] [expr {$core_right - 4}]
    place_group [ports_of slice_id*] south M5 [expr {$middle - 8}] [expr {$middle - 4}]
}

# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

if {$level eq "prach_detector"} {
    place_bus [ports_of sum3_data*] west 0
    place_bus [ports_of sum2_data*] west 1
    place_bus [ports_of sum1_data*] west 2
    place_bus [ports_of sum0_data*] west 3
    place_bus [ports_of cmd_data*]  west 4

    # Reports to the queue in the top logic region east of the detector
    set report [concat [ports_of rep_valid] [ports_of rep_credit] [ports_of rep_data*]]
    place_group $report east M6 [slot_y 1 0] [slot_y 0 0]

    set middle [expr {($core_left + $core_right) / 2}]
    place_group [ports_of cfg_data*] south M5 [expr {$core_left + 2}] [expr {$middle - 6}]
    place_group [ports_of rsp_data*] south M5 [expr {$middle + 6}] [expr {$core_right - 2}]
}

# ----------------------------------------------------------------------------
# Scan ports of a partition
# ----------------------------------------------------------------------------

# Chain k takes the k-th column of flops from the west, so its ports lie
# below that column. They are on M3 to stay clear of the M5 bus pins.
if {$level ne "prach_top"} {
    set chains [llength [ports_of scan_in*]]
    set column [expr {($core_right - $core_left) / $chains}]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set centre [expr {$core_left + ($chain + 0.5) * $column}]
        place_group [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south M3 \
            [expr {$centre - 2}] [expr {$centre + 2}]
    }
}

# ----------------------------------------------------------------------------
# Clock, reset and test controls
# ----------------------------------------------------------------------------

# At the middle of the south edge, where the clock trunk of the top arrives
if {$level ne "prach_top"} {
    set middle [expr {($core_left + $core_right) / 2}]
    place_group {clk rst_n scan_en test_mode} south M5 [expr {$middle - 2}] [expr {$middle + 2}]
}

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

if {$level eq "prach_top"} {
    # Each stream above its slice, in the slice's own pin order
    foreach index {0 1 2 3} {
        set slice [$block findInst u_slice$index]
        set box [$slice getBBox]
        set stream [concat [ports_of smp${index}_valid] [ports_of smp${index}_ready] \
            [ports_of smp${index}_tag*] [ports_of smp${index}_data*]]
        place_group $stream north M5 [expr {[microns [$box xMin]] + 21.08}] [expr {[microns [$box xMax]] - 21.08}]
    }

    # Reports and the ring at the east end of the south edge, within 50 um of
    # the corner, which leaves the stretch west of them for scan ports
    set east_ports [concat [ports_of rpt_*] [ports_of ring_in_*] [ports_of ring_out_*] ring_clk ring_rst_n]
    place_group $east_ports south M5 [expr {$core_right - 50}] [expr {$core_right - 4}]

    set middle [expr {($core_left + $core_right) / 2}]
    place_group {clk rst_n scan_en test_mode} south M5 [expr {$middle - 2}] [expr {$middle + 2}]

    # A partition's scan port lies straight below the partition pin that it
    # feeds, on the nearest M5 track. The top's own two chains take the
    # stretch between the detector's ports and the report pins.
    set own {}
    foreach name [concat [ports_of scan_in*] [ports_of scan_out*]] {
        set pin_x ""
        set net [[$block findBTerm $name] getNet]
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[regexp {^u_(slice[0-3]|detector)$} [[$iterm getInst] getName]]} {
                    set box [$iterm getBBox]
                    set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
                }
            }
        }
        if {$pin_x eq ""} {
            lappend own $name
            continue
        }
        set track_x [expr {0.012 + round(($pin_x - 0.012) / 0.048) * 0.048}]
        place_group [list $name] south M5 $track_x 0 1
    }
    place_group $own south M5 [expr {$core_right - 64}] [expr {$core_right - 54}]
}

save_stage pins
