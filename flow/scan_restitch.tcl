# Scan chains stitched again along the clock tree

# The placement stitch orders the flops by location alone, so most hops join
# flops below different clock gates. Such a hop shares only the top of the tree
# between launch and capture, and its hold check carries the derate of both
# branches, which took most of the delay cells of run P8. Once the tree is
# built, the flops are therefore ordered by one walk through it: a leaf net's
# flops stay together, and subtrees that split low in the tree follow each
# other. Among the items below one net the latest is taken first, within the
# window below, and the nearest among those, so that a hop between subtrees
# runs from a later clock to an earlier one. The walk is cut into the same
# eight chains of equal count as at placement.

# The flow sources this file inside a proc, so the names shared with the procs
# below are declared global here.
global tree_children tree_flops flop_leaf flop_group flop_x flop_y flop_arrival
global tree_summary scan_window scan_order here_x here_y
set block [ord::get_db_block]
set chains 8
set scan_window 5.0

estimate_parasitics -placement

# clock tree: child nets and scan flops below each net
proc tree_walk {net group} {
  global tree_children tree_flops flop_leaf flop_group
  set name [$net getName]
  dict set tree_children $name {}
  dict set tree_flops $name {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $cell] && $pin eq "CLK"} {
      dict lappend tree_flops $name $inst
      dict set flop_leaf $inst $name
      dict set flop_group $inst $group
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell] || ([string match ICG* $cell] && $pin eq "CLK")} {
      set child_group [expr {[string match ICG* $cell] ? [$inst getName] : $group}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          dict lappend tree_children $name [[$out getNet] getName]
          tree_walk [$out getNet] $child_group
        }
      }
    }
  }
}

set tree_children {}
set tree_flops {}
set flop_leaf {}
set flop_group {}
set root [[$block findBTerm clk] getNet]
tree_walk $root root

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count < $chains || [dict size $flop_leaf] != $count} {
  error "[dict size $flop_leaf] of $count scan flops found below the clock port"
}

# position and late clock arrival of each flop
set flop_x {}
set flop_y {}
set flop_arrival {}
foreach inst $flops {
  lassign [$inst getLocation] x y
  dict set flop_x $inst $x
  dict set flop_y $inst $y
  dict set flop_arrival $inst [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
}

# centroid and mean arrival below each net
proc summarize {name} {
  global tree_children tree_flops flop_x flop_y flop_arrival tree_summary
  set number 0
  set sum_x 0.0
  set sum_y 0.0
  set sum_arrival 0.0
  foreach inst [dict get $tree_flops $name] {
    incr number
    set sum_x [expr {$sum_x + [dict get $flop_x $inst]}]
    set sum_y [expr {$sum_y + [dict get $flop_y $inst]}]
    set sum_arrival [expr {$sum_arrival + [dict get $flop_arrival $inst]}]
  }
  foreach child [dict get $tree_children $name] {
    lassign [summarize $child] child_number child_x child_y child_arrival
    incr number $child_number
    set sum_x [expr {$sum_x + $child_number * $child_x}]
    set sum_y [expr {$sum_y + $child_number * $child_y}]
    set sum_arrival [expr {$sum_arrival + $child_number * $child_arrival}]
  }
  if {$number == 0} {
    set result {0 0 0 0}
  } else {
    set result [list $number [expr {$sum_x / $number}] [expr {$sum_y / $number}] [expr {$sum_arrival / $number}]]
  }
  dict set tree_summary $name $result
  return $result
}

set tree_summary {}
summarize [$root getName]

# walk from the scan ports
proc order_below {name} {
  global tree_children tree_flops flop_x flop_y flop_arrival tree_summary scan_window scan_order here_x here_y
  set items {}
  foreach inst [dict get $tree_flops $name] {
    lappend items [list flop $inst [dict get $flop_x $inst] [dict get $flop_y $inst] [dict get $flop_arrival $inst]]
  }
  foreach child [dict get $tree_children $name] {
    lassign [dict get $tree_summary $child] number x y arrival
    if {$number > 0} {
      lappend items [list net $child $x $y $arrival]
    }
  }
  while {[llength $items]} {
    set latest [tcl::mathfunc::max {*}[lmap item $items {lindex $item 4}]]
    set best -1
    set best_distance 0
    set index 0
    foreach item $items {
      lassign $item kind key x y arrival
      if {$arrival >= $latest - $scan_window} {
        set distance [expr {abs($x - $here_x) + abs($y - $here_y)}]
        if {$best < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
      }
      incr index
    }
    lassign [lindex $items $best] kind key x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend scan_order $key
      set here_x $x
      set here_y $y
    } else {
      order_below $key
    }
  }
}

set port_box [[lindex [[$block findBTerm "scan_in\[0\]"] getBPins] 0] getBBox]
set here_x [$port_box xMin]
set here_y [$port_box yMin]
set scan_order {}
order_below [$root getName]
if {[llength $scan_order] != $count} {
  error "the walk reached [llength $scan_order] of $count scan flops"
}

# chain ends at the ports
proc scan_out_pin {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no net on port $name"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      return [$driver findITerm A]
    }
  }
  error "no buffer drives port $name"
}

proc output_net {block inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $qn connect $net
  }
  return $net
}

set previous_nets {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    error "no net on port scan_in\[$chain\]"
  }
  set previous [$scan_in getNet]
  foreach inst [lrange $scan_order $start [expr {$end - 1}]] {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      lappend previous_nets [$si getNet]
    }
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst]
    puts $report "$chain [$inst getName]"
  }
  set sink [scan_out_pin $block "scan_out\[$chain\]"]
  if {[$sink getNet] ne "NULL"} {
    lappend previous_nets [$sink getNet]
  }
  $sink disconnect
  $sink connect $previous
  set start $end
}
close $report

# Buffers that served only the old hops go, back to the flop that fed them.
# They go through the resizer, one name at a time: removed with odb calls, a
# buffer stayed in the resizer's list of drivers, and the repair below stopped
# on it with ORD-2033 or a crash (run P20). An unloaded inverter cannot be taken
# out as a buffer and stays, counted. The resizer needs the parasitics of the
# new hops first (EST-0104).
estimate_parasitics -placement
set removed 0
set kept 0
set pending [lsort -unique $previous_nets]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loaded 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loaded || $driver eq ""} {
    continue
  }
  if {![string match BUF* [[$driver getMaster] getName]]} {
    if {[string match INV* [[$driver getMaster] getName]]} {
      incr kept
    }
    continue
  }
  set upstream ""
  set input [[$driver findITerm A] getNet]
  if {$input ne "NULL"} {
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set upstream $iterm
      }
    }
  }
  set name [$driver getName]
  remove_buffers $name
  if {[$block findInst $name] ne "NULL"} {
    error "scan restitch: buffer $name was not removed"
  }
  incr removed
  if {$upstream ne ""} {
    set output [$upstream getNet]
    if {$output ne "NULL"} {
      lappend pending $output
    }
  }
}

# hops by the clock that launches and the clock that captures
set lengths {}
set same_leaf 0
set same_group 0
set across 0
set later 0
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set members [lrange $scan_order $start [expr {$end - 1}]]
  foreach launch [lrange $members 0 end-1] capture [lrange $members 1 end] {
    if {[dict get $flop_leaf $launch] eq [dict get $flop_leaf $capture]} {
      incr same_leaf
    } elseif {[dict get $flop_group $launch] eq [dict get $flop_group $capture]} {
      incr same_group
    } else {
      incr across
    }
    if {[dict get $flop_arrival $capture] > [dict get $flop_arrival $launch] + $scan_window} {
      incr later
    }
  }
  lappend lengths [llength $members]
  set start $end
}
puts "Scan: $count flops restitched in $chains chains of [join $lengths {, }], $removed buffers removed, $kept unloaded inverters kept"
puts "Scan: hops $same_leaf within a leaf, $same_group within a gate group, $across across groups, $later into a clock later by over $scan_window ps"

# The new hops can be long, so slew and load are repaired on them here. The
# parasitics are estimated again first because the nets changed outside the
# resizer.
estimate_parasitics -placement
repair_design_helper
estimate_parasitics -placement
