# ============================================================================
# top_netlist.tcl
# Top netlist and placement parasitics from a database
# ============================================================================

# TOP_DB names the database, OUT_DIR the folder. LEF_FILES and LIB_FILES
# are the top's own, with the partitions' abstracts and slow views.

set out_dir $::env(OUT_DIR)
file mkdir $out_dir

foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(TOP_DB)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

write_verilog $out_dir/prach_top.v
puts "netlist written to $out_dir/prach_top.v"

# ----------------------------------------------------------------------------
# Placement estimate
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, as the tree stage did
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement -spef_file $out_dir/prach_top.estimate.spef
puts "placement estimate written to $out_dir/prach_top.estimate.spef"
