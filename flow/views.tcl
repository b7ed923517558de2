# ============================================================================
# views.tcl
# Abstract and timing view of a routed partition
# ============================================================================

# One session writes the view of one corner, with only that corner's Liberty
# loaded. With several corners loaded, every view would get the slow
# clock-to-output and hide hold at the top.
set corner    $::env(VIEW_CORNER)
set views_dir $::env(LEVEL_DIR)/views
file mkdir $views_dir

# The timing model would count the driving cell of the clock port into every
# arc, so the views read the functional SDC without its set_driving_cell
# lines. Port loads stay, as the top's wires will present them.
set level_name $::env(LEVEL)
set source_channel [open $::env(SDC_FILE) r]
set view_sdc $views_dir/$level_name.$corner.sdc
set view_channel [open $view_sdc w]
set dropped 0
foreach line [split [read $source_channel] "\n"] {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        incr dropped
        continue
    }
    puts $view_channel $line
}
close $source_channel
close $view_channel
if {$dropped == 0} {
    error "no set_driving_cell line found in $::env(SDC_FILE)"
}
set ::env(SDC_FILE) $view_sdc

source $::env(FLOW_DIR)/common.tcl

# ----------------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(LEVEL_DIR)/final.spef
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib
puts "timing view of $level at the $corner corner written"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every layer that the partition uses is blocked over its whole area, so the
# top routes only on M7 above it. Pins and supply pins stay open.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
    puts "abstract of $level written"
}
