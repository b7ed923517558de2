# ============================================================================
# cts_settings.tcl
# Clock tree options of laypnr, sourced by the tree stage
# ============================================================================

# laypnr's tree builder spends skew on timing unless a limit bounds it. The
# port budgets count from the mean arrival, and sign-off holds port registers
# to 30 ps of it, so the whole skew, routing reserve included, stays at 25 ps.
set tree_options {-max_skew 25}
