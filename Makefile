# ============================================================================
# Makefile
# Synthesis and physical flow of the three levels
# ============================================================================

include tools/tools.mk

SHELL       := /bin/bash
BUILD_ROOT  ?= build
THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
KIT_DIR     ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR    := flow
PYTHON      ?= python3
DESIGN_DIR  ?= designs

LEVELS      := slice detector top
STAGES      := floorplan macros pins taps pdn scan place

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Slow corner Liberty of the three flavours, standard cells first since the
# first file sets the units, then the SRAM macros (typical view only)
LIB_DIR   := $(KIT_DIR)/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,\
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACROS    := fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64
LIB_FILES := $(CELL_LIBS) $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LEF_FILES := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,R L SL,$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(KIT_DIR)/lef/$(macro).lef)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

module_slice    := prach_slice
module_detector := prach_detector
module_top      := prach_top

density_slice    := 0.66
density_detector := 0.70
density_top      := 0.60

blackboxes_top := prach_slice prach_detector

# RTL files of a level, from its design description
design_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_DIR)/$(1).json"))["files"]))')

# ----------------------------------------------------------------------------
# Content hashes
# ----------------------------------------------------------------------------

# A stage reruns when the hash of its inputs changes, not when a date moves.
# The hash file is rewritten only when its content differs, and the stage's
# output depends on it. A missing input fails the recipe.
define update_hash
	@mkdir -p $(@D)
	@set -o pipefail; { sha256sum $(1) && echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------

define level_rules
$(1)_dir     := $(BUILD_ROOT)/$(module_$(1))
$(1)_netlist := $$($(1)_dir)/synth/$(module_$(1)).v

# Synthesis
$$($(1)_dir)/synth.hash: FORCE
	$$(call update_hash,$$(call design_files,$(module_$(1))) constraints/$(module_$(1)).func.sdc tools/synth.tcl $$(DESIGN_DIR)/$(module_$(1)).json,$$(SYNTH_VERSION_LINE) $$(LIB_FILES) $$(blackboxes_$(1)))

$$($(1)_netlist): $$($(1)_dir)/synth.hash
	@mkdir -p $$($(1)_dir)/synth
	@printf '%s\n' $$(call design_files,$(module_$(1))) > $$($(1)_dir)/synth/files.f
	@LIB_FILES="$$(LIB_FILES)" LEF_FILES="$$(LEF_FILES)" BLACKBOXES="$$(blackboxes_$(1))" THREADS=$$(THREADS) \
	    $$(call SYNTHESIZE,$(module_$(1)),$$($(1)_dir)/synth/files.f,constraints/$(module_$(1)).func.sdc,$$($(1)_dir)/synth) \
	    > $$($(1)_dir)/synth/synth.log 2>&1 || { tail -20 $$($(1)_dir)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $$($(1)_dir)/synth/synth.log

synth-$(1): $$($(1)_netlist)

# Layout stages, each from the database of the one before
$(1)_environment = LEVEL=$(module_$(1)) LEVEL_DIR=$$($(1)_dir) KIT_DIR=$$(KIT_DIR) FLOW_DIR=$$(FLOW_DIR) \
    LEF_FILES="$$(LEF_FILES)" LIB_FILES="$$(LIB_FILES)" NETLIST=$$($(1)_netlist) \
    SDC_FILE=constraints/$(module_$(1)).func.sdc PLACE_DENSITY=$$(density_$(1))

$$(eval $$(call stage_rules,$(1),floorplan,synth,floorplan.tcl))
$$(eval $$(call stage_rules,$(1),macros,floorplan,macros_$(1).tcl))
$$(eval $$(call stage_rules,$(1),pins,macros,pins.tcl))
$$(eval $$(call stage_rules,$(1),taps,pins,taps.tcl))
$$(eval $$(call stage_rules,$(1),pdn,taps,pdn.tcl))
$$(eval $$(call stage_rules,$(1),scan,pdn,scan.tcl))
$$(eval $$(call stage_rules,$(1),place,scan,place.tcl scan.tcl))
endef

# $(1) level, $(2) stage, $(3) stage before, $(4) scripts
define stage_rules
$$($(1)_dir)/$(2).hash: $$($(1)_dir)/$(3).hash FORCE
	$$(call update_hash,$$($(1)_dir)/$(3).hash $(FLOW_DIR)/common.tcl $(addprefix $(FLOW_DIR)/,$(4)) constraints/$(module_$(1)).func.sdc,$$(PNR_VERSION_LINE) $$(LEF_FILES) $$(LIB_FILES) $$(density_$(1)))

$$($(1)_dir)/$(2).odb: $$($(1)_dir)/$(2).hash $(if $(filter synth,$(3)),$$($(1)_netlist),$$($(1)_dir)/$(3).odb)
	@echo "$(2) $(module_$(1))"; $$($(1)_environment) STAGE=$(2) IN_DB=$(if $(filter synth,$(3)),,$$($(1)_dir)/$(3).odb) \
	    $$(call PLACE_ROUTE,$(FLOW_DIR)/$(firstword $(4)),$$($(1)_dir)/$(2).log) > /dev/null

$(2)-$(1): $$($(1)_dir)/$(2).odb
.PHONY: $(2)-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: $(addprefix synth-,$(LEVELS))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The project's own checks on a placed level
check-%: $(BUILD_ROOT)/prach_%/place.odb
	$(PYTHON) scripts/slvt_share.py $(BUILD_ROOT)/prach_$*/place.def
	CHECK_DB=$< LEVEL=prach_$* $(call PLACE_ROUTE,scripts/utilization.tcl,$(BUILD_ROOT)/prach_$*/check_utilization.log)
	CHECK_DB=$< LEVEL=prach_$* $(call PLACE_ROUTE,scripts/conformance.tcl,$(BUILD_ROOT)/prach_$*/check_conformance.log)

# Constraints and taps of a placed level, as sign-off judges them early
early-%: $(BUILD_ROOT)/prach_%/place.odb
	signoff run signoff/prach_$*.toml --early $(BUILD_ROOT)/prach_$*/place.def --out $(BUILD_ROOT)/signoff/prach_$*.early

# Layout picture of a placed level, drawn by OpenROAD's viewer
picture-%: $(BUILD_ROOT)/prach_%/place.odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" PICTURE_DEF=$(BUILD_ROOT)/prach_$*/place.def \
	    PICTURE_PNG=$(BUILD_ROOT)/prach_$*/place.png PICTURE_RESOLUTION=0.1 \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_ROOT)/prach_$*/picture.log 2>&1
