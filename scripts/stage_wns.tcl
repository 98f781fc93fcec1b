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
puts "CHECK_DONE"
