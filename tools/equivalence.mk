# ============================================================================
# equivalence.mk
# Equivalence of each level's netlists to the RTL
# ============================================================================

# This file is read next to tools.mk, before the Makefile sets its defaults,
# so the ones that name targets and prerequisites are set here alike.
BUILD_ROOT ?= build
DESIGN_DIR ?= designs
PYTHON     ?= python3
THREADS    ?= 4

EQUIV_WALL     ?= 3600
EQUIV_STAGES   := floorplan macros pins taps pdn scan place cts route droute eco final
EQUIV_SCRIPTS  := tools/equivalence.mk tools/equivalence_job.py scripts/remove_ports.py

equiv_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_DIR)/$(1).json"))["files"]))')

# ----------------------------------------------------------------------------
# Proof of one netlist
# ----------------------------------------------------------------------------

# $(1) level, $(2) proof folder below equiv/, $(3) netlist, $(4) "scan" for a
# netlist with stitched chains, $(5) "difference" where the proof must fail.
# eqcheck runs in the real level folder, since it refuses the link build/.
# The chains end on scan_out, which the RTL ties low, so the port leaves the
# reference and a copy of the netlist, and scan_en is held low.
define equiv_prove
	@rm -f $(equiv_dir_$(1))/equiv/$(2)/proved
	@mkdir -p $(equiv_dir_$(1))/equiv/$(2)
	@gatesyn ref --top prach_$(1) $(addprefix --lib ,$(LIB_FILES)) $(addprefix --blackbox ,$(blackboxes_$(1))) \
	    $(if $(4),--remove-port scan_out) --threads $(THREADS) \
	    --findings $(equiv_dir_$(1))/equiv/$(2)/findings.txt -o $(equiv_dir_$(1))/equiv/$(2)/reference.v \
	    $(equiv_rtl_$(1)) > $(equiv_dir_$(1))/equiv/$(2)/reference.log 2>&1 \
	    || { tail -20 $(equiv_dir_$(1))/equiv/$(2)/reference.log; exit 1; }
	@$(if $(4),$(PYTHON) scripts/remove_ports.py $(3) $(equiv_dir_$(1))/equiv/$(2)/candidate.v \
	    --top prach_$(1) --port scan_out,cp $(3) $(equiv_dir_$(1))/equiv/$(2)/candidate.v) > /dev/null
	@$(PYTHON) tools/equivalence_job.py job --level-dir $(equiv_dir_$(1)) --top prach_$(1) \
	    --design $(DESIGN_DIR)/prach_$(1).json --reference $(equiv_dir_$(1))/equiv/$(2)/reference.v \
	    --findings $(equiv_dir_$(1))/equiv/$(2)/findings.txt --netlist $(equiv_dir_$(1))/equiv/$(2)/candidate.v \
	    --hints $(or $(wildcard $(equiv_dir_$(1))/synth/hints),$(equiv_dir_$(1))/synth/stages) --libs $(LIB_FILES) $(if $(4),--scan) \
	    --report $(equiv_dir_$(1))/equiv/$(2)/report.json --log $(equiv_dir_$(1))/equiv/$(2)/eqcheck.log \
	    --threads $(THREADS) --wall $(EQUIV_WALL) > $(equiv_dir_$(1))/equiv/$(2)/job.yaml
	@echo "equivalence prach_$(1) $(2): $(3)"
	@cd "$$(readlink -f $(equiv_dir_$(1)))" && { $(PROVE) equiv/$(2)/job.yaml > equiv/$(2)/eqcheck.out 2>&1; \
	    echo $$? > equiv/$(2)/exit_code; }
	@$(PYTHON) tools/equivalence_job.py verdict --name "prach_$(1) $(2)" --expect $(or $(5),proof) \
	    --netlist $(equiv_dir_$(1))/equiv/$(2)/candidate.v --report $(equiv_dir_$(1))/equiv/$(2)/report.json \
	    --exit-code $(equiv_dir_$(1))/equiv/$(2)/exit_code > $(equiv_dir_$(1))/equiv/$(2)/verdict.txt \
	    || { tail -3 $(equiv_dir_$(1))/equiv/$(2)/eqcheck.out; exit 1; }
	@cat $(equiv_dir_$(1))/equiv/$(2)/verdict.txt
	@$(if $(5),true,cp $(equiv_dir_$(1))/equiv/$(2)/verdict.txt $(equiv_dir_$(1))/equiv/$(2)/proved)
endef

# ----------------------------------------------------------------------------
# Rules of one level
# ----------------------------------------------------------------------------

# Gate of the copy that must fail, the first of its kind
EQUIV_MUTANT_CELL ?= AND2x2_ASAP7_75t_R
EQUIV_MUTANT_INTO ?= OR2x2_ASAP7_75t_R

# The layout netlist is final.v where the final stage has run, else one
# written from the database of the latest stage
define equiv_rules
equiv_dir_$(1)      := $(BUILD_ROOT)/prach_$(1)
equiv_rtl_$(1)      := $(call equiv_files,prach_$(1))
equiv_database_$(1) := $$(lastword $$(wildcard $$(foreach stage,$$(EQUIV_STAGES),$$(equiv_dir_$(1))/$$(stage).odb)))
equiv_layout_$(1)   := $$(or $$(wildcard $$(equiv_dir_$(1))/final.v),\
                            $$(if $$(equiv_database_$(1)),$$(equiv_dir_$(1))/equiv/layout_netlist/prach_$(1).v),\
                            $$(equiv_dir_$(1))/final.v)

$$(equiv_dir_$(1))/equiv/layout_netlist/prach_$(1).v: $$(equiv_database_$(1)) tools/write_netlist.tcl
	@mkdir -p $$(@D)
	@NETLIST_DB=$$< NETLIST_OUT=$$@ $$(call PLACE_ROUTE,tools/write_netlist.tcl,$$(@D)/write_netlist.log) > /dev/null

$$(equiv_dir_$(1))/equiv/synth/proved: $$(equiv_dir_$(1))/synth/prach_$(1).v $$(equiv_rtl_$(1)) $(DESIGN_DIR)/prach_$(1).json $(EQUIV_SCRIPTS)
	$$(call equiv_prove,$(1),synth,$$(equiv_dir_$(1))/synth/prach_$(1).v)

$$(equiv_dir_$(1))/equiv/layout/proved: $$(equiv_layout_$(1)) $$(equiv_rtl_$(1)) $(DESIGN_DIR)/prach_$(1).json $(EQUIV_SCRIPTS)
	$$(call equiv_prove,$(1),layout,$$(equiv_layout_$(1)),scan)

equiv-$(1): $$(equiv_dir_$(1))/equiv/synth/proved $$(equiv_dir_$(1))/equiv/layout/proved

# A copy of the layout netlist with one gate changed must fail
equiv-bad-$(1): $$(equiv_layout_$(1)) $$(equiv_rtl_$(1)) $(DESIGN_DIR)/prach_$(1).json $(EQUIV_SCRIPTS) scripts/mutate_netlist.py
	@mkdir -p $$(equiv_dir_$(1))/equiv/bad
	@$$(PYTHON) scripts/mutate_netlist.py $$< $$(equiv_dir_$(1))/equiv/bad/mutant.v \
	    --cell $$(EQUIV_MUTANT_CELL) --into $$(EQUIV_MUTANT_INTO)
	$$(call equiv_prove,$(1),bad,$$(equiv_dir_$(1))/equiv/bad/mutant.v,scan,difference)

.PHONY: equiv-$(1) equiv-bad-$(1)
endef

$(foreach level,slice detector top,$(eval $(call equiv_rules,$(level))))

equiv: equiv-slice equiv-detector equiv-top
.PHONY: equiv
