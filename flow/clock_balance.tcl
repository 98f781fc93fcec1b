# Clock latency balancing between gated subtrees, the register trunk and macros

# The tree builder balances each clock gate and macro pin as one sink of the
# trunk, but not the subtrees below the gates, so whole groups of registers
# arrive up to ~120 ps apart. Each group that arrives early (the registers
# below one gate, the ungated registers, each macro) is delayed with LVT clock
# buffers where its own part of the tree starts, until its mean late arrival
# at the slow corner is within the tolerance of the latest group's.
set block [ord::get_db_block]
set balance_buffer [lindex $::env(CTS_BUF_LIST) 0]
set tolerance 15.0
set rounds 12

# clock tree below a net: children by net name, sinks by group
proc walk_clock {net group} {
  global clock_children clock_sinks clock_groups clock_parent
  set name [$net getName]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      set sink_group "macro [$inst getName]"
      dict lappend clock_sinks $name [list $iterm $sink_group]
      dict set clock_groups $sink_group 1
    } elseif {[regexp {^(BUF|INV|CKINV)} $cell] || ([string match ICG* $cell] && $pin eq "CLK")} {
      set child_group [expr {[string match ICG* $cell] ? "gate [$inst getName]" : $group}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          dict lappend clock_children $name [[$out getNet] getName]
          dict set clock_parent [[$out getNet] getName] $name
          walk_clock [$out getNet] $child_group
        }
      }
    } elseif {$pin eq "CLK"} {
      dict lappend clock_sinks $name [list $iterm $group]
      dict set clock_groups $group 1
    }
  }
}

# groups found below each net
proc groups_below {name} {
  global clock_children clock_sinks clock_below
  set found {}
  if {[dict exists $clock_sinks $name]} {
    foreach sink [dict get $clock_sinks $name] {
      dict set found [lindex $sink 1] 1
    }
  }
  if {[dict exists $clock_children $name]} {
    foreach child [dict get $clock_children $name] {
      foreach group [groups_below $child] {
        dict set found $group 1
      }
    }
  }
  dict set clock_below $name [dict keys $found]
  return [dict keys $found]
}

proc group_means {} {
  global clock_sinks
  set sums {}
  dict for {net sinks} $clock_sinks {
    foreach sink $sinks {
      lassign $sink iterm group
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      dict lappend sums $group [get_property $pin arrival_max_rise]
    }
  }
  set means {}
  dict for {group times} $sums {
    dict set means $group [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return $means
}

# Where a group's own part of the tree starts. A gated group is delayed ahead
# of its clock gate, so that the gate's enable keeps its timing. Other groups
# start at the nets that feed them alone under a parent that feeds others too,
# and at their sink pins on shared nets.
proc group_roots {group} {
  global clock_below clock_parent clock_sinks
  set nets {}
  set pins {}
  if {[string match "gate *" $group]} {
    set gate [[ord::get_db_block] findInst [string range $group 5 end]]
    return [list {} [list [$gate findITerm CLK]]]
  }
  dict for {name groups} $clock_below {
    if {$groups eq [list $group] && (![dict exists $clock_parent $name] || [dict get $clock_below [dict get $clock_parent $name]] ne [list $group])} {
      lappend nets $name
    }
  }
  dict for {name sinks} $clock_sinks {
    if {[dict get $clock_below $name] ne [list $group]} {
      foreach sink $sinks {
        if {[lindex $sink 1] eq $group} {
          lappend pins [lindex $sink 0]
        }
      }
    }
  }
  return [list $nets $pins]
}

proc rebuild_clock_tree {root} {
  global clock_children clock_sinks clock_groups clock_parent clock_below
  set clock_children {}
  set clock_sinks {}
  set clock_groups {}
  set clock_parent {}
  set clock_below {}
  walk_clock $root trunk
  groups_below [$root getName]
}

set root [[$block findBTerm clk] getNet]
rebuild_clock_tree $root
set inserted 0
set target [tcl::mathfunc::max {*}[dict values [group_means]]]
for {set round 0} {$round < $rounds} {incr round} {
  set means [group_means]
  set early {}
  dict for {group mean} $means {
    if {$mean < $target - $tolerance} {
      lappend early $group
    }
  }
  if {![llength $early]} {
    break
  }
  foreach group $early {
    lassign [group_roots $group] nets pins
    foreach name $nets {
      set net [get_nets $name]
      insert_buffer -buffer_cell $balance_buffer -net $net -load_pins [get_pins -of_objects $net -filter "direction == input"] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      incr inserted
    }
    foreach iterm $pins {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      insert_buffer -buffer_cell $balance_buffer -net [get_nets [[$iterm getNet] getName]] -load_pins [get_pins $pin] \
        -buffer_name clock_balance_$inserted -net_name clock_balance_net_$inserted
      incr inserted
    }
  }
  rebuild_clock_tree $root
  estimate_parasitics -placement
}
set means [group_means]
set spread [expr {[tcl::mathfunc::max {*}[dict values $means]] - [tcl::mathfunc::min {*}[dict values $means]]}]
puts [format "Clock: %d balancing buffers in %d rounds, group means within %.1f ps" $inserted $round $spread]

