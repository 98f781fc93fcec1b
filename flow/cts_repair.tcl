# Timing repair after the clock tree

# The port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] macro_clock.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]
estimate_parasitics -placement
if {$::env(CTS_SNAPSHOTS)} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_1_tree.sdc
}
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Delay cells are released for hold repair alone. Hold cells on shared input
# nets cost setup margin on paths that the first setup pass had left (a delay
# cell on lsu_req_valid took the path to lsu_req_ready from +60 to +50 ps in run
# P21), so setup is repaired once more and the few hold misses that this opens
# are mended again.
foreach pass {1 2} {
  repair_timing_helper -setup
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing_helper -hold
  set_dont_use $::env(DONT_USE_CELLS)
}

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
