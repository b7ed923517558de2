# ============================================================================
# optimize.tcl
# Layers and cell choices of every optimizing stage
# ============================================================================

# Partitions end on M6, and the top owns M7 over them
if {$level eq "prach_top"} {
    set_routing_layers -signal M2-M7 -clock M4-M7
} else {
    set_routing_layers -signal M2-M6 -clock M4-M6
}

# Fractional-drive cells crowd the pins, as in synthesis, and flops and clock
# gates stay RVT or LVT when repair sizes them
set_dont_use {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_dont_use {DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Settings of the router's own repair options, kept with the tools
if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    source $::env(REPAIR_SETTINGS)
}

# A fanout bound makes repair build a tree for scan_en, which reaches every
# scan flop and is held constant by case analysis in functional mode
set_max_fanout 24 [current_design]

# Flat timing counts the port budgets from the mean arrival over every
# register, which the partitions' registers put some 25 to 35 ps after the
# top's own, so a path from a top input port reads that much worse flat than
# at the top alone (-3.3 ps flat against +30.9 ps alone at rpt_ready in one
# build). Paths inside a partition read up to 8 ps worse flat than alone,
# where the clock reaches the partition through the top's tree. Setup repair
# keeps 45 ps in hand at the top and 10 ps in the slice. The detector keeps
# none: its registered inputs from the slices leave about 8 ps between their
# setup and hold limits, and with 10 ps in hand repair traded them into hold
# misses (-1.6 ps at u_combiner.field_q[40]).
set ::setup_margin [dict get {prach_top 45 prach_slice 10 prach_detector 0} $level]
