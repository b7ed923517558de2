# ============================================================================
# tools.mk
# Tool commands and versions for the Makefile
# ============================================================================

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------

# The flow is tried with these. The version line of each tool goes into the
# content hash of every stage that the tool runs, so a new tool reruns them.
SYNTH_VERSION  := gatesyn 0.19.0
PNR_VERSION    := laypnr 0.25.0
SIM_VERSION    := poppy 2026-12-14
EQUIV_VERSION  := eqcheck 0.14.0

SYNTH_VERSION_LINE = $(shell gatesyn --version)
PNR_VERSION_LINE   = $(shell laypnr --version)

# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

# SYNTHESIZE LEVEL FILE_LIST SDC OUT_DIR, with LIB_FILES, LEF_FILES,
# BLACKBOXES and THREADS in the environment
SYNTHESIZE = gatesyn --run-record $(4)/run.json tools/synth.tcl $(1) $(2) $(3) $(4)

# PLACE_ROUTE SCRIPT LOG
PLACE_ROUTE = laypnr -threads $(THREADS) -no_splash -exit -log $(2) $(1)

# Repair and clock tree options of laypnr beyond OpenROAD's, read by the
# placement and tree stages
REPAIR_SETTINGS := tools/repair_settings.tcl
CTS_SETTINGS    := tools/cts_settings.tcl

SIMULATE = poppy sim

# The simulator's mode that takes Verilator's options, for the answer runs
# and the unit tests
VERILATE = poppy verilate
PROVE    = eqcheck --config

# ----------------------------------------------------------------------------
# Version check
# ----------------------------------------------------------------------------

.PHONY: tool-versions
tool-versions:
	@gatesyn --version | grep -q '^$(SYNTH_VERSION) ' || { echo "synthesis is not $(SYNTH_VERSION)"; exit 1; }
	@laypnr --version  | grep -q '^$(PNR_VERSION) '   || { echo "place and route is not $(PNR_VERSION)"; exit 1; }
	@poppy --version   | grep -q '^$(SIM_VERSION) '   || { echo "simulator is not $(SIM_VERSION)"; exit 1; }
	@eqcheck --version | grep -q '^$(EQUIV_VERSION) ' || { echo "equivalence checker is not $(EQUIV_VERSION)"; exit 1; }
	@echo "tool versions as expected"
