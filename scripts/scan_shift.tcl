# ============================================================================
# scan_shift.tcl
# Netlist of a placed level for the scan shift check
# ============================================================================

# SCAN_DB names the database and SCAN_NETLIST the netlist to write. The
# partitions stay instances of their own modules.
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)
