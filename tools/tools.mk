# Tool commands for vrast

FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy
NUM_CORES ?= 8

# Design description
DESIGN_JSON ?= design.json
design_field = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]]))' $(DESIGN_JSON) $(1))
RTL_FILES := $(call design_field,files)
MACROS := $(call design_field,macros)
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files in $(DESIGN_JSON))
endif

# Slow libraries and LEF views of the kit
ASAP7 := $(FLOW_HOME)/platforms/asap7
CELL_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7)/lib/NLDM/$(macro).lib)
KIT_LEFS := $(ASAP7)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(foreach macro,$(MACROS),$(ASAP7)/lef/$(macro).lef)

# Synthesis
# gatesyn writes the netlist and the stages that guide eqcheck.
$(SYNTH_NETLIST): tools/synth.tcl constraints/vrast_func.sdc $(RTL_FILES) $(DESIGN_JSON)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_THREADS=$(NUM_CORES) $(GATESYN) tools/synth.tcl $(SYNTH_DIR) constraints/vrast_func.sdc "$(CELL_LIBS) $(MACRO_LIBS)" "$(KIT_LEFS)" $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# Flow through global placement
# The stock flow runs on laypnr with the gatesyn netlist. Stages from the
# floorplan on are removed first, since the flow does not see its hooks change,
# and -o keeps it from copying the netlist again at every call.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) VRAST_NETLIST=$(abspath $(SYNTH_NETLIST))
ORFS_RESULTS = $(abspath $(FLOW_RESULTS))

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST) constraints/vrast_func.sdc flow/config.mk
	rm -rf $(FLOW_RESULTS) $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	$(ORFS) synth

PLACE_SCRIPTS = $(addprefix flow/,floorplan.tcl scan_swap.tcl pins.tcl macros.tcl macro_tracks.tcl \
  taps.tcl pdn.tcl stations.tcl scan_stitch.tcl after_global_place.tcl spares.tcl)
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/1_synth.odb $(PLACE_SCRIPTS) flow/config.mk
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	$(ORFS) -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc $(ORFS_RESULTS)/3_3_place_gp.odb

$(patsubst %.def,%.odb,$(filter-out %/3_3_place_gp.def,$(STAGE_DEFS))): $(FLOW_RESULTS)/3_3_place_gp.odb ;

# DEF of a stage
# Sign-off and openroad read DEF, since laypnr's database is its own.
$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb tools/write_def.tcl
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYPNR) -exit tools/write_def.tcl > $@.log 2>&1 || (cat $@.log; false)

# Equivalence of the placed netlist with the RTL
# eqcheck refuses paths through links and inputs beside its job, so it runs in
# the real folder with its inputs one level down. Scan is held off, and the
# scan outputs leave both sides.
#
# The reference holds x where the RTL leaves a value open, such as the read of
# the tile queue past its sixth entry. Under golden_x: free the netlist would
# have to match every value of such an x, which no netlist does, and the proof
# stays open. The job therefore takes an x of the reference as any value. An
# undriven net or z would pass that way too, so a finding of either stops the
# check before eqcheck runs. Any exit of eqcheck but 0 fails the target.
EQUIV_LIBS = $(CELL_LIBS) $(MACRO_LIBS)
EQUIV_THREADS ?= 6
EQUIV_BUDGET_S ?= 600
empty :=
space := $(empty) $(empty)
comma := ,

equiv-run: $(FLOW_RESULTS)/3_3_place_gp.odb tools/equiv_netlist.tcl
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	$(GATESYN) ref --top vrast $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(EQUIV_DIR)/inputs/ref.findings -o $(EQUIV_DIR)/inputs/ref.v $(RTL_FILES)
	@echo "equiv: x in the reference"; grep -E '^x ' $(EQUIV_DIR)/inputs/ref.findings || echo "equiv: none"
	@if grep -E '^(undriven|z) ' $(EQUIV_DIR)/inputs/ref.findings; then \
	  echo "equiv: the reference has undriven nets or z"; false; fi
	STAGE_ODB=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$(EQUIV_DIR)/inputs/net.v \
	  $(LAYPNR) -exit tools/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 || (cat $(EQUIV_DIR)/netlist.log; false)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	( echo "input_paths:"; \
	  echo "  - ['inputs/ref.v', 'inputs/ref.v.boxes']"; \
	  echo "  - ['inputs/net.v', 'inputs/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'vrast'"; \
	  echo "verilog_design2_top: 'vrast'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equiv.log'" ) > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && $(EQCHECK) --config job.yaml


# ---------------------------------------------------------------------------
# Back end: placement repair, clock tree, routing and final layout
# ---------------------------------------------------------------------------
# Each step starts from the previous stage's saved database: its own stages
# are removed first, and -o keeps the flow from redoing the earlier ones.
ORFS_KEEP_SYNTH = -o $(ORFS_RESULTS)/1_2_yosys.v -o $(ORFS_RESULTS)/1_2_yosys.sdc

# Repair and legalize the placement
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	rm -f $(FLOW_RESULTS)/3_4_* $(FLOW_RESULTS)/3_5_* $(FLOW_RESULTS)/3_place.*
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(ORFS_RESULTS)/3_3_place_gp.odb \
	  $(ORFS_RESULTS)/3_place.odb $(ORFS_RESULTS)/3_place.sdc

# Clock tree and timing repair
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock_tree.tcl flow/clock_repair.tcl
	rm -f $(FLOW_RESULTS)/4_*
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(ORFS_RESULTS)/3_place.odb -o $(ORFS_RESULTS)/3_place.sdc \
	  $(ORFS_RESULTS)/4_cts.odb $(ORFS_RESULTS)/4_cts.sdc

# Global routing, hold and antenna repair
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route.tcl flow/route_repair.tcl
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_RESULTS)/route.guide
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(ORFS_RESULTS)/4_cts.odb -o $(ORFS_RESULTS)/4_cts.sdc \
	  $(ORFS_RESULTS)/5_1_grt.odb

# Detailed routing and filler cells
$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb
	rm -f $(FLOW_RESULTS)/5_2_* $(FLOW_RESULTS)/5_3_* $(FLOW_RESULTS)/5_route.*
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(ORFS_RESULTS)/5_1_grt.odb -o $(ORFS_RESULTS)/5_1_grt.sdc \
	  $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route.sdc

# Final database, report, DEF and merged GDS
$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.gds &: $(FLOW_RESULTS)/5_route.odb flow/final_report.tcl
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_BUILD)/logs/asap7/vrast/base/6_*
	$(ORFS) $(ORFS_KEEP_SYNTH) -o $(ORFS_RESULTS)/5_route.odb -o $(ORFS_RESULTS)/5_route.sdc finish
# ---------------------------------------------------------------------------

# ECO on the routed layout
# The ECO works in a flow variant of its own, so the routed layout before it
# stays. The flow then writes the ECO variant's final database, report and GDS
# from the repaired routes.
ECO_HOLD_MARGIN ?= 0
ORFS_ECO = $(ORFS) FLOW_VARIANT=eco
ECO_RESULTS_ABS = $(abspath $(ECO_RESULTS))

$(ECO_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_route.odb flow/eco.tcl
	rm -rf $(ECO_RESULTS) $(FLOW_BUILD)/logs/asap7/vrast/eco $(FLOW_BUILD)/reports/asap7/vrast/eco
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_4_eco_input.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_4_eco_input.sdc
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(FLOW_RESULTS)/scan_chains.txt $(ECO_RESULTS)/scan_chains.txt
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
	test -f $@

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds &: $(ECO_RESULTS)/5_route.odb flow/final_report.tcl
	rm -f $(ECO_RESULTS)/6_*
	$(ORFS_ECO) -o $(ECO_RESULTS_ABS)/1_2_yosys.v -o $(ECO_RESULTS_ABS)/1_2_yosys.sdc \
	  -o $(ECO_RESULTS_ABS)/5_route.odb -o $(ECO_RESULTS_ABS)/5_route.sdc finish

# ECO 1 on the base's final route
# The routed layout of the variant eco is the base. It is copied into the
# variant eco1, whose script rewires spare cells on metal and via layers alone,
# and the flow then writes that variant's final database, report and GDS.
ORFS_ECO1 = $(ORFS) FLOW_VARIANT=eco1
ECO1_RESULTS_ABS = $(abspath $(ECO1_RESULTS))

$(ECO1_RESULTS)/5_route.odb: $(ECO_RESULTS)/5_route.odb flow/eco1.tcl
	rm -rf $(ECO1_RESULTS) $(FLOW_BUILD)/logs/asap7/vrast/eco1 $(FLOW_BUILD)/reports/asap7/vrast/eco1
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO_RESULTS)/5_route.odb $(ECO1_RESULTS)/5_4_eco1_input.odb
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_4_eco1_input.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(ECO1_RESULTS)/5_route.sdc
	cp $(ECO_RESULTS)/scan_chains.txt $(ECO1_RESULTS)/scan_chains.txt
	$(ORFS_ECO1) run RUN_SCRIPT=$(abspath flow/eco1.tcl) RUN_LOG_NAME_STEM=5_4_eco1
	test -f $@

$(ECO1_RESULTS)/6_final.def $(ECO1_RESULTS)/6_final.gds &: $(ECO1_RESULTS)/5_route.odb flow/final_report.tcl
	rm -f $(ECO1_RESULTS)/6_*
	$(ORFS_ECO1) -o $(ECO1_RESULTS_ABS)/1_2_yosys.v -o $(ECO1_RESULTS_ABS)/1_2_yosys.sdc \
	  -o $(ECO1_RESULTS_ABS)/5_route.odb -o $(ECO1_RESULTS_ABS)/5_route.sdc finish

# Gate-level simulation of the routed netlist
# Poppy runs the netlist in four states from an unknown start, with the kit's
# cell models and without specify blocks, so every cell has zero delay. The
# SRAM and clock gate models of sim/ are read as sources, and a source takes
# precedence over a -v library, so the kit's own clock gate model is not used.
FINALSIM_TIMEOUT ?= 600
FINALSIM_THREADS ?= 2
FINALSIM_SIM = timeout $(FINALSIM_TIMEOUT) $(POPPY) sim -nospecify --timescale 1ns/1ps \
  --threads $(FINALSIM_THREADS) --build-threads $(FINALSIM_THREADS) -f sim/files.f $(addprefix -v ,$(FINALSIM_MODELS))

finalsim-scan:
	$(FINALSIM_SIM) +incdir+$(FINALSIM_SCAN_DIR) --top scan_shift_tb tb/scan_shift_tb.sv \
	  $(FINAL_NETLIST) 2>&1 | tee $(FINALSIM_SCAN_DIR)/scan.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^SCAN PASS' $(FINALSIM_SCAN_DIR)/scan.log

finalsim-reset:
	mkdir -p $(FINALSIM_RESET_DIR)
	$(FINALSIM_SIM) --top reset_x_tb $(FINALSIM_TB_DIR)/reset_x_tb.sv $(FINALSIM_RESET_NETLIST) \
	  2>&1 | tee $(FINALSIM_RESET_DIR)/reset.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^RESET PASS' $(FINALSIM_RESET_DIR)/reset.log

finalsim-workload:
	mkdir -p $(FINALSIM_LATENCY_DIR)
	$(FINALSIM_SIM) --top vrast_tb $(filter %_pkg.sv,$(RTL_FILES)) model/vrast_model_pkg.sv tb/vrast_tb.sv \
	  $(FINAL_NETLIST) +test=workload 2>&1 | tee $(FINALSIM_LATENCY_DIR)/workload.log; test $${PIPESTATUS[0]} -eq 0

# The ECO's scan_out check wraps the top bench, whose workload then runs unchanged.
finalsim-scan-out:
	mkdir -p $(FINALSIM_SCAN_OUT_DIR)
	$(FINALSIM_SIM) --top scan_out_low_tb $(filter %_pkg.sv,$(RTL_FILES)) model/vrast_model_pkg.sv tb/vrast_tb.sv \
	  $(ECO1_TESTS)/tb/scan_out_low_tb.sv $(FINALSIM_SCAN_OUT_NETLIST) +test=workload \
	  2>&1 | tee $(FINALSIM_SCAN_OUT_DIR)/scan_out.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^SCAN OUT PASS' $(FINALSIM_SCAN_OUT_DIR)/scan_out.log

# Unit benches in the four-state simulator
UNIT_SIM = $(POPPY) sim

# The same from a random start state of the engine, SEED replaced by each seed
UNIT_SIM_START = $(POPPY) sim --two-state=random:SEED --two-state-module vrast

# Tools that the checks need
TOOL_COMMANDS = signoff verilator openroad $(POPPY) $(GATESYN) $(LAYPNR) $(EQCHECK)

.PHONY: tools-present
tools-present:
	@for tool in $(TOOL_COMMANDS); do \
	  if ! command -v $$tool > /dev/null; then echo "ci: missing tool $$tool"; exit 1; fi; \
	done
	@echo "ci: every tool is present"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The router writes every view that comes from its own database. The views'
# folders are set here rather than in the Makefile's section, because these
# rules' targets need them when this file is read.
VIEWS_DIR ?= $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LAYOUT = $(VIEWS_DIR)/layout
VIEWS_CORNERS = SS TT FF
VIEWS_THREADS ?= 4
VIEWS_SPEFS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/vrast_$(corner).spef)
VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/vrast_$(corner).lib)

# Netlists and abstract
$(VIEWS_DIR)/vrast.v $(VIEWS_DIR)/vrast_pg.v $(VIEWS_DIR)/vrast.lef &: $(VIEWS_LAYOUT)/6_final.odb flow/views_layout.tcl
	@echo "views: netlists and abstract"
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_LAYOUT)/6_final.odb VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  $(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/views_layout.tcl > $(VIEWS_WORK)/layout.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/layout.log; false)
	grep '^views:' $(VIEWS_WORK)/layout.log

# Parasitics of every corner
$(VIEWS_SPEFS) &: $(VIEWS_LAYOUT)/6_final.odb flow/views_parasitics.tcl
	@echo "views: parasitics"
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_LAYOUT)/6_final.odb VIEWS_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" \
	  VIEWS_RC=$(ASAP7)/setRC.tcl VIEWS_RULES=$(ASAP7)/rcx_patterns.rules VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  $(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/views_parasitics.tcl > $(VIEWS_WORK)/parasitics.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/parasitics.log; false)
	grep '^views:' $(VIEWS_WORK)/parasitics.log

# Timing model at one corner
# Each corner reads only its own cell libraries, with the SRAMs' typical view.
# The hook holds the router's own settings for the models.
VIEWS_TIMING_HOOK = tools/views_timing_hook.tcl
$(VIEWS_DIR)/vrast_%.lib: $(VIEWS_LAYOUT)/6_final.odb $(VIEWS_DIR)/vrast_%.spef $(VIEWS_DIR)/vrast_func.sdc flow/views_timing.tcl $(VIEWS_TIMING_HOOK)
	@echo "views: timing model at $*"
	mkdir -p $(VIEWS_WORK)
	VIEWS_CORNER=$* VIEWS_LIBS="$(subst _SS_,_$*_,$(CELL_LIBS)) $(MACRO_LIBS)" VIEWS_ODB=$(VIEWS_LAYOUT)/6_final.odb \
	  VIEWS_SPEF=$(VIEWS_DIR)/vrast_$*.spef VIEWS_SDC=$(VIEWS_DIR)/vrast_func.sdc VIEWS_TIMING_HOOK=$(VIEWS_TIMING_HOOK) \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  $(LAYPNR) -threads $(VIEWS_THREADS) -exit flow/views_timing.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/timing_$*.log; false)
	grep '^views:' $(VIEWS_WORK)/timing_$*.log
