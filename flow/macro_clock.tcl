# Macro clock pins sized to the registers' mean arrival

# A macro clock pin loads its balancing buffer with up to 50 fF, so a BUFx4
# there is slow and the macro ended 62 ps behind the registers in run P6.
# The balancing buffer in front of each macro is sized to bring the macro's
# mean late arrival at the slow corner nearest the registers' mean. This runs
# after the tree and again on global-route parasitics.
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

set reference [mean_arrival $register_pins]
dict for {name sinks} $macro_pins {
  set pins [lmap sink $sinks {lindex $sink 1}]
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
  if {![llength $drivers]} {
    puts [format "Clock: macro %s unbuffered, %+.1f ps from the registers' mean" $name [expr {[mean_arrival $pins] - $reference}]]
    continue
  }
  set best_master ""
  set best_error 0.0
  foreach size $sizes {
    set master [[ord::get_db] findMaster $size]
    foreach driver $drivers {
      $driver swapMaster $master
    }
    set error [expr {abs([mean_arrival $pins] - $reference)}]
    if {$best_master eq "" || $error < $best_error} {
      set best_master $master
      set best_error $error
    }
  }
  foreach driver $drivers {
    $driver swapMaster $best_master
  }
  puts [format "Clock: macro %s with %s, %+.1f ps from the registers' mean" $name [$best_master getName] \
    [expr {[mean_arrival $pins] - $reference}]]
}
