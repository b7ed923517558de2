# ============================================================================
# synth.tcl
# Synthesis of one level to an ASAP7 netlist
# ============================================================================
#
# gatesyn tools/synth.tcl LEVEL FILE_LIST SDC OUT_DIR
# LIB_FILES, LEF_FILES, BLACKBOXES and THREADS come from the environment.

lassign $argv level file_list sdc_file out_dir
file mkdir $out_dir
set_thread_count $env(THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first file sets the units, so the standard cells (ps, fF) come before
# the macros, whose views are in ns and pF.
foreach lib $env(LIB_FILES) {
    read_liberty $lib
}
foreach lef $env(LEF_FILES) {
    read_lef $lef
}

# Cells without a scan twin
set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Latches and scan flops come only from the RTL or the flow, and clock gates
# only from the RTL or the gating of register enables below
set_dont_use {DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL
              ICGx2*_ASAP7_75t_R ICGx3*_ASAP7_75t_R ICGx4*_ASAP7_75t_R ICGx5*_ASAP7_75t_R ICGx6*_ASAP7_75t_R
              ICGx8*_ASAP7_75t_R}

# SLVT flops and clock gates would take most of the SLVT share
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Fractional-drive cells, as the kit's own flow bars them for routing
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Registers keep their RTL names and values, so that the checks against the
# RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set sources {}
set list_channel [open $file_list r]
foreach line [split [read $list_channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        lappend sources $line
    }
}
close $list_channel

set rtl_options [list -top $level]
foreach box [split [string trim [expr {[info exists env(BLACKBOXES)] ? $env(BLACKBOXES) : ""}]]] {
    if {$box ne ""} {
        lappend rtl_options -blackbox $box
    }
}
read_rtl {*}$rtl_options {*}$sources
link_design $level

# An always-enabled clock gate would otherwise be folded away
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "clock gates kept: [llength $gates]"

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the
# depth of the clock tree must not shorten the port paths
set_layout_estimate -figures {latency 0 latency_growth 0}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Register sets of 8 bits or more with a load enable get a clock gate, which
# holds them exactly as the enable did (power plan, measure 3). The scan stage
# connects the gates' test enable, which synthesis ties low.
# Registers on port paths, which GATING_EXCEPT lists, keep their clock, since
# a gate would delay it against the port budgets.
set ungated {}
if {[info exists env(GATING_EXCEPT)] && $env(GATING_EXCEPT) ne ""} {
    set list_channel [open $env(GATING_EXCEPT) r]
    foreach line [split [read $list_channel] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match "#*" $line]} {
            lappend ungated $line
        }
    }
    close $list_channel
}
set gating_options {}
if {[llength $ungated]} {
    lappend gating_options -except $ungated
}

# GATING_SCOPE names the instances whose registers may be gated; all of them
# where it is empty
set scope {}
if {[info exists env(GATING_SCOPE)]} {
    set scope [string trim $env(GATING_SCOPE)]
}
# CLOCK_GATING of 0 leaves a level's registers on their free clock
if {![info exists env(CLOCK_GATING)] || $env(CLOCK_GATING)} {
    set_clock_gating -min_bits 8 -cells ICGx1_ASAP7_75t_R {*}$gating_options {*}$scope
} else {
    puts "no clock gates inferred"
}

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/$level.v
write_register_record $out_dir/registers.tsv
write_hints $out_dir/hints

report_results > $out_dir/results.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -format end > $out_dir/setup_ends.rpt
report_checks -path_count 3 > $out_dir/setup_paths.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_memories > $out_dir/memories.rpt
