# ============================================================================
# pdn.tcl
# Power grid of one level
# ============================================================================

source $::env(FLOW_DIR)/common.tcl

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
# within the kit's V6 and V8 spacing rules.
if {$level eq "prach_top"} {
    define_pdn_grid -name core -voltage_domains CORE -pins M9
    add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
    add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
    add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 4.0
    add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 25.0 -offset 4.0
    add_pdn_connect -grid core -layers {M1 M2}
    add_pdn_connect -grid core -layers {M2 M7}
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

save_stage pdn
