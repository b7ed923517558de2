# ============================================================================
# bus_fault.tcl
# Copy of a placed level with one bus plan fault
# ============================================================================

# Reads CHECK_DB, breaks the rule that BUS_FAULT names and writes FAULT_DB,
# on which the bus plan check must fail
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set fault $::env(BUS_FAULT)

proc bterm_centre {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

switch $fault {
    station {
        # One command station register of ch 1-2 into the south channel
        set inst [$block findInst {u_station_cmd_ch12.bus_out\[3\]$_DFF_P_}]
        if {$inst eq "NULL"} {
            error "no register u_station_cmd_ch12.bus_out\[3\] in $::env(CHECK_DB)"
        }
        lassign [$inst getLocation] x y
        $inst setLocation $x [[$block getCoreArea] yMin]
        puts "moved [$inst getName] to the core's south edge"
    }
    order {
        # Feedthrough lanes 1 and 2 of u_slice2 swapped at the top
        set slice [$block findInst u_slice2]
        for {set bit 0} {$bit < 48} {incr bit} {
            set lane1 [$slice findITerm "thru_in_1\[$bit\]"]
            set lane2 [$slice findITerm "thru_in_2\[$bit\]"]
            set net1 [$lane1 getNet]
            set net2 [$lane2 getNet]
            $lane1 disconnect
            $lane2 disconnect
            $lane1 connect $net2
            $lane2 connect $net1
        }
        puts "swapped thru_in_1 and thru_in_2 of u_slice2"
    }
    layer {
        # One slice feedthrough pin from M6 to M4, same edge and height
        lassign [bterm_centre {thru_out_1[7]}] x y
        place_pin -pin_name {thru_out_1[7]} -layer M4 -location [list $x $y] -pin_size {0.192 0.024} \
            -force_to_die_boundary
        puts "moved thru_out_1\[7\] to M4"
    }
    slot {
        # One slice input pin one slot row down
        lassign [bterm_centre {thru_in_0[5]}] x y
        place_pin -pin_name {thru_in_0[5]} -layer M6 -location [list $x [expr {$y - 0.256}]] \
            -pin_size {0.192 0.032} -force_to_die_boundary
        puts "moved thru_in_0\[5\] one slot down"
    }
    top_layer {
        # One top port from M5 to M8
        lassign [bterm_centre ring_clk] x y
        place_pin -pin_name ring_clk -layer M8 -location [list $x $y] -pin_size {0.08 0.192} \
            -force_to_die_boundary
        puts "moved ring_clk to M8"
    }
    default {
        error "unknown bus fault $fault: station, order, layer, slot or top_layer"
    }
}

write_db $::env(FAULT_DB)
puts "saved $::env(FAULT_DB)"
