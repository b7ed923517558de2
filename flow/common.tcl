# ============================================================================
# common.tcl
# Libraries, design and constraints of one level
# ============================================================================

set level     $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit_dir   $::env(KIT_DIR)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}

# The slow corner alone, or the slow and the fast corner in the stages that
# repair hold
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
    define_corners slow fast
    foreach lib $::env(LIB_FILES) {
        read_liberty -corner slow $lib
    }
    foreach lib $::env(FAST_LIB_FILES) {
        read_liberty -corner fast $lib
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$::env(IN_DB) ne ""} {
    read_db $::env(IN_DB)
} else {
    read_verilog $::env(NETLIST)
    link_design $level
}

# The reading of the constraints is kept apart, so that a name that matches
# nothing can be found in it later
log_begin $level_dir/$::env(STAGE).sdc.log
read_sdc $::env(SDC_FILE)
log_end
source $kit_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc microns {dbu_value} {
    expr {$dbu_value / double([[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]
}

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command compare_by_index $found]
}

# Instances sort by the last index in their name (g_bank[12] after g_bank[3])
proc compare_by_index {first second} {
    set first_name  [string map {\\ ""} [$first getName]]
    set second_name [string map {\\ ""} [$second getName]]
    set first_index  [lindex [regexp -all -inline {\[([0-9]+)\]} $first_name] end]
    set second_index [lindex [regexp -all -inline {\[([0-9]+)\]} $second_name] end]
    if {$first_index eq "" || $second_index eq "" || $first_index == $second_index} {
        return [string compare [$first getName] [$second getName]]
    }
    return [expr {$first_index - $second_index}]
}

proc place_at {inst x y orientation} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "%-44s %-6s %8.3f %8.3f" [$inst getName] $orientation $x $y]
}

# ----------------------------------------------------------------------------
# Stage output
# ----------------------------------------------------------------------------

proc save_stage {stage} {
    write_db  $::level_dir/$stage.odb
    write_def $::level_dir/$stage.def
    puts "saved $::level_dir/$stage.odb"
}
