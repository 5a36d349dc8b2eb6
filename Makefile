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
ECO_RESULTS = $(FLOW_BUILD)/results/asap7/vrast/eco
ECO1_RESULTS = $(FLOW_BUILD)/results/asap7/vrast/eco1
PLACED_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
STAGE_DEFS = $(addprefix $(FLOW_RESULTS)/,2_1_floorplan.def 2_2_floorplan_macro.def \
  2_3_floorplan_tapcell.def 2_4_floorplan_pdn.def 3_1_place_gp_skip_io.def 3_2_place_iop.def \
  3_3_place_gp.def)
EQUIV_DIR = $(BUILD)/equiv
EARLY_LOG = $(BUILD)/early.log
PICTURE = $(BUILD)/vrast_placed.png

include tools/tools.mk

.PHONY: synth place early equiv picture slvt check-floorplan check-floorplan-bad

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

# Show that the floorplan check fails on its bad inputs
# Each case must end in the named FAIL lines, so a crash does not count.
FLOORPLAN_BAD_DIR = $(BUILD)/floorplan_bad
check-floorplan-bad: $(PLACED_DEF)
	mkdir -p $(FLOORPLAN_BAD_DIR)
	sed -f tests/cases/floorplan_moved.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DIR)/moved.def
	grep -q '^DIEAREA ( 0 0 ) ( 540000 90000 )' $(FLOORPLAN_BAD_DIR)/moved.def
	sed -f tests/cases/floorplan_no_cluster.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DIR)/no_cluster.def
	grep -q '^ *- spare_030_' $(PLACED_DEF)
	! grep -q '^ *- spare_030_' $(FLOORPLAN_BAD_DIR)/no_cluster.def
	sed -f tests/cases/floorplan_west_halo.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DIR)/west_halo.def
	grep -q 'port_data\\\[100\\\]\$$_DFF_P_ [A-Za-z0-9_]* + PLACED ( 51618 ' $(FLOORPLAN_BAD_DIR)/west_halo.def
	sed -f tests/cases/floorplan_west_overhang.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DIR)/west_overhang.def
	grep -q 'port_data\\\[101\\\]\$$_DFF_P_ [A-Za-z0-9_]* + PLACED ( 60500 ' $(FLOORPLAN_BAD_DIR)/west_overhang.def
	sed -f tests/cases/floorplan_west_region.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DIR)/west_region.def
	grep -q '^ *- west_ports ( 51118 ' $(FLOORPLAN_BAD_DIR)/west_region.def
	sed -f tests/cases/floorplan_no_region.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DIR)/no_region.def
	grep -q '^ *- west_ports ( ' $(PLACED_DEF)
	! grep -q '^ *- west_ports ( ' $(FLOORPLAN_BAD_DIR)/no_region.def
	sed -f tests/cases/floorplan_no_xor2.sed $(PLACED_DEF) > $(FLOORPLAN_BAD_DIR)/no_xor2.def
	grep -q '^ *- spare_[0-9]*_xor2_' $(PLACED_DEF)
	! grep -q '^ *- spare_[0-9]*_xor2_' $(FLOORPLAN_BAD_DIR)/no_xor2.def
	set -e; \
	for case in "tests/cases/floorplan_bad.def tests/cases/floorplan_bad.mk frozen_outline frozen_orientations frozen_pin_sides no_south_pins routing_layers" \
	    "$(FLOORPLAN_BAD_DIR)/moved.def flow/config.mk frozen_outline frozen_orientations west_port_registers" \
	    "$(FLOORPLAN_BAD_DIR)/no_cluster.def flow/config.mk spare_clusters" \
	    "$(FLOORPLAN_BAD_DIR)/west_halo.def flow/config.mk west_port_registers" \
	    "$(FLOORPLAN_BAD_DIR)/west_overhang.def flow/config.mk west_port_registers" \
	    "$(FLOORPLAN_BAD_DIR)/west_region.def flow/config.mk west_port_registers" \
	    "$(FLOORPLAN_BAD_DIR)/no_region.def flow/config.mk west_port_registers spare_reach" \
	    "$(FLOORPLAN_BAD_DIR)/no_xor2.def flow/config.mk spare_clusters" \
	    "$(PLACED_DEF) tests/cases/floorplan_outline.mk frozen_settings"; do \
	  set -- $$case; def=$$1; settings=$$2; shift 2; \
	  echo "check-floorplan-bad: $$(basename $$def) with $$(basename $$settings)"; \
	  if tclsh scripts/check_floorplan.tcl $$def $$settings "$(KIT_LEFS)" > $(FLOORPLAN_BAD_DIR)/case.log 2>&1; then \
	    cat $(FLOORPLAN_BAD_DIR)/case.log; echo "check-floorplan-bad: passed, which it should not"; exit 1; fi; \
	  for name in "$$@"; do \
	    grep "^FAIL $$name:" $(FLOORPLAN_BAD_DIR)/case.log || { cat $(FLOORPLAN_BAD_DIR)/case.log; \
	      echo "check-floorplan-bad: no FAIL line for $$name"; exit 1; }; \
	  done; \
	done
	@echo "check-floorplan-bad: every case failed as expected"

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
ECO_DEF = $(ECO_RESULTS)/6_final.def
ECO_GDS = $(ECO_RESULTS)/6_final.gds
ECO1_DEF = $(ECO1_RESULTS)/6_final.def
ECO1_GDS = $(ECO1_RESULTS)/6_final.gds

.PHONY: cts global-route route final eco eco1 clock-report clock-latency picture-routed

# Build the clock tree and repair timing
cts: $(CTS_DEF)

# Route globally, to judge congestion before detailed routing
global-route: $(GRT_DEF)

# Route in detail
route: $(ROUTE_DEF)

# Fill, write the final database, DEF and GDS
final: $(FINAL_DEF) $(FINAL_GDS)

# Repair the routed layout by ECO, then write its final database, DEF and GDS
# This is the last stage of the base layout.
eco: $(ECO_DEF) $(ECO_GDS)

# Hold scan_out low outside scan shift by a metal-only ECO on the base layout
eco1: $(ECO1_DEF) $(ECO1_GDS)

# Report insertion delay and port register arrivals of the latest layout
# CLOCK_DEF picks another stage, CLOCK_SPEF gives its parasitics, and
# CLOCK_LIMIT_PS tightens the port register limit. A routed stage without a
# SPEF is extracted as sign-off extracts it.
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

# Report the hand-off clock latency of the final layout
# It is the clock report with the parasitics that sign-off extracted and timed,
# so it runs after make signoff. SIGNOFF_RUN names another sign-off run folder.
SIGNOFF_RUN ?= $(BUILD)/signoff/vrast
CLOCK_LATENCY_REPORT = $(BUILD)/clock_latency.txt
clock-latency:
	test -f $(SIGNOFF_RUN)/parasitics/SS.spef
	$(MAKE) --no-print-directory clock-report CLOCK_DEF=$(ECO_DEF) CLOCK_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
	  CLOCK_REPORT=$(CLOCK_LATENCY_REPORT)
	grep '^clock:' $(CLOCK_LATENCY_REPORT)

# Draw the routed layout of the final folder
# FINAL_RESULTS is set further down, so the DEF is named in the recipe only.
picture-routed:
	test -f $(FINAL_RESULTS)/6_final.def
	PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE_PNG=$(ROUTED_PICTURE) PICTURE_LEFS="$(KIT_LEFS)" \
	  QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl

# ---------------------------------------------------------------------------
# Verification: unit benches, top-level bench, protocol models
# ---------------------------------------------------------------------------

.PHONY: unit bench model mutants ci

# Run the unit benches in both simulators
unit:
	UNIT_BUILD=$(BUILD)/unit UNIT_SIM="$(UNIT_SIM)" UNIT_SIM_START="$(UNIT_SIM_START)" bash tb/unit/run.sh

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
# Gate-level simulation of the routed netlist
# ---------------------------------------------------------------------------

# FINAL_RESULTS is the layout folder, holding 6_final.v and scan_chains.txt.
# The released layout is that of ECO 1. FINALSIM_TB_DIR picks the folder of
# the reset testbench, which the ECO's patched copy replaces.
FINAL_RESULTS ?= $(ECO1_RESULTS)
FINALSIM_TB_DIR ?= tb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINALSIM_DIR = $(BUILD)/finalsim
FINALSIM_CELLS = $(FINALSIM_DIR)/cells
FINALSIM_SCAN_CHAINS ?= $(FINAL_RESULTS)/scan_chains.txt
FINALSIM_SCAN_DIR ?= $(FINALSIM_DIR)/scan
FINALSIM_RESET_NETLIST ?= $(FINAL_NETLIST)
FINALSIM_RESET_DIR ?= $(FINALSIM_DIR)/reset
FINALSIM_LATENCY_DIR = $(FINALSIM_DIR)/latency
FINALSIM_SCAN_OUT_NETLIST ?= $(FINAL_NETLIST)
FINALSIM_SCAN_OUT_DIR ?= $(FINALSIM_DIR)/scan_out

.PHONY: finalsim finalsim-scan finalsim-scan-table finalsim-reset finalsim-workload finalsim-latency finalsim-bad

# Run the scan shift, reset and latency simulations of the routed netlist
finalsim: finalsim-scan finalsim-reset finalsim-latency

# Cell models for every threshold voltage
# The kit models only its RVT cells. The LVT and SLVT cells have the same
# functions, so their models are the RVT ones under their own names.
KIT_MODELS = $(wildcard $(ASAP7)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
FINALSIM_MODELS = $(foreach vt,RVT LVT SLVT,$(addprefix $(FINALSIM_CELLS)/,$(subst _RVT_,_$(vt)_,$(notdir $(KIT_MODELS)))))
$(FINALSIM_CELLS)/.models: $(KIT_MODELS)
	test -n "$(KIT_MODELS)"
	rm -rf $(FINALSIM_CELLS)
	mkdir -p $(FINALSIM_CELLS)
	for model in $(KIT_MODELS); do \
	  name=$$(basename $$model); \
	  cp $$model $(FINALSIM_CELLS)/$$name; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(FINALSIM_CELLS)/$${name/_RVT_/_LVT_}; \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(FINALSIM_CELLS)/$${name/_RVT_/_SLVT_}; \
	done
	touch $@

# Write the chain table of the scan shift testbench
# It is written again at every run, since FINAL_RESULTS can name another layout.
finalsim-scan-table:
	mkdir -p $(FINALSIM_SCAN_DIR)
	tclsh scripts/scan_chain_table.tcl $(FINALSIM_SCAN_CHAINS) $(FINALSIM_SCAN_DIR)/scan_chains.svh

# Shift through every scan chain
finalsim-scan: finalsim-scan-table $(FINALSIM_CELLS)/.models

# Reset from an unknown start and watch the control outputs
finalsim-reset: $(FINALSIM_CELLS)/.models

# Run the workload test of the top-level bench
finalsim-workload: $(FINALSIM_CELLS)/.models

# Check the latency figures of the workload run against the specification's limits
finalsim-latency: finalsim-workload
	python3 scripts/latency_report.py $(FINALSIM_LATENCY_DIR)/workload.log signoff/vrast.limits.toml \
	  $(FINALSIM_LATENCY_DIR)/latency.txt $(FINAL_NETLIST)

# Show that each check fails on its bad inputs
# Every case must end in the check's own FAIL line, so a crash does not count.
finalsim-bad: finalsim-workload
	for case in tests/cases/scan_*.txt; do \
	  name=$$(basename $$case .txt); \
	  echo "finalsim-bad: $$name"; \
	  mkdir -p $(FINALSIM_DIR)/$$name; \
	  tclsh scripts/scan_case.tcl $(FINALSIM_SCAN_CHAINS) $$case $(FINALSIM_DIR)/$$name/scan_chains.txt || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finalsim-scan FINALSIM_SCAN_CHAINS=$(FINALSIM_DIR)/$$name/scan_chains.txt \
	      FINALSIM_SCAN_DIR=$(FINALSIM_DIR)/$$name > $(FINALSIM_DIR)/$$name.log 2>&1; then \
	    echo "finalsim-bad: $$name passed the scan check, which should fail"; exit 1; fi; \
	  grep '^chain.*FAILED' $(FINALSIM_DIR)/$$name/scan.log; \
	  grep '^SCAN FAIL' $(FINALSIM_DIR)/$$name/scan.log || exit 1; \
	done
	for case in tests/cases/reset_*.txt; do \
	  name=$$(basename $$case .txt); \
	  echo "finalsim-bad: $$name"; \
	  mkdir -p $(FINALSIM_DIR)/$$name; \
	  tclsh scripts/reset_case.tcl $(FINAL_NETLIST) $$case $(FINALSIM_DIR)/$$name/6_final.v || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) finalsim-reset FINALSIM_RESET_NETLIST=$(FINALSIM_DIR)/$$name/6_final.v \
	      FINALSIM_RESET_DIR=$(FINALSIM_DIR)/$$name > $(FINALSIM_DIR)/$$name.log 2>&1; then \
	    echo "finalsim-bad: $$name passed the reset check, which should fail"; exit 1; fi; \
	  grep -m 2 'ERROR unknown control' $(FINALSIM_DIR)/$$name/reset.log; \
	  grep 'control outputs unknown in' $(FINALSIM_DIR)/$$name/reset.log; \
	  grep '^RESET FAIL' $(FINALSIM_DIR)/$$name/reset.log || exit 1; \
	done
	mkdir -p $(FINALSIM_DIR)/latency_bad
	grep -v '^FIGURE ack_credit_cycles' $(FINALSIM_LATENCY_DIR)/workload.log > $(FINALSIM_DIR)/latency_bad/missing.log
	sed 's/^FIGURE first_quad_cycles .*/FIGURE first_quad_cycles 18/' $(FINALSIM_LATENCY_DIR)/workload.log \
	  > $(FINALSIM_DIR)/latency_bad/over.log
	for log in missing over; do \
	  echo "finalsim-bad: latency_$$log"; \
	  if python3 scripts/latency_report.py $(FINALSIM_DIR)/latency_bad/$$log.log signoff/vrast.limits.toml \
	      $(FINALSIM_DIR)/latency_bad/$$log.txt $(FINAL_NETLIST) > $(FINALSIM_DIR)/latency_bad/$$log.out; then \
	    echo "finalsim-bad: latency_$$log passed the latency check, which should fail"; exit 1; fi; \
	  grep 'miss:' $(FINALSIM_DIR)/latency_bad/$$log.out; \
	done
	@echo "finalsim-bad: every check failed on its bad inputs"

# ---------------------------------------------------------------------------
# Reports of the routed layout: buses and scan shift timing
# ---------------------------------------------------------------------------

.PHONY: bus-report shift-timing shift-timing-bad

# Report stations, segment delays and layers of every long bus
# BUS_RESULTS picks another layout folder, and BUS_EXTRA a file of changed stations.
BUS_RESULTS ?= $(FINAL_RESULTS)
BUS_EXTRA ?=
BUS_REPORT = $(BUILD)/bus_report.txt
bus-report:
	BUS_DEF=$(BUS_RESULTS)/6_final.def BUS_SPEF=$(BUS_RESULTS)/6_final.spef \
	  BUS_SDC=constraints/vrast_func.sdc BUS_LEFS="$(KIT_LEFS)" BUS_LIBS="$(CELL_LIBS) $(MACRO_LIBS)" \
	  BUS_EXTRA=$(BUS_EXTRA) openroad -exit -threads 2 scripts/bus_report.tcl 2>&1 | tee $(BUS_REPORT); \
	  test $${PIPESTATUS[0]} -eq 0

.PHONY: m6-crossing m6-crossing-bad

# Measure the M6 demand and capacity over the save area and the store
# It reads the DEF and guides that make global-route leaves, and the guides
# are those written before the hold repair. M6_RESULTS picks another layout
# folder, and the recipes name its files only, so they never start the flow.
M6_RESULTS ?= $(FLOW_RESULTS)
M6_REPORT = $(BUILD)/m6_crossing.txt
m6-crossing:
	test -f $(M6_RESULTS)/5_1_grt.def
	python3 scripts/m6_crossing.py $(M6_RESULTS)/5_1_grt.def $(M6_RESULTS)/route.guide "$(KIT_LEFS)" \
	  2>&1 | tee $(M6_REPORT); test $${PIPESTATUS[0]} -eq 0

# Show that the measurement fails on its bad guides
# One guide holds a box line without its layer. The other gives nine nets a
# guide over the whole eastern save-area macro, 1,323 tracks of demand in
# each of its columns against about 1,100 usable ones.
m6-crossing-bad:
	test -f $(M6_RESULTS)/5_1_grt.def
	for expected in "m6_guide_unparsed|line 4 does not parse" "m6_guide_crowded|u_ctx.u_sram_1.u_macro needs"; do \
	  case=$${expected%%|*}; message=$${expected#*|}; \
	  echo "m6-crossing-bad: $$case"; \
	  if python3 scripts/m6_crossing.py $(M6_RESULTS)/5_1_grt.def tests/cases/$$case.guide "$(KIT_LEFS)" \
	      > $(BUILD)/$$case.log 2>&1; then \
	    echo "m6-crossing-bad: $$case passed, which it should not"; exit 1; fi; \
	  tail -1 $(BUILD)/$$case.log; \
	  tail -1 $(BUILD)/$$case.log | grep "^m6: FAIL" | grep -qF -- "$$message" || { echo "m6-crossing-bad: $$case failed otherwise"; exit 1; }; \
	done
	@echo "m6-crossing-bad: the measurement failed on every bad guide"

.PHONY: power-breakdown power-breakdown-bad

# Break the sign-off power down by part, unit, register bank and SRAM
# POWER_RUN picks another sign-off run folder, and POWER_DIR the output folder.
POWER_RUN ?= $(BUILD)/signoff/vrast
POWER_DIR ?= $(BUILD)/power
power-breakdown:
	mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py $(POWER_RUN) $(POWER_DIR)/breakdown.rst

# Show that the power breakdown fails on broken copies of a sign-off run
# Each case must end in its own FAIL line, so a crash does not count. A case
# links the files that it leaves unchanged.
POWER_BAD_DIR = $(POWER_DIR)/bad
POWER_BAD_CASES = truncated short mangled flop_clock sram_enable figure missing
power-breakdown-bad:
	rm -rf $(POWER_BAD_DIR)
	for run in $(POWER_BAD_CASES); do mkdir -p $(POWER_BAD_DIR)/$$run/power $(POWER_BAD_DIR)/$$run/activity; done
	head -n 100000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/truncated/power/instances.tsv
	sed -n 100001p $(POWER_RUN)/power/instances.tsv | cut -f 1-3 >> $(POWER_BAD_DIR)/truncated/power/instances.tsv
	head -n 100000 $(POWER_RUN)/power/instances.tsv > $(POWER_BAD_DIR)/short/power/instances.tsv
	sed '1000s/}$$//' $(POWER_RUN)/activity/activity.tcl > $(POWER_BAD_DIR)/mangled/activity/activity.tcl
	sed '0,/DFF[^ ]*\.CLK)/{//d}' $(POWER_RUN)/activity/activity.tcl > $(POWER_BAD_DIR)/flop_clock/activity/activity.tcl
	sed '/\.ce_in)/d' $(POWER_RUN)/activity/activity.tcl > $(POWER_BAD_DIR)/sram_enable/activity/activity.tcl
	sed '0,/"clock_power_mw"/{//d}' $(POWER_RUN)/report.json > $(POWER_BAD_DIR)/figure/report.json
	for run in $(POWER_BAD_CASES); do \
	  for file in report.json power/instances.tsv activity/activity.tcl; do \
	    test -e $(POWER_BAD_DIR)/$$run/$$file || ln -s $(abspath $(POWER_RUN))/$$file $(POWER_BAD_DIR)/$$run/$$file; \
	  done; \
	done
	rm $(POWER_BAD_DIR)/missing/report.json
	for expected in "truncated|instances.tsv line 100001 does not parse" "short|but its instance has no row" \
	    "mangled|activity.tcl line 1000 does not parse" "flop_clock|_.CLK" "sram_enable|u_macro.ce_in" \
	    "figure|figure clock_power_mw missing" "missing|report.json: No such file"; do \
	  run=$${expected%%|*}; message=$${expected#*|}; log=$(POWER_BAD_DIR)/$$run/breakdown.log; \
	  echo "power-breakdown-bad: $$run"; \
	  if python3 scripts/power_breakdown.py $(POWER_BAD_DIR)/$$run $(POWER_BAD_DIR)/$$run/breakdown.rst > $$log 2>&1; then \
	    echo "power-breakdown-bad: $$run passed the breakdown, which should fail"; exit 1; fi; \
	  tail -1 $$log; \
	  tail -1 $$log | grep "^power: FAIL" | grep -qF -- "$$message" || { echo "power-breakdown-bad: $$run failed otherwise"; exit 1; }; \
	done
	@echo "power-breakdown-bad: the breakdown failed on every broken run"

# List the DRC windows that sign-off's draws have covered
# DRC_RUNS names the sign-off run folders of the draws, each made by
# signoff run --only drc --seed N with an --out of its own. The die is the
# frozen outline of the flow settings.
DRC_RUNS ?= $(BUILD)/signoff/vrast
DRC_DIE = 539.46,89.91
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_DIE) $(addsuffix /drc,$(DRC_RUNS))

# Time the scan shift paths and scan_en at the shift period, and the paths between flops at 943 ps
# Setup is timed at the slow corner and hold at the fast one, in a session
# each, with the SRAMs' typical view at both. SHIFT_RESULTS picks another
# layout folder and SHIFT_PERIOD_PS the period for the paths between flops.
# SHIFT_SDC and SHIFT_CORNERS serve the bad cases below.
SHIFT_RESULTS ?= $(FINAL_RESULTS)
SHIFT_PERIOD_PS ?= 943
SHIFT_REPORT ?= $(BUILD)/shift_timing
SHIFT_SCRIPT ?= scripts/shift_timing.tcl
SHIFT_SDC ?= constraints/vrast_shift.sdc
SHIFT_CORNERS ?= slow fast
FAST_CELL_LIBS = $(subst _SS_,_FF_,$(CELL_LIBS))
shift-timing:
	mkdir -p $(SHIFT_REPORT)
	status=0; \
	for corner in $(SHIFT_CORNERS); do \
	  if [ $$corner = slow ]; then libs="$(CELL_LIBS) $(MACRO_LIBS)"; else libs="$(FAST_CELL_LIBS) $(MACRO_LIBS)"; fi; \
	  SHIFT_CORNER=$$corner SHIFT_LIBS="$$libs" SHIFT_LEFS="$(KIT_LEFS)" \
	    SHIFT_DEF=$(SHIFT_RESULTS)/6_final.def SHIFT_SPEF=$(SHIFT_RESULTS)/6_final.spef \
	    SHIFT_SDC=$(SHIFT_SDC) SHIFT_PERIOD_PS=$(SHIFT_PERIOD_PS) \
	    openroad -exit -threads 2 $(SHIFT_SCRIPT) 2>&1 | tee $(SHIFT_REPORT)/$$corner.txt; \
	  test $${PIPESTATUS[0]} -eq 0 || status=1; \
	done; \
	exit $$status

# Show that the scan_en timing fails on its bad constraints
# Each case is a sed script applied to a copy of the shift constraints, which
# it must change. It names its corners, and each corner must end in the check's
# own FAIL lines with the findings that the case expects, so a crash does not
# count.
SHIFT_BAD_DIR = $(BUILD)/shift_timing_bad
shift-timing-bad:
	mkdir -p $(SHIFT_BAD_DIR)
	for case in tests/cases/shift_scan_en_*.sed; do \
	  name=$$(basename $$case .sed); \
	  echo "shift-timing-bad: $$name"; \
	  sed -f $$case $(SHIFT_SDC) > $(SHIFT_BAD_DIR)/$$name.sdc || exit 1; \
	  if cmp -s $(SHIFT_SDC) $(SHIFT_BAD_DIR)/$$name.sdc; then \
	    echo "shift-timing-bad: $$name left the constraints unchanged"; exit 1; fi; \
	  corners=$$(sed -n 's/^# Corners: //p' $$case); \
	  test -n "$$corners" || { echo "shift-timing-bad: $$name names no corner"; exit 1; }; \
	  grep -q '^# Expect: ' $$case || { echo "shift-timing-bad: $$name expects no FAIL line"; exit 1; }; \
	  if $(MAKE) --no-print-directory shift-timing SHIFT_SDC=$(SHIFT_BAD_DIR)/$$name.sdc SHIFT_CORNERS="$$corners" \
	      SHIFT_REPORT=$(SHIFT_BAD_DIR)/$$name > $(SHIFT_BAD_DIR)/$$name.log 2>&1; then \
	    echo "shift-timing-bad: $$name passed the shift timing, which it should not"; exit 1; fi; \
	  sed -n 's/^# Expect: //p' $$case > $(SHIFT_BAD_DIR)/$$name.expect; \
	  while IFS='|' read -r corner message; do \
	    grep '^shift: FAIL ' $(SHIFT_BAD_DIR)/$$name/$$corner.txt | grep -F -- "$$message" || { \
	      echo "shift-timing-bad: $$name gave no FAIL line '$$message' at the $$corner corner"; exit 1; }; \
	  done < $(SHIFT_BAD_DIR)/$$name.expect; \
	done
	@echo "shift-timing-bad: the scan_en timing failed on every bad case"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

.PHONY: signoff

# Rebuild the base to GDS and sign it off, then apply ECO 1 and sign that off
# Each level runs the project's own checks of its final layout and the whole
# sign-off of its configuration. The ECO is applied and checked even where
# the base fails, and the target fails if either level does.
signoff: eco
	status=0; \
	bash scripts/signoff_checks.sh base || status=1; \
	$(MAKE) --no-print-directory eco1 && bash scripts/signoff_checks.sh eco1 || status=1; \
	exit $$status

# ---------------------------------------------------------------------------
# ECO 1: scan_out held low outside scan shift
# ---------------------------------------------------------------------------
# The ECO's test changes are patches in eco/eco1. They are applied to a copy
# of tb/ and scripts/ in ECO1_TESTS, so the base's own tests stay as they are.

ECO1_TESTS = $(BUILD)/eco1/tests
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_BAD_DIR = $(BUILD)/eco1/bad
ECO1_SHIFT_REPORT = $(BUILD)/eco1/shift_timing

.PHONY: eco1-tests eco1-reset finalsim-scan-out eco1-scan-out eco1-shift-timing eco1-views-check-liberty \
  eco1-views-check-liberty-bad eco1-bad

# Copy the tests and apply the ECO's patches
eco1-tests: $(ECO1_TESTS)/.patched
$(ECO1_TESTS)/.patched: $(ECO1_PATCHES) $(wildcard tb/*.sv scripts/*.tcl)
	test -n "$(ECO1_PATCHES)"
	rm -rf $(ECO1_TESTS)
	mkdir -p $(ECO1_TESTS)
	cp -r tb scripts $(ECO1_TESTS)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 --no-backup-if-mismatch -d $(ECO1_TESTS) < $$patch || exit 1; \
	done
	touch $@

# Reset from an unknown start, with scan_out low while scan_en is low
eco1-reset: $(ECO1_TESTS)/.patched
	$(MAKE) --no-print-directory finalsim-reset FINALSIM_TB_DIR=$(ECO1_TESTS)/tb \
	  FINALSIM_RESET_DIR=$(FINALSIM_DIR)/eco1_reset

# Watch scan_out through the workload of the top bench
finalsim-scan-out: $(FINALSIM_CELLS)/.models $(ECO1_TESTS)/.patched
eco1-scan-out: finalsim-scan-out
	grep -q '^BENCH PASS' $(FINALSIM_SCAN_OUT_DIR)/scan_out.log

# Time the scan outputs in shift, from the chain ends and from scan_en
eco1-shift-timing: $(ECO1_TESTS)/.patched
	$(MAKE) --no-print-directory shift-timing SHIFT_SCRIPT=$(ECO1_TESTS)/scripts/shift_timing.tcl \
	  SHIFT_REPORT=$(ECO1_SHIFT_REPORT)

# Compare the timing models with flat timing, without scan_out
# The functional mode holds scan_out low after the ECO, so neither side times it.
eco1-views-check-liberty: $(ECO1_TESTS)/.patched
	$(MAKE) --no-print-directory views-check-liberty LIBERTY_SCRIPT=$(ECO1_TESTS)/scripts/check_liberty.tcl

eco1-views-check-liberty-bad: $(ECO1_TESTS)/.patched
	$(MAKE) --no-print-directory views-check-liberty-bad LIBERTY_SCRIPT=$(ECO1_TESTS)/scripts/check_liberty.tcl

# Show that the ECO's checks fail on the base layout
# Each case must end in its check's own FAIL line with the scan_out findings,
# so a crash does not count.
eco1-bad: $(ECO1_TESTS)/.patched $(FINALSIM_CELLS)/.models
	mkdir -p $(ECO1_BAD_DIR)
	@echo "eco1-bad: reset test on the base netlist"
	if $(MAKE) --no-print-directory finalsim-reset FINALSIM_TB_DIR=$(ECO1_TESTS)/tb \
	    FINALSIM_RESET_NETLIST=$(ECO_RESULTS)/6_final.v FINALSIM_RESET_DIR=$(ECO1_BAD_DIR)/reset \
	    > $(ECO1_BAD_DIR)/reset.log 2>&1; then \
	  echo "eco1-bad: the reset test passed on the base netlist, which it should not"; exit 1; fi
	grep -m 3 'ERROR scan_out .* with scan_en low' $(ECO1_BAD_DIR)/reset/reset.log
	grep 'scan_out not low in' $(ECO1_BAD_DIR)/reset/reset.log
	grep '^RESET FAIL' $(ECO1_BAD_DIR)/reset/reset.log
	@echo "eco1-bad: scan_out watch on the base netlist"
	if $(MAKE) --no-print-directory finalsim-scan-out FINALSIM_SCAN_OUT_NETLIST=$(ECO_RESULTS)/6_final.v \
	    FINALSIM_SCAN_OUT_DIR=$(ECO1_BAD_DIR)/scan_out > $(ECO1_BAD_DIR)/scan_out.log 2>&1; then \
	  echo "eco1-bad: the scan_out watch passed on the base netlist, which it should not"; exit 1; fi
	grep -m 3 'ERROR scan_out .* with scan_en low' $(ECO1_BAD_DIR)/scan_out/scan_out.log
	grep '^SCAN OUT FAIL' $(ECO1_BAD_DIR)/scan_out/scan_out.log
	@echo "eco1-bad: shift timing on the base layout"
	if $(MAKE) --no-print-directory shift-timing SHIFT_SCRIPT=$(ECO1_TESTS)/scripts/shift_timing.tcl \
	    SHIFT_RESULTS=$(ECO_RESULTS) SHIFT_REPORT=$(ECO1_BAD_DIR)/shift_timing > $(ECO1_BAD_DIR)/shift_timing.log 2>&1; then \
	  echo "eco1-bad: the shift timing passed on the base layout, which it should not"; exit 1; fi
	grep 'shift: FAIL .*scan outputs timed from scan_en' $(ECO1_BAD_DIR)/shift_timing/slow.txt
	@echo "eco1-bad: every check failed on the base layout, as it should"

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# The views are written from the final layout in FINAL_RESULTS into VIEWS_DIR
# (build/views), and the router's rules for them stand in tools/tools.mk. They
# follow the final database of ECO 1, which make eco1 writes, so make views
# never runs the flow itself.

VIEWS_MODES = func shift
VIEWS_SDCS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/vrast_$(mode).sdc)
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/,vrast.gds vrast.v vrast_pg.v vrast.lef) $(VIEWS_SPEFS) \
  $(VIEWS_SDCS) $(VIEWS_LIBERTY)
VIEWS_CORNER_LIBS = $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(subst _SS_,_$(corner)_,$(CELL_LIBS))")

.PHONY: views views-commit views-check-liberty views-check-liberty-bad

# Write every hand-off view
views: $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR)"

# Copy the final layout and its GDS
# The copies are compared with the layout at every call and replaced only where
# they differ, so that another FINAL_RESULTS, even an older one, rebuilds the
# views and an unchanged one rebuilds nothing.
.PHONY: views-layout-compare
views-layout-compare:
$(VIEWS_LAYOUT)/6_final.odb $(VIEWS_LAYOUT)/6_final.def $(VIEWS_DIR)/vrast.gds &: $(FINAL_RESULTS)/6_final.odb views-layout-compare
	@echo "views: final layout from $(FINAL_RESULTS)"
	mkdir -p $(VIEWS_LAYOUT)
	for name in 6_final.odb 6_final.def 6_final.gds; do test -f $(FINAL_RESULTS)/$$name || exit 1; done
	cmp -s $(FINAL_RESULTS)/6_final.odb $(VIEWS_LAYOUT)/6_final.odb || cp $(FINAL_RESULTS)/6_final.odb $(VIEWS_LAYOUT)/
	cmp -s $(FINAL_RESULTS)/6_final.def $(VIEWS_LAYOUT)/6_final.def || cp $(FINAL_RESULTS)/6_final.def $(VIEWS_LAYOUT)/
	cmp -s $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/vrast.gds || cp $(FINAL_RESULTS)/6_final.gds $(VIEWS_DIR)/vrast.gds

# Constraints of one mode as the top reads them
# openroad reads the routed DEF with the parasitics of every corner, so that
# the port budgets resolve to one reference register for all corners.
$(VIEWS_DIR)/vrast_%.sdc: constraints/vrast_%.sdc $(VIEWS_LAYOUT)/6_final.def $(VIEWS_SPEFS) flow/views_sdc.tcl
	@echo "views: $* constraints"
	mkdir -p $(VIEWS_WORK)
	VIEWS_MODE=$* VIEWS_MODE_SDC=$< VIEWS_DEF=$(VIEWS_LAYOUT)/6_final.def VIEWS_LEFS="$(KIT_LEFS)" \
	  VIEWS_CORNERS="$(VIEWS_CORNERS)" $(VIEWS_CORNER_LIBS) VIEWS_MACRO_LIBS="$(MACRO_LIBS)" \
	  VIEWS_SPEF_DIR=$(VIEWS_DIR) VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) \
	  openroad -no_splash -threads $(VIEWS_THREADS) -exit flow/views_sdc.tcl > $(VIEWS_WORK)/sdc_$*.log 2>&1 \
	  || (tail -20 $(VIEWS_WORK)/sdc_$*.log; false)
	grep '^views:' $(VIEWS_WORK)/sdc_$*.log

# Copy the abstract and the timing models into views/
views-commit: $(VIEWS_DIR)/vrast.lef $(VIEWS_LIBERTY)
	mkdir -p views
	cp $^ views/
	@echo "views: copied $(notdir $^) into views/"

# Compare the timing models with flat timing of the routed netlist
# The integration notes give the reason for the bound (section Views).
# LIBERTY_SCRIPT picks the check, which ECO 1 replaces with its patched copy.
LIBERTY_BOUND_PS ?= 2.0
LIBERTY_SCRIPT ?= scripts/check_liberty.tcl
LIBERTY_CHECK_DIR = $(VIEWS_DIR)/check_liberty
LIBERTY_BAD_DIR = $(VIEWS_DIR)/check_liberty_bad
LIBERTY_ENV = LIBERTY_NETLIST=$(VIEWS_DIR)/vrast.v LIBERTY_SDC=$(VIEWS_DIR)/vrast_func.sdc \
  LIBERTY_MACRO_LIBS="$(MACRO_LIBS)" LIBERTY_BOUND_PS=$(LIBERTY_BOUND_PS) \
  $(foreach corner,$(VIEWS_CORNERS),LIBERTY_CELL_LIBS_$(corner)="$(subst _SS_,_$(corner)_,$(CELL_LIBS))" \
    LIBERTY_SPEF_$(corner)=$(VIEWS_DIR)/vrast_$(corner).spef LIBERTY_MODEL_$(corner)=$(VIEWS_DIR)/vrast_$(corner).lib)
views-check-liberty: $(VIEWS_DIR)/vrast.v $(VIEWS_DIR)/vrast_func.sdc $(VIEWS_SPEFS) $(VIEWS_LIBERTY)
	mkdir -p $(LIBERTY_CHECK_DIR)
	$(LIBERTY_ENV) LIBERTY_CORNERS="$(VIEWS_CORNERS)" LIBERTY_OUT=$(LIBERTY_CHECK_DIR) \
	  sta -no_init -no_splash -exit $(LIBERTY_SCRIPT) 2>&1 | tee $(LIBERTY_CHECK_DIR)/check.log; \
	  test $${PIPESTATUS[0]} -eq 0
	grep -q '^LIBERTY PASS' $(LIBERTY_CHECK_DIR)/check.log

# Show that the check fails on a model with one arc scaled
# The case names the slow corner, whose flat timing is measured again.
views-check-liberty-bad: $(VIEWS_DIR)/vrast.v $(VIEWS_DIR)/vrast_func.sdc $(VIEWS_SPEFS) $(VIEWS_DIR)/vrast_SS.lib
	mkdir -p $(LIBERTY_BAD_DIR)
	tclsh scripts/views_liberty_case.tcl tests/cases/liberty_scaled_arc.txt $(VIEWS_DIR)/vrast_SS.lib \
	  $(LIBERTY_BAD_DIR)/vrast_SS.lib
	$(LIBERTY_ENV) LIBERTY_CORNERS=SS LIBERTY_MODEL_SS=$(LIBERTY_BAD_DIR)/vrast_SS.lib LIBERTY_OUT=$(LIBERTY_BAD_DIR) \
	  sta -no_init -no_splash -exit $(LIBERTY_SCRIPT) > $(LIBERTY_BAD_DIR)/check.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 1 ]; then echo "views-check-liberty-bad: the check ended with $$status, not 1"; exit 1; fi
	grep 'FAIL$$' $(LIBERTY_BAD_DIR)/check.log
	grep '^LIBERTY FAIL' $(LIBERTY_BAD_DIR)/check.log
	@echo "views-check-liberty-bad: the check failed on the scaled arc, as it should"

# ---------------------------------------------------------------------------
# Hand-off views: pictures, pin order and LEF check
# ---------------------------------------------------------------------------
# These read the final layout in FINAL_RESULTS. The pictures and the pin order
# name the DEF in their recipes, so that they never start the flow.

FLOORPLAN_PICTURE = $(BUILD)/vrast_floorplan.png
PIN_ORDER_BAD_DIR = $(BUILD)/pin_order_bad
CHECK_LEF ?= $(VIEWS_DIR)/vrast.lef
CHECK_LEF_BAD_DIR = $(BUILD)/check_lef_bad

.PHONY: picture-floorplan picture-spares pin-order pin-order-compare pin-order-bad views-check-lef views-check-lef-bad

# Draw the floorplan: placed cells, macros by function, stations and edge pins
# The drawing runs in openroad's GUI offscreen, with no saved GUI settings.
picture-floorplan:
	test -f $(FINAL_RESULTS)/6_final.def
	mkdir -p $(dir $(FLOORPLAN_PICTURE))
	rm -f $(FLOORPLAN_PICTURE)
	PICTURE_MODE=floorplan PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(FLOORPLAN_PICTURE)) \
	  PICTURE_LEFS="$(KIT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_settings -threads 4 -exit scripts/layout_picture.tcl
	test -f $(FLOORPLAN_PICTURE)

# Draw the spare-cell map: the floorplan with every cluster marked
SPARES_PICTURE = $(BUILD)/vrast_spares.png
picture-spares:
	test -f $(FINAL_RESULTS)/6_final.def
	mkdir -p $(dir $(SPARES_PICTURE))
	rm -f $(SPARES_PICTURE)
	PICTURE_MODE=spares PICTURE_DEF=$(FINAL_RESULTS)/6_final.def PICTURE_PNG=$(abspath $(SPARES_PICTURE)) \
	  PICTURE_LEFS="$(KIT_LEFS)" QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_settings -threads 4 -exit scripts/layout_picture.tcl
	test -f $(SPARES_PICTURE)

# Write the pin order of the final layout, checking every pin's edge and layer
pin-order:
	tclsh scripts/pin_order.tcl $(FINAL_RESULTS)/6_final.def doc/pin_order.rst

# Compare the committed pin order with the final layout's
PIN_ORDER_BUILT = $(BUILD)/pin_order/pin_order.rst
pin-order-compare:
	mkdir -p $(dir $(PIN_ORDER_BUILT))
	tclsh scripts/pin_order.tcl $(FINAL_RESULTS)/6_final.def $(PIN_ORDER_BUILT)
	diff doc/pin_order.rst $(PIN_ORDER_BUILT) || \
	  { echo "pin-order-compare: doc/pin_order.rst differs from the final layout; run make pin-order"; exit 1; }
	@echo "pin-order-compare: doc/pin_order.rst equals the final layout's pin order"

# Show that the pin order fails on each bad case
# Every case must end in PIN ORDER FAIL with the reason that it names.
pin-order-bad:
	mkdir -p $(PIN_ORDER_BAD_DIR)
	for case in tests/cases/pin_*.def; do \
	  name=$$(basename $$case .def); \
	  echo "pin-order-bad: $$name"; \
	  if tclsh scripts/pin_order.tcl $$case $(PIN_ORDER_BAD_DIR)/$$name.rst > $(PIN_ORDER_BAD_DIR)/$$name.log 2>&1; then \
	    echo "pin-order-bad: $$name passed the pin order, which should fail"; exit 1; fi; \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expect" || { echo "pin-order-bad: $$name names no reason"; exit 1; }; \
	  grep -F "$$expect" $(PIN_ORDER_BAD_DIR)/$$name.log || { echo "pin-order-bad: $$name failed for another reason"; exit 1; }; \
	  grep '^PIN ORDER FAIL' $(PIN_ORDER_BAD_DIR)/$$name.log || exit 1; \
	done
	@echo "pin-order-bad: every case failed, as it should"

# Compare the LEF abstract with the final DEF and the frozen die
views-check-lef: $(CHECK_LEF)
	tclsh scripts/check_lef_pins.tcl $(CHECK_LEF) $(FINAL_RESULTS)/6_final.def flow/config.mk

# Show that the LEF check fails on each bad case
# Each case is a sed script applied to a copy of the abstract. It must change
# the copy, and the check must end in LEF PINS FAIL with the reason it names.
views-check-lef-bad: $(CHECK_LEF)
	mkdir -p $(CHECK_LEF_BAD_DIR)
	for case in tests/cases/lef_*.sed; do \
	  name=$$(basename $$case .sed); \
	  echo "views-check-lef-bad: $$name"; \
	  sed -f $$case $(CHECK_LEF) > $(CHECK_LEF_BAD_DIR)/$$name.lef || exit 1; \
	  if cmp -s $(CHECK_LEF) $(CHECK_LEF_BAD_DIR)/$$name.lef; then \
	    echo "views-check-lef-bad: $$name left the LEF unchanged"; exit 1; fi; \
	  if tclsh scripts/check_lef_pins.tcl $(CHECK_LEF_BAD_DIR)/$$name.lef $(FINAL_RESULTS)/6_final.def flow/config.mk \
	      > $(CHECK_LEF_BAD_DIR)/$$name.log 2>&1; then \
	    echo "views-check-lef-bad: $$name passed the LEF check, which should fail"; exit 1; fi; \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  test -n "$$expect" || { echo "views-check-lef-bad: $$name names no reason"; exit 1; }; \
	  grep -F "$$expect" $(CHECK_LEF_BAD_DIR)/$$name.log || { echo "views-check-lef-bad: $$name failed for another reason"; exit 1; }; \
	  grep '^LEF PINS FAIL' $(CHECK_LEF_BAD_DIR)/$$name.log || exit 1; \
	done
	@echo "views-check-lef-bad: every case failed, as it should"
