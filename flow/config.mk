PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

# DESIGN
export DESIGN_NAME = rtu
export DESIGN_NICKNAME = rtu
export PLATFORM = asap7

export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export RTU_SDC_FILE = $(SDC_FILE)

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# LIBRARIES AND CORNERS
# LVT gives the flops and clock buffers. RVT is loaded for the clock gate
# that the RTL instantiates, and SLVT is kept out of synthesis by its
# DONT_USE_CELLS, so that only repair brings it in where a path needs it.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# DONT_USE_CELLS is given on make's command line, because the platform
# overwrites it here.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# FLOORPLAN
# The outline is fixed at RTL freeze: flow/outline.tcl derived it from the
# frozen netlist at 56% utilization (doc/plan.rst, Floorplan), and derives
# it again when these two lines are taken out.
export CORE_AREA = 1.080 1.080 166.428 182.520
export DIE_AREA = 0 0 167.508 183.600
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_CHANNEL = 12.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl

# PLACEMENT
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export PLACE_DENSITY = 0.60
# Every repair of slew and capacitance keeps 20% below the Liberty limits,
# because the routed wires load the nets more than the estimates (run
# first-pass: 9 to 11 pins over the slew limit after routing).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_CHAIN_FILE = $(WORK_HOME)/scan_chains.txt

# CLOCK TREE
# The SRAM clock pins are held off the builder and hung on the register
# tree afterwards. The post-tree hook balances lite_clk against clk, reads
# the SDC again with the built tree and repairs both corners.
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLOCK_REPORT_TCL = $(FLOW_DIR)/clock_report.tcl
# Leaves more than this early against the median arrival get a delay
# buffer (doc/plan.rst, Clock tree).
export CTS_LEAF_TOLERANCE = 10
# Margins of the repair after the tree and after global route, from the
# correlation of run first-pass (runs/rc-correlation.rst): over the 200 worst
# endpoints, routing moved hold at the fast corner by -13 ps on average
# (sigma 6 ps) and left the worst setup endpoint 12 ps below its estimate.
# A hold margin of 20 ps made the repair after the tree insert 7,125 buffers
# on 9,333 endpoints (run closure-1), because thousands of direct register
# paths of the pipelines sit between 15 and 20 ps, so it stays at 15 ps and
# the routed tail is left to the ECO stage.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 10

# GLOBAL ROUTE
# Signals stay on M2 to M7, and M8 and M9 carry only the supply straps.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_grt.tcl
# ASAP7 has no antenna rules. The check after antenna repair ran for over
# 13 minutes on the scan_en net (7,940 pins) and was stopped.
export SKIP_ANTENNA_REPAIR = 1
# Setup read 38 ps worse at global route than after the tree (run
# grt-first), so timing is repaired again on the global route's parasitics.

# DETAILED ROUTE
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_drt.tcl

# FINAL
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
