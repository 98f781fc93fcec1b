# l1d timing constraints, in ps and fF

# Sign-off names the mode in SIGNOFF_MODE. The flow leaves it unset and times
# the functional clock with scan_en free, so that shift paths get hold repair too.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "l1d.sdc: unknown mode $mode"
}

# clock: 850 MHz, or the speed grade's period from L1D_PERIOD_PS
set period 1176
if {[info exists ::env(L1D_PERIOD_PS)]} {
  set period $::env(L1D_PERIOD_PS)
}
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period $period [get_ports clk]
}
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Sign-off sets clock_tree_built. A flow session decides it from the database:
# the tree is built once the clock port drives no register, clock gate or macro.
if {![info exists ::clock_tree_built] && [info commands ::ord::get_db_block] ne ""
    && [ord::get_db_block] ne "NULL"} {
  set ::clock_tree_built 1
  foreach iterm [[[[ord::get_db_block] findBTerm clk] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] || [$master isBlock]} {
      set ::clock_tree_built 0
      break
    }
  }
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan enable, held in each sign-off mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  # The tester raises scan_en only while it shifts, so each mode times one value of it.
  set_case_analysis [expr {$mode eq "shift"}] [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have a typical view only, so they get 10% both ways.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port electrical environment
set lsu_inputs [get_ports -filter "direction == input" lsu_*]
set lsu_outputs [get_ports -filter "direction == output" lsu_*]
set l2_inputs [get_ports -filter "direction == input" l2_*]
set l2_outputs [get_ports -filter "direction == output" l2_*]
set other_inputs [get_ports {rst_n scan_en scan_in[*]}]
set other_outputs [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 $lsu_outputs
set_load 15 $l2_outputs
set_load 5 $other_outputs

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 [concat $lsu_inputs $l2_inputs $other_inputs]
  set_input_delay {*}$outside -min 0 [concat $lsu_inputs $l2_inputs $other_inputs]
  set_output_delay {*}$outside -max 3000 [concat $lsu_outputs $l2_outputs $other_outputs]
  set_output_delay {*}$outside -min 0 [concat $lsu_outputs $l2_outputs $other_outputs]
} else {
  # load-store unit
  set_input_delay {*}$outside -max 470 $lsu_inputs
  set_input_delay {*}$outside -min 0 $lsu_inputs
  set_output_delay {*}$outside -max 470 $lsu_outputs
  set_output_delay {*}$outside -min 0 $lsu_outputs

  # L2
  set_input_delay {*}$outside -max 590 $l2_inputs
  set_input_delay {*}$outside -min 0 $l2_inputs
  set_output_delay {*}$outside -max 590 $l2_outputs
  set_output_delay {*}$outside -min 0 $l2_outputs

  # reset and scan
  set_input_delay {*}$outside -max 470 $other_inputs
  set_input_delay {*}$outside -min 0 $other_inputs
  set_output_delay {*}$outside -max 470 $other_outputs
  set_output_delay {*}$outside -min 0 $other_outputs
}
