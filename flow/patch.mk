# ============================================================================
# patch.mk
# Functional patch of the routed detector of release 1.0
# ============================================================================

# Read after the Makefile's level rules, whose variables it uses. The patch
# starts from the released detector layout, PATCH_BASE, whose netlist,
# DEF and synthesis netlist lie beside it as the flow wrote them.
PATCH_BASE     ?= $(BASE_BUILD)/prach_detector/final.odb
patch_base_dir  = $(patsubst %/,%,$(dir $(PATCH_BASE)))
patch_dir      := $(detector_dir)/patch
patch_cones     = $(PYTHON) scripts/eco_cones.py --liberty $(LIB_FILES)

# The default base is built by the base rule
$(BASE_BUILD)/prach_detector/final.odb $(BASE_BUILD)/prach_detector/final.v \
    $(BASE_BUILD)/prach_detector/final.def: $(BASE_DIR)/built ;

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

$(detector_dir)/cones.hash: $(PATCH_BASE) FORCE
	$(call update_hash,$(PATCH_BASE) $(patch_base_dir)/final.v $(patch_base_dir)/final.def $(detector_netlist) \
	    scripts/eco_cones.py,$(LIB_FILES))

$(patch_dir)/eco_edits.tcl: $(detector_dir)/cones.hash $(detector_netlist)
	@echo "cones prach_detector"; mkdir -p $(@D)
	@$(patch_cones) --base $(patch_base_dir)/final.v --new $(detector_netlist) \
	    --base-def $(patch_base_dir)/final.def --out $(@D) > $(@D)/cones.log 2>&1 \
	    || { tail -20 $(@D)/cones.log; exit 1; }
	@grep -E '^(points|patch)' $(@D)/cones.log

cones-detector: $(patch_dir)/eco_edits.tcl

# The comparison must find nothing between the base's synthesis and final
# netlists, and must find the gate changed in a copy of the final netlist
cones-check-detector: $(PATCH_BASE)
	@mkdir -p $(patch_dir)
	$(patch_cones) --base $(patch_base_dir)/final.v --new $(patch_base_dir)/synth/prach_detector.v --expect-same
	$(PYTHON) scripts/mutate_netlist.py $(patch_base_dir)/final.v $(patch_dir)/mutant.v \
	    --cell $(EQUIV_MUTANT_CELL) --into $(EQUIV_MUTANT_INTO)
	@if $(patch_cones) --base $(patch_dir)/mutant.v --new $(patch_base_dir)/synth/prach_detector.v \
	    --expect-same > $(patch_dir)/mutant.log 2>&1; then \
	    echo "FAIL  the comparison missed the changed gate (log in $(patch_dir)/mutant.log)"; exit 1; fi
	@grep -E '^points changed' $(patch_dir)/mutant.log
	@echo "PASS  the changed gate was found"

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------

$(detector_dir)/patch.hash: $(detector_dir)/cones.hash FORCE
	$(call update_hash,$(detector_dir)/cones.hash $(FLOW_DIR)/common.tcl $(FLOW_DIR)/patch.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/optimize.tcl \
	    $(REPAIR_SETTINGS) constraints/prach_detector.func.sdc,$(PNR_VERSION_LINE) $(lefs_detector) $(libs_detector) \
	    $(fast_libs_detector))

$(detector_dir)/patch.odb: $(detector_dir)/patch.hash $(patch_dir)/eco_edits.tcl $(PATCH_BASE)
	@echo "patch prach_detector"; $(detector_environment) STAGE=patch IN_DB=$(PATCH_BASE) \
	    FAST_LIB_FILES="$(fast_libs_detector)" PATCH_EDITS=$(patch_dir)/eco_edits.tcl \
	    $(call PLACE_ROUTE,$(FLOW_DIR)/patch.tcl,$(detector_dir)/patch.log) > /dev/null
	@cat $(detector_dir)/reports/patch_summary.rpt

# The detector's final stage reads patch.odb in place of eco.odb: its stage
# rule names patch as the stage before
patch-detector: $(detector_dir)/patch.odb

.PHONY: cones-detector cones-check-detector patch-detector
