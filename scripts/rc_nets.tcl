# Wire resistance, capacitance and routed length per layer of every routed net

source $::env(CHECK_SCRIPTS)/load_design.tcl

set tech [ord::get_db_tech]
set layers {}
foreach layer [$tech getLayers] {
  if { [$layer getRoutingLevel] > 0 || [$layer getType] == "CUT" } {
    lappend layers $layer
  }
}

set stream [open $::env(CHECK_NETS) w]
puts -nonewline $stream "net,type,res_ohm,cap_ff"
foreach layer $layers {
  puts -nonewline $stream ",[$layer getName]"
}
puts $stream ""

set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  set type [$db_net getSigType]
  if { $type != "SIGNAL" && $type != "CLOCK" } {
    continue
  }
  set wire [$db_net getWire]
  if { $wire == "NULL" } {
    continue
  }
  set res [rsz::sum_parasitic_network_resist $net]
  set cap [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]
  set lengths [drt::route_layer_lengths $wire]
  puts -nonewline $stream "[get_full_name $net],[string tolower $type],$res,$cap"
  foreach layer $layers {
    set value [lindex $lengths [$layer getNumber]]
    if { [$layer getRoutingLevel] > 0 } {
      set value [ord::dbu_to_microns $value]
    }
    puts -nonewline $stream ",$value"
  }
  puts $stream ""
  incr count
}
close $stream
puts "CHECK nets $count"
puts "CHECK_DONE"
