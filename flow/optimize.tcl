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
