# OpenROAD-flow-scripts settings for tarboro_cfp, by stage

export DESIGN_NAME = tarboro_cfp
export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
export NUM_CORES ?= 8

# design files from the project's design description
DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
export VERILOG_FILES := $(shell $(PYTHON_EXE) $(FLOW_DIR)/design_files.py $(DESIGN_JSON) files)
export VERILOG_INCLUDE_DIRS := $(shell $(PYTHON_EXE) $(FLOW_DIR)/design_files.py $(DESIGN_JSON) inc)
export SDC_FILE = $(PROJECT_ROOT)/constraints/flow.sdc
export BLOCK_SDC = $(SDC_FILE)

# SRAM macros, every corner
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# timing corners
export CORNERS = slow fast

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_AREA = 1
# Carry-lookahead by Yosys's Sklansky map. The platform's default Kogge-Stone map, and Yosys's Kogge-Stone and
# Han-Carlson ones, left yosys-abc spinning on a 24x24 multiplier here.
export SYNTH_OPERATIONS_ARGS = -extra-map +/choices/sklansky.v
export ABC_CLOCK_PERIOD_IN_PS = 8333

# floorplan
# Frozen with the RTL: 50% utilization at 1.6:1 for the scan-replaced netlist of the frozen RTL
# (flow/floorplan/outline.py gave these values, and still reports a new netlist's utilization against them).
export CORE_AREA = 10.08 11.34 2719.68 1708.56
export DIE_AREA = 0.00 0.00 2729.76 1719.90
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/floorplan/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/route/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan/replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/macros.tcl
export PDN_TCL = $(FLOW_DIR)/power/grid.tcl
export POST_PDN_TCL = $(FLOW_DIR)/power/post_grid.tcl

# placement
# the bands are sized at 65% density, so the placer may fill them that far
export PLACE_DENSITY = 0.65
# Timing-driven placement keeps the placer's resizing: -0.75 ns against -5.86 ns at the slow corner on the
# same netlist, scan chains intact
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan/stitch.tcl
# capture flops of the pixel memories fixed at their pin edge
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place/capture_flops.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan/pins.tcl
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/rules/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place/connect_supplies.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place/connect_supplies.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/rules/padding.tcl

# clock tree
# flow/cts/trunk.tcl places the trunk and H, and hands the tree builder only the nets below its taps. CTS_ARGS
# replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so the fanout of 8 is repeated here.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 250
# The tree builder takes sg13g2_buf_8 at its roots and levels and sg13g2_buf_2 over its clusters, in place of
# buf_16 throughout. A buf_4 in the levels (-tree_buf) made the estimator's trees later, since its delay unloaded
# is 0.03 ns over buf_2 and buf_8 at the slow corner.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -distance_between_buffers 250 \
	-buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2
# skew pads of flow/cts/trunk.tcl and of the ECO
export CLOCK_PAD_CELL = sg13g2_buf_2
# The flow's own repair after the tree is left out: it runs on the placement's constraints, whose port budgets
# count from the clock edge at the port, ahead of the tree's insertion delay. flow/cts/post_cts.tcl reads them
# again with the tree built, so that they count from a register at the mean arrival, and repairs on those.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/cts/trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05
# Setup repair from the tree on leaves rebuffering out. On the lanes' ripple-carry adds it put the sum gate of a
# carry net behind a buffer, then that buffer behind another, up to 46 in series, each a small gain while
# unlegalized (runs/corr-1.rst). Wires are buffered by repair_design and the placer's repair.
export SETUP_MOVE_SEQUENCE = unbuffer,sizeup,swap,clone,split

# routing
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route/pre_global_route.tcl
# Overflow left after the congestion iterations stops the flow. Release 1.0's first pass had none left after 12
# of the 15.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose
# Decaps go in on the legal placement before detailed routing, locked, and fill takes the rest
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route/decaps.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
# Detailed routing is most of the run: at most 20 iterations, and one round of antenna repair after it
export DETAILED_ROUTE_END_ITERATION = 20
export MAX_REPAIR_ANTENNAS_ITER_DRT = 1
# antennas are left to the round after detailed routing (flow/route/global_route.tcl)
export MAX_REPAIR_ANTENNAS_ITER_GRT = 0
