# Timing ECO round on the routed database

# Inputs: ECO_ODB (routed database), ECO_SPEF (its extracted parasitics; the kit
# has one set of extraction rules, used at both corners), ECO_OUT (database
# written). Only new and resized cells move; the rest stay LOCKED around
# legalization.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] [file rootname [file tail $::env(ECO_ODB)]].sdc
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)

set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min
report_tns

# state before the round
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# macro clock pins against the registers, on extracted parasitics
set ::macro_clock_insert 1
source [file join [file dirname [info script]] macro_clock.tcl]
remove_fillers

# routing layers and adjustments as in the flow
source [file join [file dirname [info script]] route_layers.tcl]
global_route -start_incremental

# Slew on extracted wires. In run P8 two scan flops (SDFHx1) drove about
# 100 um of wire each, 380 ps at the far pin against the kit's 320 ps,
# though the estimate at global route had met the limit.
repair_design_helper
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold
set_dont_use $::env(DONT_USE_CELLS)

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

# wires of every net on a new or resized cell are routed again
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
set changed_nets [dict size $nets]

# A pin beside a new or moved cell can lose every access point to the old
# wires around it. In run P8e the router stopped with DRT-1231 on such a pin,
# on a net that the round had not touched, so the nets of every cell within
# 2 um and one row of a changed cell are routed again as well.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set reach [expr {2 * $units}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set near {}
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    dict lappend near $r [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  if {![dict exists $near $row]} {
    continue
  }
  foreach span [dict get $near $row] {
    if {[$box xMax] >= [lindex $span 0] && [$box xMin] <= [lindex $span 1]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
          dict set nets [$net getName] $net
        }
      }
      break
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
puts "ECO: [llength $changed] new or resized cells, $changed_nets of their nets and [expr {[dict size $nets] - $changed_nets}] nets beside them routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUT)
