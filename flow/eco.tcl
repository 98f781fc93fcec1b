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

# The detailed router works over the whole die and would route every net again.
# Every other routed net is therefore held as special wiring of its own shapes,
# which the router keeps as fixed. Its own wiring is detached meanwhile, since
# the router clears the wiring of special nets, and attached again afterwards.
# Note that the router does not check corner spacing between new wires and held
# ones (four such errors on M3 in run P8e2, found by sign-off's routing check).
set held {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $nets [$net getName]]} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$box xMin] - [$origin xMin]}] \
          [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] \
          [$box xMax] [$box yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  $net clearGuides
  lappend held $net $wire
}
puts "ECO: [expr {[llength $held] / 2}] routed nets held as fixed wiring"

# The router crashes when it writes pin access back over the access points
# that the flow stored, so they are cleared and found again.
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    $iterm clearPrefAccessPoints
  }
}

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

foreach {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}
set unrouted 0
dict for {name net} $nets {
  if {[$net getWire] eq "NULL"} {
    puts "ECO: $name has no wiring"
    incr unrouted
  }
}
if {$unrouted} {
  error "eco.tcl: $unrouted nets were not routed"
}

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
