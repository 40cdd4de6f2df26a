export DESIGN_NAME = carthage_dil
export DESIGN_NICKNAME = carthage_dil
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow

# SOURCES
export VERILOG_FILES ?= $(PROJECT_DIR)/rtl/dil_pkg.sv $(filter-out %/dil_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export FUNC_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# MACROS
export SRAM_NAME = RM_IHPSG13_1P_2048x64_c2_bm_bist
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_NAME).gds

# CORNERS
# The kit's fast SRAM view is characterized at -55 C and its fast cells at -40 C, so the SRAM file is named here.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 11428

# FLOORPLAN
# Core of 5418 sites by 468 rows, 1.47 to 1, for 52% of the free area at 850,000 um2 of cells after the clock tree. The
# ratio sits low in its range so that the added area goes mostly into the channel (516 um) rather than the side strips.
# The margins are whole sites and whole rows, the grid that initialize_floorplan snaps to.
export DIE_AREA = 0 0 2620.80 1791.72
export CORE_AREA = 10.08 11.34 2610.72 1780.38
export MAKE_TRACKS = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO = 10 10
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# CLOCK TREE
# Repeaters every 250 um put the clk_core mean at 2.7 ns with the skew under 0.6 ns. At 100 um the mean was 3.2 ns.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
# No non-default rule on the tree's root nets: the detailed router's last markers lie beside doubly spaced roots of
# the 32 modcod-table gates, in the dense west end of the channel. CTS_ARGS replaces the flow's
# own arguments, so they are repeated here.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts_dividers.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# REPAIR
# Hold at an SRAM address pin can lose 0.09 ns between global and detailed routing, and the worst setup paths up to
# 0.4 ns once extracted, though met at global route. The margins cover that difference. Capacitance gets a margin
# too, because the antenna diodes that come after repair can put fanout buffers 20 to 24% over their 600 fF limit.
# (The slew limit for repair is in constraints/flow.sdc.)
export HOLD_SLACK_MARGIN = 0.08
export SETUP_SLACK_MARGIN = 0.1
export CAP_MARGIN = 25

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# Antennas are repaired once after global routing, with a ratio margin, so that detailed routing needs no second
# round: a round after detailed routing does not converge in reasonable time on this block.
# Whatever remains after detailed routing is left to the ECO stage (flow/eco.tcl).
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
# The router stops after ten iterations, the first of its stubborn-tile rounds, since it holds its last few markers
# from about the seventh iteration on; the ECO stage reroutes the nets that are still marked.
export DETAILED_ROUTE_END_ITERATION = 10

# FINISHING
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# REPORTS
export SKIP_REPORT_METRICS ?= 0
