# vrast build

SHELL := /bin/bash
.DELETE_ON_ERROR:

# ---------------------------------------------------------------------------
# Implementation: synthesis to global placement, and its checks
# ---------------------------------------------------------------------------

BUILD ?= build
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/vrast.v
FLOW_BUILD = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/vrast/base
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
STAGE_DEFS = $(addprefix $(FLOW_RESULTS)/,2_1_floorplan.def 2_2_floorplan_macro.def \
  2_3_floorplan_tapcell.def 2_4_floorplan_pdn.def 3_1_place_gp_skip_io.def 3_2_place_iop.def \
  3_3_place_gp.def)
EQUIV_DIR = $(BUILD)/equiv
EARLY_LOG = $(BUILD)/early.log
PICTURE = $(BUILD)/vrast_placed.png

include tools/tools.mk

.PHONY: synth place early equiv picture slvt check-floorplan

# Synthesize the RTL
synth: $(SYNTH_NETLIST)

# Run the flow through global placement
place: $(STAGE_DEFS)

# Hold the placed design's constraints and taps to the sign-off limits
early: $(PLACED_DEF)
	signoff run signoff/vrast.toml --early $(PLACED_DEF) 2>&1 | tee $(EARLY_LOG); test $${PIPESTATUS[0]} -eq 0

# Prove the placed netlist equal to the RTL
equiv: equiv-run

# Draw the placed layout
picture: $(PLACED_DEF)
	PICTURE_DEF=$(PLACED_DEF) PICTURE_PNG=$(PICTURE) PICTURE_LEFS="$(KIT_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# Count the SLVT share of the standard cells
slvt: $(PLACED_DEF)
	tclsh scripts/slvt_share.tcl $(PLACED_DEF)

# Hold the placed design to the floorplan and scan targets
check-floorplan: $(PLACED_DEF)
	tclsh scripts/check_floorplan.tcl $(PLACED_DEF) flow/config.mk "$(KIT_LEFS)"

# ---------------------------------------------------------------------------
# Back end: clock tree, routing and final layout
# ---------------------------------------------------------------------------

CTS_DEF = $(FLOW_RESULTS)/4_cts.def
GRT_DEF = $(FLOW_RESULTS)/5_1_grt.def
ROUTE_DEF = $(FLOW_RESULTS)/5_route.def
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
CLOCK_REPORT = $(BUILD)/clock_report.txt
ROUTED_PICTURE = $(BUILD)/vrast_routed.png

.PHONY: cts global-route route final clock-report picture-routed

# Build the clock tree and repair timing
cts: $(CTS_DEF)

# Route globally, to judge congestion before detailed routing
global-route: $(GRT_DEF)

# Route in detail
route: $(ROUTE_DEF)

# Fill, write the final database, DEF and GDS
final: $(FINAL_DEF) $(FINAL_GDS)

# Report insertion delay and port register arrivals of the latest layout
# CLOCK_DEF picks another stage, CLOCK_SPEF gives its parasitics, and
# CLOCK_LIMIT_PS tightens the port register limit.
CLOCK_DEF ?= $(lastword $(wildcard $(CTS_DEF) $(ROUTE_DEF) $(FINAL_DEF)))
CLOCK_SPEF ?= $(if $(filter $(FINAL_DEF),$(CLOCK_DEF)),$(wildcard $(FLOW_RESULTS)/6_final.spef))
CLOCK_LIMIT_PS ?=
clock-report:
	test -n "$(CLOCK_DEF)"
	CLOCK_DEF=$(CLOCK_DEF) CLOCK_SDC=constraints/vrast_func.sdc CLOCK_LEFS="$(KIT_LEFS)" \
	  CLOCK_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" CLOCK_LIMIT_PS=$(CLOCK_LIMIT_PS) \
	  CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_RC=$(ASAP7)/setRC.tcl CLOCK_RULES=$(ASAP7)/rcx_patterns.rules \
	  openroad -exit -threads $(NUM_CORES) scripts/clock_report.tcl 2>&1 | tee $(CLOCK_REPORT); \
	  test $${PIPESTATUS[0]} -eq 0

# Draw the routed layout
picture-routed: $(FINAL_DEF)
	PICTURE_DEF=$(FINAL_DEF) PICTURE_PNG=$(ROUTED_PICTURE) PICTURE_LEFS="$(KIT_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# ---------------------------------------------------------------------------
# Verification: unit benches, top-level bench, protocol models
# ---------------------------------------------------------------------------

.PHONY: unit bench model mutants ci

# Run the unit benches in both simulators
unit:
	UNIT_BUILD=$(BUILD)/unit bash tb/unit/run.sh

# Run the top-level bench through sign-off, with the lock, design and coverage checks
bench:
	signoff run signoff/vrast.toml --only lock,design,bench,coverage -j 4 --out $(BUILD)/signoff/bench

# Run the mutants through sign-off
mutants:
	signoff run signoff/vrast.toml --only mutants -j 8 --out $(BUILD)/signoff/mutants

# Check the preemption protocol models (outside CI)
model:
	$(MAKE) -C model/murphi

# Run every check of continuous integration, and count the results
ci:
	bash scripts/ci_checks.sh

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: signoff

# Rebuild to GDS, then run the whole sign-off and the clock report
signoff: final
	$(MAKE) clock-report
	signoff run signoff/vrast.toml -j 4
