# ============================================================================
# handoff_sdc.tcl
# Constraints of a final database, as timed
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets are set against a reference register that the sign-off
# helper picks from the routed clock tree. It picks one only once the tree
# is marked as built, and the written file then names that register, so it
# reads without the helper.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -digits 4 $::env(SDC_OUT)
puts "constraints of $::env(SDC_FILE) written to $::env(SDC_OUT)"
