# vrast flow settings

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = vrast
export DESIGN_NICKNAME = vrast
export PLATFORM = asap7

# Synthesis
# The netlist comes from the project's own synthesis step, which passes its path.
export SYNTH_NETLIST_FILES = $(VRAST_NETLIST)
export SDC_FILE = $(PROJECT_DIR)/constraints/vrast_func.sdc
export CORNER = WC

# Threshold voltages
# The first one gives the flops and the clock tree.
export ASAP7_USE_VT = LVT RVT SLVT

# Cells kept out of every step
# DFFHQx4 has no scan twin, flops stay LVT, and scan flops and clock gates come
# only from the scan swap and the RTL. The platform sets this list with =, so it
# is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL

# Macros
MACROS = fakeram7_64x256 fakeram_256x64 fakeram7_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Corners
# The SRAMs have only a typical view, which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
# The outline was frozen at RTL freeze and no longer follows the netlist. It is
# the 6:1 die whose core held the scan netlist, its taps and the macros at 52%.
# The floorplan hook only reports how full the frozen core is.
export DIE_AREA = 0 0 539.460 89.910
export CORE_AREA = 1.080 1.080 538.380 88.830
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 6
export FLOORPLAN_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_tracks.tcl

# Macro halo
# Rows stop 2 um short of each macro, and the station regions keep clear of
# that halo, so no cell stands on a macro pin's access.
export MACRO_PLACE_HALO = 2 2
export TAPCELL_TCL = $(FLOW_DIR)/taps.tcl
export TAP_DISTANCE = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Routing layers
# Signals stay on M1 to M7, and M8 and M9 carry power only.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
# The cells fill about 36% of the core left free by the macros. At a target
# density of 0.60 they gather round their nets and leave the rest of the rows
# to repair and hold buffers. A density of 0.55 gave the same overflow at
# global routing (route_01). The flow's metric reports are skipped at every
# stage, since the project's own reports and sign-off stand in for them.
export PLACE_DENSITY = 0.60
export SKIP_REPORT_METRICS = 1

# Stations
# The attribute stages and the port registers of both ends are held in
# columns of the core before global placement.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stations.tcl

# Scan stitching and spare cells
# The pins are placed with the floorplan, so the flow skips its placement
# without pins. The chains are stitched after the first full global placement,
# and the spare-cell clusters are added after them.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/after_global_place.tcl

# Spare cells
# The step must place exactly this many clusters, and the floorplan check
# counts them. The specification derives the number (section Spare cells).
export SPARE_CLUSTERS = 57

# Clock tree
# BUFx12f buffers with wires estimated on M5 give about 245 ps of insertion
# at SS, under the 300 ps limit. The skew bound keeps the tree builder from
# spending skew on timing, which would spread the port registers beyond their
# 5% of the period. Timing is repaired in the hook after the tree, once the
# constraints are read again against the built tree. A hold margin of 10 ps
# leaves the detailed routes a few ps to take, and route_06 kept +7.0 ps at FF.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L -max_skew 40 -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_repair.tcl
export VRAST_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# Global routing
# The flow repairs setup and hold on the global routes. The hook after global
# routing then pads the hold ends that the flow's power recovery and
# legalization moved, and repairs antennas with a margin of its own, so the
# flow's antenna repair at this stage is left out.
export SKIP_INCREMENTAL_REPAIR = 0
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_repair.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
