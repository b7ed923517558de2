# ============================================================================
# Makefile
# Synthesis and physical flow of the three levels
# ============================================================================

include tools/tools.mk
include tools/equivalence.mk
include tools/scan_sim.mk

SHELL       := /bin/bash
BUILD_ROOT  ?= build
THREADS     ?= 4
FLOW_HOME   ?= /opt/orfs/flow
KIT_DIR     ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR    := flow
PYTHON      ?= python3
DESIGN_DIR  ?= designs

LEVELS      := slice detector top
STAGES      := floorplan macros pins taps pdn scan place cts route

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

# Liberty of the three flavours at one corner (SS, TT or FF), standard cells
# first since the first file sets the units, then the SRAM macros, which have
# a typical view only
LIB_DIR   := $(KIT_DIR)/lib/NLDM
cell_libs = $(foreach vt,RVT LVT SLVT,\
               $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
               $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACROS      := fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeregfile_128x64
MACRO_LIBS  := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
LIB_FILES   := $(call cell_libs,SS) $(MACRO_LIBS)
corner_libs_slow    := $(LIB_FILES)
corner_libs_typical := $(call cell_libs,TT) $(MACRO_LIBS)
corner_libs_fast    := $(call cell_libs,FF) $(MACRO_LIBS)
CORNERS     := slow typical fast

# Cell layouts for the stream. The fake SRAMs have no layout of their own.
CELL_GDS        := $(foreach vt,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*
KLAYOUT_PYTHON  ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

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

# Instances whose registers synthesis may gate by their load enables, all
# where empty. Gating takes out the registers' hold multiplexers, and the
# detector's scope sets its utilization at placement in its frozen outline
# (64% +- 2). With the spare islands (plan, Spare cells) it gates every unit
# but the combiner, whose gating alone took 4 points out (power plan,
# measure 3).
gating_scope_slice    :=
gating_scope_detector := u_profile.g_sram* u_kernel.u_sram u_interp u_search u_noise u_regs u_ctrl u_cancel_tx

# The top infers no clock gates: its registers are the bus stations'
# pipelines and the report queue, which stand on port paths, and the top's
# power is within its target without them (power plan, measure 3)
clock_gating_slice    := 1
clock_gating_detector := 1
clock_gating_top      := 0

# Spare islands of every level (plan, Spare cells)
SPARE_PLAN := designs/spares.json

PARTITIONS     := slice detector

# Libraries of a level. The top sees each partition through its abstract and
# its slow timing view, whose contents go into the top's stage hashes.
partition_views = $(foreach level,$(PARTITIONS),$(BUILD_ROOT)/$(module_$(level))/views/$(module_$(level))$(1))
lefs_slice    := $(LEF_FILES)
lefs_detector := $(LEF_FILES)
lefs_top       = $(LEF_FILES) $(call partition_views,.lef)
libs_slice    := $(LIB_FILES)
libs_detector := $(LIB_FILES)
libs_top       = $(LIB_FILES) $(call partition_views,_slow.lib)
fast_libs_slice    := $(corner_libs_fast)
fast_libs_detector := $(corner_libs_fast)
fast_libs_top       = $(corner_libs_fast) $(call partition_views,_fast.lib)
views_top      = $(call partition_views,.lef) $(call partition_views,_slow.lib)
gds_slice    := $(CELL_GDS)
gds_detector := $(CELL_GDS)
gds_top       = $(CELL_GDS) $(foreach level,$(PARTITIONS),$(BUILD_ROOT)/$(module_$(level))/final.gds)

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
ungated_$(1) := $$(wildcard $$(DESIGN_DIR)/$(module_$(1)).ungated)

# Synthesis
$$($(1)_dir)/synth.hash: FORCE
	$$(call update_hash,$$(call design_files,$(module_$(1))) constraints/$(module_$(1)).func.sdc tools/synth.tcl $$(DESIGN_DIR)/$(module_$(1)).json $$(ungated_$(1)),$$(SYNTH_VERSION_LINE) $$(LIB_FILES) $$(blackboxes_$(1)) $$(gating_scope_$(1))$$(if $$(filter 0,$$(clock_gating_$(1))), no-clock-gating))

$$($(1)_netlist): $$($(1)_dir)/synth.hash
	@mkdir -p $$($(1)_dir)/synth
	@printf '%s\n' $$(call design_files,$(module_$(1))) > $$($(1)_dir)/synth/files.f
	@LIB_FILES="$$(LIB_FILES)" LEF_FILES="$$(LEF_FILES)" BLACKBOXES="$$(blackboxes_$(1))" THREADS=$$(THREADS) GATING_EXCEPT=$$(ungated_$(1)) GATING_SCOPE="$$(gating_scope_$(1))" CLOCK_GATING=$$(clock_gating_$(1)) \
	    $$(call SYNTHESIZE,$(module_$(1)),$$($(1)_dir)/synth/files.f,constraints/$(module_$(1)).func.sdc,$$($(1)_dir)/synth) \
	    > $$($(1)_dir)/synth/synth.log 2>&1 || { tail -20 $$($(1)_dir)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $$($(1)_dir)/synth/synth.log

synth-$(1): $$($(1)_netlist)

# Layout stages, each from the database of the one before
$(1)_environment = LEVEL=$(module_$(1)) LEVEL_DIR=$$($(1)_dir) KIT_DIR=$$(KIT_DIR) FLOW_DIR=$$(FLOW_DIR) \
    LEF_FILES="$$(lefs_$(1))" LIB_FILES="$$(libs_$(1))" NETLIST=$$($(1)_netlist) \
    SDC_FILE=constraints/$(module_$(1)).func.sdc PLACE_DENSITY=$$(density_$(1)) \
    REPAIR_SETTINGS=$$(REPAIR_SETTINGS) CTS_SETTINGS=$$(CTS_SETTINGS) SPARE_PLAN=$$(SPARE_PLAN)

$$(eval $$(call stage_rules,$(1),floorplan,synth,floorplan.tcl))
$$(eval $$(call stage_rules,$(1),macros,floorplan,macros_$(1).tcl))
$$(eval $$(call stage_rules,$(1),pins,macros,pins.tcl))
$$(eval $$(call stage_rules,$(1),taps,pins,taps.tcl))
$$(eval $$(call stage_rules,$(1),pdn,taps,pdn.tcl straps.tcl))
$$(eval $$(call stage_rules,$(1),scan,pdn,scan.tcl))
$$(eval $$(call stage_rules,$(1),place,scan,place.tcl scan.tcl spares.tcl optimize.tcl reports.tcl ../$$(REPAIR_SETTINGS) ../$$(SPARE_PLAN)))
$$(eval $$(call stage_rules,$(1),cts,place,cts.tcl optimize.tcl port_clock.tcl straps.tcl output_budgets.tcl ../$$(REPAIR_SETTINGS) ../$$(CTS_SETTINGS)))
$$(eval $$(call stage_rules,$(1),route,cts,global_route.tcl optimize.tcl output_budgets.tcl))
$$(eval $$(call stage_rules,$(1),droute,route,detail_route.tcl optimize.tcl))
$$(eval $$(call stage_rules,$(1),eco,droute,eco.tcl optimize.tcl output_budgets.tcl ../$$(REPAIR_SETTINGS)))
$$(eval $$(call stage_rules,$(1),final,eco,final.tcl output_budgets.tcl))

# Stream of the final layout, cell and SRAM views merged by KLayout. The
# top's stream takes in the partitions' streams, whose content joins its hash.
$$($(1)_dir)/gds.hash: $$($(1)_dir)/final.hash $$(filter $$(BUILD_ROOT)/%,$$(gds_$(1))) FORCE
	$$(call update_hash,$$($(1)_dir)/final.hash $(FLOW_DIR)/merge_gds.py $$(filter $$(BUILD_ROOT)/%,$$(gds_$(1))),$$(lefs_$(1)) $$(gds_$(1)) $$(GDS_ALLOW_EMPTY))

$$($(1)_dir)/final.gds: $$($(1)_dir)/gds.hash $$($(1)_dir)/final.odb
	@echo "gds $(module_$(1))"
	@$$(KLAYOUT_PYTHON) $(FLOW_DIR)/merge_gds.py --def $$($(1)_dir)/final.def --out $$@ \
	    --lefs $$(lefs_$(1)) --gds $$(gds_$(1)) --allow-empty '$$(GDS_ALLOW_EMPTY)' \
	    > $$($(1)_dir)/gds.log 2>&1 || { tail -20 $$($(1)_dir)/gds.log; exit 1; }

gds-$(1): $$($(1)_dir)/final.gds
.PHONY: gds-$(1)
endef

# ----------------------------------------------------------------------------
# Start: the pins and outlines of release 1.3
# ----------------------------------------------------------------------------

# Release 1.4 lays every level out again inside release 1.3's outlines and
# with its pins, which the [frozen] tables compare with a start built here
# from this repository's own history. The files of a release commit, taken
# by git archive, are built by that commit's own Makefile at the release's
# thread count, up to the power grid: the earliest stage that holds the
# final pins and outline, and whose abstract equals the release's hand-off
# abstract by content (start-check). Release 1.3's partitions are its own
# layouts from RTL. Its top is release 1.0's layout, whose floorplan reads
# release 1.0's partition views, so that commit's partitions are built in
# full first. Nothing of it is committed, and a checkout without both
# commits in its history fails here.
START_THREADS := 6

RELEASE_1_3_COMMIT := bfb975341ce757dd0bf9e713595c201ef1de0b97
RELEASE_1_3_DIR    := $(BUILD_ROOT)/release_1_3
RELEASE_1_3_BUILD  := $(RELEASE_1_3_DIR)/src/build

BASE_COMMIT := f4f9d8c62e5d80d48058ed2119bc5865862ccc16
BASE_DIR    := $(BUILD_ROOT)/base
BASE_BUILD  := $(BASE_DIR)/src/build

# $(1) folder, $(2) commit, $(3) name
define release_source
$(1)/src/Makefile:
	@git cat-file -e $(2)^{commit} 2>/dev/null || { echo "$(3): commit $(2) is not in this checkout's history"; exit 1; }
	@rm -rf $(1)/src; mkdir -p $(1)/src
	git archive --format=tar $(2) | tar -x -C $(1)/src
endef
$(eval $(call release_source,$(RELEASE_1_3_DIR),$(RELEASE_1_3_COMMIT),release 1.3))
$(eval $(call release_source,$(BASE_DIR),$(BASE_COMMIT),release 1.0))

# A release's own Makefile runs at every call and rebuilds only what its
# content hashes ask for, which after the first build is nothing
$(RELEASE_1_3_DIR)/built: $(RELEASE_1_3_DIR)/src/Makefile FORCE
	@echo "start: release 1.3's partitions at $(RELEASE_1_3_COMMIT)"
	@$(MAKE) --no-print-directory -C $(RELEASE_1_3_DIR)/src THREADS=$(START_THREADS) -j2 pdn-slice pdn-detector
	@touch $@

$(BASE_DIR)/built: $(BASE_DIR)/src/Makefile FORCE
	@echo "start: release 1.3's top, release 1.0's layout at $(BASE_COMMIT)"
	@$(MAKE) --no-print-directory -C $(BASE_DIR)/src THREADS=$(START_THREADS) -j2 views-slice views-detector
	@$(MAKE) --no-print-directory -C $(BASE_DIR)/src THREADS=$(START_THREADS) pdn-top
	@touch $@

start: $(RELEASE_1_3_DIR)/built $(BASE_DIR)/built

print-start-commits:
	@echo $(RELEASE_1_3_COMMIT) $(BASE_COMMIT)

start_db_slice     := $(RELEASE_1_3_BUILD)/prach_slice/pdn.odb
start_db_detector  := $(RELEASE_1_3_BUILD)/prach_detector/pdn.odb
start_db_top       := $(BASE_BUILD)/prach_top/pdn.odb
start_lefs_slice    := $(LEF_FILES)
start_lefs_detector := $(LEF_FILES)
start_lefs_top      := $(LEF_FILES) $(BASE_BUILD)/prach_slice/views/prach_slice.lef $(BASE_BUILD)/prach_detector/views/prach_detector.lef

# SHA-256 of release 1.3's hand-off abstracts (its release notes). The
# abstract of each start, written as the hand-off writes it, must equal them.
release_1_3_lef_slice    := a416195a940498c864186c82096b95b5e3a17f4af77859bc8146daa77366c311
release_1_3_lef_detector := 564e2ca08a8e6fea2f9c3b5db0d35f7dc23e9fd611345464dbb3435c0cc76a38
release_1_3_lef_top      := ffa56343cd4f2d8ebbeffa705fa65876d0d377bc56b21f02eb825f98f69044ef

START_CHECK_DIR := $(BUILD_ROOT)/start_check
start-check: start
	@mkdir -p $(START_CHECK_DIR); status=0; \
	$(foreach level,$(LEVELS),LEF_FILES="$(start_lefs_$(level))" IN_DB=$(start_db_$(level)) \
	    ABSTRACT_OUT=$(START_CHECK_DIR)/$(module_$(level)).lef \
	    $(call PLACE_ROUTE,scripts/start_abstract.tcl,$(START_CHECK_DIR)/$(module_$(level)).log) > /dev/null || status=1; \
	    if echo "$(release_1_3_lef_$(level))  $(START_CHECK_DIR)/$(module_$(level)).lef" | sha256sum --check --status; then \
	        echo "PASS  the start of $(module_$(level)) has release 1.3's abstract"; \
	    else echo "FAIL  the start's abstract of $(module_$(level)) differs from release 1.3's"; status=1; fi;) \
	exit $$status

.PHONY: start start-check print-start-commits

# The bench's answer fault runs and answer waits, which read and force the
# detector's ports inside the design and so stand outside the sign-off
# command's bench
answer-runs:
	VERILATE="$(VERILATE)" bash scripts/answer_runs.sh

# Unit tests of the RTL, each with its own bench from tests/unit
unit-tests:
	VERILATE="$(VERILATE)" bash scripts/unit_tests.sh

# Four-state check of the top's RTL after reset (tests/xcheck), three seeds.
# xcheck-bad must fail it with a report queue whose head_valid has no reset.
XCHECK_DIR := $(BUILD_ROOT)/xcheck
xcheck:
	SIMULATE="$(SIMULATE)" KIT_DIR=$(KIT_DIR) OUT_DIR=$(XCHECK_DIR)/rtl bash scripts/xcheck.sh

xcheck-bad:
	@mkdir -p $(XCHECK_DIR)/bad
	sed '/^      head_valid    <= 1.b0;$$/d' rtl/top_report_queue.sv > $(XCHECK_DIR)/bad/top_report_queue.sv
	@! cmp -s rtl/top_report_queue.sv $(XCHECK_DIR)/bad/top_report_queue.sv || { echo "FAIL  head_valid's reset was not found"; exit 1; }
	@if SIMULATE="$(SIMULATE)" KIT_DIR=$(KIT_DIR) OUT_DIR=$(XCHECK_DIR)/bad_run SEEDS=1 REPLACE=$(XCHECK_DIR)/bad/top_report_queue.sv \
	    bash scripts/xcheck.sh > $(XCHECK_DIR)/bad.log 2>&1; then \
	    echo "FAIL  the four-state check passed without head_valid's reset"; exit 1; \
	else echo "PASS  the four-state check failed without head_valid's reset"; fi

.PHONY: answer-runs unit-tests xcheck xcheck-bad

# Views of a placed partition, one session for each corner
define view_rules
$$($(1)_dir)/views.hash: $$($(1)_dir)/final.hash FORCE
	$$(call update_hash,$$($(1)_dir)/final.hash $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl constraints/$(module_$(1)).func.sdc,$$(PNR_VERSION_LINE) $$(foreach corner,$$(CORNERS),$$(corner_libs_$$(corner))))

$$($(1)_dir)/views/$(module_$(1)).lef: $$($(1)_dir)/views.hash $$($(1)_dir)/final.odb
	@echo "views $(module_$(1))"; mkdir -p $$(@D)
	@set -e; $$(foreach corner,$$(CORNERS),$$($(1)_environment) LIB_FILES="$$(corner_libs_$$(corner))" \
	    VIEW_CORNER=$$(corner) STAGE=views IN_DB=$$($(1)_dir)/final.odb \
	    $$(call PLACE_ROUTE,$(FLOW_DIR)/views.tcl,$$($(1)_dir)/views/$$(corner).log) > /dev/null;)

$$(addprefix $$($(1)_dir)/views/$(module_$(1))_,$$(addsuffix .lib,$$(CORNERS))): $$($(1)_dir)/views/$(module_$(1)).lef

views-$(1): $$($(1)_dir)/views/$(module_$(1)).lef
.PHONY: views-$(1)
endef

# $(1) level, $(2) stage, $(3) stage before, $(4) scripts
define stage_rules
$$($(1)_dir)/$(2).hash: $$($(1)_dir)/$(3).hash $(if $(filter synth,$(3)),$$(views_$(1))) FORCE
	$$(call update_hash,$$($(1)_dir)/$(3).hash $(FLOW_DIR)/common.tcl $(addprefix $(FLOW_DIR)/,$(4)) constraints/$(module_$(1)).func.sdc $(if $(filter synth,$(3)),$$(views_$(1))),$$(PNR_VERSION_LINE) $$(lefs_$(1)) $$(libs_$(1)) $$(density_$(1)))

$$($(1)_dir)/$(2).odb: $$($(1)_dir)/$(2).hash $(if $(filter synth,$(3)),$$($(1)_netlist),$$($(1)_dir)/$(3).odb)
	@echo "$(2) $(module_$(1))"; $$($(1)_environment) STAGE=$(2) IN_DB=$(if $(filter synth,$(3)),,$$($(1)_dir)/$(3).odb) \
	    $(if $(filter cts route droute eco final,$(2)),FAST_LIB_FILES="$$(fast_libs_$(1))") \
	    $$(call PLACE_ROUTE,$(FLOW_DIR)/$(firstword $(4)),$$($(1)_dir)/$(2).log) > /dev/null

$(2)-$(1): $$($(1)_dir)/$(2).odb
.PHONY: $(2)-$(1)
endef

# Every level is laid out from its RTL, inside release 1.3's outlines and
# with its pins
FLOW_LEVELS := slice detector top

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

$(foreach level,$(PARTITIONS),$(eval $(call view_rules,$(level))))

.PHONY: $(addprefix synth-,$(FLOW_LEVELS))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Placed and routed stages of each level
placed_slice       := place
placed_top         := place
placed_detector    := place
routed_slice       := eco
routed_top         := eco
routed_detector    := eco

# The project's own checks on a placed level, and the verdicts of the
# placement reports on constraints, macros and supplies
$(addprefix check-,$(LEVELS)): check-%: $(BUILD_ROOT)/prach_%/final.odb
	$(PYTHON) scripts/slvt_share.py $(BUILD_ROOT)/prach_$*/$(placed_$*).def
	CHECK_DB=$(BUILD_ROOT)/prach_$*/$(placed_$*).odb LEVEL=prach_$* UTILIZATION_RECORD=0 SPARE_PLAN=$(SPARE_PLAN) \
	    $(call PLACE_ROUTE,scripts/conformance.tcl,$(BUILD_ROOT)/prach_$*/check_conformance.log)
	$(PYTHON) scripts/check_reports.py $(BUILD_ROOT)/prach_$* --placed $(placed_$*)

# Constraints and taps of a placed level, as sign-off judges them early
$(addprefix early-,$(LEVELS)): early-%: $(BUILD_ROOT)/prach_%/final.odb start
	signoff run signoff/prach_$*.toml -D build=$(BUILD_ROOT) --early $(BUILD_ROOT)/prach_$*/$(placed_$*).def \
	    --out $(BUILD_ROOT)/signoff/early_$*

# Router markers and slack of a routed level after its timing repair on
# extracted parasitics. Misses fail unless signoff/pending lists them.
$(addprefix routed-check-,$(LEVELS)): routed-check-%: $(BUILD_ROOT)/prach_%/final.odb
	$(PYTHON) scripts/check_reports.py --placed $(placed_$*) --routed $(routed_$*) $(BUILD_ROOT)/prach_$*

# The routed check must fail on the detector's routed layout when the
# budget of its sum inputs is made 5 ps tighter. The ECO stage's reports are
# written again from its database and extraction, with no repair, once with
# the constraints as they are, which must pass, and once with that budget.
TIGHT_DIR := $(BUILD_ROOT)/tight
retime_detector = $(detector_environment) LEVEL_DIR=$(TIGHT_DIR)/$(1)/prach_detector STAGE=eco IN_DB=$(detector_dir)/eco.odb \
    SDC_FILE=$(TIGHT_DIR)/$(1).sdc SPEF_FILE=$(detector_dir)/eco.spef FAST_LIB_FILES="$(fast_libs_detector)" \
    $(call PLACE_ROUTE,scripts/retime_routed.tcl,$(TIGHT_DIR)/$(1).log) > /dev/null

routed-check-bad: $(detector_dir)/final.odb
	@rm -rf $(TIGHT_DIR); mkdir -p $(TIGHT_DIR)/as_given/prach_detector $(TIGHT_DIR)/tighter/prach_detector
	cp constraints/prach_detector.func.sdc $(TIGHT_DIR)/as_given.sdc
	sed 's/-max 558 $$sum_inputs/-max 563 $$sum_inputs/' constraints/prach_detector.func.sdc > $(TIGHT_DIR)/tighter.sdc
	@grep -q -- '-max 563 $$sum_inputs' $(TIGHT_DIR)/tighter.sdc || { echo "FAIL  the sum inputs' budget was not found"; exit 1; }
	@for run in as_given tighter; do cp -r $(detector_dir)/reports $(detector_dir)/place.sdc.log $(TIGHT_DIR)/$$run/prach_detector/; done
	$(call retime_detector,as_given)
	$(call retime_detector,tighter)
	$(PYTHON) scripts/check_reports.py --placed place --routed eco $(TIGHT_DIR)/as_given/prach_detector
	@if $(PYTHON) scripts/check_reports.py --placed place --routed eco $(TIGHT_DIR)/tighter/prach_detector; then \
	    echo "FAIL  the routed check passed with the sum inputs' budget 5 ps tighter"; exit 1; \
	else echo "PASS  the routed check failed with the sum inputs' budget 5 ps tighter"; fi

.PHONY: routed-check-bad

# Spare cells of a routed level, cell by cell, against the placed level:
# none used, moved or resized by a later stage
$(addprefix spares-kept-,$(LEVELS)): spares-kept-%: $(BUILD_ROOT)/prach_%/final.odb
	$(PYTHON) scripts/spares_kept.py --placed $(BUILD_ROOT)/prach_$*/$(placed_$*).def --final $(BUILD_ROOT)/prach_$*/final.def

.PHONY: $(addprefix spares-kept-,$(LEVELS))

# Every level to its final layout, with the placement checks, the early
# sign-off run, the routed verdicts (router markers and slack, failing
# unless signoff/pending lists them), the spare islands against their
# placement, the equivalence proofs and the scan shift; and the start of the
# [frozen] tables against release 1.3's abstracts. Run it with -j 2.
ci: ci-slice ci-detector ci-top ungated-check start-check routed-check-bad
	@echo "ci: every level built and checked"

ci-%: check-% early-% routed-check-% spares-kept-% equiv-% scan-sim-%
	@echo "ci-$*: passed"

.PHONY: ci

# Registers on the port paths of each partition, which synthesis keeps off
# clock gates (designs/LEVEL.ungated). The lists are written from the
# synthesized netlists, and ungated-check fails where a list differs from the
# one that the present netlist gives.
UNGATED_DIR := $(BUILD_ROOT)/ungated
ungated_list = LEVEL=$(module_$(1)) NETLIST=$($(1)_netlist) SDC_FILE=constraints/$(module_$(1)).func.sdc \
    LIB_FILES="$(LIB_FILES)" REGISTERS_OUT=$(UNGATED_DIR)/$(module_$(1)).txt \
    $(call PLACE_ROUTE,scripts/port_registers.tcl,$(UNGATED_DIR)/$(module_$(1)).log) > /dev/null

ungated-lists ungated-check: $(slice_netlist) $(detector_netlist)
	@mkdir -p $(UNGATED_DIR)
	@$(call ungated_list,slice)
	@$(call ungated_list,detector)
	@set -e; for level in $(PARTITIONS); do \
	    { echo "# Registers on the port paths of prach_$$level, kept off clock gates."; \
	      echo "# Generated by scripts/port_registers.tcl (make ungated-lists): do not edit."; \
	      cat $(UNGATED_DIR)/prach_$$level.txt; } > $(UNGATED_DIR)/prach_$$level.ungated; \
	    if [ $@ = ungated-lists ]; then cp $(UNGATED_DIR)/prach_$$level.ungated $(DESIGN_DIR)/prach_$$level.ungated; \
	    elif cmp -s $(UNGATED_DIR)/prach_$$level.ungated $(DESIGN_DIR)/prach_$$level.ungated; then \
	        echo "PASS  $(DESIGN_DIR)/prach_$$level.ungated lists the port registers of the netlist"; \
	    else echo "FAIL  $(DESIGN_DIR)/prach_$$level.ungated differs from the port registers of the netlist"; \
	        diff $(UNGATED_DIR)/prach_$$level.ungated $(DESIGN_DIR)/prach_$$level.ungated; exit 1; fi; \
	done

.PHONY: ungated-lists ungated-check

# Sign-off of every level from the GDS, outside CI. Once every level is built,
# the project's own checks, the detector's run of the sign-off command and
# the slice's run go side by side; the top's run follows, since its levels
# check reads the partitions' runs. Every step runs whatever another gave,
# and the target fails at the end if any step failed. A project check that
# fails counts as open while signoff/pending lists it under the step's name,
# and a listed step that passes fails. SIGNOFF_FLAGS passes
# options such as --record or -j to the command.
SIGNOFF_DIR   := $(BUILD_ROOT)/signoff
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS := answer-runs unit-tests xcheck xcheck-bad ungated-check start-check routed-check-bad spares-kept-slice spares-kept-detector spares-kept-top equiv scan-sim-slice scan-sim-detector scan-sim-top flat-timing ir-slice ir-detector ir-top bump-sources
signoff_level = signoff run signoff/prach_$(1).toml -D build=$(BUILD_ROOT) $(SIGNOFF_FLAGS) \
    --out $(SIGNOFF_DIR)/prach_$(1) > $(SIGNOFF_DIR)/prach_$(1).out 2>&1
signoff:
	@mkdir -p $(SIGNOFF_DIR)
	$(MAKE) --no-print-directory -j2 gds-slice gds-detector views-slice views-detector start
	$(MAKE) --no-print-directory gds-top
	@status=0; \
	{ $(MAKE) --no-print-directory own-checks; } & own=$$!; \
	{ $(call signoff_level,detector); } & detector=$$!; \
	{ $(call signoff_level,slice); } & slice=$$!; \
	wait $$own || status=1; wait $$detector || status=1; wait $$slice || status=1; \
	$(call signoff_level,top) || status=1; \
	for level in detector slice top; do tail -n 1 $(SIGNOFF_DIR)/prach_$$level.out; done; \
	exit $$status

.PHONY: signoff

own-checks:
	@mkdir -p $(SIGNOFF_DIR); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  listed=0; grep -q "^$$step[[:space:]]" signoff/pending && listed=1; \
	  if $(MAKE) --no-print-directory $$step > $(SIGNOFF_DIR)/$$step.log 2>&1; then \
	    if [ $$listed = 1 ]; then echo "FAIL  $$step passes: remove its row from signoff/pending"; failed=1; \
	    else echo "PASS  $$step"; fi; \
	  elif [ $$listed = 1 ]; then echo "OPEN  $$step (listed in signoff/pending, log in $(SIGNOFF_DIR)/$$step.log)"; \
	  else echo "FAIL  $$step (log in $(SIGNOFF_DIR)/$$step.log)"; failed=1; fi; \
	done; exit $$failed

.PHONY: own-checks

# Layout picture of a level after a stage (placement unless PICTURE_STAGE
# names another), drawn by OpenROAD's viewer
PICTURE_STAGE ?= place
picture-%: $(BUILD_ROOT)/prach_%/$(PICTURE_STAGE).odb
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(lefs_$*)" PICTURE_DEF=$(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE).def \
	    PICTURE_PNG=$(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE).png PICTURE_RESOLUTION=0.1 \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_ROOT)/prach_$*/picture.log 2>&1

# The same over the die alone, with a frame drawn round each spare island
spare-picture-%: $(BUILD_ROOT)/prach_%/$(PICTURE_STAGE).odb
	area=$$($(PYTHON) scripts/mark_spares.py --def $(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE).def --die) || exit 1; \
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(lefs_$*)" PICTURE_DEF=$(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE).def \
	    PICTURE_PNG=$(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE)_die.png PICTURE_RESOLUTION=0.1 PICTURE_AREA="$$area" \
	    openroad -no_splash -exit flow/picture.tcl > $(BUILD_ROOT)/prach_$*/picture.log 2>&1
	$(PYTHON) scripts/mark_spares.py --def $(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE).def --resolution 0.1 \
	    --picture $(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE)_die.png --out $(BUILD_ROOT)/prach_$*/$(PICTURE_STAGE)_spares.png

# ----------------------------------------------------------------------------
# Scan shift, flat timing and IR drop
# ----------------------------------------------------------------------------

# Shift through every chain of a level's final netlist; the top's chains run
# through the partitions' netlists. SCAN_FAULT names a broken copy that must
# fail.
SCAN_DIR         ?= $(BUILD_ROOT)/scan
SCAN_CELL_MODELS := $(filter-out %/dff.v %/empty.v,$(wildcard $(KIT_DIR)/verilog/stdcell/*.v))
scan_shift = $(PYTHON) scripts/scan_shift.py $(1) $(2) --out $(SCAN_DIR)/$(1)$(if $(SCAN_FAULT),_$(SCAN_FAULT)) \
    --cell-models $(SCAN_CELL_MODELS) --macro-models $(wildcard tb/models/*.sv) \
    --simulate "$(SCAN_SIMULATE)" $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))

scan-sim-slice: $(slice_dir)/final.odb
	$(call scan_shift,prach_slice,$(slice_dir)/final.v)

scan-sim-detector: $(detector_dir)/final.odb
	$(call scan_shift,prach_detector,$(detector_dir)/final.v)

scan-sim-top: $(top_dir)/final.odb $(slice_dir)/final.odb $(detector_dir)/final.odb
	$(call scan_shift,prach_top,$(top_dir)/final.v $(slice_dir)/final.v $(detector_dir)/final.v)

.PHONY: scan-sim-slice scan-sim-detector scan-sim-top

# The final stage writes its netlist and extraction beside its database
$(BUILD_ROOT)/prach_%/final.v $(BUILD_ROOT)/prach_%/final.spef: $(BUILD_ROOT)/prach_%/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

# Flat timing of the top with the partitions' netlists and parasitics, one
# session for each mode and corner. Without the top's own extraction its
# wires are estimated and the run ends with exit 2, which is no pass.
FLAT_DIR  := $(BUILD_ROOT)/flat
flat_runs := func_slow func_fast shift_slow shift_fast
flat_word  = $(word $(2),$(subst _, ,$(1)))
flat_top_netlist = $(top_dir)/final.v

$(FLAT_DIR)/prach_top.v: $(top_dir)/cts.odb scripts/top_netlist.tcl
	@mkdir -p $(@D)
	TOP_DB=$< OUT_DIR=$(FLAT_DIR) KIT_DIR=$(KIT_DIR) LEF_FILES="$(lefs_top)" LIB_FILES="$(libs_top)" \
	    $(call PLACE_ROUTE,scripts/top_netlist.tcl,$(FLAT_DIR)/top_netlist.log) > /dev/null

flat-timing: $(top_dir)/final.odb $(slice_dir)/final.odb $(detector_dir)/final.odb
	@mkdir -p $(FLAT_DIR); status=0; $(foreach run,$(flat_runs),DESIGN=prach_top REPORT_DIR=$(FLAT_DIR) \
	    FLAT_MODE=$(call flat_word,$(run),1) FLAT_CORNER=$(call flat_word,$(run),2) \
	    LIB_FILES="$(corner_libs_$(call flat_word,$(run),2))" SDC_FILE=constraints/prach_top.$(call flat_word,$(run),1).sdc \
	    NETLISTS="$(flat_top_netlist) $(slice_dir)/final.v $(detector_dir)/final.v" \
	    PARTITION_SPEFS="prach_slice $(slice_dir)/final.spef prach_detector $(detector_dir)/final.spef" \
	    TOP_SPEF=$(top_dir)/final.spef \
	    $(call PLACE_ROUTE,scripts/flat_timing.tcl,$(FLAT_DIR)/$(run).log) > /dev/null || status=$$?;) \
	cat $(FLAT_DIR)/summary_*.txt; exit $$status

.PHONY: flat-timing

# Static IR drop of a routed level with the bump feed model at the top. A
# partition's run writes its power and worst drop for the top's model, and
# its exit status beside them; ir-slice and ir-detector fail on that status,
# while ir-top reads the figures whatever the partition's own verdict.
IR_DIR := $(BUILD_ROOT)/ir
ir_result = $(IR_DIR)/prach_$(1)/ir_prach_$(1).result

define ir_rules
$$(call ir_result,$(1)): $$(BUILD_ROOT)/prach_$(1)/final.odb scripts/ir_drop.tcl
	@mkdir -p $$(@D); rm -f $$@ $$(@D)/status
	IR_DB=$$< REPORT_DIR=$$(@D) LEVEL=prach_$(1) KIT_DIR=$$(KIT_DIR) LEF_FILES="$$(lefs_$(1))" \
	    LIB_FILES="$$(LIB_FILES)" SDC_FILE=constraints/prach_$(1).func.sdc SPEF_FILE=$$(BUILD_ROOT)/prach_$(1)/final.spef \
	    $$(call PLACE_ROUTE,scripts/ir_drop.tcl,$$(@D)/ir.log) > /dev/null; echo $$$$? > $$(@D)/status
	@test -f $$@ || { echo "$$@ was not written (log in $$(@D)/ir.log)"; exit 1; }

ir-$(1): $$(call ir_result,$(1))
	@tail -n 14 $$(IR_DIR)/prach_$(1)/ir.log | grep -E '^(Rail|VDD |VSS |IR drop)' || true
	@test "$$$$(cat $$(IR_DIR)/prach_$(1)/status)" = 0 || { echo "ir-$(1): the drop exceeds its limit or the run failed (log in $$(IR_DIR)/prach_$(1)/ir.log)"; exit 1; }
endef
$(foreach level,$(PARTITIONS),$(eval $(call ir_rules,$(level))))

ir-top: $(top_dir)/final.odb $(call ir_result,slice) $(call ir_result,detector)
	@mkdir -p $(IR_DIR)/prach_top
	IR_DB=$< REPORT_DIR=$(IR_DIR)/prach_top LEVEL=prach_top KIT_DIR=$(KIT_DIR) LEF_FILES="$(lefs_top)" \
	    LIB_FILES="$(libs_top)" SDC_FILE=constraints/prach_top.func.sdc SPEF_FILE=$(top_dir)/final.spef \
	    PARTITION_RESULTS="$(call ir_result,slice) $(call ir_result,detector)" \
	    $(call PLACE_ROUTE,scripts/ir_drop.tcl,$(IR_DIR)/prach_top/ir.log) > /dev/null

# The sign-off IR check of the top is fed at the bumps that
# signoff/prach_top.toml lists. The list is written from the routed top by
# scripts/bump_sources.py and moves with the M9 straps, so a stale one fails.
bump-sources: $(top_dir)/final.odb
	$(PYTHON) scripts/bump_sources.py $(top_dir)/final.def --check signoff/prach_top.toml

.PHONY: ir-slice ir-detector ir-top bump-sources

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of every level for chip integration, from the final databases, with
# a manifest. The partitions' views, the streams, netlists and extractions
# are copied from the build. The top's abstract and timing views and every
# level's constraints are written in the hand-off folder, not beside the
# databases.
HANDOFF_DIR  ?= $(BUILD_ROOT)/handoff
HANDOFF_WORK := $(HANDOFF_DIR)/work
MODES        := func shift

handoff_views_slice    := $(slice_dir)/views
handoff_views_detector := $(detector_dir)/views
handoff_views_top      := $(HANDOFF_WORK)/prach_top/views

handoff_files = $(foreach level,$(LEVELS),gds/$(module_$(level)).gds lef/$(module_$(level)).lef \
    $(foreach corner,$(CORNERS),lib/$(module_$(level))_$(corner).lib) netlist/$(module_$(level)).v \
    spef/$(module_$(level)).spef $(foreach mode,$(MODES),sdc/$(module_$(level)).$(mode).sdc))

define handoff_copy
	@mkdir -p $(@D)
	cp $< $@
endef

# $(1) level, $(2) mode
define handoff_sdc_rule
$$(HANDOFF_DIR)/sdc/$(module_$(1)).$(2).sdc: constraints/$(module_$(1)).$(2).sdc $$($(1)_dir)/final.odb $$($(1)_dir)/final.spef \
        $(FLOW_DIR)/handoff_sdc.tcl $$(filter %.lef %_slow.lib,$$(views_$(1)))
	@echo "constraints $(module_$(1)) $(2)"; mkdir -p $$(@D) $$(HANDOFF_WORK)
	@LEF_FILES="$$(lefs_$(1))" LIB_FILES="$$(libs_$(1))" IN_DB=$$($(1)_dir)/final.odb SPEF_FILE=$$($(1)_dir)/final.spef \
	    SDC_FILE=$$< SDC_OUT=$$@ $$(call PLACE_ROUTE,$(FLOW_DIR)/handoff_sdc.tcl,$$(HANDOFF_WORK)/sdc_$(module_$(1))_$(2).log) > /dev/null \
	    || { rm -f $$@; tail -20 $$(HANDOFF_WORK)/sdc_$(module_$(1))_$(2).log; exit 1; }
endef

define handoff_rules
$$(HANDOFF_DIR)/gds/$(module_$(1)).gds: $$($(1)_dir)/final.gds
	$$(handoff_copy)

$$(HANDOFF_DIR)/lef/$(module_$(1)).lef: $$(handoff_views_$(1))/$(module_$(1)).lef
	$$(handoff_copy)

$$(foreach corner,$$(CORNERS),$$(HANDOFF_DIR)/lib/$(module_$(1))_$$(corner).lib): $$(HANDOFF_DIR)/lib/%.lib: $$(handoff_views_$(1))/%.lib
	$$(handoff_copy)

$$(HANDOFF_DIR)/netlist/$(module_$(1)).v: $$($(1)_dir)/final.v
	$$(handoff_copy)

$$(HANDOFF_DIR)/spef/$(module_$(1)).spef: $$($(1)_dir)/final.spef
	$$(handoff_copy)

$$(foreach mode,$$(MODES),$$(eval $$(call handoff_sdc_rule,$(1),$$(mode))))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# The top's abstract and timing views, written by the partitions' script in
# a folder of the hand-off, one session for each corner. Each session reads
# the partitions' timing views of its own corner, which hold the partitions'
# extraction, and the top's own extraction.
$(handoff_views_top)/prach_top.lef: $(top_dir)/final.odb $(top_dir)/final.spef $(FLOW_DIR)/common.tcl $(FLOW_DIR)/views.tcl \
        constraints/prach_top.func.sdc $(call partition_views,.lef) $(foreach corner,$(CORNERS),$(call partition_views,_$(corner).lib))
	@echo "views prach_top"; mkdir -p $(@D)
	@ln -sfn $(abspath $(top_dir)/final.spef) $(HANDOFF_WORK)/prach_top/final.spef
	@set -e; $(foreach corner,$(CORNERS),$(top_environment) LEVEL_DIR=$(HANDOFF_WORK)/prach_top \
	    LIB_FILES="$(corner_libs_$(corner)) $(call partition_views,_$(corner).lib)" \
	    VIEW_CORNER=$(corner) STAGE=views IN_DB=$(top_dir)/final.odb \
	    $(call PLACE_ROUTE,$(FLOW_DIR)/views.tcl,$(@D)/$(corner).log) > /dev/null \
	    || { rm -f $@; tail -20 $(@D)/$(corner).log; exit 1; };)

$(addprefix $(handoff_views_top)/prach_top_,$(addsuffix .lib,$(CORNERS))): $(handoff_views_top)/prach_top.lef

# The manifest is written at every run, with the commit, the build folder,
# the date and each file's checksum. It fails on a missing view or log.
handoff_logs = $(foreach corner,$(CORNERS),$(handoff_views_top)/$(corner).log) \
    $(foreach level,$(LEVELS),$(foreach mode,$(MODES),$(HANDOFF_WORK)/sdc_$(module_$(level))_$(mode).log))

handoff: $(addprefix $(HANDOFF_DIR)/,$(handoff_files))
	$(PYTHON) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --build $(BUILD_ROOT) \
	    --databases $(foreach level,$(LEVELS),$($(level)_dir)/final.odb) \
	    --rc-rules $(KIT_DIR)/rcx_patterns.rules --files $(handoff_files) --logs $(handoff_logs)

# Streams and abstracts of the views, and the clock-to-output of one
# registered port of each level at every corner, which must fall from the
# slow corner to the fast one
HANDOFF_PROBE_slice    := smp_ready
HANDOFF_PROBE_detector := rep_valid
HANDOFF_PROBE_top      := rpt_valid

handoff-check: $(addprefix $(HANDOFF_DIR)/,$(handoff_files))
	$(KLAYOUT_PYTHON) scripts/check_handoff.py --dir $(HANDOFF_DIR) --top prach_top --instances prach_slice=4 prach_detector=1
	@set -e -o pipefail; $(foreach level,$(LEVELS),LEVEL=$(module_$(level)) PROBE_PORT=$(HANDOFF_PROBE_$(level)) \
	    CORNERS="$(CORNERS)" HANDOFF_DIR=$(HANDOFF_DIR) WORK_DIR=$(HANDOFF_WORK) \
	    $(call PLACE_ROUTE,scripts/check_handoff_timing.tcl,$(HANDOFF_WORK)/check_$(module_$(level)).log) | grep -E '^(PASS|FAIL)|ps$$';)

.PHONY: handoff handoff-check

# ----------------------------------------------------------------------------
# Integration tables
# ----------------------------------------------------------------------------

# Tables of the integration notes, from the final layout, the sign-off runs
# and the project's checks of the build in BUILD_ROOT, which must be complete
# (make signoff). Nothing here rebuilds a stage: each script fails on a
# missing input. Sessions write to INTEGRATION_DIR and the tables go to
# doc/integration.
INTEGRATION_DIR ?= $(BUILD_ROOT)/integration
INTEGRATION_DOC := doc/integration
clock_corners   := slow fast

integration-layout:
	@mkdir -p $(INTEGRATION_DIR); rm -f $(INTEGRATION_DIR)/layout_prach_top.tsv
	LAYOUT_DB=$(top_dir)/final.odb FACTS_FILE=$(INTEGRATION_DIR)/layout_prach_top.tsv \
	    $(call PLACE_ROUTE,scripts/layout_facts.tcl,$(INTEGRATION_DIR)/layout_prach_top.log) > /dev/null \
	    || { grep FAIL $(INTEGRATION_DIR)/layout_prach_top.log; exit 1; }

$(addprefix integration-clock-,$(clock_corners)): integration-clock-%:
	@mkdir -p $(INTEGRATION_DIR); rm -f $(INTEGRATION_DIR)/clock_$*.tsv
	DESIGN=prach_top CLOCK_CORNER=$* CLOCK_FILE=$(INTEGRATION_DIR)/clock_$*.tsv \
	    LIB_FILES="$(corner_libs_$*)" SDC_FILE=constraints/prach_top.func.sdc \
	    NETLISTS="$(top_dir)/final.v $(slice_dir)/final.v $(detector_dir)/final.v" \
	    PARTITION_SPEFS="prach_slice $(slice_dir)/final.spef prach_detector $(detector_dir)/final.spef" \
	    TOP_SPEF=$(top_dir)/final.spef \
	    $(call PLACE_ROUTE,scripts/clock_entry.tcl,$(INTEGRATION_DIR)/clock_$*.log) > /dev/null \
	    || { grep FAIL $(INTEGRATION_DIR)/clock_$*.log; exit 1; }

integration-budgets:
	@mkdir -p $(INTEGRATION_DIR)
	@set -e; for level in $(foreach level,$(LEVELS),$(module_$(level))); do for mode in func shift; do \
	    tclsh scripts/port_budgets.tcl constraints/$$level.$$mode.sdc > $(INTEGRATION_DIR)/budgets_$$level.$$mode.tsv; \
	done; done

integration-tables: integration-layout $(addprefix integration-clock-,$(clock_corners)) integration-budgets
	$(PYTHON) scripts/integration_tables.py --build $(BUILD_ROOT) --facts $(INTEGRATION_DIR) --out $(INTEGRATION_DOC)

.PHONY: integration-layout integration-budgets integration-tables $(addprefix integration-clock-,$(clock_corners))

# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

# Everything that the continuous integration runs
.PHONY: test
test:
	bash scripts/run_tests.sh

# Power breakdown of the signed-off layouts
include tools/power.mk
