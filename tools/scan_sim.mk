# ============================================================================
# scan_sim.mk
# Simulator command of the scan shift check
# ============================================================================

# scripts/scan_shift.py appends its file list, whose testbench top is tb.
# The shift is checked at zero delay, so the cell models' paths and timing
# checks are turned off.
SCAN_SIMULATE = poppy sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top tb -f
