# Timing ECO round on the routed database

# Inputs: ECO_ODB (routed database), ECO_SPEF (its extracted parasitics; the kit
# has one set of extraction rules, used at every corner), ECO_OUT (database
# written when something is repaired) and ECO_UNCHANGED (a file written instead
# when nothing fails, so that the database is left as it is). The round loads the
# typical corner beside the slow and fast ones for the clock pin slew.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] [file rootname [file tail $::env(ECO_ODB)]].sdc
if {"typical" ni $::env(CORNERS)} {
  error "ECO: the typical corner is not loaded (CORNERS is $::env(CORNERS))"
}

# The port budgets take their reference register from the clock arrivals, so the
# parasitics are read before the SDC, and again after it for its loads.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set block [ord::get_db_block]

# Register clock pin slew at the typical corner, which sign-off limits to 60 ps. Leaf
# slew on this block is set by the wire rather than the driver: in run P21 a
# BUFx24 leaf of reload entry 0's gated tree reached 61.3 ps on sinks spread over
# 110 um. This round read 61.4 ps on that pin where sign-off read 61.3, and it
# aims 3 ps under the limit.
set clock_slew_bar 57.0
proc typical_slew {pin} {
  sta::redirect_string_begin
  report_slews -scenes typical -digits 2 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text all rise fall]} {
    error "ECO: no typical slew for [get_full_name $pin]: $text"
  }
  return [expr {max($rise, $fall)}]
}
set clock_pins 0
set clock_worst 0.0
set clock_over {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set pin_slew [typical_slew $pin]
  incr clock_pins
  if {$pin_slew > $clock_worst} {
    set clock_worst $pin_slew
    set clock_worst_pin [get_full_name $pin]
  }
  if {$pin_slew > $clock_slew_bar} {
    dict lappend clock_over [[$iterm getNet] getName] $pin
  }
}
if {!$clock_pins} {
  error "ECO: no clock pins found"
}
set clock_count [tcl::mathop::+ 0 {*}[lmap {net pins} $clock_over {llength $pins}]]
puts [format "ECO: clock pin slew at TT %.1f ps worst (%s), %d of %d pins over %.1f ps on %d nets" \
  $clock_worst $clock_worst_pin $clock_count $clock_pins $clock_slew_bar [dict size $clock_over]]

# what fails against the limits
set setup [worst_slack -max]
set hold [worst_slack -min]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts [format "ECO: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
  $setup $hold $slew $capacitance]
report_check_types -max_slew -max_capacitance -violators

# Neither Liberty nor the SDC limits fanout, and OpenSTA's fanout count crashes
# without a limit, so fanout is not counted.
if {$setup >= 0 && $hold >= 0 && $slew + $capacitance == 0 && ![dict size $clock_over]} {
  puts "ECO: nothing fails on extracted parasitics, so the database is left as it is"
  set marker [open $::env(ECO_UNCHANGED) w]
  puts $marker "nothing to repair: setup WNS $setup ps, hold WNS $hold ps, no electrical violation, clock pin slew at TT $clock_worst ps"
  close $marker
  exit
}

# state before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# A clock net with slow pins is split in two halves along the longer side of
# its loads' box, each behind a clock buffer at its own centre, which shortens
# the wire that each driver charges. The halves' sinks get one buffer more, and
# the next round times them on fresh parasitics.
set clock_buffer [lindex $::env(CTS_BUF_LIST) 1]
set split 0
dict for {name pins} $clock_over {
  set net [$block findNet $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $loads] < 2} {
    error "ECO: clock net $name has a slow pin and one load, which a split cannot help"
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set middle [expr {[llength $loads] / 2}]
  set sta_net [get_nets -of_objects [lindex $pins 0]]
  foreach half [list [lrange $loads 0 [expr {$middle - 1}]] [lrange $loads $middle end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 1}]] / [llength $half]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $half {lindex $load 2}]] / [llength $half]}]
    set dbu [$block getDbUnitsPerMicron]
    set half_pins {}
    foreach load $half {
      lappend half_pins [get_pins [lindex $load 0]]
    }
    insert_buffer -buffer_cell $clock_buffer -net $sta_net -load_pins $half_pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_clock_$split -net_name eco_clock_net_$split
    incr split
  }
}
puts "ECO: $split clock buffers in front of the halves of [dict size $clock_over] clock nets"

# Repair works to the limits themselves, so that only what fails is changed.
if {$slew + $capacitance > 0} {
  repair_design -slew_margin 0 -cap_margin 0
}
if {$setup < 0} {
  repair_timing -setup -setup_margin 0
}
if {$hold < 0} {
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin 0

  # Hold repair can leave endpoints for which it inserts nothing (RSZ-0066 on the
  # data macros' row address in run P17, with +164 ps of setup through the pin).
  # Each of those gets a delay cell in front of its own pin, where setup through
  # the pin has 100 ps to spare, until none is left.
  set delay_cell [lindex [lsearch -all -inline $::env(HOLD_CELLS) HB1*] 0]
  set mended 0
  for {set round 0} {$round < 4} {incr round} {
    # paths found before an insertion are stale after it, so the endpoints are taken first
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
      lappend pins [get_property $path endpoint]
    }
    set inserted 0
    foreach pin $pins {
      set setup [find_timing_paths -path_delay max -through $pin]
      if {[llength $setup] && [get_property [lindex $setup 0] slack] > 100} {
        insert_buffer -buffer_cell $delay_cell -load_pins $pin \
          -buffer_name eco_hold_$mended -net_name eco_hold_net_$mended
        incr mended
        incr inserted
      }
    }
    if {!$inserted} {
      break
    }
  }
  puts "ECO: $mended delay cells in front of endpoints that hold repair left"
  set_dont_use $::env(DONT_USE_CELLS)
}

# cells that kept their master stay where they are
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# nets on new or resized cells are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The routed nets count as used capacity, so the few nets routed again may
# report congestion that the detailed router still resolves.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
puts "ECO: [llength $changed] new or resized cells, [dict size $nets] nets to route"

# The nets are routed with every other net held, and corner spacing against the
# held wiring is checked afterwards (flow/eco_route.tcl).
source [file join [file dirname [info script]] eco_route.tcl]
eco_route $block $nets $::env(REPORTS_DIR)/eco_route $::env(ECO_OUT)
