# Macro clock pins sized to the registers' mean arrival

# A macro clock pin loads its balancing buffer with up to 50 fF, so a BUFx4
# there is slow and the macro ended 62 ps behind the registers in run P6.
# The balancing buffer in front of each macro is sized to bring the macro's
# mean late arrival at the slow corner nearest the registers' mean. This runs
# after the tree, on placement estimates. On global-route parasitics any cell
# change here stops the next repair with EST-0104, so it does not run there.
set block [ord::get_db_block]

set register_pins {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
        dict lappend macro_pins [$inst getName] [list $iterm [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]]
      }
    }
  } elseif {[$master isSequential]} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      lappend register_pins [get_pins "[$inst getName]/CLK"]
    }
  }
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# the clock buffers of the technology set-up, since later stages of the flow
# do not carry the tree's buffer list
set sizes {}
set cells [open [file join [file dirname [info script]] cells clock.txt]]
foreach line [split [read $cells] "\n"] {
  if {[string match BUF* $line]} {
    lappend sizes $line
  }
}
close $cells

# Only the clock tree's repair sources this file, and buffers are added there.
# A caller that sets ::macro_clock_insert to 0 gets no buffers. After the tree the clock
# wires are estimated with M5's RC (parasitics.tcl); with the fitted mean
# clock wire the long wires to the far data macros read about 60 ps slow.
if {![info exists ::macro_clock_insert]} {
  set ::macro_clock_insert 1
}
set reference [mean_arrival $register_pins]
set inserted 0
dict for {name sinks} $macro_pins {
  set pins [lmap sink $sinks {lindex $sink 1}]
  for {set round 0} {$round < 3} {incr round} {
    set drivers {}
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal] && [string match clock_balance_* [[$driver getInst] getName]]} {
          lappend drivers [$driver getInst]
        }
      }
    }
    set drivers [lsort -unique $drivers]

    # A macro that is early even behind the slowest size, or that has no
    # balancing buffer yet, gets one more BUFx4 in front of its pins.
    set early [expr {$reference - [mean_arrival $pins]}]
    if {![llength $drivers] || ($early > 20.0 && [[[lindex $drivers 0] getMaster] getName] eq [lindex $sizes 0])} {
      if {$early <= 20.0 || !$::macro_clock_insert} {
        break
      }
      # inserting and timing new nets needs fresh estimates (EST-0104)
      estimate_parasitics -placement
      set loads {}
      foreach sink $sinks {
        dict lappend loads [[[lindex $sink 0] getNet] getName] [lindex $sink 1]
      }
      dict for {net_name net_pins} $loads {
        insert_buffer -buffer_cell [lindex $sizes 0] -net [get_nets $net_name] -load_pins $net_pins \
          -buffer_name clock_balance_macro_$inserted -net_name clock_balance_macro_net_$inserted
        incr inserted
      }
      estimate_parasitics -placement
      continue
    }

    set best_master ""
    set best_error 0.0
    foreach size $sizes {
      foreach driver $drivers {
        replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $size] 0]
      }
      set error [expr {abs([mean_arrival $pins] - $reference)}]
      if {$best_master eq "" || $error < $best_error} {
        set best_master $size
        set best_error $error
      }
    }
    foreach driver $drivers {
      replace_cell [get_cells [$driver getName]] [lindex [get_lib_cells $best_master] 0]
    }
    if {$best_master ne [lindex $sizes 0] || $reference - [mean_arrival $pins] <= 20.0} {
      break
    }
  }
  puts [format "Clock: macro %s, %+.1f ps from the registers' mean" $name [expr {[mean_arrival $pins] - $reference}]]
}
puts "Clock: $inserted buffers added in front of macros"
