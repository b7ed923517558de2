# ============================================================================
# start_abstract.tcl
# Abstract of a frozen table's start database
# ============================================================================

# Written as the hand-off writes a level's abstract (flow/views.tcl), so that
# it can be compared with a released abstract byte for byte
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
read_db $::env(IN_DB)
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
