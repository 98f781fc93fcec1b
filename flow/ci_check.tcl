# Constraints, macros and supplies of a placed database, for CI

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ODB_FILE)] 2_floorplan.sdc
puts "Reading $::env(TIMING_SDC)"
read_sdc $::env(TIMING_SDC)

set block [ord::get_db_block]
set failures 0

# every endpoint constrained, no loop, no unclocked register
sta::redirect_string_begin
check_setup -verbose
set problems [string trim [sta::redirect_string_end]]
if {$problems ne ""} {
  puts "FAIL check_setup:\n$problems"
  incr failures
} else {
  puts "PASS check_setup finds nothing"
}

# macros placed on the manufacturing grid, inside the core, apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  set problem ""
  if {$status ni {FIRM LOCKED COVER}} {
    append problem " status $status"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    append problem " off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    append problem " outside the core"
  }
  foreach other $macros {
    set b [$other getBBox]
    if {$other ne $inst && [$b xMin] < [$box xMax] && [$b xMax] > [$box xMin] && [$b yMin] < [$box yMax] && [$b yMax] > [$box yMin]} {
      append problem " overlaps [$other getName]"
    }
  }
  if {$problem ne ""} {
    puts "FAIL macro [$inst getName]:$problem"
    incr failures
  }
}
puts "Checked [llength $macros] macros"

# every supply pin on its net, and both nets joined to their M9 pins
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  puts "FAIL [llength $unconnected] supply pins off their net: [lrange $unconnected 0 9]"
  incr failures
} else {
  puts "PASS every supply pin is on its net"
}

# The kit gives M8 and M9 no resistance, which stops the grid analysis. The
# cells are not legal yet, so the grid is checked without them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL power grid of $net: $message"
    incr failures
  } else {
    puts "PASS power grid of $net"
  }
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

puts "ci_check: $failures failed"
if {$failures} {
  exit 1
}
