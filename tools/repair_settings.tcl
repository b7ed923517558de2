# ============================================================================
# repair_settings.tcl
# Repair settings of laypnr, sourced by the placement stage
# ============================================================================

# The partitions are sized for 60% and 64% utilization, so area is cheaper
# than the default price lets repair assume. Ends that stay within reach are
# closed even when the worst one is not.
set_opt_config -area_per_period 10 -close_reachable 1
