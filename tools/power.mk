# ============================================================================
# power.mk
# Power breakdown of the signed-off layouts
# ============================================================================

# Included at the end of the Makefile, since its rules take the levels, the
# libraries and SIGNOFF_DIR from there. It reads the sign-off runs and writes
# to POWER_DIR only, so a read-only release build takes
# make power-breakdown BUILD_ROOT=REL POWER_DIR=DIR

POWER_DIR     ?= $(BUILD_ROOT)/power
POWER_THREADS := 1
POWER_SEED    := 1
POWER_TOLERANCE_MW := 0.01

power_run   = $(SIGNOFF_DIR)/prach_$(1)
power_dir   = $(POWER_DIR)/prach_$(1)
power_libs  = $(call cell_libs,TT) $(sort $(wildcard $(call power_run,$(1))/power/macro*.lib))
# Where the sign-off run keeps its own copy of a cell library (the clock gates
# without the 'when' on their arcs), the slack is read with that copy.
signoff_lib = $(or $(wildcard $(call power_run,$(1))/liberty$(2)),$(2))
slack_libs  = $(foreach lib,$(call cell_libs,SS),$(call signoff_lib,$(1),$(lib))) $(MACRO_LIBS) \
              $(if $(filter top,$(1)),$(call partition_views,_slow.lib))

power_macros_slice    := fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
power_macros_detector := fakeram_256x64 fakeram7_128x64
power_macros_top      := $(MACROS)
power_define_slice    := IDLE_SLICE
power_define_detector := IDLE_DETECTOR
power_define_top      := IDLE_TOP

# The top's bench runs the partitions as RTL, without the top's own RTL.
power_rtl_slice    := rtl/prach_pkg.sv
power_rtl_detector := rtl/prach_pkg.sv
power_rtl_top       = $(shell $(PYTHON) -c "import json; \
    print(' '.join(f for f in json.load(open('$(DESIGN_DIR)/prach_top.json'))['files'] \
    if f != 'rtl/prach_top.sv' and not f.startswith('rtl/top_')))")

power_session = POWER_LIBS="$(call power_libs,$(1))" \
    POWER_NETLIST=$(call power_run,$(1))/layout/final.v POWER_TOP=$(module_$(1)) \
    POWER_SPEF=$(call power_run,$(1))/parasitics/TT.spef \
    POWER_SDC=$(call power_run,$(1))/power/ports.sdc

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# cell_clock_gate.sv instantiates ICGx1_ASAP7_75t_R, which no netlist uses.
$(POWER_DIR)/cells.sv: scripts/power_breakdown_cells.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_breakdown_cells.py $(foreach level,$(LEVELS),\
	    --netlist $(call power_run,$(level))/layout/final.v) --cell ICGx1_ASAP7_75t_R \
	    $(foreach lib,$(call cell_libs,TT),--liberty $(lib)) --out $@

# ----------------------------------------------------------------------------
# Idle bench
# ----------------------------------------------------------------------------

define power_idle_rules
$(call power_dir,$(1))/idle/window.saif: tb/idle_tb.sv $(POWER_DIR)/cells.sv scripts/power_breakdown_saif.py \
        $(call power_run,$(1))/report.json
	@mkdir -p $$(@D)
	cd $$(@D) && poppy verilate --binary --timing --trace-saif --trace-underscore \
	    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	    -D$(power_define_$(1)) --top-module idle_tb -Mdir obj -j $(POWER_THREADS) \
	    --build-jobs $(POWER_THREADS) --x-initial unique --x-assign unique \
	    $$(addprefix $(CURDIR)/,$(power_rtl_$(1))) $(abspath $(POWER_DIR))/cells.sv \
	    $(foreach macro,$(power_macros_$(1)),$(CURDIR)/tb/models/$(macro).sv) \
	    $(abspath $(call power_run,$(1)))/layout/final.v $(CURDIR)/tb/idle_tb.sv > build.log 2>&1
	cd $$(@D) && ./obj/Vidle_tb +verilator+seed+$(POWER_SEED) +period_ns=0.678 \
	    +saif=idle.saif > run.log 2>&1
	$(PYTHON) scripts/power_breakdown_saif.py --log $$(@D)/run.log $$(@D)/idle.saif $$@
endef
$(foreach level,$(LEVELS),$(eval $(call power_idle_rules,$(level))))

# ----------------------------------------------------------------------------
# Power and slack sessions
# ----------------------------------------------------------------------------

define power_session_rules
$(call power_dir,$(1))/workload/instances.tsv: tools/power_breakdown.tcl $(call power_run,$(1))/report.json
	@mkdir -p $$(@D)
	$(call power_session,$(1)) POWER_ACTIVITY=$(call power_run,$(1))/activity/activity.tcl \
	    POWER_OUT=$$(@D) laypnr -no_splash -threads $(POWER_THREADS) -exit \
	    -log $$(@D)/power.log tools/power_breakdown.tcl > /dev/null

$(call power_dir,$(1))/idle/instances.tsv: tools/power_breakdown.tcl $(call power_dir,$(1))/idle/window.saif
	$(call power_session,$(1)) POWER_SAIF=$$(@D)/window.saif POWER_SCOPE=idle_tb/dut \
	    POWER_OUT=$$(@D) laypnr -no_splash -threads $(POWER_THREADS) -exit \
	    -log $$(@D)/power.log tools/power_breakdown.tcl > /dev/null

$(call power_dir,$(1))/slack/slack.tsv: tools/power_slack.tcl $(call power_run,$(1))/report.json
	@mkdir -p $$(@D)
	POWER_LIBS="$(call slack_libs,$(1))" POWER_NETLIST=$(call power_run,$(1))/layout/final.v \
	    POWER_TOP=$(module_$(1)) POWER_SPEF=$(call power_run,$(1))/parasitics/SS.spef \
	    POWER_SDC=$(call power_run,$(1))/timing/func/SS/effective.sdc POWER_OUT=$$(@D) \
	    laypnr -no_splash -threads $(POWER_THREADS) -exit -log $$(@D)/slack.log \
	    tools/power_slack.tcl > /dev/null
endef
$(foreach level,$(LEVELS),$(eval $(call power_session_rules,$(level))))

# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

power_limits_slice    := signoff/prach_slice.limits.toml
power_limits_detector := signoff/prach_detector.limits.toml
power_limits_top      := signoff/prach_top.limits.toml
power_parts_top        = --partition prach_slice=$(call power_dir,slice)/$(2).json \
                         --partition prach_detector=$(call power_dir,detector)/$(2).json
power_parts_top_deps   = $(call power_dir,slice)/$(1).json $(call power_dir,detector)/$(1).json

# ANALYSE LEVEL CASE TSV [PINS] [CHECK]: CASE is signoff (the command's own
# instances.tsv), workload or idle
power_analyse = $(PYTHON) scripts/power_breakdown.py --netlist $(call power_run,$(1))/layout/final.v \
    --top $(module_$(1)) $(foreach lib,$(call power_libs,$(1)),--liberty $(lib)) \
    --sdc $(call power_run,$(1))/power/mode.sdc --power $(3) --limits $(power_limits_$(1)) \
    --figures $(call power_run,$(1))/report.json $(if $(4),--pins $(4)) \
    --slack $(call power_dir,$(1))/slack/slack.tsv \
    $(if $(filter top,$(1)),$(call power_parts_top,$(1),$(2))) $(5) \
    --json $(call power_dir,$(1))/$(2).json --tables $(call power_dir,$(1))/$(2).rst

define power_breakdown_rules
$(call power_dir,$(1))/signoff.json: $(call power_dir,$(1))/slack/slack.tsv scripts/power_breakdown.py \
        $(if $(filter top,$(1)),$(call power_parts_top_deps,signoff))
	$(call power_analyse,$(1),signoff,$(call power_run,$(1))/power/instances.tsv,,\
	    --tolerance-mw $(POWER_TOLERANCE_MW))

$(call power_dir,$(1))/workload.json: $(call power_dir,$(1))/workload/instances.tsv \
        $(call power_dir,$(1))/slack/slack.tsv scripts/power_breakdown.py \
        $(if $(filter top,$(1)),$(call power_parts_top_deps,workload))
	$(call power_analyse,$(1),workload,$$<,$$(<D)/pins.tsv,\
	    --tolerance-mw $(POWER_TOLERANCE_MW) --unannotated $$(<D)/unannotated.txt)

$(call power_dir,$(1))/idle.json: $(call power_dir,$(1))/idle/instances.tsv \
        $(call power_dir,$(1))/slack/slack.tsv scripts/power_breakdown.py \
        $(if $(filter top,$(1)),$(call power_parts_top_deps,idle))
	$(call power_analyse,$(1),idle,$$<,$$(<D)/pins.tsv,--unannotated $$(<D)/unannotated.txt)

.PHONY: power-breakdown-$(1)
power-breakdown-$(1): $(foreach case,signoff workload idle,$(call power_dir,$(1))/$(case).json)
endef
$(foreach level,$(LEVELS),$(eval $(call power_breakdown_rules,$(level))))

# The top's idle power against the power plan's target, from the idle
# breakdown with the partitions inside
POWER_IDLE_TARGET_MW := 280

.PHONY: power-idle-check
power-idle-check: $(call power_dir,top)/idle.json
	$(PYTHON) scripts/power_target.py --json $< --max-mw $(POWER_IDLE_TARGET_MW) --label "top idle power"

.PHONY: power-breakdown
power-breakdown: $(foreach level,$(LEVELS),power-breakdown-$(level))
	$(MAKE) --no-print-directory power-idle-check

# The agreement check must fail on the detector's table with every SRAM's
# internal power doubled, the annotation check on an idle run whose SAIF is
# read one level above the design, and the idle target on a copy of the
# top's idle breakdown raised over it. Doubling one gated SRAM alone moves
# the total by less than the tolerance.
.PHONY: power-check-bad
power-check-bad: $(call power_dir,detector)/slack/slack.tsv $(call power_dir,detector)/idle/window.saif \
        $(call power_dir,top)/idle.json
	@mkdir -p $(POWER_DIR)/bad
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 ~ /^fakeram/ { $$3 = 2 * $$3 } { print }' \
	    $(call power_run,detector)/power/instances.tsv > $(POWER_DIR)/bad/instances.tsv
	@if $(call power_analyse,detector,bad,$(POWER_DIR)/bad/instances.tsv,,\
	    --tolerance-mw $(POWER_TOLERANCE_MW)) > $(POWER_DIR)/bad/agreement.log 2>&1; then \
	  echo "FAIL  the agreement check passed a doubled SRAM"; exit 1; \
	else \
	  tail -1 $(POWER_DIR)/bad/agreement.log; echo "PASS  the agreement check failed on the bad table"; \
	fi
	$(call power_session,detector) POWER_SAIF=$(call power_dir,detector)/idle/window.saif \
	    POWER_SCOPE=idle_tb POWER_OUT=$(POWER_DIR)/bad laypnr -no_splash \
	    -threads $(POWER_THREADS) -exit -log $(POWER_DIR)/bad/power.log tools/power_breakdown.tcl > /dev/null
	@if $(call power_analyse,detector,bad,$(POWER_DIR)/bad/instances.tsv,$(POWER_DIR)/bad/pins.tsv,\
	    --unannotated $(POWER_DIR)/bad/unannotated.txt) > $(POWER_DIR)/bad/annotation.log 2>&1; then \
	  echo "FAIL  the annotation check passed a SAIF under the wrong scope"; exit 1; \
	else \
	  tail -1 $(POWER_DIR)/bad/annotation.log; echo "PASS  the annotation check failed on the bad scope"; \
	fi
	@$(PYTHON) -c "import json, sys; d = json.load(open(sys.argv[1])); d['total_mw'] = $(POWER_IDLE_TARGET_MW) + 0.01; \
	    json.dump(d, open(sys.argv[2], 'w'))" $(call power_dir,top)/idle.json $(POWER_DIR)/bad/idle_top.json
	@if $(PYTHON) scripts/power_target.py --json $(POWER_DIR)/bad/idle_top.json --max-mw $(POWER_IDLE_TARGET_MW) \
	    --label "top idle power, raised copy"; then \
	  echo "FAIL  the idle target passed a total over it"; exit 1; \
	else \
	  echo "PASS  the idle target failed on the raised copy"; \
	fi

# ----------------------------------------------------------------------------
# Stage readings
# ----------------------------------------------------------------------------

# make power-stage POWER_STAGE=place|cts|final POWER_LEVEL=slice|detector
# reads the level's place or cts database, or the sign-off run's final
# layout, with the workload activity of the sign-off run in POWER_RUN, which
# must be of the same build's final layout.
POWER_STAGE ?= final
POWER_LEVEL ?= detector
POWER_RUN   ?= $(call power_run,$(POWER_LEVEL))

stage_level := $(module_$(POWER_LEVEL))
stage_dir   := $(POWER_DIR)/$(stage_level)/stage_$(POWER_STAGE)
stage_libs   = $(call cell_libs,TT) $(sort $(wildcard $(POWER_RUN)/power/macro*.lib))
stage_cells := $(POWER_DIR)/$(stage_level)/final_cells.tsv

# The clock is ideal at placement. Propagated through the unbuffered clock
# net, its slew gave the detector's registers 26.7 mW of internal power,
# against 1.8 mW after the tree is built.
stage_input_place = POWER_DB=$(BUILD_ROOT)/$(stage_level)/place.odb \
    POWER_SDC="$(POWER_RUN)/power/ports.sdc $(1)/clocks.sdc"
stage_input_cts   = POWER_DB=$(BUILD_ROOT)/$(stage_level)/cts.odb POWER_SDC=$(POWER_RUN)/power/ports.sdc
stage_input_final = POWER_NETLIST=$(POWER_RUN)/layout/final.v POWER_TOP=$(stage_level) \
    POWER_SPEF=$(POWER_RUN)/parasitics/TT.spef POWER_SDC=$(POWER_RUN)/power/ports.sdc

# STAGE_SESSION OUT ACTIVITY
stage_session = $(call stage_input_$(POWER_STAGE),$(1)) POWER_STAGE=$(POWER_STAGE) \
    POWER_LIBS="$(stage_libs)" KIT_DIR=$(KIT_DIR) POWER_FINAL_CELLS=$(stage_cells) \
    POWER_ACTIVITY=$(2) POWER_OUT=$(1) laypnr -no_splash -threads $(POWER_THREADS) -exit \
    -log $(1)/power.log tools/power_stage.tcl > /dev/null

# STAGE_ANALYSE OUT
stage_analyse = $(PYTHON) scripts/power_stage.py --stage $(POWER_STAGE) --origins $(1)/origins.tsv \
    --netlist $(1)/netlist.v --top $(stage_level) $(foreach lib,$(stage_libs),--liberty $(lib)) \
    --sdc $(POWER_RUN)/power/mode.sdc --power $(1)/instances.tsv --pins $(1)/pins.tsv \
    --limits $(power_limits_$(POWER_LEVEL)) --figures $(POWER_RUN)/report.json \
    $(if $(filter final,$(POWER_STAGE)),--tolerance-mw $(POWER_TOLERANCE_MW)) \
    --json $(1)/stage.json --tables $(1)/stage.rst

# Remade on every call, since POWER_RUN can name another run
$(stage_cells): FORCE
	@test -f $(POWER_RUN)/power/instances.tsv || { echo "$(POWER_RUN) has no power run"; exit 1; }
	@cmp -s $(BUILD_ROOT)/$(stage_level)/final.def $(POWER_RUN)/layout/final.def || \
	    { echo "$(POWER_RUN) is not of the final layout in $(BUILD_ROOT)/$(stage_level)"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) scripts/power_stage_cells.py --final $(POWER_RUN)/layout/final.v \
	    --synthesis $(BUILD_ROOT)/$(stage_level)/synth/$(stage_level).v --top $(stage_level) \
	    $(foreach lib,$(stage_libs),--liberty $(lib)) --out $@

.PHONY: power-stage
power-stage: $(stage_cells)
	@mkdir -p $(stage_dir)
	grep '^create_clock' $(POWER_RUN)/power/mode.sdc > $(stage_dir)/clocks.sdc
	$(call stage_session,$(stage_dir),$(POWER_RUN)/activity/activity.tcl)
	set -o pipefail; $(call stage_analyse,$(stage_dir)) | tee $(stage_dir)/summary.txt

# The annotation check must fail on a stage read with an empty activity
# file and, after a power-stage run at final, the agreement check on its
# table with the SRAMs' internal power doubled. One gated SRAM of the
# detector draws 9 uW, which doubled stays within the tolerance.
.PHONY: power-stage-check-bad
power-stage-check-bad: $(stage_cells)
	@mkdir -p $(stage_dir)/bad
	grep '^create_clock' $(POWER_RUN)/power/mode.sdc > $(stage_dir)/bad/clocks.sdc
	: > $(stage_dir)/bad/activity.tcl
	$(call stage_session,$(stage_dir)/bad,$(stage_dir)/bad/activity.tcl)
	@if $(call stage_analyse,$(stage_dir)/bad) > $(stage_dir)/bad/annotation.log 2>&1; then \
	  echo "FAIL  the annotation check passed a stage with no activity"; exit 1; \
	else \
	  tail -1 $(stage_dir)/bad/annotation.log; echo "PASS  the annotation check failed on the stage with no activity"; \
	fi
ifeq ($(POWER_STAGE),final)
	@mkdir -p $(stage_dir)/doubled
	cp $(stage_dir)/origins.tsv $(stage_dir)/netlist.v $(stage_dir)/pins.tsv $(stage_dir)/doubled/
	awk -F'\t' 'BEGIN { OFS = "\t" } $$2 ~ /^fakeram/ { $$3 = 2 * $$3 } { print }' \
	    $(stage_dir)/instances.tsv > $(stage_dir)/doubled/instances.tsv
	@if $(call stage_analyse,$(stage_dir)/doubled) > $(stage_dir)/doubled/agreement.log 2>&1; then \
	  echo "FAIL  the agreement check passed doubled SRAMs"; exit 1; \
	else \
	  tail -1 $(stage_dir)/doubled/agreement.log; echo "PASS  the agreement check failed on the doubled SRAMs"; \
	fi
endif
