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
# A stage runs again only when the content of its inputs, its command or a grade's periods change. The stamp is
# a sha256 over them, kept as OUTPUT.hash beside the stage output.
# staged OUTPUT,INPUT_FILES,COMMAND
define staged
	@mkdir -p $(dir $(1))
	@digest=$$( { sha256sum $(sort $(2)); echo '$(3)'; echo 'periods $(SYM_PERIOD_NS) $(FAB_PERIOD_NS)'; } \
		| sha256sum | cut -c1-64 ); \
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

# SPEED GRADES AND OUTLINES
# GRADE=900 builds the 900 MHz grade and OUTLINE=compact the compact outline at 800 MHz, each with the same
# scripts and constraints, in folders of their own. Each level's functional sym_clk period is a variable of the
# grade's sign-off configuration, which the flow reads from there, and both levels must give the same one. The
# top's configuration also gives fab_clk's. The partition's outline is a setting of its flow (OUTLINE in
# flow/sova_lane/setup.tcl), and the top derives its own from the partition's abstract. Both variants implement
# the function of release 1.6, so their top is synthesized from the copy with all three ECO patches (eco3-source).
GRADE        ?=
OUTLINE      ?=
ifneq ($(GRADE),)
ifneq ($(OUTLINE),)
$(error GRADE and OUTLINE select one variant each, not both)
endif
endif
VARIANT        := $(GRADE)$(OUTLINE)
VARIANT_SUFFIX := $(if $(VARIANT),_$(VARIANT))
VARIANT_SOURCE := build/sova_top_eco3/source
VARIANT_LANE_DESIGN := build/sova_lane$(VARIANT_SUFFIX)/sova_lane.json
VARIANT_TOP_DESIGN  := build/sova_top$(VARIANT_SUFFIX)/sova_top.json
# The benches of the project's own checks run at the grade's period.
GRADE_PLUSARGS     = $(if $(GRADE),+period_ns=$(SYM_PERIOD_NS))
export GRADE OUTLINE VARIANT

# mode_variable CONFIGURATION,NAME: the variable of the configuration's functional mode
mode_variable = $(shell python3 -c 'import sys, tomllib; modes = tomllib.load(open(sys.argv[1], "rb"))["mode"]; 	print(next(mode["vars"][sys.argv[2]] for mode in modes if mode["name"] == "func"))' $(1) $(2))

ifneq ($(GRADE),)
LANE_PERIOD_NS := $(call mode_variable,signoff/sova_lane$(VARIANT_SUFFIX).toml,SYM_PERIOD_NS)
TOP_PERIOD_NS  := $(call mode_variable,signoff/sova_top$(VARIANT_SUFFIX).toml,SYM_PERIOD_NS)
ifneq ($(LANE_PERIOD_NS),$(TOP_PERIOD_NS))
$(error grade $(GRADE): the partition's period '$(LANE_PERIOD_NS)' and the top's '$(TOP_PERIOD_NS)' differ)
endif
export SYM_PERIOD_NS := $(LANE_PERIOD_NS)
export FAB_PERIOD_NS := $(call mode_variable,signoff/sova_top$(VARIANT_SUFFIX).toml,FAB_PERIOD_NS)
else
# A build of the 800 MHz levels, also from inside a grade's make, must not inherit the grade's periods.
export SYM_PERIOD_NS :=
export FAB_PERIOD_NS :=
endif

# SOURCES
# The RTL file lists are those of the design descriptions, written one a line for the tools.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
SYNTH_DIR := build/synth$(VARIANT_SUFFIX)
LANE_DIR  := build/sova_lane$(VARIANT_SUFFIX)
LANE_RTL  := $(call design_files,designs/sova_lane.json)
LANE_LIST := $(SYNTH_DIR)/sova_lane.f
FLOW_LIB  := flow/common/design.tcl flow/common/floorplan.tcl flow/common/checks.tcl flow/common/spare_cells.tcl

$(LANE_LIST): designs/sova_lane.json
	@mkdir -p $(dir $@)
	printf '%s\n' $(LANE_RTL) > $@

.PHONY: libs lane synth-lane floorplan-lane place-lane abstract-lane equiv-lane check-floorplan check-floorplan-bad \
	check-floorplan-compact check-floorplan-outline-bad check-stage-bad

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

# The abstract and timing views come from the routed partition (views-lane in PARTITION BACK END).
abstract-lane: views-lane

# CHECKS
check-floorplan: place-lane
	$(call run_view,checks/floorplan_check.tcl,$(LANE_DIR)/floorplan_check.log) && cat $(LANE_DIR)/floorplan_check.log

# The case breaks the placed partition in the check's own session. The target passes only if the check runs to
# its end and fails on each of the four faults; a crash is no detection.
check-floorplan-bad: place-lane
	FLOORPLAN_CASE=tests/cases/floorplan_bad.tcl $(call run_view_status,checks/floorplan_check.tcl,$(LANE_DIR)/floorplan_bad.log) \
		&& { echo "floorplan check passed a broken floorplan"; exit 1; } || true
	grep -E '^CHECK|^FAIL' $(LANE_DIR)/floorplan_bad.log
	grep -q '^FAIL floorplan check' $(LANE_DIR)/floorplan_bad.log
	for check in macros keep_outs pins pin_edges; do grep -q "^CHECK $$check .*FAIL" $(LANE_DIR)/floorplan_bad.log; done
	echo "floorplan check failed on the broken floorplan as it should"

# The check and its broken case on the compact placement.
check-floorplan-compact:
	$(MAKE) --no-print-directory GRADE= OUTLINE=compact check-floorplan check-floorplan-bad

# The compact outline's setting against the released placement, whose core it must fail, and every other item
# must pass.
check-floorplan-outline-bad:
	$(MAKE) --no-print-directory GRADE= OUTLINE= place-lane
	$(MAKE) --no-print-directory GRADE= OUTLINE=compact place-lane
	OUTLINE=compact VARIANT=compact FLOORPLAN_DEF=build/sova_lane/place.def \
		$(call run_view_status,checks/floorplan_check.tcl,build/sova_lane_compact/floorplan_outline_bad.log) \
		&& { echo "the compact floorplan check passed the released outline"; exit 1; } || true
	grep -E '^CHECK|^FAIL' build/sova_lane_compact/floorplan_outline_bad.log
	grep -q '^CHECK outline .*FAIL.*compact outline: core 126.36 x 63.18 um (setting 116.64 x 54.00)' \
		build/sova_lane_compact/floorplan_outline_bad.log
	[ $$(grep -c '^CHECK .*FAIL' build/sova_lane_compact/floorplan_outline_bad.log) -eq 1 ]
	echo "the compact floorplan check failed on the released outline as it should"

# The placement stage's own checks on a broken copy of the placed partition. Each of them must fail.
check-stage-bad: place-lane
	$(call run_pnr_status,tests/cases/stage_checks_bad.tcl,$(LANE_DIR)/stage_checks_bad.log) \
		&& { echo "the stage checks passed a broken placement"; exit 1; } || true
	grep '^CHECK' $(LANE_DIR)/stage_checks_bad.log
	for check in constrained macros supply_pins scan_chains spare_cells placement; do \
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
TOP_DIR           := build/sova_top$(VARIANT_SUFFIX)
# The top that is handed off and held to the own checks: the 1.6 ECO's. A grade or outline delivers its own top
# and partition.
DELIVERED_TOP     := $(if $(VARIANT),sova_top$(VARIANT_SUFFIX),sova_top_eco3)
DELIVERED_LANE    := sova_lane$(VARIANT_SUFFIX)
DELIVERED_DIR     := build/$(DELIVERED_TOP)
DELIVERED_GDS     := $(if $(filter sova_top$(VARIANT_SUFFIX),$(DELIVERED_TOP)),gds-top,gds-eco3)
export DELIVERED_TOP DELIVERED_LANE
TOP_RTL           := $(call design_files,designs/sova_top.json)
SPINE_FILES       := $(filter-out $(LANE_RTL),$(TOP_RTL))
SPINE_RTL         := $(addprefix $(if $(VARIANT),$(VARIANT_SOURCE)/),$(SPINE_FILES))
VARIANT_SOURCE_STEP := $(if $(VARIANT),eco3-source)
TOP_LIST          := $(TOP_DIR)/synth/sova_top.f
TOP_NETLIST       := $(TOP_DIR)/synth/sova_top.v
LANE_ABSTRACT_LEF := $(LANE_DIR)/abstract/sova_lane.lef
LANE_ABSTRACT_LIB := $(LANE_DIR)/abstract/sova_lane_SS.lib
export LANE_ABSTRACT_LEF LANE_ABSTRACT_LIB

TOP_FLOW_LIB := flow/common/design.tcl flow/common/checks.tcl flow/common/spare_cells.tcl $(wildcard flow/common/top_*.tcl) \
	flow/sova_lane/scan.tcl
TOP_SETUP    := flow/sova_top/setup.tcl $(TOP_FLOW_LIB) sdc/sova_top.sdc $(PNR_OPTIONS) $(LANE_ABSTRACT_LEF) $(LANE_ABSTRACT_LIB)

.PHONY: top synth-top floorplan-top place-top

top: place-top

$(TOP_LIST): designs/sova_top.json designs/sova_lane.json $(VARIANT_SOURCE_STEP)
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

.PHONY: model-check vectors-check bench-top bench-lane bench-eco1 mutants-top early-lane early-top early-lane-900 \
	early-top-900 early-lane-compact early-top-compact ci

# The model's own tests and the reliability bound against the per-loser reference.
model-check:
	python3 model/test_model.py
	python3 model/check_soft_output.py

# The committed vectors are generated files: they must equal a fresh run of their generator.
vectors-check:
	rm -rf $(MODEL_DIR)/cases && mkdir -p $(MODEL_DIR)/cases
	python3 model/gen_vectors.py --out $(MODEL_DIR)/cases > $(MODEL_DIR)/gen_vectors.log
	for case in $$(ls $(MODEL_DIR)/cases); do diff -r tests/cases/$$case $(MODEL_DIR)/cases/$$case || exit 1; done
	echo "vectors equal their generator"

# The bench's runs and the coverage they reach share one run for each level, which reads the design once and
# takes the two checks side by side. Coverage is held from RTL freeze on.
bench-top:
	$(SIGNOFF) run signoff/sova_top.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(RUN_DIR)/bench_top

bench-lane:
	$(SIGNOFF) run signoff/sova_lane.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out $(RUN_DIR)/bench_lane

# The ECO's bench and coverage on its patched copy.
bench-eco1: eco1-source
	$(SIGNOFF) run signoff/sova_top_eco1.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
		--out $(RUN_DIR)/bench_eco1

mutants-top:
	$(SIGNOFF) run signoff/sova_top.toml --only mutants -j $(SIGNOFF_CORES) --out $(RUN_DIR)/mutants_top

# Constraints and taps before routing: the placed partition, and the top's synthesized netlist, of the 800 MHz
# build or of the variant that GRADE or OUTLINE names.
early-lane: place-lane $(if $(VARIANT),$(VARIANT_LANE_DESIGN))
	$(SIGNOFF) run signoff/sova_lane$(VARIANT_SUFFIX).toml --early $(LANE_DIR)/place.def -j $(SIGNOFF_CORES) \
		--out $(RUN_DIR)/early_lane$(VARIANT_SUFFIX)

early-top: synth-top $(if $(VARIANT),$(VARIANT_TOP_DESIGN))
	$(SIGNOFF) run signoff/sova_top$(VARIANT_SUFFIX).toml --early $(TOP_DIR)/synth.v -j $(SIGNOFF_CORES) \
		--out $(RUN_DIR)/early_top$(VARIANT_SUFFIX)

early-lane-900 early-top-900:
	$(MAKE) --no-print-directory GRADE=900 $(@:-900=)

early-lane-compact early-top-compact:
	$(MAKE) --no-print-directory OUTLINE=compact $(@:-compact=)

# CONTINUOUS INTEGRATION
# The mutant check takes longest and runs beside the other steps, which follow one another. The two chains hold
# 15 cores between them. The flow's own stages keep the thread counts that they pin, six at most.
CI_DIR          := build/ci
CI_STEPS        := model-check vectors-check place-lane check-floorplan check-floorplan-bad check-floorplan-compact \
	check-floorplan-outline-bad check-stage-bad equiv-lane early-lane early-top early-lane-900 early-top-900 \
	early-lane-compact early-top-compact bench-top bench-lane bench-eco1 bench-eco2 bench-eco3
CI_CORES        ?= 6
CI_MUTANT_CORES ?= 9

# ci_step STEP,CORES: the step's log and its exit status and seconds go to CI_DIR
ci_step = step_begin=$$(date +%s); \
	$(MAKE) --no-print-directory $(1) SIGNOFF_CORES=$(2) > $(CI_DIR)/$(1).log 2>&1 && status=0 || status=$$?; \
	seconds=$$(( $$(date +%s) - step_begin )); echo "$$status $$seconds" > $(CI_DIR)/$(1).status; \
	echo "ci: $(1) ended with exit $$status after $$seconds s"

# A step that left no status did not run, and fails.
ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR); ci_begin=$$(date +%s); \
	{ $(call ci_step,mutants-top,$(CI_MUTANT_CORES)); } & \
	for step in $(CI_STEPS); do $(call ci_step,$$step,$(CI_CORES)); done; \
	wait; \
	for step in $(CI_STEPS) mutants-top; do echo "=== $$step"; cat $(CI_DIR)/$$step.log || true; done; \
	passed=0; failed=0; failures=""; echo "=== step times"; \
	for step in $(CI_STEPS) mutants-top; do \
		status=none; seconds=0; \
		if [ -f $(CI_DIR)/$$step.status ]; then read status seconds < $(CI_DIR)/$$step.status || status=unread; fi; \
		if [ "$$status" = 0 ]; then passed=$$((passed + 1)); result=pass; \
		else failed=$$((failed + 1)); failures="$$failures $$step"; result="fail ($$status)"; fi; \
		printf '%-20s %6s s  %s\n' $$step $$seconds "$$result"; \
	done; \
	echo "wall time $$(( $$(date +%s) - ci_begin )) s"; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ===========================================================================
# PARTITION BACK END
# ===========================================================================
# Clock tree, routing, fill and the hand-off views of the placed partition, and its sign-off. Each layout stage
# reads the previous stage's database and writes its own, with the same stamps as the front end.
LANE_BACKEND_LIB := flow/common/backend.tcl $(PNR_BACKEND_OPTIONS)
LANE_GDS_FILES   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SIGNOFF_LOCK     ?= build/signoff.lock

.PHONY: cts-lane route-lane eco-lane finish-lane gds-lane views-lane picture-place-lane picture-lane power-sources-lane signoff-lane \
	check-eco-repair check-eco-bad

cts-lane route-lane eco-lane finish-lane views-lane check-eco-repair check-eco-bad: private PNR_THREADS = 6

cts-lane: place-lane
	$(call staged,$(LANE_DIR)/cts.odb,$(LANE_DIR)/place.odb $(LANE_SETUP) $(LANE_BACKEND_LIB) \
		flow/sova_lane/cts.tcl,$(call run_pnr,flow/sova_lane/cts.tcl,$(LANE_DIR)/cts.log))

route-lane: cts-lane
	$(call staged,$(LANE_DIR)/route.odb,$(LANE_DIR)/cts.odb $(LANE_SETUP) $(LANE_BACKEND_LIB) \
		flow/sova_lane/route.tcl,$(call run_pnr,flow/sova_lane/route.tcl,$(LANE_DIR)/route.log))

# The post-route ECO repairs what the route left, places and routes only the cells and nets that it changed,
# and writes what it changed and the worst paths to reports/eco.rpt and reports/eco_paths.rpt.
eco-lane: route-lane
	$(call staged,$(LANE_DIR)/eco.odb,$(LANE_DIR)/route.odb $(LANE_SETUP) $(LANE_BACKEND_LIB) $(PNR_ECO_OPTIONS) \
		flow/common/eco.tcl flow/sova_lane/eco.tcl,$(call run_pnr,flow/sova_lane/eco.tcl,$(LANE_DIR)/eco.log))

# The ECO with a hold margin above the worst hold slack at FF must add buffers, place and route them without a
# router violation, and move no cell that the repair left alone. It writes eco_case.* beside the flow's files.
check-eco-repair: eco-lane
	ECO_CASE=tests/cases/eco/hold_margin.tcl $(call run_pnr,flow/sova_lane/eco.tcl,$(LANE_DIR)/eco_case.log)
	sed -n '3,14p' $(LANE_DIR)/reports/eco_case.rpt
	grep -Eq '^cells added +[1-9]' $(LANE_DIR)/reports/eco_case.rpt
	grep -Eq '^nets rerouted +[1-9]' $(LANE_DIR)/reports/eco_case.rpt
	grep -q '^router violations after the ECO: 0$$' $(LANE_DIR)/reports/eco_case.rpt
	grep -q '^CHECK kept_cells .*PASS' $(LANE_DIR)/eco_case.log
	echo "the ECO placed and routed its repair as it should"

# The ECO's own checks on a broken copy of its layout. Each must fail.
check-eco-bad: eco-lane
	$(call run_pnr_status,tests/cases/eco_checks_bad.tcl,$(LANE_DIR)/eco_bad.log) \
		&& { echo "the ECO checks passed a broken layout"; exit 1; } || true
	grep '^CHECK' $(LANE_DIR)/eco_bad.log
	for check in slack_slow slack_fast routing kept_cells; do grep -q "^CHECK $$check .*FAIL" $(LANE_DIR)/eco_bad.log; done
	grep -q 'failed checks' $(LANE_DIR)/eco_bad.log
	echo "the ECO checks failed on the broken layout as they should"

finish-lane: eco-lane
	$(call staged,$(LANE_DIR)/final.odb,$(LANE_DIR)/eco.odb $(LANE_SETUP) $(LANE_BACKEND_LIB) \
		flow/sova_lane/finish.tcl,$(call run_pnr,flow/sova_lane/finish.tcl,$(LANE_DIR)/finish.log))

# The GDS is merged by KLayout from the final DEF and the kit's cell layouts. The memory macro has no layout
# and stays an empty cell, which sign-off treats as a black box.
gds-lane: finish-lane
	$(call staged,$(LANE_DIR)/final.gds,$(LANE_DIR)/final.def flow/common/stream_gds.py $(LANE_GDS_FILES),\
		klayout -zz -rd design=sova_lane -rd def_file=$(LANE_DIR)/final.def -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt \
			-rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(LANE_GDS_FILES)" \
			-rd allow_empty='fakeregfile_.*' -rd out=$(LANE_DIR)/final.gds -r flow/common/stream_gds.py \
			> $(LANE_DIR)/gds.log 2>&1 || { tail -20 $(LANE_DIR)/gds.log; exit 1; })

# The timing views and the hand-off take their parasitics from the open extractor, which reads the final DEF
# with the kit's via resistances and rules, as sign-off does. The router's own extraction reads about 13% more
# capacitance (tools/README.rst), which made the views up to 17 ps off at the top's ports.
EXTRACT_INPUTS := flow/common/extract.tcl $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

extract-lane: finish-lane
	$(call staged,$(LANE_DIR)/views.spef,$(LANE_DIR)/final.def $(EXTRACT_INPUTS),\
		EXTRACT_DEF=$(LANE_DIR)/final.def EXTRACT_SPEF=$(LANE_DIR)/views.spef EXTRACT_LEFS= \
		$(call run_view,flow/common/extract.tcl,$(LANE_DIR)/extract.log))

views-lane: finish-lane extract-lane
	$(call staged,$(LANE_DIR)/abstract/sova_lane.lef,$(LANE_DIR)/final.odb $(LANE_DIR)/views.spef $(LANE_SETUP) \
		$(LANE_BACKEND_LIB) flow/sova_lane/abstract.tcl,\
		for corner in SS TT FF; do \
			ABSTRACT_CORNER=$$corner $(call run_pnr,flow/sova_lane/abstract.tcl,$(LANE_DIR)/abstract_$$corner.log); \
		done)

# The committed pictures of the placed and the routed partition are these, reduced to 64 colours.
picture-place-lane: place-lane
	convert $(LANE_DIR)/place.png -resize 900x -colors 64 PNG8:runs/sova_lane$(VARIANT_SUFFIX)_place.png

picture-lane: finish-lane
	PICTURE_DEF=$(LANE_DIR)/final.def PICTURE_PNG=$(LANE_DIR)/final.png \
		$(call run_view,flow/common/route_picture.tcl,$(LANE_DIR)/final_picture.log)
	convert $(LANE_DIR)/final.png -resize 900x -colors 64 PNG8:runs/sova_lane$(VARIANT_SUFFIX)_route.png

# The partition's IR feed points are the crossings of the top's M8 straps with its M5 straps. The script finds
# them for every instance and rewrites the generated block of sign-off's [power] table with those of one. The
# mirrored instances share their row neighbours' points. Fed as the north row, the partition's run gave the
# larger drop on both rails (doc/budgets.rst, section Static IR drop), although the south row has fewer VDD
# points, so the north row's u_lane0 feeds it.
IR_FEED_INSTANCE ?= u_lane0

# Each outline has its own file of points, which both grades share.
LANE_SOURCES := signoff/sova_lane$(if $(OUTLINE),_$(OUTLINE))_sources.toml

power-sources-lane: finish-lane place-top
	python3 flow/sova_lane/ir_sources.py $(TOP_DIR)/place.def $(LANE_DIR)/final.def $(LANE_SOURCES) \
		$(IR_FEED_INSTANCE)

# The partition of release 1.1, built from the release commit's own files in a folder of its own. The partition's
# sign-off holds the ports, pins and outline of the layout to it, so that its abstract stays as released.
RELEASE_1_1  := edb69ed
LANE_1_1_DIR := build/release_1.1
LANE_1_1_DEF := $(LANE_1_1_DIR)/build/sova_lane/final.def

.PHONY: lane-1.1

lane-1.1:
	$(call staged,$(LANE_1_1_DEF),,rm -rf $(LANE_1_1_DIR) && mkdir -p $(LANE_1_1_DIR) \
		&& git archive $(RELEASE_1_1) | tar -x -C $(LANE_1_1_DIR) \
		&& $(MAKE) --no-print-directory -C $(LANE_1_1_DIR) finish-lane > $(LANE_1_1_DIR).log 2>&1 \
		|| { tail -20 $(LANE_1_1_DIR).log; exit 1; })

# A grade's partition keeps the ports, pins and outline of the 800 MHz partition of the same checkout, and the
# compact partition its ports and pin order, which their sign-off compares with that partition's final layout.
# The design description of either is that of the partition with the variant's period, its bench on the copy with
# both patches.
LANE_FROZEN_STEP  := $(if $(VARIANT),lane-released $(VARIANT_LANE_DESIGN),lane-1.1)

.PHONY: lane-released $(VARIANT_LANE_DESIGN)

lane-released:
	$(MAKE) --no-print-directory GRADE= OUTLINE= finish-lane

$(VARIANT_LANE_DESIGN): eco3-source
	@mkdir -p $(dir $@)
	python3 flow/common/patched_design.py designs/sova_lane.json $(VARIANT_SOURCE) $@ $(if $(SYM_PERIOD_NS),--period $(SYM_PERIOD_NS))

# Only one whole sign-off runs on the machine at a time, so every run waits for the shared lock. SIGNOFF_ARGS
# passes more options, such as --record after a change that moves the figures.
signoff-lane: gds-lane views-lane $(LANE_FROZEN_STEP)
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sova_lane$(VARIANT_SUFFIX).toml -j 6 $(SIGNOFF_ARGS)

# ===========================================================================
# PARTITION POWER ESTIMATE
# ===========================================================================
# The workload run of the top-level testbench on the RTL gives the activity of u_lane0's registers, input ports
# and the outputs of the macros and clock gates, named as in the placed netlist. The same file prices every
# stage, so that two layouts differ only by what the flow did. The clock comes from the constraints, and the
# logic and the clock gates' enables from propagation.
POWER_DIR       := build/power
POWER_VCD       := $(POWER_DIR)/lane0.vcd
LANE_ACTIVITY   := $(POWER_DIR)/sova_lane_activity.tcl
ACTIVITY_SOURCE := $(TOP_RTL) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v tb/sova_top_tb.sv tb/lane_activity_tb.sv
ACTIVITY_INPUTS := $(ACTIVITY_SOURCE) $(wildcard tests/cases/workload/*) flow/common/vcd_activity.py $(LANE_DIR)/place.v

.PHONY: power-activity power-lane

# The bench prints its own verdict, which must be a pass, since a failing run can stop anywhere. The gated clocks
# are taken from the dump because the timer passes half of an enable's transitions on to the gated clock, where
# the gate's latch blocks them.
power-activity: place-lane
	$(need_simulator)
	$(call staged,$(LANE_ACTIVITY),$(ACTIVITY_INPUTS),\
		mkdir -p $(POWER_DIR) && printf "%s\n" $(ACTIVITY_SOURCE) +test=workload +vcd=$(POWER_VCD) > $(POWER_DIR)/files.f \
		&& { $(call run_sim_status,$(POWER_DIR)/files.f,lane_activity_tb,$(POWER_DIR)/sim.log) || true; } \
		&& grep -qx "BENCH PASS" $(POWER_DIR)/sim.log \
		&& python3 flow/common/vcd_activity.py --vcd $(POWER_VCD) --scope lane_activity_tb.bench.dut.u_lane0 \
			--netlist $(LANE_DIR)/place.v --module sova_lane --cell-output fakeregfile_128x64/rdata_out \
			--cell-output ICGx1_ASAP7_75t_R/GCLK --skip-port sym_clk --out $(LANE_ACTIVITY) | tee $(POWER_DIR)/activity.log)

# One stage of the partition (STAGE: place, cts, route, eco or final), or another database through POWER_DB.
# POWER_SPEF replaces the estimated wires with an extraction.
STAGE        ?= cts
POWER_DB     ?= $(LANE_DIR)/$(STAGE).odb
POWER_SPEF   ?=
POWER_REPORT ?= $(POWER_DIR)/sova_lane_$(STAGE).rpt

power-lane: power-activity $(TYPICAL_CELL_LIBS) $(SLOW_MACRO_LIBS)
	POWER_SETUP=flow/sova_lane/setup.tcl POWER_STAGE=$(STAGE) POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) \
		POWER_ACTIVITY=$(LANE_ACTIVITY) POWER_LIMITS=signoff/sova_lane.limits.toml POWER_REPORT=$(POWER_REPORT) \
		$(call run_pnr,flow/common/stage_power.tcl,$(POWER_REPORT:.rpt=.log))
	cat $(POWER_REPORT)

# ===========================================================================
# TOP BACK END
# ===========================================================================
# The top from its placement to GDS. Each stage reads the database of the one before and times the slow and the
# fast corner together, with the partition's view of each corner.
LANE_FAST_LIB   := $(patsubst %_SS.lib,%_FF.lib,$(LANE_ABSTRACT_LIB))
LANE_GDS        ?= $(LANE_DIR)/final.gds
TOP_BACK_SETUP  := $(TOP_SETUP) $(FAST_CELL_LIBS) $(LANE_FAST_LIB)
TOP_CELL_GDS    := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_TOOL     := klayout

.PHONY: cts-top route-top eco-top finish-top gds-top signoff-top picture-top

cts-top: private PNR_THREADS = 4
cts-top: place-top $(FAST_CELL_LIBS)
	$(call staged,$(TOP_DIR)/cts.odb,$(TOP_DIR)/place.odb $(TOP_BACK_SETUP) flow/sova_top/cts.tcl,\
		$(call run_pnr,flow/sova_top/cts.tcl,$(TOP_DIR)/cts.log))

route-top: private PNR_THREADS = 4
route-top: cts-top
	$(call staged,$(TOP_DIR)/route.odb,$(TOP_DIR)/cts.odb $(TOP_BACK_SETUP) flow/sova_top/route.tcl,\
		$(call run_pnr,flow/sova_top/route.tcl,$(TOP_DIR)/route.log))

eco-top: private PNR_THREADS = 4
eco-top: route-top
	$(call staged,$(TOP_DIR)/eco.odb,$(TOP_DIR)/route.odb $(TOP_BACK_SETUP) $(PNR_ECO_OPTIONS) flow/common/eco.tcl \
		flow/sova_top/eco.tcl,$(call run_pnr,flow/sova_top/eco.tcl,$(TOP_DIR)/eco.log))

# The picture of the routed top is the one in runs/.
finish-top: private PNR_THREADS = 4
finish-top: eco-top
	$(call staged,$(TOP_DIR)/final.odb,$(TOP_DIR)/eco.odb $(TOP_BACK_SETUP) flow/sova_top/finish.tcl \
		flow/sova_top/route_picture.tcl,$(call run_pnr,flow/sova_top/finish.tcl,$(TOP_DIR)/finish.log) \
		&& PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_PNG=$(TOP_DIR)/final.png \
		$(call run_view,flow/sova_top/route_picture.tcl,$(TOP_DIR)/final_picture.log))

# The committed picture of the routed top is this one, reduced to 64 colours.
picture-top: finish-top
	convert $(TOP_DIR)/final.png -resize 1000x -colors 64 PNG8:runs/sova_top$(VARIANT_SUFFIX)_route.png

# The partition's routed layout is the master of its four instances.
# top_gds DIR: the DEF of a top layout in DIR merged with the partition's and the cells' GDS into DIR/final.gds
top_gds = $(call staged,$(1)/final.gds,$(1)/final.def $(LANE_GDS) $(LANE_ABSTRACT_LEF) $(TOP_CELL_GDS) \
	flow/common/top_stream.py,\
	$(STREAM_TOOL) -zz -rd def_file=$(1)/final.def -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd tech_lef=$(TECH_LEF) -rd lef_files="$(CELL_LEFS) $(LANE_ABSTRACT_LEF)" -rd cell_gds="$(TOP_CELL_GDS)" \
		-rd block_gds="sova_lane=$(LANE_GDS)" \
		-rd out_file=$(1)/final.gds.part -rd top=sova_top -r flow/common/top_stream.py \
		> $(1)/stream.log 2>&1 || { tail -20 $(1)/stream.log; exit 1; }; \
	mv $(1)/final.gds.part $(1)/final.gds)

gds-top: finish-top gds-lane
	$(call top_gds,$(TOP_DIR))

# The levels check reads the partition's own run, which must come first. A variant's top is described as the copy
# with both patches, at the variant's period, and its sign-off compares its ports and pins with the 800 MHz top of
# the same checkout.
TOP_FROZEN_STEP := $(if $(VARIANT),top-released)

.PHONY: $(VARIANT_TOP_DESIGN) top-released

top-released:
	$(MAKE) --no-print-directory GRADE= OUTLINE= finish-top

$(VARIANT_TOP_DESIGN): eco3-source
	@mkdir -p $(dir $@)
	python3 flow/common/patched_design.py $(VARIANT_SOURCE)/designs/sova_top.json $(VARIANT_SOURCE) $@ \
		$(if $(SYM_PERIOD_NS),--period $(SYM_PERIOD_NS) --fab-period $(FAB_PERIOD_NS))

signoff-top: gds-top $(if $(VARIANT),$(VARIANT_TOP_DESIGN)) $(TOP_FROZEN_STEP)
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sova_top$(VARIANT_SUFFIX).toml -j 6 $(SIGNOFF_ARGS)

# ===========================================================================
# RELEASE 1.1: COUNTER CLEAR BY ECO
# ===========================================================================
# The 1.0 sources stay as they are. The change's RTL and bench are a patch that is applied to a copy, whose
# synthesis is the netlist that the ECO's layout must equal. The ECO itself edits the released top's routed
# database from the post-route ECO stage.
ECO1_DIR     := build/sova_top_eco1
ECO1_PATCH   := eco/counter_clear.patch
ECO1_SOURCE  := $(ECO1_DIR)/source
ECO1_DESIGN  := $(ECO1_DIR)/sova_top.json
ECO1_COPIED  := $(sort $(wildcard rtl/*.sv tb/*.sv) designs/sova_top.json)
ECO1_NETLIST := $(ECO1_DIR)/synth/sova_top.v

.PHONY: eco1-source synth-eco1

# patched_copy SOURCE,DESIGN,PATCHES: the sources with the patches applied in order, and the copy's design
# description. The copy is made beside its place and renamed, so a patch that does not apply leaves no copy.
patched_copy = rm -rf $(1) $(1).part && mkdir -p $(1).part && cp --parents $(ECO1_COPIED) $(1).part \
	$(foreach patch,$(3),&& patch -s -p1 -d $(1).part < $(patch)) \
	&& mv $(1).part $(1) && python3 flow/common/patched_design.py $(1)/designs/sova_top.json $(1) $(2)

eco1-source:
	$(call staged,$(ECO1_DESIGN),$(ECO1_PATCH) $(ECO1_COPIED) flow/common/patched_design.py,\
		$(call patched_copy,$(ECO1_SOURCE),$(ECO1_DESIGN),$(ECO1_PATCH)))

synth-eco1: private SLOW_MACRO_LIBS := $(SLOW_MACRO_LIBS) $(LANE_ABSTRACT_LIB)
synth-eco1: private MACRO_LEFS := $(MACRO_LEFS) $(LANE_ABSTRACT_LEF)
synth-eco1: eco1-source abstract-lane $(SLOW_CELL_LIBS)
	@mkdir -p $(ECO1_DIR)/synth
	printf '%s\n' $(addprefix $(ECO1_SOURCE)/,$(SPINE_FILES)) > $(ECO1_DIR)/synth/sova_top.f
	$(call staged,$(ECO1_NETLIST),$(ECO1_DIR)/synth/sova_top.f $(ECO1_PATCH) tools/synth.tcl sdc/sova_top.sdc \
		$(SLOW_CELL_LIBS) $(LANE_ABSTRACT_LIB) $(LANE_ABSTRACT_LEF),\
		$(call run_synth,sova_top,$(ECO1_DIR)/synth,sdc/sova_top.sdc,$(ECO1_DIR)/synth/sova_top.f))

# The ECO reads the database of the 1.0 post-route ECO stage and writes its own final database with fill, its
# netlist and parasitics, and reports/eco1.rpt with what it changed and the slack before and after.
.PHONY: eco1 gds-eco1 signoff-eco1 picture-eco1

eco1: private PNR_THREADS = 4
eco1: eco-top $(FAST_CELL_LIBS)
	$(call staged,$(ECO1_DIR)/final.odb,$(TOP_DIR)/eco.odb $(TOP_BACK_SETUP) $(PNR_ECO_OPTIONS) flow/common/eco.tcl \
		flow/common/top_scan.tcl flow/sova_top/eco1.tcl,$(call run_pnr,flow/sova_top/eco1.tcl,$(ECO1_DIR)/eco1.log))

gds-eco1: eco1 gds-lane
	$(call top_gds,$(ECO1_DIR))

# The committed picture of the delivered top, reduced to 64 colours.
picture-eco1: eco1
	PICTURE_DEF=$(ECO1_DIR)/final.def PICTURE_PNG=$(ECO1_DIR)/final.png \
		$(call run_view,flow/sova_top/route_picture.tcl,$(ECO1_DIR)/final_picture.log)
	convert $(ECO1_DIR)/final.png -resize 1000x -colors 64 PNG8:runs/sova_top_eco1_route.png

# Its levels check reads the partition's own run, and its frozen check the top's post-route ECO layout.
signoff-eco1: gds-eco1 synth-eco1
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sova_top_eco1.toml -j 6 $(SIGNOFF_ARGS)

# ===========================================================================
# RELEASE 1.3: BUS ERROR FLAG BY A METAL-ONLY ECO
# ===========================================================================
# The change's RTL and bench are a second patch, applied after the 1.1 patch to a copy of the same sources. Its
# synthesis is the netlist that the layout of the metal-only ECO must equal.
ECO2_DIR     := build/sova_top_eco2
ECO2_PATCH   := eco/bus_error_flag.patch
ECO2_SOURCE  := $(ECO2_DIR)/source
ECO2_DESIGN  := $(ECO2_DIR)/sova_top.json
ECO2_NETLIST := $(ECO2_DIR)/synth/sova_top.v

.PHONY: eco2-source synth-eco2 bench-eco2

eco2-source:
	$(call staged,$(ECO2_DESIGN),$(ECO1_PATCH) $(ECO2_PATCH) $(ECO1_COPIED) flow/common/patched_design.py,\
		$(call patched_copy,$(ECO2_SOURCE),$(ECO2_DESIGN),$(ECO1_PATCH) $(ECO2_PATCH)))

synth-eco2: private SLOW_MACRO_LIBS := $(SLOW_MACRO_LIBS) $(LANE_ABSTRACT_LIB)
synth-eco2: private MACRO_LEFS := $(MACRO_LEFS) $(LANE_ABSTRACT_LEF)
synth-eco2: eco2-source abstract-lane $(SLOW_CELL_LIBS)
	@mkdir -p $(ECO2_DIR)/synth
	printf '%s\n' $(addprefix $(ECO2_SOURCE)/,$(SPINE_FILES)) > $(ECO2_DIR)/synth/sova_top.f
	$(call staged,$(ECO2_NETLIST),$(ECO2_DIR)/synth/sova_top.f $(ECO1_PATCH) $(ECO2_PATCH) tools/synth.tcl \
		sdc/sova_top.sdc $(SLOW_CELL_LIBS) $(LANE_ABSTRACT_LIB) $(LANE_ABSTRACT_LEF),\
		$(call run_synth,sova_top,$(ECO2_DIR)/synth,sdc/sova_top.sdc,$(ECO2_DIR)/synth/sova_top.f))

# The patched bench and coverage on the copy, with the directed bench of the flag beside it.
bench-eco2: eco2-source
	$(SIGNOFF) run signoff/sova_top_eco2.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
		--out $(RUN_DIR)/bench_eco2

# ===========================================================================
# RELEASE 1.6: ERROR RESPONSE CUT BY A FAB RESET
# ===========================================================================
# A third patch, applied after the other two, makes a fab reset that cuts the first cycle of an ERROR response
# keep that response for after the reset. The variants build their top from this copy too.
ECO3_DIR     := build/sova_top_eco3
ECO3_PATCH   := eco/error_reset.patch
ECO3_SOURCE  := $(ECO3_DIR)/source
ECO3_DESIGN  := $(ECO3_DIR)/sova_top.json
ECO3_NETLIST := $(ECO3_DIR)/synth/sova_top.v
ECO3_PATCHES := $(ECO1_PATCH) $(ECO2_PATCH) $(ECO3_PATCH)

.PHONY: eco3-source synth-eco3 bench-eco3

eco3-source:
	$(call staged,$(ECO3_DESIGN),$(ECO3_PATCHES) $(ECO1_COPIED) flow/common/patched_design.py,\
		$(call patched_copy,$(ECO3_SOURCE),$(ECO3_DESIGN),$(ECO3_PATCHES)))

synth-eco3: private SLOW_MACRO_LIBS := $(SLOW_MACRO_LIBS) $(LANE_ABSTRACT_LIB)
synth-eco3: private MACRO_LEFS := $(MACRO_LEFS) $(LANE_ABSTRACT_LEF)
synth-eco3: eco3-source abstract-lane $(SLOW_CELL_LIBS)
	@mkdir -p $(ECO3_DIR)/synth
	printf '%s\n' $(addprefix $(ECO3_SOURCE)/,$(SPINE_FILES)) > $(ECO3_DIR)/synth/sova_top.f
	$(call staged,$(ECO3_NETLIST),$(ECO3_DIR)/synth/sova_top.f $(ECO3_PATCHES) tools/synth.tcl \
		sdc/sova_top.sdc $(SLOW_CELL_LIBS) $(LANE_ABSTRACT_LIB) $(LANE_ABSTRACT_LEF),\
		$(call run_synth,sova_top,$(ECO3_DIR)/synth,sdc/sova_top.sdc,$(ECO3_DIR)/synth/sova_top.f))

# The patched bench and coverage on the copy, with the directed bench of the flag and of the cut response.
bench-eco3: eco3-source
	$(SIGNOFF) run signoff/sova_top_eco3.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) \
		--out $(RUN_DIR)/bench_eco3

# ===========================================================================
# RELEASE 1.3: BUS ERROR FLAG ON SPARE CELLS, LAYOUT
# ===========================================================================
# The metal-only ECO takes the delivered 1.1 top's final database with its fill. The first session rewires the
# spare cells and writes the layout with the changed nets unrouted, the second routes those nets alone in a
# scratch copy in which every other wire is held, and the third takes the layout with their wiring spliced in
# and writes the ECO's database, netlist, parasitics and reports/eco2.rpt.
SPARE_ECO_SCRIPTS := flow/common/spare_eco.tcl flow/sova_top/spare_route.tcl flow/sova_top/spare_finish.tcl \
	flow/common/splice_nets.py flow/common/eco.tcl flow/common/top_scan.tcl

# spare_eco NAME,DIR: the three sessions of a metal-only ECO whose first session is flow/sova_top/NAME.tcl
spare_eco = mkdir -p $(2)/reports \
	&& $(call run_pnr,flow/sova_top/$(1).tcl,$(2)/$(1).log) \
	&& SPARE_ECO=$(1) $(call run_pnr,flow/sova_top/spare_route.tcl,$(2)/$(1)_route.log) \
	&& python3 flow/common/splice_nets.py --base $(2)/edit.def --routed $(2)/routed.def --prefix $(1) \
		--nets $(2)/$(1)_nets.txt --branches $(2)/$(1)_branches.txt --joins $(2)/$(1)_joins.txt --out $(2)/spliced.def \
	&& SPARE_ECO=$(1) $(call run_pnr,flow/sova_top/spare_finish.tcl,$(2)/$(1)_finish.log)

.PHONY: eco2 gds-eco2 signoff-eco2 picture-eco2

eco2: private PNR_THREADS = 4
eco2: eco1
	$(call staged,$(ECO2_DIR)/final.odb,$(ECO1_DIR)/final.odb $(ECO1_DIR)/final.spef $(TOP_BACK_SETUP) \
		$(TOP_DIR)/spare_cells.txt flow/sova_top/eco2.tcl $(SPARE_ECO_SCRIPTS),$(call spare_eco,eco2,$(ECO2_DIR)))

gds-eco2: eco2 gds-lane
	$(call top_gds,$(ECO2_DIR))

# The committed picture of the delivered top, reduced to 64 colours.
picture-eco2: eco2
	PICTURE_DEF=$(ECO2_DIR)/final.def PICTURE_PNG=$(ECO2_DIR)/final.png \
		$(call run_view,flow/sova_top/route_picture.tcl,$(ECO2_DIR)/final_picture.log)
	convert $(ECO2_DIR)/final.png -resize 1000x -colors 64 PNG8:runs/sova_top_eco2_route.png

# Its levels check reads the partition's own run, and its frozen check the delivered 1.1 top.
signoff-eco2: gds-eco2 synth-eco2
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sova_top_eco2.toml -j 6 $(SIGNOFF_ARGS)

# ===========================================================================
# RELEASE 1.6: ERROR RESPONSE CUT BY A FAB RESET, LAYOUT
# ===========================================================================
# The second metal-only ECO takes the delivered 1.3 top's final database and wires two more spare cells, in the
# same three sessions as the first.
.PHONY: eco3 gds-eco3 signoff-eco3 picture-eco3

eco3: private PNR_THREADS = 4
eco3: eco2
	$(call staged,$(ECO3_DIR)/final.odb,$(ECO2_DIR)/final.odb $(ECO2_DIR)/final.spef $(TOP_BACK_SETUP) \
		$(TOP_DIR)/spare_cells.txt flow/sova_top/eco3.tcl $(SPARE_ECO_SCRIPTS),$(call spare_eco,eco3,$(ECO3_DIR)))

gds-eco3: eco3 gds-lane
	$(call top_gds,$(ECO3_DIR))

# The committed picture of the delivered top, reduced to 64 colours.
picture-eco3: eco3
	PICTURE_DEF=$(ECO3_DIR)/final.def PICTURE_PNG=$(ECO3_DIR)/final.png \
		$(call run_view,flow/sova_top/route_picture.tcl,$(ECO3_DIR)/final_picture.log)
	convert $(ECO3_DIR)/final.png -resize 1000x -colors 64 PNG8:runs/sova_top_eco3_route.png

# Its levels check reads the partition's own run, and its frozen check the delivered 1.3 top.
signoff-eco3: gds-eco3 synth-eco3
	flock $(SIGNOFF_LOCK) $(SIGNOFF) run signoff/sova_top_eco3.toml -j 6 $(SIGNOFF_ARGS)

# Both levels and the ECOs from a clean checkout to GDS, the whole sign-off run of each, the hand-off views of the
# delivered top, then the project's own checks, and the same for each speed grade. Every part runs, and the target
# fails if any part did.
GRADES   := 900
OUTLINES := compact

.PHONY: signoff signoff-variant
signoff:
	@status=0; \
	$(MAKE) --no-print-directory GRADE= OUTLINE= signoff-lane || status=1; \
	$(MAKE) --no-print-directory GRADE= OUTLINE= signoff-top || status=1; \
	$(MAKE) --no-print-directory GRADE= OUTLINE= signoff-eco1 || status=1; \
	$(MAKE) --no-print-directory GRADE= OUTLINE= signoff-eco2 || status=1; \
	$(MAKE) --no-print-directory GRADE= OUTLINE= signoff-eco3 || status=1; \
	$(MAKE) --no-print-directory GRADE= OUTLINE= handoff || status=1; \
	$(MAKE) --no-print-directory GRADE= OUTLINE= own-checks || status=1; \
	for grade in $(GRADES); do $(MAKE) --no-print-directory GRADE=$$grade OUTLINE= signoff-variant || status=1; done; \
	for outline in $(OUTLINES); do $(MAKE) --no-print-directory GRADE= OUTLINE=$$outline signoff-variant || status=1; done; \
	exit $$status

# One speed grade or outline: both levels to GDS, their sign-off runs, hand-off views and own checks.
signoff-variant:
	@[ -n "$(VARIANT)" ] || { echo "signoff-variant needs GRADE or OUTLINE"; exit 1; }
	@status=0; \
	$(MAKE) --no-print-directory signoff-lane || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# ===========================================================================
# HAND-OFF
# ===========================================================================
# Every view that chip integration takes, of the delivered top and of the partition, in one folder. The kit's
# extraction rules hold a single model, so each level's parasitics are copied once for each corner that sign-off
# times. The constraints are written out by the timer from those that sign-off reads, so that they stand alone.
HANDOFF_DIR     := build/handoff$(VARIANT_SUFFIX)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_SDC     := flow/common/handoff_sdc.tcl
LANE_VIEWS      := $(LANE_DIR)/abstract/sova_lane.lef $(foreach corner,$(HANDOFF_CORNERS),$(LANE_DIR)/abstract/sova_lane_$(corner).lib)

.PHONY: extract-lane extract-top views-top sdc-lane sdc-top handoff

views-top sdc-lane sdc-top: private PNR_THREADS = 4

# The top's abstract, and its timing views with the partitions inside, each corner in a session of its own.
extract-top: $(DELIVERED_GDS) views-lane
	$(call staged,$(DELIVERED_DIR)/views.spef,$(DELIVERED_DIR)/final.def $(EXTRACT_INPUTS) $(LANE_ABSTRACT_LEF),\
		EXTRACT_DEF=$(DELIVERED_DIR)/final.def EXTRACT_SPEF=$(DELIVERED_DIR)/views.spef EXTRACT_LEFS=$(LANE_ABSTRACT_LEF) \
		$(call run_view,flow/common/extract.tcl,$(DELIVERED_DIR)/extract.log))

views-top: $(DELIVERED_GDS) views-lane extract-top $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	$(call staged,$(DELIVERED_DIR)/abstract/sova_top.lef,$(DELIVERED_DIR)/final.odb $(DELIVERED_DIR)/views.spef \
		$(TOP_SETUP) $(LANE_VIEWS) $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS) flow/sova_top/abstract.tcl,\
		for corner in $(HANDOFF_CORNERS); do \
			ABSTRACT_CORNER=$$corner LEVEL_BUILD_DIR=$(DELIVERED_DIR) \
				$(call run_pnr,flow/sova_top/abstract.tcl,$(DELIVERED_DIR)/abstract_$$corner.log); \
		done)

# sdc_stage LEVEL_DIR,LEVEL,INPUTS: one session for each mode
sdc_stage = $(call staged,$(1)/handoff_sdc/$(2)_func.sdc,$(1)/final.odb $(1)/final.spef $(3) $(TYPICAL_CELL_LIBS) \
	$(FAST_CELL_LIBS) $(HANDOFF_SDC),\
	for mode in $(HANDOFF_MODES); do \
		HANDOFF_LEVEL=$(2) HANDOFF_MODE=$$mode LEVEL_BUILD_DIR=$(1) \
			$(call run_pnr,$(HANDOFF_SDC),$(1)/handoff_sdc_$$mode.log); \
	done)

sdc-lane: finish-lane $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	$(call sdc_stage,$(LANE_DIR),sova_lane,$(LANE_SETUP))

sdc-top: $(DELIVERED_GDS) views-lane $(TYPICAL_CELL_LIBS) $(FAST_CELL_LIBS)
	$(call sdc_stage,$(DELIVERED_DIR),sova_top,$(TOP_SETUP) $(LANE_VIEWS))

# The folder is filled beside its place and renamed at the end, so a failed run leaves no partial hand-off.
handoff: gds-lane views-lane $(DELIVERED_GDS) views-top sdc-lane sdc-top
	rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).part
	mkdir -p $(HANDOFF_DIR).part
	for level in sova_lane:$(LANE_DIR) sova_top:$(DELIVERED_DIR); do \
		dir=$${level#*:}; level=$${level%%:*}; \
		cp $$dir/final.gds $(HANDOFF_DIR).part/$$level.gds; \
		cp $$dir/abstract/$$level.lef $(HANDOFF_DIR).part/$$level.lef; \
		cp $$dir/final.v $(HANDOFF_DIR).part/$$level.v; \
		for corner in $(HANDOFF_CORNERS); do \
			cp $$dir/abstract/$${level}_$$corner.lib $(HANDOFF_DIR).part/$${level}_$$corner.lib; \
			cp $$dir/views.spef $(HANDOFF_DIR).part/$${level}_$$corner.spef; \
		done; \
		for mode in $(HANDOFF_MODES); do \
			cp $$dir/handoff_sdc/$${level}_$$mode.sdc $(HANDOFF_DIR).part/$${level}_$$mode.sdc; \
		done; \
	done
	cd $(HANDOFF_DIR).part && sha256sum * > SHA256SUMS
	mv $(HANDOFF_DIR).part $(HANDOFF_DIR)
	ls -l $(HANDOFF_DIR)

# ===========================================================================
# OWN CHECKS
# ===========================================================================
# What sign-off does not measure. Each check prints a PASS or FAIL line per item and fails on anything it
# cannot read. Each has a target CHECK-bad that passes only when the check fails on its case in tests/cases/.
CHECKS_DIR := build/checks$(VARIANT_SUFFIX)

$(CHECKS_DIR)/%: private PNR_THREADS = 1

$(CHECKS_DIR):
	mkdir -p $@

.PHONY: own-checks flat-timing flat-timing-bad scan-shift scan-shift-bad slvt-share slvt-share-bad ir-sum ir-sum-bad \
	top-floorplan-figures top-floorplan-figures-bad crossing-check crossing-check-bad xcheck xcheck-bad \
	counter-saturation counter-saturation-bad snapshot-start snapshot-start-bad lane-outputs lane-outputs-bad \
	lane-windows lane-windows-bad abstracts-equal abstracts-equal-bad

# FLAT TIMING
# Both levels' netlists linked together, each partition with its own parasitics, in both modes. Until a level
# is routed its placed netlist is timed with estimated wires.
$(CHECKS_DIR)/spef/sova_lane.spef: $(LANE_DIR)/place.odb
	@mkdir -p $(dir $@)
	CHECK_SETUP=flow/sova_lane/setup.tcl CHECK_DB=$< CHECK_SPEF=$@ \
		$(call run_pnr,checks/estimate_spef.tcl,$(CHECKS_DIR)/spef/sova_lane.log)

$(CHECKS_DIR)/spef/sova_top.spef: $(TOP_DIR)/place.odb
	@mkdir -p $(dir $@)
	CHECK_SETUP=flow/sova_top/setup.tcl CHECK_DB=$< CHECK_SPEF=$@ \
		$(call run_pnr,checks/estimate_spef.tcl,$(CHECKS_DIR)/spef/sova_top.log)

# The kit's clock gate has a condition on its falling arc that stops the rising edge while the test enable is
# held high, which would leave the gated registers untimed in shift. The timer reads copies without it.
$(CHECKS_DIR)/lib/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@.part
	mv $@.part $@

check_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(CHECKS_DIR)/lib/$(notdir $(lib)),$(lib)))
CHECK_SLOW_LIBS := $(call check_libs,$(SLOW_CELL_LIBS))
CHECK_FAST_LIBS := $(call check_libs,$(FAST_CELL_LIBS))
export CHECK_SLOW_LIBS CHECK_FAST_LIBS

level_dir = build/$(if $(filter sova_top,$(1)),$(DELIVERED_TOP),$(DELIVERED_LANE))
FLAT_ESTIMATES := $(foreach level,sova_lane sova_top,$(if $(wildcard $(call level_dir,$(level))/final.v),,$(CHECKS_DIR)/spef/$(level).spef))

flat-timing: private PNR_THREADS = 1
flat-timing: $(FLAT_ESTIMATES) $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	@mkdir -p $(CHECKS_DIR)/spef
	@status=0; for mode in func shift; do \
		SIGNOFF_MODE=$$mode CHECK_SPEF_DIR=$(CHECKS_DIR)/spef \
			$(call run_pnr_status,checks/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_$$mode.log) || status=1; \
		grep -E '^(PASS|FAIL|NOTE)|^sova_' $(CHECKS_DIR)/flat_timing_$$mode.log || tail -5 $(CHECKS_DIR)/flat_timing_$$mode.log; \
	done; exit $$status

# The case adds uncertainty to sym_clk after the constraints are read, in the functional mode.
flat-timing-bad: private PNR_THREADS = 1
flat-timing-bad: $(FLAT_ESTIMATES) $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	SIGNOFF_MODE=func CHECK_SPEF_DIR=$(CHECKS_DIR)/spef FLAT_TIMING_CASE=tests/cases/flat_timing/uncertainty.tcl \
		$(call run_pnr_status,checks/flat_timing.tcl,$(CHECKS_DIR)/flat_timing_bad.log) \
		&& { echo "flat timing passed 700 ps of uncertainty"; exit 1; } || true
	grep -E '^(PASS|FAIL|NOTE)' $(CHECKS_DIR)/flat_timing_bad.log
	for item in 'func SS setup sym_clk' 'func SS hold sym_clk' 'func FF hold sym_clk' 'flat timing, func mode'; do \
		grep -q "^FAIL $$item" $(CHECKS_DIR)/flat_timing_bad.log; done
	echo "flat timing failed on the case as it should"

# VIEW ACCURACY
# The top timed with the partition's timing view against flat timing of both netlists, at every partition pin,
# setup at SS and hold at FF, one corner a session. The comparison runs in plain Tcl once all four are written.
# The top's own views, from views-top, are compared with the top's timing at its ports in the same way.
VIEW_ACCURACY_DIR := $(CHECKS_DIR)/view_accuracy

# view_accuracy DIR,SETTINGS: a session that stops early leaves its result file without its last line, which the
# comparison fails
view_accuracy = mkdir -p $(1) && rm -f $(1)/*.txt && for side in view flat; do for corner in SS FF; do \
		VIEW_ACCURACY_SIDE=$$side VIEW_ACCURACY_CORNER=$$corner VIEW_ACCURACY_DIR=$(1) $(2) \
			$(call run_pnr_status,checks/view_accuracy.tcl,$(1)/$${side}_$$corner.log) || tail -3 $(1)/$${side}_$$corner.log; \
	done; done; VIEW_ACCURACY_SIDE=compare VIEW_ACCURACY_DIR=$(1) $(2) tclsh checks/view_accuracy.tcl

.PHONY: view-accuracy view-accuracy-top view-accuracy-bad view-accuracy-top-bad

view-accuracy: private PNR_THREADS = 1
view-accuracy: $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	$(call view_accuracy,$(VIEW_ACCURACY_DIR),)

view-accuracy-top: private PNR_THREADS = 1
view-accuracy-top: $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS)
	$(call view_accuracy,$(VIEW_ACCURACY_DIR)_top,VIEW_ACCURACY_LEVEL=sova_top)

# The case reads the slow view at the fast corner. Every hold row of registers and the early insertion delay
# must fail, and the setup rows must pass.
view-accuracy-bad: private PNR_THREADS = 1
view-accuracy-bad: $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS) | $(CHECKS_DIR)
	$(call view_accuracy,$(VIEW_ACCURACY_DIR)_bad,VIEW_ACCURACY_CASE=tests/cases/view_accuracy/slow_view.tcl) \
		> $(CHECKS_DIR)/view_accuracy_bad.log && { cat $(CHECKS_DIR)/view_accuracy_bad.log; \
		echo "the view check passed the slow view at FF"; exit 1; } || true
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/view_accuracy_bad.log
	for group in smp cfg rst_n det scan; do \
		grep -q "^FAIL $$group hold FF reg exact" $(CHECKS_DIR)/view_accuracy_bad.log; \
		grep -q "^PASS $$group setup SS reg exact" $(CHECKS_DIR)/view_accuracy_bad.log; done
	grep -q '^FAIL sym_clk insertion min FF' $(CHECKS_DIR)/view_accuracy_bad.log
	grep -q '^FAIL view accuracy' $(CHECKS_DIR)/view_accuracy_bad.log
	echo "the view check failed on the case as it should"

# The case reads the top's slow view at the fast corner. Every hold row and the early insertion delays must fail,
# and the setup rows of the ports must pass.
view-accuracy-top-bad: private PNR_THREADS = 1
view-accuracy-top-bad: $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS) | $(CHECKS_DIR)
	$(call view_accuracy,$(VIEW_ACCURACY_DIR)_top_bad,VIEW_ACCURACY_LEVEL=sova_top \
		VIEW_ACCURACY_CASE=tests/cases/view_accuracy/slow_top_view.tcl) > $(CHECKS_DIR)/view_accuracy_top_bad.log \
		&& { cat $(CHECKS_DIR)/view_accuracy_top_bad.log; echo "the view check passed the top's slow view at FF"; \
		exit 1; } || true
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/view_accuracy_top_bad.log
	for group in rx dec bus_in bus_out scan; do \
		grep -q "^FAIL $$group hold FF port exact" $(CHECKS_DIR)/view_accuracy_top_bad.log; \
		grep -q "^PASS $$group setup SS port exact" $(CHECKS_DIR)/view_accuracy_top_bad.log; done
	for clock in sym_clk fab_clk; do grep -q "^FAIL $$clock insertion min FF" $(CHECKS_DIR)/view_accuracy_top_bad.log; done
	grep -q '^FAIL view accuracy sova_top' $(CHECKS_DIR)/view_accuracy_top_bad.log
	echo "the top's view check failed on the case as it should"

# PIN BUDGETS
# The rows of the per-pin table in Budgets, from one run's partition sign-off and view check. Sign-off lists one
# path per endpoint, so the worst path from each input pin is also timed in a session on sign-off's netlist,
# extraction and written constraints. This is a report generator, not a check, so it has no broken case.
# PIN_BUDGETS_RUN is the run's build folder.
PIN_BUDGETS_RUN ?= build
PIN_BUDGETS_DIR := $(CHECKS_DIR)/pin_budgets

.PHONY: pin-budgets

pin-budgets: private PNR_THREADS = 1
pin-budgets: $(CHECK_SLOW_LIBS) $(CHECK_FAST_LIBS) $(SLOW_MACRO_LIBS)
	@mkdir -p $(PIN_BUDGETS_DIR)
	rm -f $(PIN_BUDGETS_DIR)/inputs_*.txt
	for corner in SS FF; do \
		PIN_BUDGETS_RUN=$(PIN_BUDGETS_RUN) PIN_BUDGETS_CORNER=$$corner PIN_BUDGETS_OUT=$(PIN_BUDGETS_DIR)/inputs_$$corner.txt \
			$(call run_pnr,checks/pin_budgets.tcl,$(PIN_BUDGETS_DIR)/inputs_$$corner.log); \
	done
	python3 checks/pin_budgets.py --run $(PIN_BUDGETS_RUN) --inputs $(PIN_BUDGETS_DIR) | tee $(PIN_BUDGETS_DIR)/rows.txt

# WORST PATHS BY GROUP
# The worst path of each group in one stage of a level (PATH_LEVEL sova_lane or sova_top, PATH_STAGE place, cts
# or final), with its cell and wire delay, for the closing notes: setup at SS, or hold at FF with PATH_CHECK=hold.
# A report, not a check. PATH_MACRO_DERATE replaces the survivor memory's late derate of 1.10 for a trial, and
# PATH_MACRO_EARLY_DERATE its early derate of 0.90, with its hold checks taken by the inverse.
PATH_LEVEL  ?= sova_lane
PATH_STAGE  ?= cts
PATH_CHECK  ?= setup
PATH_MACRO_DERATE ?=
PATH_MACRO_EARLY_DERATE ?=
PATH_REPORT := $(CHECKS_DIR)/paths/$(PATH_LEVEL)_$(PATH_STAGE)$(if $(filter hold,$(PATH_CHECK)),_hold)$(if \
	$(PATH_MACRO_DERATE),_macro$(PATH_MACRO_DERATE))$(if $(PATH_MACRO_EARLY_DERATE),_early$(PATH_MACRO_EARLY_DERATE)).txt

.PHONY: path-groups

path-groups: private PNR_THREADS = 4
path-groups: $(SLOW_CELL_LIBS) $(FAST_CELL_LIBS) $(SLOW_MACRO_LIBS)
	@mkdir -p $(dir $(PATH_REPORT))
	PATH_GROUPS_LEVEL=$(PATH_LEVEL) PATH_GROUPS_STAGE=$(PATH_STAGE) PATH_GROUPS_OUT=$(PATH_REPORT) \
		PATH_GROUPS_CHECK=$(PATH_CHECK) PATH_GROUPS_MACRO_DERATE=$(PATH_MACRO_DERATE) \
		PATH_GROUPS_MACRO_EARLY_DERATE=$(PATH_MACRO_EARLY_DERATE) \
		$(call run_pnr,flow/common/path_groups.tcl,$(PATH_REPORT:.txt=.log))
	cat $(PATH_REPORT)

# SCAN SHIFT
# Every chain of each level's netlist, shifted in the simulator with cell models written from the kit's Liberty.
# At the top the partitions are simulated from their own netlist, since the top's chains pass through them.
level_netlist = $(firstword $(wildcard $(call level_dir,$(1))/final.v) $(call level_dir,$(1))/place.v)
SCAN_LIBS = $(SLOW_CELL_LIBS)
need_simulator = $(if $(value run_sim_status),,$(error the tool set-up names no simulator (run_sim_status)))

# scan_shift NAME,NETLIST,TOP,OPTIONS: prepare, simulate and judge one level; a simulation that stops early
# leaves chains without a result, which the judge fails
scan_shift = python3 checks/scan_shift.py prepare --netlist $(2) --top $(3) --out $(CHECKS_DIR)/scan/$(1) \
		--liberty $(SCAN_LIBS) $(4) \
	&& { $(call run_sim_status,$(CHECKS_DIR)/scan/$(1)/files.f,scan_shift_tb,$(CHECKS_DIR)/scan/$(1)/sim.log) || true; } \
	&& python3 checks/scan_shift.py judge --out $(CHECKS_DIR)/scan/$(1) --log $(CHECKS_DIR)/scan/$(1)/sim.log --name $(1)

scan-shift: $(SCAN_LIBS)
	$(need_simulator)
	@status=0; \
	$(call scan_shift,sova_lane,$(call level_netlist,sova_lane),sova_lane,\
		--model sim/fakeregfile_128x64.v --model-cells fakeregfile_128x64) || status=1; \
	$(call scan_shift,sova_top,$(call level_netlist,sova_top),sova_top,\
		--block sova_lane --block-netlist $(call level_netlist,sova_lane) \
		--model sim/fakeregfile_128x64.v --model-cells fakeregfile_128x64) || status=1; \
	exit $$status

# The case's chain 1 has a flop whose scan enable is tied low. Chain 0 must pass and chain 1 must fail.
scan-shift-bad: $(SCAN_LIBS) | $(CHECKS_DIR)
	$(need_simulator)
	$(call scan_shift,broken_chain,tests/cases/scan_shift/broken_chain.v,broken_chain,) \
		> $(CHECKS_DIR)/scan_shift_bad.log && { cat $(CHECKS_DIR)/scan_shift_bad.log; \
		echo "scan shift passed a broken chain"; exit 1; } || true
	grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/scan_shift_bad.log
	grep -q '^PASS chain 0:' $(CHECKS_DIR)/scan_shift_bad.log
	grep -q '^FAIL chain 1:' $(CHECKS_DIR)/scan_shift_bad.log
	grep -q '^FAIL scan shift broken_chain' $(CHECKS_DIR)/scan_shift_bad.log
	echo "scan shift failed on the broken chain as it should"

# SLVT SHARE
level_layout = $(firstword $(wildcard $(call level_dir,$(1))/final.def) $(call level_dir,$(1))/place.def)

slvt-share:
	python3 checks/slvt_share.py sova_lane=$(call level_netlist,sova_lane) sova_top=$(call level_netlist,sova_top)

slvt-share-bad: | $(CHECKS_DIR)
	python3 checks/slvt_share.py over_share=tests/cases/slvt_share/over_share.v > $(CHECKS_DIR)/slvt_share_bad.log \
		&& { cat $(CHECKS_DIR)/slvt_share_bad.log; echo "the SLVT check passed a netlist with 40% SLVT"; exit 1; } || true
	cat $(CHECKS_DIR)/slvt_share_bad.log
	grep -q '^FAIL over_share: 4 SLVT of 10 cells' $(CHECKS_DIR)/slvt_share_bad.log
	echo "the SLVT check failed on the case as it should"

# STATIC IR DROP OF BOTH LEVELS
# Each level's sign-off measures its own drop. The drops add, so their sum per rail is held to the limit.
ir-sum:
	python3 checks/ir_sum.py sova_lane=$(RUN_DIR)/$(DELIVERED_LANE)/report.json sova_top=$(RUN_DIR)/$(DELIVERED_TOP)/report.json

ir-sum-bad: | $(CHECKS_DIR)
	python3 checks/ir_sum.py sova_lane=tests/cases/ir_sum/sova_lane.json sova_top=tests/cases/ir_sum/sova_top.json \
		> $(CHECKS_DIR)/ir_sum_bad.log && { cat $(CHECKS_DIR)/ir_sum_bad.log; \
		echo "the IR sum passed 3.1% on VDD"; exit 1; } || true
	cat $(CHECKS_DIR)/ir_sum_bad.log
	grep -q '^FAIL VDD: .* = 3.100%' $(CHECKS_DIR)/ir_sum_bad.log
	grep -q '^PASS VSS: .* = 2.300%' $(CHECKS_DIR)/ir_sum_bad.log
	echo "the IR sum failed on the case as it should"

# TOP FLOORPLAN FIGURES
LAYOUT_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LANE_ABSTRACT_LEF)

# The partition's starting utilization is that of its outline's setting.
top-floorplan-figures:
	start=$$(echo 'source flow/sova_lane/setup.tcl; puts $$start_utilization' | tclsh) \
	&& python3 checks/top_floorplan.py --starting-utilization $$start --top-def $(call level_layout,sova_top) \
		--lane-floorplan-def $(LANE_DIR)/floorplan.def --lane-def $(call level_layout,sova_lane) --lef $(LAYOUT_LEFS)

# The case has a partition floorplan at 55%, a west channel of 12 um and overlapping east partitions.
top-floorplan-figures-bad: | $(CHECKS_DIR)
	python3 checks/top_floorplan.py --starting-utilization 52 --top-def tests/cases/top_floorplan/top.def \
		--lane-floorplan-def tests/cases/top_floorplan/lane_floorplan.def \
		--lane-def tests/cases/top_floorplan/lane_floorplan.def --lef tests/cases/top_floorplan/blocks.lef \
		> $(CHECKS_DIR)/top_floorplan_bad.log && { cat $(CHECKS_DIR)/top_floorplan_bad.log; \
		echo "the floorplan figures passed a broken top"; exit 1; } || true
	cat $(CHECKS_DIR)/top_floorplan_bad.log
	for item in 'partition utilization at the floorplan: 55.0%' 'west channel .*12.000 um' 'east channel .*-1.000 um'; do \
		grep -q "^FAIL $$item" $(CHECKS_DIR)/top_floorplan_bad.log; done
	echo "the floorplan figures failed on the case as they should"

# CROSSINGS
# The routed top against the table of the crossing plan. A placed top has no wires, so its route items fail.
crossing-check:
	python3 checks/crossing_check.py --plan doc/crossing_plan.rst --top-def $(call level_layout,sova_top) \
		--lane-def $(call level_layout,sova_lane) --lef $(LAYOUT_LEFS)

# The case's sample bus passes two stations and drops to M5 over the partition, a second sample bit runs along
# the north edge strip on M2 and a third along the south edge strip of the other row, a decision net runs over
# the partition on M7, and the partition passes an input straight to an output.
crossing-check-bad: | $(CHECKS_DIR)
	python3 checks/crossing_check.py --plan tests/cases/crossing_check/plan.rst \
		--top-def tests/cases/crossing_check/top.def --lane-def tests/cases/crossing_check/lane.def \
		--lef $(TECH_LEF) $(CELL_LEFS) tests/cases/crossing_check/blocks.lef \
		> $(CHECKS_DIR)/crossing_bad.log && { cat $(CHECKS_DIR)/crossing_bad.log; \
		echo "the crossing check passed a broken top"; exit 1; } || true
	cat $(CHECKS_DIR)/crossing_bad.log
	for item in 'rx0 registers:.*after 2 registers' 'rx0 route:.*sample on M5 .* over u_lane0' \
		'rx0 route:.*edge_leg on M2 .* in the west north edge' 'rx0 route:.*south_leg on M4 .* in the west south edge' \
		'det0 route:.*decision on M7 .* over u_lane0' 'feedthrough ports:.*smp_data\[0\] to det_valid'; do \
		grep -q "^FAIL $$item" $(CHECKS_DIR)/crossing_bad.log; done
	echo "the crossing check failed on the case as it should"

# FOUR-STATE RESET CHECK
# The top's RTL with the memory and clock gate models, from a power-up with every input defined. The bench
# prints its own verdict, which must be there and be a pass. The ECO's top is checked on its patched copy.
XCHECK_SOURCE := eco3-source
XCHECK_RTL    := $(addprefix $(ECO3_SOURCE)/,$(TOP_RTL))
XCHECK_FILES  := $(XCHECK_RTL) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v checks/xcheck_tb.sv

# xcheck NAME,FILES
xcheck = mkdir -p $(CHECKS_DIR)/$(1) && printf '%s\n' $(2) > $(CHECKS_DIR)/$(1)/files.f \
	&& { $(call run_sim_status,$(CHECKS_DIR)/$(1)/files.f,xcheck_tb,$(CHECKS_DIR)/$(1)/sim.log) || true; } \
	&& grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/$(1)/sim.log; \
	grep -q '^XCHECK DONE' $(CHECKS_DIR)/$(1)/sim.log && grep -q '^PASS xcheck' $(CHECKS_DIR)/$(1)/sim.log

xcheck: $(XCHECK_SOURCE)
	$(need_simulator)
	$(call xcheck,xcheck,$(XCHECK_FILES))

# The case takes the reset off the output ring's read pointer, so the decisions read unknown ring entries.
xcheck-bad: $(XCHECK_SOURCE)
	$(need_simulator)
	rm -rf $(CHECKS_DIR)/xcheck_bad && mkdir -p $(CHECKS_DIR)/xcheck_bad/rtl
	cp rtl/output_stage.sv $(CHECKS_DIR)/xcheck_bad/rtl/
	patch -s -d $(CHECKS_DIR)/xcheck_bad -p1 < tests/cases/xcheck/lost_reset.patch
	$(call xcheck,xcheck_bad,$(patsubst %rtl/output_stage.sv,$(CHECKS_DIR)/xcheck_bad/rtl/output_stage.sv,$(XCHECK_FILES))) \
		&& { echo "the reset check passed a ring pointer without reset"; exit 1; } || true
	grep -q '^XCHECK DONE' $(CHECKS_DIR)/xcheck_bad/sim.log
	grep -q '^FAIL dec[0-3]_.* unknown' $(CHECKS_DIR)/xcheck_bad/sim.log
	grep -q '^FAIL xcheck' $(CHECKS_DIR)/xcheck_bad/sim.log
	echo "the reset check failed on the case as it should"

# COUNTER STOP AND CLEAR
# A unit bench of one pair's counters from the patched copy, which deposits counts near 0xFFFFFFFF that the top's
# bench cannot reach. Its last line is the verdict, so a bench that stops early has none.
COUNTER_FILES := $(ECO1_SOURCE)/rtl/pair_counters.sv $(ECO1_SOURCE)/tb/counter_saturation_tb.sv

# counter_saturation NAME,FILES
counter_saturation = mkdir -p $(CHECKS_DIR)/$(1) && printf '%s\n' $(2) > $(CHECKS_DIR)/$(1)/files.f \
	&& { $(call run_sim_status,$(CHECKS_DIR)/$(1)/files.f,counter_saturation_tb,$(CHECKS_DIR)/$(1)/sim.log) || true; } \
	&& grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/$(1)/sim.log; \
	tail -1 $(CHECKS_DIR)/$(1)/sim.log | grep -q '^PASS counter saturation'

counter-saturation: eco1-source
	$(need_simulator)
	$(call counter_saturation,counter_saturation,$(COUNTER_FILES))

# The case drops the stop, so a counter wraps from 0xFFFFFFFF to 0.
counter-saturation-bad: eco1-source
	$(need_simulator)
	rm -rf $(CHECKS_DIR)/counter_saturation_bad && mkdir -p $(CHECKS_DIR)/counter_saturation_bad/rtl
	cp $(ECO1_SOURCE)/rtl/pair_counters.sv $(CHECKS_DIR)/counter_saturation_bad/rtl/
	patch -s -d $(CHECKS_DIR)/counter_saturation_bad -p1 < tests/cases/counter_saturation/wrap.patch
	$(call counter_saturation,counter_saturation_bad,$(patsubst %rtl/pair_counters.sv,$(CHECKS_DIR)/counter_saturation_bad/rtl/pair_counters.sv,$(COUNTER_FILES))) \
		&& { echo "the counter bench passed a counter that wraps"; exit 1; } || true
	tail -1 $(CHECKS_DIR)/counter_saturation_bad/sim.log | grep -q '^FAIL counter saturation'
	grep -q '^FAIL stop with five more events' $(CHECKS_DIR)/counter_saturation_bad/sim.log
	echo "the counter bench failed on the case as it should"

# SNAPSHOT START
# The directed bench of CONTROL writes around the start of a queued snapshot, on the patched copy. Sign-off runs
# it only in its coverage and mutant checks, so it runs here in the simulator too, beside its failing case.
SNAPSHOT_START_FILES := $(addprefix $(ECO1_SOURCE)/,$(TOP_RTL)) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v \
	tb/snapshot_start_tb.sv

# snapshot_start NAME,FILES
snapshot_start = mkdir -p $(CHECKS_DIR)/$(1) && printf '%s\n' $(2) $(GRADE_PLUSARGS) > $(CHECKS_DIR)/$(1)/files.f \
	&& { $(call run_sim_status,$(CHECKS_DIR)/$(1)/files.f,snapshot_start_tb,$(CHECKS_DIR)/$(1)/sim.log) || true; } \
	&& grep -E '^(handshake|PASS|FAIL|BENCH)' $(CHECKS_DIR)/$(1)/sim.log; \
	grep -q '^BENCH PASS$$' $(CHECKS_DIR)/$(1)/sim.log

snapshot-start: eco1-source
	$(need_simulator)
	$(call snapshot_start,snapshot_start,$(SNAPSHOT_START_FILES))

# The case lets the start of a queued snapshot clear clear_pending over a clear written in the same cycle, so
# that write loses its clear. The two cases with a clearing write in the start cycle must fail on the counts
# after the next clearing snapshot, and no other.
snapshot-start-bad: eco1-source
	$(need_simulator)
	rm -rf $(CHECKS_DIR)/snapshot_start_bad && mkdir -p $(CHECKS_DIR)/snapshot_start_bad/rtl
	cp $(ECO1_SOURCE)/rtl/snapshot_crossing.sv $(CHECKS_DIR)/snapshot_start_bad/rtl/
	patch -s -d $(CHECKS_DIR)/snapshot_start_bad -p1 < tests/cases/snapshot_start/lost_clear.patch
	$(call snapshot_start,snapshot_start_bad,$(patsubst %rtl/snapshot_crossing.sv,$(CHECKS_DIR)/snapshot_start_bad/rtl/snapshot_crossing.sv,$(SNAPSHOT_START_FILES))) \
		&& { echo "the snapshot start bench passed a write that loses its clear"; exit 1; } || true
	grep -q '^BENCH FAIL' $(CHECKS_DIR)/snapshot_start_bad/sim.log
	for queued in plain clearing; do \
		grep -q "^FAIL clearing write in the start cycle of a queued $$queued snapshot:" $(CHECKS_DIR)/snapshot_start_bad/sim.log; \
		grep -q "clearing write in the start cycle of a queued $$queued snapshot: SATURATIONS0 after the next clearing snapshot read" \
			$(CHECKS_DIR)/snapshot_start_bad/sim.log; done
	[ $$(grep -c '^FAIL' $(CHECKS_DIR)/snapshot_start_bad/sim.log) -eq 2 ]
	echo "the snapshot start bench failed on the case as it should"

# BUS ERROR FLAG
# The directed bench of the flag, and its run of ERROR responses that a fab reset cuts, on the copy with all three
# patches. Sign-off runs it only in the coverage and mutant checks of the ECOs, so it runs here in the simulator
# too, beside its failing cases.
BUS_ERROR_FLAG_FILES := $(addprefix $(ECO3_SOURCE)/,$(TOP_RTL)) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v \
	tb/bus_error_flag_tb.sv
BUS_ERROR_FLAG_RUNS  := bus_error_flag error_reset
# The cases of the cut response run that fail on the copy without the third patch, one for each cause of ERROR.
ERROR_RESET_CASES    := 'unmapped read cut by a fab reset' 'misaligned read cut by a fab reset' \
	'byte write cut by a fab reset' 'read-only write cut by a fab reset'

# bus_error_flag NAME,FILES,RUN
bus_error_flag = mkdir -p $(CHECKS_DIR)/$(1) && printf '%s\n' $(2) +test=$(3) $(GRADE_PLUSARGS) > $(CHECKS_DIR)/$(1)/files.f \
	&& { $(call run_sim_status,$(CHECKS_DIR)/$(1)/files.f,bus_error_flag_tb,$(CHECKS_DIR)/$(1)/sim.log) || true; } \
	&& grep -E '^(PASS|FAIL|BENCH|[0-9]+ cases)' $(CHECKS_DIR)/$(1)/sim.log; \
	tail -1 $(CHECKS_DIR)/$(1)/sim.log | grep -q '^BENCH PASS$$'

bus-error-flag: eco3-source
	$(need_simulator)
	@status=0; for run in $(BUS_ERROR_FLAG_RUNS); do \
		echo "run $$run"; $(call bus_error_flag,$$run,$(BUS_ERROR_FLAG_FILES),$$run) || status=1; done; exit $$status

# The first case decodes the clear from the CONTROL index and hwdata[3] alone, without the OKAY write, so the
# second cycle of an ERROR to a CONTROL write with bit 3 clears the flag. The two cases of such a write must fail
# on the STATUS read directly behind it, and no other. The second case is the copy with the first two patches
# alone, on which a fab reset that cuts the first cycle of an ERROR turns the response into OKAY. The cut case of
# every cause of ERROR must fail, and no other.
bus-error-flag-bad: eco2-source eco3-source
	$(need_simulator)
	rm -rf $(CHECKS_DIR)/bus_error_flag_bad && mkdir -p $(CHECKS_DIR)/bus_error_flag_bad/rtl
	cp $(ECO3_SOURCE)/rtl/ahb_regs.sv $(CHECKS_DIR)/bus_error_flag_bad/rtl/
	patch -s -d $(CHECKS_DIR)/bus_error_flag_bad -p1 < tests/cases/bus_error_flag/write_qualifier.patch
	$(call bus_error_flag,bus_error_flag_bad,$(patsubst %rtl/ahb_regs.sv,$(CHECKS_DIR)/bus_error_flag_bad/rtl/ahb_regs.sv,$(BUS_ERROR_FLAG_FILES)),bus_error_flag) \
		&& { echo "the bus error flag bench passed a clear by an erroneous write"; exit 1; } || true
	tail -1 $(CHECKS_DIR)/bus_error_flag_bad/sim.log | grep -q '^BENCH FAIL'
	for write in 'erroneous CONTROL write with bit 3 and hsize 1' 'misaligned CONTROL write with bit 3'; do \
		grep -q "^FAIL $$write: .* first: STATUS directly behind it read 00000000 at edge [0-9]*, expected 00000008" \
			$(CHECKS_DIR)/bus_error_flag_bad/sim.log; done
	[ $$(grep -c '^FAIL' $(CHECKS_DIR)/bus_error_flag_bad/sim.log) -eq 2 ]
	$(call bus_error_flag,error_reset_bad,$(patsubst $(ECO3_SOURCE)/%,$(ECO2_SOURCE)/%,$(BUS_ERROR_FLAG_FILES)),error_reset) \
		&& { echo "the cut response run passed the copy without the third patch"; exit 1; } || true
	tail -1 $(CHECKS_DIR)/error_reset_bad/sim.log | grep -q '^BENCH FAIL'
	set -- $(ERROR_RESET_CASES); for name in "$$@"; do \
		grep -q "^FAIL $$name: " $(CHECKS_DIR)/error_reset_bad/sim.log; done; \
	[ $$(grep -c '^FAIL' $(CHECKS_DIR)/error_reset_bad/sim.log) -eq $$# ]
	echo "the bus error flag bench failed on both cases as it should"

# PARTITION OUTPUTS
# The partition's own bench, on its RTL with the memory and clock gate models, once for each seed that sign-off
# runs. Its last line is the verdict, so a bench that stops early has none.
LANE_OUTPUT_FILES := $(LANE_RTL) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v tb/lane_outputs_tb.sv

# lane_outputs NAME,FILES,SEED
lane_outputs = mkdir -p $(CHECKS_DIR)/$(1) && printf '%s\n' $(2) +seed=$(3) $(GRADE_PLUSARGS) > $(CHECKS_DIR)/$(1)/files.f \
	&& { $(call run_sim_status,$(CHECKS_DIR)/$(1)/files.f,lane_outputs_tb,$(CHECKS_DIR)/$(1)/sim.log) || true; } \
	&& grep -E '^lane outputs|BENCH' $(CHECKS_DIR)/$(1)/sim.log; \
	tail -1 $(CHECKS_DIR)/$(1)/sim.log | grep -q '^BENCH PASS'

lane-outputs:
	$(need_simulator)
	$(call lane_outputs,lane_outputs_1,$(LANE_OUTPUT_FILES),1)
	$(call lane_outputs,lane_outputs_2,$(LANE_OUTPUT_FILES),2)

# The case holds the lowest bit of the first LLR at 1 outside reset, which the spine hides from the top's bench.
lane-outputs-bad:
	$(need_simulator)
	rm -rf $(CHECKS_DIR)/lane_outputs_bad && mkdir -p $(CHECKS_DIR)/lane_outputs_bad/rtl
	cp rtl/sova_lane.sv $(CHECKS_DIR)/lane_outputs_bad/rtl/
	patch -s -d $(CHECKS_DIR)/lane_outputs_bad -p1 < tests/cases/lane_outputs_bad/llr_lowest.patch
	$(call lane_outputs,lane_outputs_bad,$(patsubst rtl/sova_lane.sv,$(CHECKS_DIR)/lane_outputs_bad/rtl/sova_lane.sv,$(LANE_OUTPUT_FILES)),1) \
		&& { echo "the partition bench passed an LLR bit held at 1"; exit 1; } || true
	tail -1 $(CHECKS_DIR)/lane_outputs_bad/sim.log | grep -q '^BENCH FAIL'
	grep -q 'det_llr is 000001 in a cycle with det_valid low' $(CHECKS_DIR)/lane_outputs_bad/sim.log
	echo "the partition bench failed on the case as it should"

# PARTITION AT OTHER WINDOWS
# The partition alone at every update window that the specification accepts, against the reference model's
# outputs at its pins, once for each window and seed. The vectors are generated into the run's folder, and the
# run's last line is its verdict, so a run that stops early has none.
LANE_WINDOWS      := 12 13 14 15 16 17 18 19 20 21 22 23 24
LANE_WINDOW_SEEDS := 1 2
LANE_WINDOW_JOBS  := 4
LANE_WINDOW_RUNS  := $(foreach window,$(LANE_WINDOWS),$(foreach seed,$(LANE_WINDOW_SEEDS),u$(window)_s$(seed)))
LANE_WINDOW_FILES := $(LANE_RTL) sim/fakeregfile_128x64.v sim/ICGx1_ASAP7_75t_R.v tb/lane_window_tb.sv

# lane_window DIR,FILES,WINDOW,SEED: never fails, so that a sub-make runs every run, and the verdict is judged
# from the log afterwards
lane_window = rm -rf $(1) && mkdir -p $(1) && python3 checks/lane_windows.py --window $(3) --seed $(4) --out $(1) \
	&& printf '%s\n' $(2) $(call sim_parameter,UPDATE_WINDOW,$(3)) +vectors=$(1) +seed=$(4) $(GRADE_PLUSARGS) > $(1)/files.f \
	&& { $(call run_sim_status,$(1)/files.f,lane_window_tb,$(1)/sim.log) || true; } \
	&& grep -E '^lane window|^(PASS|FAIL) lane window' $(1)/sim.log || true

# A run folder is named u<window>_s<seed>.
run_window = $(patsubst u%,%,$(word 1,$(subst _, ,$(1))))
run_seed   = $(patsubst s%,%,$(word 2,$(subst _, ,$(1))))

# lane_windows NAME: every run of the folder NAME, LANE_WINDOW_JOBS side by side, each one's output kept together
lane_windows = $(MAKE) --no-print-directory -j $(LANE_WINDOW_JOBS) --output-sync=target \
	$(foreach run,$(LANE_WINDOW_RUNS),$(CHECKS_DIR)/$(1)/$(run)/sim.log)

.PHONY: FORCE
FORCE:

$(CHECKS_DIR)/lane_windows/%/sim.log: FORCE
	@$(call lane_window,$(@D),$(LANE_WINDOW_FILES),$(call run_window,$*),$(call run_seed,$*))

lane-windows:
	$(need_simulator)
	@start=$$(date +%s); $(call lane_windows,lane_windows); \
	passed=0; for run in $(LANE_WINDOW_RUNS); do \
		if tail -1 $(CHECKS_DIR)/lane_windows/$$run/sim.log 2>/dev/null | grep -q '^PASS lane window'; then \
			passed=$$((passed + 1)); else echo "FAIL lane window run $$run: no PASS verdict"; fi; \
	done; \
	echo "lane windows: $$passed of $(words $(LANE_WINDOW_RUNS)) runs passed in $$(( $$(date +%s) - start )) s"; \
	[ $$passed -eq $(words $(LANE_WINDOW_RUNS)) ]

# The case takes one cycle off the newest row's delay line in the traceback. Every run must end with a verdict,
# and some window must fail on a valid symbol's hard bits or LLRs.
LANE_WINDOWS_BAD      := $(CHECKS_DIR)/lane_windows_bad
LANE_WINDOW_BAD_FILES := $(patsubst rtl/traceback.sv,$(LANE_WINDOWS_BAD)/rtl/traceback.sv,$(LANE_WINDOW_FILES))

$(LANE_WINDOWS_BAD)/%/sim.log: FORCE
	@$(call lane_window,$(@D),$(LANE_WINDOW_BAD_FILES),$(call run_window,$*),$(call run_seed,$*))

lane-windows-bad:
	$(need_simulator)
	rm -rf $(LANE_WINDOWS_BAD) && mkdir -p $(LANE_WINDOWS_BAD)/rtl
	cp rtl/traceback.sv $(LANE_WINDOWS_BAD)/rtl/
	patch -s -d $(LANE_WINDOWS_BAD) -p1 < tests/cases/lane_windows_bad/short_line.patch
	@start=$$(date +%s); $(call lane_windows,lane_windows_bad); \
	echo "lane windows with the short line: $(words $(LANE_WINDOW_RUNS)) runs in $$(( $$(date +%s) - start )) s"
	for run in $(LANE_WINDOW_RUNS); do \
		tail -1 $(LANE_WINDOWS_BAD)/$$run/sim.log | grep -qE '^(PASS|FAIL) lane window'; done
	grep -hE '^FAIL lane window U = [0-9]+: [0-9]+ error\(s\), first: .*: det_(hard|llr) is [0-9a-f]+, the model gives [0-9a-f]+ for the valid slot of cycle' \
		$(foreach run,$(LANE_WINDOW_RUNS),$(LANE_WINDOWS_BAD)/$(run)/sim.log) \
		|| { echo "the window check passed a delay line one cycle short"; exit 1; }
	echo "the window check failed on the case as it should"

# ABSTRACTS OF BOTH GRADES
# A grade's partition and top must have the abstracts of the 800 MHz hand-off, pin for pin and shape for shape,
# whatever order the files list them in. Both hand-off folders must have been written.
abstracts-equal:
	python3 checks/abstracts_equal.py build/handoff/sova_lane.lef=$(HANDOFF_DIR)/sova_lane.lef \
		build/handoff/sova_top.lef=$(HANDOFF_DIR)/sova_top.lef

# The case lists the supply pin last and moves one output pin by a track. Only that pin may fail.
abstracts-equal-bad: | $(CHECKS_DIR)
	python3 checks/abstracts_equal.py tests/cases/abstracts/block.lef=tests/cases/abstracts/moved_pin.lef \
		> $(CHECKS_DIR)/abstracts_bad.log && { cat $(CHECKS_DIR)/abstracts_bad.log; \
		echo "the abstract comparison passed a moved pin"; exit 1; } || true
	cat $(CHECKS_DIR)/abstracts_bad.log
	grep -q '^FAIL block: 1 difference(s), first: pin data_out differs' $(CHECKS_DIR)/abstracts_bad.log
	echo "the abstract comparison failed on the case as it should"

# ALL OWN CHECKS
# Every check and every case runs, and the summary line counts them. A grade adds the comparison of its abstracts.
OWN_CHECKS := flat-timing view-accuracy view-accuracy-top scan-shift xcheck slvt-share top-floorplan-figures ir-sum \
	crossing-check counter-saturation snapshot-start bus-error-flag lane-outputs lane-windows \
	$(if $(GRADE),abstracts-equal)
OWN_CHECK_CASES := $(addsuffix -bad,$(OWN_CHECKS))

own-checks:
	@mkdir -p $(CHECKS_DIR); passed=0; failed=0; failures=""; \
	for step in $(OWN_CHECKS) $(OWN_CHECK_CASES); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	[ -z "$$failures" ] || echo "failed steps:$$failures"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
