# l1d, 950 MHz grade: release 1.0's flow settings with the grade's own below

GRADE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_DIR)/../flow/config.mk

# release 1.1's RTL with the grade's timing patch, copied by grade/grade.mk
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/build/l1d_950/rtl/*.sv))

# 1.050 ns at SS; flow/l1d.sdc reads the period from the environment
export L1D_PERIOD_PS = 1050

# Synthesis maps for delay at the grade's period, on LVT cells alone (grade.mk runs
# Yosys with ASAP7_USE_VT = LVT). Later stages load SLVT too, for repair to swap to.
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1050
export ABC_AREA = 0

# power grid: release 1.0's supply pins, and M8 fingers added after pdngen
export PDN_TCL = $(GRADE_DIR)/pdn.tcl
export POST_PDN_TCL = $(GRADE_DIR)/pdn_fingers.tcl
