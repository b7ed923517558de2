# ============================================================================
# pdn.tcl
# Power grid of one level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/straps.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Partition grid
# ----------------------------------------------------------------------------

# Rails on M1 and M2, M5 straps across the rows and over the SRAMs, whose
# supply pins are M4 bars, and M6 straps that carry the supply pins for the
# top's M7 straps. The rails carry their cells' current to the nearest M5
# strap, so the M5 pitch sets most of the drop: at 5.4 um the slice dropped
# 1.2% beside its clock buffers against its 0.5% share.
if {$level ne "prach_top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M6
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
    add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M5}
    add_pdn_connect -grid core -layers {M5 M6}

    define_pdn_grid -name sram -voltage_domains CORE -macro -default \
        -orient {R0 R180 MX MY} -halo {1.0 0.5 1.0 0.5}
    add_pdn_connect -grid sram -layers {M4 M5}
}

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------

# M7 straps reach the partitions' M6 pins and the channel rails, and an M8
# and M9 mesh spreads the bump current. The cut pitches keep the via arrays
# within the kit's V6 and V8 spacing rules: the stacked vias from the channel
# rails to M7 took the technology LEF's 34 nm V6 spacing without one, which
# the kit's deck reads as 24,768 V6 spacing errors.
#
# No signal is routed above M7, so M8 and M9 carry only the supply. With
# 1.6 um straps 25 um apart, the bump feed model read 23.7 mV (3.8%) of drop
# in the top grid beside the slices' supply pins against its 2.5% share;
# with 1.8 um straps (the deck allows 2 um at most) 7.2 um apart, each rail
# covers a quarter of each layer and the drop read 9.1 mV (1.4%).
if {$level eq "prach_top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.8   -spacing 1.8   -pitch 7.2  -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.8   -spacing 1.8   -pitch 7.2  -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
    add_pdn_connect -grid core -layers {M7 M8}
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

    set partitions {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend partitions [$inst getName]
        }
    }
    define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
}

pdngen

# ----------------------------------------------------------------------------
# Straps at the row ends beside the SRAMs
# ----------------------------------------------------------------------------

# The rows stop 1.08 um short of each SRAM, and the M5 straps fall where
# their pitch puts them, so a row end can lie up to 2.7 um from the strap
# that feeds it. Cells there hang on a dead-end rail: the slice's worst drop
# lay at such an end beside an SRAM. Where the nearest strap pair is more
# than 0.9 um into the row, a pair is added 0.35 um from the row end, as
# tall as the SRAM, with the vias that the nearest strap pair of the same
# channel has at each rail and M6 strap it crosses.
proc add_row_end_straps {reach inset} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {round($reach * $dbu)}]
    set inset [expr {round($inset * $dbu)}]
    set vdd_straps [strap_boxes VDD]
    set vss_straps [strap_boxes VSS]
    # Shifts keep the vias' M3 and M4 landings on their tracks too: 0.144 um
    # is the least common multiple of the M3 (0.036) and M4, M5 (0.048) pitches
    set pitch [expr {round(0.144 * $dbu)}]
    set added 0
    set vias 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set outline [$inst getBBox]
        # Row ends east and west of the SRAM, among the rows beside it
        set east ""
        set west ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box yMax] <= [$outline yMin] || [$box yMin] >= [$outline yMax]} {
                continue
            }
            if {[$box xMin] >= [$outline xMax] && ($east eq "" || [$box xMin] < $east)} {
                set east [$box xMin]
            }
            if {[$box xMax] <= [$outline xMin] && ($west eq "" || [$box xMax] > $west)} {
                set west [$box xMax]
            }
        }
        foreach {side row_end} [list east $east west $west] {
            if {$row_end eq ""} {
                continue
            }
            # Nearest VDD strap into the row from this end, and its VSS partner
            set template ""
            foreach strap $vdd_straps {
                set into [expr {$side eq "east" ? [$strap xMin] - $row_end : $row_end - [$strap xMax]}]
                if {$into < 0 || [$strap yMin] > [$outline yMin] || [$strap yMax] < [$outline yMax]} {
                    continue
                }
                if {$template eq "" || $into < $best} {
                    set template $strap
                    set best $into
                }
            }
            if {$template eq "" || $best <= $reach} {
                continue
            }
            set partner ""
            foreach strap $vss_straps {
                if {abs([$strap xCenter] - [$template xCenter]) < round(0.3 * $dbu)} {
                    set partner $strap
                }
            }
            if {$partner eq ""} {
                error "no VSS strap beside the VDD strap at [$template xCenter]"
            }
            # Shift so that the pair's near edge stands about the inset from
            # the row end
            set pair_min [expr {min([$template xMin], [$partner xMin])}]
            set pair_max [expr {max([$template xMax], [$partner xMax])}]
            if {$side eq "east"} {
                set shift [expr {$row_end + $inset - $pair_min}]
            } else {
                set shift [expr {$row_end - $inset - $pair_max}]
            }
            set shift [expr {round(double($shift) / $pitch) * $pitch}]
            set y_min [$outline yMin]
            set y_max [$outline yMax]
            incr vias [copy_strap VDD $template $shift $y_min $y_max]
            incr vias [copy_strap VSS $partner $shift $y_min $y_max]
            incr added
        }
    }
    puts "strap pairs added at row ends beside macros: $added, with $vias vias"
}

if {$level ne "prach_top"} {
    add_row_end_straps 0.9 0.35
}

# ----------------------------------------------------------------------------
# Supply vias beside SRAM pins
# ----------------------------------------------------------------------------

# An SRAM's signal pins are 24 nm squares on M4 at its edge, and its M4
# supply bars end 24 nm from them. Where an M5 strap crosses a bar at that
# edge, the via's M4 landing lies 31 nm from the router's stub on the pin,
# which the kit's deck reads as M4 end-of-line spacing (40 nm), since the
# SRAMs' layouts are empty and the pins do not join the two. Vias on the bars
# within 0.1 um of the pin column are removed; each bar keeps the vias of
# the other straps that cross it.
proc remove_vias_beside_macro_pins {clearance} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set margin [expr {round($clearance * $dbu)}]
    set bands {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set x_min {}
        set x_max {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set box [$iterm getBBox]
            if {$x_min eq "" || [$box xMin] < $x_min} { set x_min [$box xMin] }
            if {$x_max eq "" || [$box xMax] > $x_max} { set x_max [$box xMax] }
        }
        if {$x_min eq ""} {
            continue
        }
        set outline [$inst getBBox]
        lappend bands [list [expr {$x_min - $margin}] [expr {$x_max + $margin}] [$outline yMin] [$outline yMax]]
    }
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} {
                    continue
                }
                foreach band $bands {
                    lassign $band left right bottom top
                    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
                        odb::dbSBox_destroy $box
                        incr removed
                        break
                    }
                }
            }
        }
    }
    puts "supply vias removed beside macro pins: $removed"
}

if {$level ne "prach_top"} {
    remove_vias_beside_macro_pins 0.1
}

save_stage pdn
