# Setup WNS and TNS of one stage at the slow corner

source $::env(CHECK_SCRIPTS)/load_design.tcl

if { [llength [all_clocks]] == 0 } {
  error "the SDC defines no clock"
}
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts "CHECK clocks [llength [all_clocks]]"
puts "CHECK wns $wns"
puts "CHECK tns $tns"
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1

# worst path of each class, when asked
if { [info exists ::env(CHECK_CLASSES)] && $::env(CHECK_CLASSES) } {
  set macros [get_cells -filter "ref_name =~ fake*"]
  set gates [get_cells -filter "ref_name =~ ICG*"]
  set flops {}
  foreach cell [all_registers -edge_triggered] {
    if { [get_property $cell ref_name] ni {fakeram_256x128 fakeregfile_64x64} &&
         ![string match ICG* [get_property $cell ref_name]] } {
      lappend flops $cell
    }
  }
  set inputs [all_inputs -no_clocks]
  set outputs [all_outputs]
  set gate_enables [get_pins -of_objects $gates -filter "direction == input && name == ENA"]
  set classes [list \
    input_to_register [list -from $inputs -to $flops] \
    input_to_macro [list -from $inputs -to $macros] \
    input_to_output [list -from $inputs -to $outputs] \
    gate_enable [list -to $gate_enables] \
    macro_to_register [list -from $macros -to $flops] \
    register_to_macro [list -from $flops -to $macros] \
    register_to_output [list -from $flops -to $outputs] \
    band_logic [list -from $flops -to $flops]]
  foreach {class args} $classes {
    set paths [find_timing_paths -path_delay max {*}$args -group_path_count 1]
    if { [llength $paths] == 0 } {
      puts "CHECK class $class none"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts "CHECK class $class $slack $start $end"
    puts "CLASS_PATH $class"
    report_checks -path_delay max {*}$args -group_path_count 1 -format full_clock_expanded -digits 1 -fields {fanout cap slew}
  }
}
puts "CHECK_DONE"
