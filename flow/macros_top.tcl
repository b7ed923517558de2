# ============================================================================
# macros_top.tcl
# Partition placement of the top level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

lassign [core_box] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# u_slice0 to u_slice3 and u_detector stand west to east against the north
# edge, all R0, so that each stream's pins lie straight above its slice and
# the sums flow east. The vertical channels hold the bus stations, the south
# channel the clock trunk, reset, test and configuration wires, and the top
# logic region east of the detector the report queue and ring hub.
set channel 8.10

# Partition origins lie on the common multiple of the pitches of the layers
# that their pins use across each axis (M3, M5 and M7 along x, M4 and M6
# along y), so that every partition pin is on a track of the top
set order {u_slice0 u_slice1 u_slice2 u_slice3 u_detector}
set block [ord::get_db_block]
set grid_x 0.576
set grid_y 0.192

# A strip west of u_slice0 holds the tie cells of its unused west inputs,
# which would otherwise be placed in the south channel and routed up the edge
set west_strip 4.32

# A strip of rows above the partitions holds the buffers of the stream ports,
# so that every chip port meets a buffer of the top beside its pin
set north_strip 2.16
set x [expr {$core_left + $west_strip}]
foreach name $order {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "partition $name not found"
    }
    set height [microns [[$inst getMaster] getHeight]]
    set x [expr {ceil($x / $grid_x - 1e-6) * $grid_x}]
    set y [expr {floor(($core_top - $north_strip - $height) / $grid_y + 1e-6) * $grid_y}]
    place_at $inst $x $y R0
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $channel}]
}

# ----------------------------------------------------------------------------
# Station fences
# ----------------------------------------------------------------------------

# Bus stations are fenced where the bus plan puts them. A station named chAB
# sits in the vertical channel between u_sliceA and u_sliceB, at the height of
# the bus pins on the facing edges. Stations named sK sit in the south channel
# below the configuration or response pins of u_sliceK. The placer keeps
# every other cell out of a fence, so the fences are no larger than that.
proc fence {name box members} {
    set block  [ord::get_db_block]
    set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts [format "%-24s %4d cells  %8.3f %8.3f %8.3f %8.3f" $name [llength $members] {*}$box]
}

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Extent of a partition's pins whose names match a pattern
proc pin_span {name pattern} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [$inst getLocation] origin_x origin_y
    set xs {}
    set ys {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {![string match $pattern [$mterm getName]]} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                lappend xs [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]
                lappend ys [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]
            }
        }
    }
    if {![llength $xs]} {
        error "$name has no pins matching $pattern"
    }
    lmap value [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                     [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] {microns $value}
}

set stations {}
foreach inst [$block getInsts] {
    if {[regexp {^u_station_([a-z]+)[0-9]*_(ch[0-9][0-9]|s[0-9])[./]} [$inst getName] -> bus place]} {
        dict lappend stations $place $bus $inst
    }
}
if {![dict size $stations]} {
    error "no station cells found"
}

set band_margin  2.0
set south_width 24.0
dict for {place members} $stations {
    if {[regexp {^ch([0-9])([0-9])$} $place -> west east]} {
        lassign [box_of u_slice$west] - - channel_left -
        lassign [box_of u_slice$east] channel_right - - -
        lassign [pin_span u_slice$west thru_out_*] - low - high
        lassign [pin_span u_slice$west cmd_out_data*] - cmd_low - -
        set box [list $channel_left [expr {min($low, $cmd_low) - $band_margin}] \
                      $channel_right [expr {$high + $band_margin}]]
        fence stations_$place $box [lmap {kind inst} $members {set inst}]
        continue
    }
    regexp {^s([0-9])$} $place -> index
    lassign [box_of u_slice$index] - slice_bottom - -
    foreach bus {cfg rsp} {
        set group_members {}
        foreach {kind inst} $members {
            if {$kind eq $bus} {
                lappend group_members $inst
            }
        }
        lassign [pin_span u_slice$index ${bus}_data*] left - right -
        set centre [expr {($left + $right) / 2}]
        set box [list [expr {$centre - $south_width / 2}] $core_bottom \
                      [expr {$centre + $south_width / 2}] $slice_bottom]
        fence stations_${place}_$bus $box $group_members
    }
}

save_stage macros
