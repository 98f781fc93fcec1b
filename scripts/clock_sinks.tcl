# Clock arrival at every register and macro clock pin

source $::env(CHECK_SCRIPTS)/load_design.tcl

if { [llength [all_clocks]] == 0 } {
  error "the SDC defines no clock"
}

proc report_sink { kind pin } {
  global macro_masters
  if { [dict exists $macro_masters [get_property [$pin instance] ref_name]] } {
    set kind macro
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late == "" || $early == "" } {
    set late none
    set early none
  }
  puts "CHECK sink $kind [get_full_name $pin] $late $early"
}

set seen [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set seen [get_full_name $pin] 1
  report_sink register $pin
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set seen [get_full_name $pin] 1
  report_sink latch $pin
}

# macro clock pins, by their Liberty clock attribute
foreach master [dict keys $macro_masters] {
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $master" *]] {
    set lib_pin [$pin liberty_port]
    if { [get_property $lib_pin is_clock] && ![dict exists $seen [get_full_name $pin]] } {
      report_sink macro $pin
    }
  }
}
puts "CHECK_DONE"
