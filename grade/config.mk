# l1d, 950 MHz grade: release 1.0's flow settings with the grade's own below

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../flow/config.mk

# release 1.1's RTL with the grade's timing patch, copied by grade/grade.mk
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/l1d_950/rtl/*.sv))

# 1.050 ns at SS; flow/l1d.sdc reads the period from the environment
export L1D_PERIOD_PS = 1050

# Synthesis maps for delay at the grade's period on LVT cells alone. Later stages
# load SLVT too, for repair to swap to, and the synthesized database carries its masters.
ifneq ($(filter do-yosys do-yosys-canonicalize,$(MAKECMDGOALS)),)
export ASAP7_USE_VT = LVT
else
export ASAP7_USE_VT = LVT SLVT
endif
export ABC_CLOCK_PERIOD_IN_PS = 1050
export ABC_AREA = 0

# power grid: release 1.0's supply pins, and M8 fingers added after pdngen
export PDN_TCL = $(GRADE_DIR)/pdn.tcl
export POST_PDN_TCL = $(GRADE_DIR)/pdn_fingers.tcl

# clock tree: clock gates cloned next to their registers (run P16)
export PRE_CTS_TCL = $(GRADE_DIR)/gate_clones.tcl
export GATE_CLONE_SINKS = 24

# Release 1.0's worst hold at FF, +7.1 ps, was an LSU input with a minimum delay of 0
# straight into the request queue, where routing took 8 ps of the repair's 15 ps margin.
export HOLD_SLACK_MARGIN = 25
