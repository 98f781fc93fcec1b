# Hold cells, the pins they delay, their drivers and the clock of each register

source $::env(CHECK_SCRIPTS)/load_design.tcl

set block [ord::get_db_block]
set repeater_pattern {^(BUF|HB[0-9]|INV)}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_hold {inst} {
  string match hold* [$inst getName]
}

proc is_repeater {inst} {
  regexp $::repeater_pattern [[$inst getMaster] getName]
}

# clock sinks by the nearest clock gate above them
proc walk_clock {net group} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set cell [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match ICG* $cell] && $pin eq "CLK"} {
      puts "CHECK clock [$inst getName] $group [$net getName]"
      set output [[$inst findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        walk_clock $output "gate:[$inst getName]"
      }
    } elseif {![$master isBlock] && [regexp {^(BUF|INV|CKINV|HB)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          walk_clock [$out getNet] $group
        }
      }
    } elseif {[$master isBlock] || $pin eq "CLK"} {
      puts "CHECK clock [$inst getName] $group [$net getName]"
    } else {
      puts "CHECK clock_load [pin_name $iterm] $group [$net getName]"
    }
  }
}

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "no clock port clk"
}
walk_clock [$clock_port getNet] root

# Loads past hold cells and repeaters. A repeater that is not a hold cell is
# walked through, and the load is marked, so that a port buffer behind a hold
# cell does not hide the register that it feeds.
proc forward_loads {inst} {
  set loads {}
  set frontier [list [list $inst 0]]
  set seen {}
  while {[llength $frontier]} {
    set frontier [lassign $frontier item]
    lassign $item current through
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach out [$current getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      set net [$out getNet]
      foreach bterm [$net getBTerms] {
        lappend loads [list port [$bterm getName] [$bterm getIoType] $through]
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[is_hold $load]} {
          lappend frontier [list $load $through]
        } elseif {[is_repeater $load]} {
          lappend frontier [list $load 1]
        } else {
          lappend loads [list pin [pin_name $iterm] [[$load getMaster] getName] $through]
        }
      }
    }
  }
  return $loads
}

# driver ahead of hold cells and repeaters
proc backward_driver {inst} {
  set through 0
  set seen {}
  while {1} {
    if {[dict exists $seen [$inst getName]]} {
      return [list loop [$inst getName] none $through]
    }
    dict set seen [$inst getName] 1
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend input $iterm
      }
    }
    if {[llength $input] != 1 || [[lindex $input 0] getNet] eq "NULL"} {
      return [list unconnected [$inst getName] none $through]
    }
    set net [[lindex $input 0] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend driver $iterm
      }
    }
    if {[llength $driver] == 0} {
      set ports [$net getBTerms]
      if {[llength $ports] == 1} {
        return [list port [[lindex $ports 0] getName] [[lindex $ports 0] getIoType] $through]
      }
      return [list undriven [$net getName] none $through]
    }
    if {[llength $driver] > 1} {
      return [list multiple [$net getName] none $through]
    }
    set source [[lindex $driver 0] getInst]
    if {[is_hold $source]} {
      set inst $source
    } elseif {[is_repeater $source]} {
      set inst $source
      set through 1
    } else {
      return [list pin [pin_name [lindex $driver 0]] [[$source getMaster] getName] $through]
    }
  }
}

# worst early path into each delayed pin
set launches {}
proc launch_of {kind pin_name} {
  global launches
  if {[dict exists $launches $pin_name]} {
    return [dict get $launches $pin_name]
  }
  if {$kind eq "port"} {
    set pin [get_ports $pin_name]
  } else {
    set pin [get_pins $pin_name]
  }
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
  if {![llength $paths]} {
    set paths [find_timing_paths -through $pin -path_delay min -group_path_count 1]
  }
  if {![llength $paths]} {
    set result [list none none none]
  } else {
    set path [lindex $paths 0]
    set result [list [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [format %.2f [get_property $path slack]]]
  }
  dict set launches $pin_name $result
  return $result
}

set count 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr count
  set name [$inst getName]
  puts "CHECK hold $name [[$inst getMaster] getName]"
  puts "CHECK driver $name [join [backward_driver $inst]]"
  foreach load [forward_loads $inst] {
    lassign $load kind load_name detail through
    puts "CHECK load $name $kind $load_name $detail $through"
    if {$kind eq "pin" || $detail eq "OUTPUT"} {
      puts "CHECK launch $name $load_name [join [launch_of $kind $load_name]]"
    }
  }
}
puts "CHECK holds $count"
puts "CHECK_DONE"
