# Data arrival at the worst setup endpoints, or at a given list of endpoints

source $::env(CHECK_SCRIPTS)/load_design.tcl

proc report_endpoint { path_end } {
  set pin [[$path_end vertex] pin]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set slack [sta::time_sta_ui [$path_end slack]]
  puts "CHECK endpoint [get_full_name $pin] $arrival $slack"
}

if { [info exists ::env(CHECK_ENDPOINTS)] } {
  set stream [open $::env(CHECK_ENDPOINTS)]
  while { [gets $stream name] >= 0 } {
    set pin [sta::find_pin $name]
    if { $pin == "NULL" || $pin == "" } {
      puts "CHECK missing $name"
      continue
    }
    set path_ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if { [llength $path_ends] == 0 } {
      puts "CHECK missing $name"
      continue
    }
    report_endpoint [lindex $path_ends 0]
  }
  close $stream
} else {
  set count $::env(CHECK_ENDPOINT_COUNT)
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    report_endpoint $path_end
  }
}
if { [info exists ::env(CHECK_WRITE_SDC)] } {
  write_sdc -no_timestamp $::env(CHECK_WRITE_SDC)
}
puts "CHECK_DONE"
