SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := lane

include tools/tools.mk

# KIT
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS

# Plain copies of the kit's Liberty for each corner. The macro has a single, typical view, used at every corner.
LIB_DIR    := build/synth/lib
VTS        := RVT LVT SLVT
cell_libs   = $(foreach vt,$(VTS),$(foreach family,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
	OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120 SEQ_$(vt)_$(1)_nldm_220123,$(LIB_DIR)/asap7sc7p5t_$(family).lib))
SLOW_CELL_LIBS    := $(call cell_libs,SS)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)
FAST_CELL_LIBS    := $(call cell_libs,FF)
SLOW_MACRO_LIBS   := $(LIB_DIR)/fakeregfile_128x64.lib
export SLOW_CELL_LIBS TYPICAL_CELL_LIBS FAST_CELL_LIBS SLOW_MACRO_LIBS

$(LIB_DIR)/%.lib:
	@mkdir -p $(LIB_DIR)
	if [ -f $(KIT_LIB_DIR)/$*.lib.gz ]; then gunzip -c $(KIT_LIB_DIR)/$*.lib.gz > $@.part; \
	else cp $(KIT_LIB_DIR)/$*.lib $@.part; fi
	mv $@.part $@

libs: $(SLOW_CELL_LIBS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) $(SLOW_MACRO_LIBS)

# STAGE STAMPS
# A stage runs again only when the content of its inputs or its command changes. The stamp is a sha256 over
# both, kept as OUTPUT.hash beside the stage output.
# staged OUTPUT,INPUT_FILES,COMMAND
define staged
	@mkdir -p $(dir $(1))
	@digest=$$( { sha256sum $(sort $(2)); echo '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(1) ] && [ -f $(1).hash ] && [ "$$(cat $(1).hash)" = "$$digest" ]; then \
		echo "$(notdir $(1)) is up to date"; \
	else \
		rm -f $(1).hash; \
		echo "making $(notdir $(1))"; start=$$(date +%s); \
		$(3); \
		echo "$(notdir $(1)) took $$(( $$(date +%s) - start )) s"; \
		echo $$digest > $(1).hash; \
	fi
endef

# SOURCES
# The RTL file lists are those of the design descriptions, written one a line for the tools.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_DIR := build/synth
LANE_DIR  := build/sova_lane
LANE_RTL  := $(call design_files,designs/sova_lane.json)
LANE_LIST := $(SYNTH_DIR)/sova_lane.f
FLOW_LIB  := flow/common/design.tcl flow/common/floorplan.tcl flow/common/checks.tcl

$(LANE_LIST): designs/sova_lane.json
	@mkdir -p $(dir $@)
	printf '%s\n' $(LANE_RTL) > $@

.PHONY: libs lane synth-lane floorplan-lane place-lane abstract-lane equiv-lane check-floorplan check-floorplan-bad \
	check-stage-bad

lane: place-lane abstract-lane

# SYNTHESIS
# The partition's sign-off reads its synthesized netlist beside the layout, so a copy goes there.
synth-lane: libs $(LANE_LIST)
	$(call staged,$(SYNTH_DIR)/sova_lane.v,$(LANE_RTL) tools/synth.tcl sdc/sova_lane.sdc \
		$(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS),$(call run_synth,sova_lane,$(SYNTH_DIR),sdc/sova_lane.sdc,$(LANE_LIST)))
	@mkdir -p $(LANE_DIR)
	cp $(SYNTH_DIR)/sova_lane.v $(LANE_DIR)/synth.v

# PARTITION FLOW
LANE_SETUP := flow/sova_lane/setup.tcl $(FLOW_LIB) sdc/sova_lane.sdc $(PNR_OPTIONS)

floorplan-lane: synth-lane
	$(call staged,$(LANE_DIR)/floorplan.odb,$(SYNTH_DIR)/sova_lane.v $(LANE_SETUP) flow/sova_lane/floorplan.tcl \
		flow/sova_lane/pdn.tcl flow/sova_lane/scan.tcl,$(call run_pnr,flow/sova_lane/floorplan.tcl,$(LANE_DIR)/floorplan.log))

place-lane: floorplan-lane
	$(call staged,$(LANE_DIR)/place.odb,$(LANE_DIR)/floorplan.odb $(LANE_SETUP) flow/sova_lane/scan.tcl \
		flow/sova_lane/place.tcl flow/common/picture.tcl,$(call run_pnr,flow/sova_lane/place.tcl,$(LANE_DIR)/place.log) \
		&& PICTURE_DEF=$(LANE_DIR)/place.def PICTURE_PNG=$(LANE_DIR)/place.png \
		$(call run_view,flow/common/picture.tcl,$(LANE_DIR)/picture.log))

abstract-lane: place-lane
	$(call staged,$(LANE_DIR)/abstract/sova_lane.lef,$(LANE_DIR)/place.odb $(LANE_SETUP) flow/sova_lane/abstract.tcl,\
		for corner in SS TT FF; do \
			ABSTRACT_CORNER=$$corner $(call run_pnr,flow/sova_lane/abstract.tcl,$(LANE_DIR)/abstract_$$corner.log); \
		done)

# CHECKS
check-floorplan: place-lane
	$(call run_view,checks/floorplan_check.tcl,$(LANE_DIR)/floorplan_check.log) && cat $(LANE_DIR)/floorplan_check.log

# The case breaks the placed partition in the check's own session. The target passes only if the check runs to
# its end and fails on each of the three faults; a crash is no detection.
check-floorplan-bad: place-lane
	FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl $(call run_view_status,checks/floorplan_check.tcl,$(LANE_DIR)/floorplan_bad.log) \
		&& { echo "floorplan check passed a broken floorplan"; exit 1; } || true
	grep -E '^CHECK|^FAIL' $(LANE_DIR)/floorplan_bad.log
	grep -q '^FAIL floorplan check' $(LANE_DIR)/floorplan_bad.log
	for check in macros keep_outs pins; do grep -q "^CHECK $$check .*FAIL" $(LANE_DIR)/floorplan_bad.log; done
	echo "floorplan check failed on the broken floorplan as it should"

# The placement stage's own checks on a broken copy of the placed partition. Each of them must fail.
check-stage-bad: place-lane
	$(call run_pnr_status,tests/cases/stage_checks_bad.tcl,$(LANE_DIR)/stage_checks_bad.log) \
		&& { echo "the stage checks passed a broken placement"; exit 1; } || true
	grep '^CHECK' $(LANE_DIR)/stage_checks_bad.log
	for check in constrained macros supply_pins scan_chains placement; do \
		grep -q "^CHECK $$check .*FAIL" $(LANE_DIR)/stage_checks_bad.log; done
	grep -q 'failed checks' $(LANE_DIR)/stage_checks_bad.log
	echo "the stage checks failed on the broken placement as they should"

# EQUIVALENCE
equiv-lane: place-lane
	$(call run_equivalence,sova_lane,$(LANE_LIST),$(LANE_DIR)/place.odb,$(LANE_DIR)/equivalence,$(SYNTH_DIR)/stages)

# ===========================================================================
# TOP LEVEL
# ===========================================================================
# The top is synthesized with the partition as a black box from its slow timing view, and floorplanned and
# placed around four copies of the partition's abstract. Both views can be pointed at a provisional pair on
# the command line until the partition has been placed.
TOP_DIR           := build/sova_top
TOP_RTL           := $(call design_files,designs/sova_top.json)
SPINE_RTL         := $(filter-out $(LANE_RTL),$(TOP_RTL))
TOP_LIST          := $(TOP_DIR)/synth/sova_top.f
TOP_NETLIST       := $(TOP_DIR)/synth/sova_top.v
LANE_ABSTRACT_LEF ?= $(LANE_DIR)/abstract/sova_lane.lef
LANE_ABSTRACT_LIB ?= $(LANE_DIR)/abstract/sova_lane_SS.lib
export LANE_ABSTRACT_LEF LANE_ABSTRACT_LIB

TOP_FLOW_LIB := flow/common/design.tcl flow/common/checks.tcl $(wildcard flow/common/top_*.tcl) flow/sova_lane/scan.tcl
TOP_SETUP    := flow/sova_top/setup.tcl $(TOP_FLOW_LIB) sdc/sova_top.sdc $(PNR_OPTIONS) $(LANE_ABSTRACT_LEF) $(LANE_ABSTRACT_LIB)

.PHONY: top synth-top floorplan-top place-top

top: place-top

$(TOP_LIST): designs/sova_top.json designs/sova_lane.json
	@mkdir -p $(dir $@)
	printf '%s\n' $(SPINE_RTL) > $@

# The partition's views join the macro's, whose cell the top's constraints name. The change is private to this
# target, so the partition's own flow keeps its views.
synth-top: private SLOW_MACRO_LIBS := $(SLOW_MACRO_LIBS) $(LANE_ABSTRACT_LIB)
synth-top: private MACRO_LEFS := $(MACRO_LEFS) $(LANE_ABSTRACT_LEF)
synth-top: abstract-lane $(SLOW_CELL_LIBS) $(TOP_LIST)
	$(call staged,$(TOP_NETLIST),$(SPINE_RTL) tools/synth.tcl sdc/sova_top.sdc $(SLOW_CELL_LIBS) \
		$(LANE_ABSTRACT_LIB) $(LANE_ABSTRACT_LEF),$(call run_synth,sova_top,$(TOP_DIR)/synth,sdc/sova_top.sdc,$(TOP_LIST)))
	cp $(TOP_NETLIST) $(TOP_DIR)/synth.v

floorplan-top: private PNR_THREADS = 4
floorplan-top: synth-top
	$(call staged,$(TOP_DIR)/floorplan.odb,$(TOP_NETLIST) $(TOP_SETUP) flow/sova_top/floorplan.tcl \
		flow/sova_top/pdn.tcl,$(call run_pnr,flow/sova_top/floorplan.tcl,$(TOP_DIR)/floorplan.log))

place-top: private PNR_THREADS = 4
place-top: floorplan-top
	$(call staged,$(TOP_DIR)/place.odb,$(TOP_DIR)/floorplan.odb $(TOP_SETUP) flow/sova_top/scan.tcl \
		flow/sova_top/place.tcl flow/sova_top/picture.tcl,$(call run_pnr,flow/sova_top/place.tcl,$(TOP_DIR)/place.log) \
		&& PICTURE_DEF=$(TOP_DIR)/place.def PICTURE_PNG=$(TOP_DIR)/place.png \
		$(call run_view,flow/sova_top/picture.tcl,$(TOP_DIR)/picture.log))

# ===========================================================================
# VERIFICATION
# ===========================================================================
SIGNOFF       ?= signoff
SIGNOFF_CORES ?= 8
MODEL_DIR     := build/model
RUN_DIR       := build/signoff

.PHONY: model-check vectors-check bench-top bench-lane mutants-top early-lane early-top ci

# The model's own tests and the reliability bound against the per-loser reference.
model-check:
	python3 model/test_model.py
	python3 model/check_soft_output.py

# The committed vectors are generated files: they must equal a fresh run of their generator.
vectors-check:
	rm -rf $(MODEL_DIR)/cases && mkdir -p $(MODEL_DIR)/cases
	python3 model/gen_vectors.py --out $(MODEL_DIR)/cases > $(MODEL_DIR)/gen_vectors.log
	diff -r -x '*.tcl' tests/cases $(MODEL_DIR)/cases && echo "vectors equal their generator"

bench-top:
	$(SIGNOFF) run signoff/sova_top.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(RUN_DIR)/bench_top

bench-lane:
	$(SIGNOFF) run signoff/sova_lane.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out $(RUN_DIR)/bench_lane

mutants-top:
	$(SIGNOFF) run signoff/sova_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(RUN_DIR)/mutants_top

# Constraints and taps before routing: the placed partition, and the top's synthesized netlist.
early-lane: place-lane
	$(SIGNOFF) run signoff/sova_lane.toml --early $(LANE_DIR)/place.def -j $(SIGNOFF_CORES)

early-top: synth-top
	$(SIGNOFF) run signoff/sova_top.toml --early $(TOP_DIR)/synth.v -j $(SIGNOFF_CORES)

# Every step runs, and the summary line counts them.
CI_STEPS := model-check vectors-check bench-top bench-lane mutants-top place-lane check-floorplan \
	check-floorplan-bad check-stage-bad equiv-lane early-lane early-top

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
