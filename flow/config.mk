# l1d on ASAP7, OpenROAD-flow-scripts design settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = l1d
export DESIGN_NICKNAME = l1d
export PLATFORM = asap7
export PLATFORM_DIR = $(PROJECT_DIR)/build/platform/asap7
# parasitic estimates before extraction: the fitted layer RC, clock wires on M5
# (the generated platform's setRC.tcl sources the same file)
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl

# design
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/l1d.sdc
export TIMING_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# corners: synthesis at SS, later stages at SS and FF
export ASAP7_USE_VT = LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# fixed at RTL freeze: the synthesized area at 53%, 1.5:1 (specification, Floorplan)
export DIE_SIZE = 146.88 220.32
export CORE_START_UTILIZATION = 53
export CORE_HEIGHT_TO_WIDTH = 1.5
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.5
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_pads.tcl

# placement
export PLACE_DENSITY = 0.60
# Slew and load repair aim inside the limits by the error of the estimate. On run
# P8's routed database the extracted slew was up to 1.41 times the global-route
# estimate (median 1.09 on pins above 200 ps), mostly on long M5 to M7 runs whose
# wire capacitance extraction put 20 to 25% higher, so repair aims at 70% of the
# slew limit and 80% of the load limit.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_SETUP_MARGIN = 150

# clock tree and repair
export PRE_CTS_TCL = $(FLOW_DIR)/cts_constraints.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl
# Setup repair after the tree and at global route aims 70 ps above zero, so that the tree-stage
# margin (5% of the period, 58.8 ps) survives legalization and the hold cells.
# With 60 it stopped at +49 ps on the gathering queue's gate enables (run P21).
export SETUP_SLACK_MARGIN = 70
export HOLD_SLACK_MARGIN = 15

# global route
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
