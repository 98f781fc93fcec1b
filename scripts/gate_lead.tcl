# How far each clock gate's clock leads its registers' at the slow corner

source $::env(CHECK_SCRIPTS)/load_design.tcl

set block [ord::get_db_block]
proc gated_registers {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV)} $cell]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set pins [concat $pins [gated_registers [$out getNet]]]
        }
      }
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    }
  }
  return $pins
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  if {![llength $registers]} {
    continue
  }
  set sum 0.0
  foreach pin $registers {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  set gate [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  puts [format "CHECK gate %s %d %.1f" [$inst getName] [llength $registers] [expr {$sum / [llength $registers] - $gate}]]
}
puts "CHECK_DONE"
