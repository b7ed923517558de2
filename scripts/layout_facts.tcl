# ============================================================================
# layout_facts.tcl
# Outline, pins and edge clearances of a routed level
# ============================================================================

# Reads LAYOUT_DB and writes FACTS_FILE, one record a line, tab-separated,
# in microns. Ends with exit 1 on a missing input or an empty result.

set database   $::env(LAYOUT_DB)
set facts_file $::env(FACTS_FILE)

if {![file readable $database]} {
    puts "FAIL: missing layout database $database"
    exit 1
}
read_db $database

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL: $database holds no design"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    format %.4f [expr {$value / double($::dbu)}]
}

set records {}
proc record {args} {
    lappend ::records [join $args "\t"]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set die_left   [$die xMin]
set die_bottom [$die yMin]
set die_right  [$die xMax]
set die_top    [$die yMax]
record design [$block getName] $database
record die [um $die_left] [um $die_bottom] [um $die_right] [um $die_top]
set core [$block getCoreArea]
record core [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        record block [$inst getName] [$master getName] [$inst getOrient] \
            [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc edge_of {box} {
    set edges {}
    if {[$box yMin] <= $::die_bottom} { lappend edges south }
    if {[$box yMax] >= $::die_top}    { lappend edges north }
    if {[$box xMin] <= $::die_left}   { lappend edges west }
    if {[$box xMax] >= $::die_right}  { lappend edges east }
    if {[llength $edges] != 1} {
        return inside
    }
    return [lindex $edges 0]
}

# The partition pins that a scan port reaches, through the top's port
# buffers and inverters
proc through_cell {iterm} {
    set inst [$iterm getInst]
    set inputs {}
    set outputs {}
    foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
            lappend inputs $other
        } elseif {[$other isOutputSignal]} {
            lappend outputs $other
        }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
        return NULL
    }
    expr {[$iterm isInputSignal] ? [lindex $outputs 0] : [lindex $inputs 0]}
}

proc partition_pins {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    set seen {}
    while {[llength $nets] && [llength $seen] < 64} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend found [$inst getName]/[[$iterm getMTerm] getName]
                continue
            }
            set next [through_cell $iterm]
            if {$next ne "NULL"} {
                lappend nets [$next getNet]
            }
        }
    }
    if {![llength $found]} {
        return -
    }
    join [lsort -dictionary -unique $found] ,
}

set pin_count 0
set pin_boxes {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set signal [$bterm getSigType]
    set reached -
    if {[regexp {^scan_(in|out)\[} $name]} {
        set reached [partition_pins $bterm]
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            record pin $name [string tolower [$bterm getIoType]] [string tolower $signal] $layer [edge_of $box] \
                [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $reached
            dict lappend pin_boxes [$bterm getNet] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr pin_count
        }
    }
}
if {!$pin_count} {
    puts "FAIL: $database has no pin shapes"
    exit 1
}

# ----------------------------------------------------------------------------
# Clearances to the die edge
# ----------------------------------------------------------------------------

# Closest approach of the level's own wires to each die edge, by layer and
# kind (signal wires and supply straps). Pin shapes are left out, and so are
# the wires of a port's net within 0.5 um of its pin, on any layer.
set clearance {}
set landing [expr {round(0.5 * $dbu)}]
proc lands_on_pin {net x_min y_min x_max y_max} {
    if {![dict exists $::pin_boxes $net]} {
        return 0
    }
    foreach pin [dict get $::pin_boxes $net] {
        lassign $pin left bottom right top
        if {$x_min <= $right + $::landing && $x_max >= $left - $::landing
                && $y_min <= $top + $::landing && $y_max >= $bottom - $::landing} {
            return 1
        }
    }
    return 0
}

proc note_shape {layer kind x_min y_min x_max y_max} {
    foreach {edge distance} [list \
            south [expr {$y_min - $::die_bottom}] north [expr {$::die_top - $y_max}] \
            west  [expr {$x_min - $::die_left}]   east  [expr {$::die_right - $x_max}]] {
        set key [list $layer $kind $edge]
        if {![dict exists $::clearance $key] || $distance < [dict get $::clearance $key]} {
            dict set ::clearance $key $distance
        }
    }
    dict incr ::shape_counts [list $layer $kind]
}

set shape_counts {}
set landings {}
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [[$shape getTechLayer] getName]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[lands_on_pin $net {*}$box]} {
            dict incr landings $layer
            continue
        }
        note_shape $layer signal {*}$box
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            note_shape [[$box getTechLayer] getName] supply [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
if {![dict size $shape_counts]} {
    puts "FAIL: $database has no routed shapes"
    exit 1
}
dict for {key distance} $clearance {
    lassign $key layer kind edge
    record clearance $layer $kind $edge [um $distance]
}
dict for {layer count} $landings {
    record landings $layer $count
}
dict for {key count} $shape_counts {
    lassign $key layer kind
    record shapes $layer $kind $count
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

file mkdir [file dirname $facts_file]
set channel [open $facts_file w]
puts $channel [join $records "\n"]
close $channel
puts "layout facts of [$block getName]: $pin_count pin shapes, [llength $records] records in $facts_file"
