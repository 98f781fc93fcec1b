# Timing ECO round on the routed database

# Inputs: ECO_ODB (routed database), ECO_SPEF (its extracted parasitics; the kit
# has one set of extraction rules, used at both corners), ECO_OUT (database
# written when something is repaired) and ECO_UNCHANGED (a file written instead
# when nothing fails, so that the database is left as it is).
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] [file rootname [file tail $::env(ECO_ODB)]].sdc

# The port budgets take their reference register from the clock arrivals, so the
# parasitics are read before the SDC, and again after it for its loads.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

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
if {$setup >= 0 && $hold >= 0 && $slew + $capacitance == 0} {
  puts "ECO: nothing fails on extracted parasitics, so the database is left as it is"
  set marker [open $::env(ECO_UNCHANGED) w]
  puts $marker "nothing to repair: setup WNS $setup ps, hold WNS $hold ps, no electrical violation"
  close $marker
  exit
}

# state before the round
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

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
