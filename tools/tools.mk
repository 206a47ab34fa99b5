# SYNTHESIS
SYNTH_TOOL    := gatesyn
SYNTH_THREADS ?= 6

# run_synth TOP,OUT_DIR,SDC,SOURCE_LIST
run_synth = SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_CELL_LIBS="$(SLOW_CELL_LIBS)" SYNTH_MACRO_LIBS="$(SLOW_MACRO_LIBS)" \
	SYNTH_TECH_LEF="$(TECH_LEF)" SYNTH_CELL_LEFS="$(CELL_LEFS)" SYNTH_MACRO_LEFS="$(MACRO_LEFS)" \
	SIGNOFF_MODE=func \
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 \
	|| { tail -30 $(2)/synth.log; exit 1; }

# Reference for the equivalence proof: the RTL as word-level cells, without the scan outputs that the flow drives.
# run_reference TOP,OUT_FILE,SOURCE_LIST,REMOVED_PORTS
run_reference = $(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS),--lib $(lib)) \
	$(foreach port,$(4),--remove-port $(port)) -o $(2) $$(cat $(3))

# PLACE AND ROUTE
PNR_TOOL    := laypnr
PNR_THREADS ?= 6

# Options of its own that the flow passes to it: a fixed placement seed, and the scan enable's tree built by
# fanout although case analysis holds it.
export PNR_OPTIONS := tools/pnr_options.tcl

# Options of its own for the clock tree.
export PNR_BACKEND_OPTIONS := tools/pnr_backend.tcl

# Options of its own for the repair of the post-route ECO at both levels.
export PNR_ECO_OPTIONS := tools/pnr_eco.tcl

# run_pnr SCRIPT,LOG
run_pnr = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1 \
	|| { tail -40 $(2); exit 1; }
# run_pnr_status SCRIPT,LOG: the same, leaving the exit status to the caller
run_pnr_status = $(PNR_TOOL) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1

# OPEN TOOLS
# Pictures and the floorplan check read the DEF in OpenROAD itself, which cannot read the router's database.
# It draws offscreen without -gui; with -gui it waits for a window after the script.
VIEW_TOOL := openroad
run_view = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1 \
	|| { tail -20 $(2); exit 1; }
# run_view_status SCRIPT,LOG: the same, leaving the exit status to the caller
run_view_status = QT_QPA_PLATFORM=offscreen $(VIEW_TOOL) -no_init -no_splash -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder: it runs in the real build folder with
# its inputs one folder below. Only exit 0 is a proof.
EQ_TOOL    := eqcheck
EQ_WALL    ?= 1800
EQ_THREADS ?= 6
eq_liberty  = [$(subst $(eval) ,$(comma) ,$(foreach lib,$(1),'$(realpath $(lib))'))]
comma := ,

# run_equivalence TOP,SOURCE_LIST,PLACED_DB,WORK_DIR,STAGES_DIR
run_equivalence = work=$$(realpath -m $(4)) && rm -rf $$work && mkdir -p $$work/in \
	&& $(call run_reference,$(1),$$work/in/reference.v,$(2),scan_out) > $$work/reference.log 2>&1 \
	&& EQ_PLACED_DB=$(3) EQ_CANDIDATE=$$work/in/candidate.v \
		$(PNR_TOOL) -no_init -no_splash -exit tools/eqcheck/strip_scan.tcl > $$work/candidate.log 2>&1 \
	&& cp -r $$(realpath $(5)) $$work/in/stages \
	&& sed -e "s|@LIBERTY@|$(call eq_liberty,$(SLOW_CELL_LIBS) $(SLOW_MACRO_LIBS))|" -e "s|@WALL@|$(EQ_WALL)|" \
		-e "s|@THREADS@|$(EQ_THREADS)|" tools/eqcheck/$(1).job > $$work/$(1).job \
	&& cd $$work && { $(EQ_TOOL) --config $(1).job > run.log 2>&1 && status=0 || status=$$?; tail -15 run.log; \
		echo "$(EQ_TOOL) exit $$status"; exit $$status; }
# SIMULATION
SIM_TOOL := poppy

# run_sim_status FILE_LIST,TOP,LOG: four-state simulation, compiled and run at once; the exit status goes to the
# caller, which judges the bench's own lines in the log
run_sim_status = $(SIM_TOOL) sim -f $(1) --top $(2) > $(3) 2>&1
# sim_parameter NAME,VALUE: a parameter of the bench's top, as words of its file list
sim_parameter = -G $(1)=$(2)
