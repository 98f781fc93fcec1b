# Clock gate clones, ahead of the clock tree

# A gate's registers can spread over the whole logic band (a gathering-queue
# entry's 191 span 176 um), so the tree below the gate is several buffers deep
# and the gate is clocked 170 to 180 ps before its registers, which that much
# shortens the enable's cycle. Each gate is therefore split into clones with
# at most $sinks_per_gate nearby registers each, every clone placed amid its
# registers, so that the tree below a clone is one level and its clock comes
# within about 30 ps of theirs. The clones share the gate's clock, enable and
# test enable.
source [file join [file dirname [info script]] .. flow cts_constraints.tcl]

set block [ord::get_db_block]
set sinks_per_gate $::env(GATE_CLONE_SINKS)

# sinks split at the median of the longer side until each group is small enough
proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width > $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc centre_of {group} {
  set x 0
  set y 0
  foreach sink $group {
    set x [expr {$x + [lindex $sink 1]}]
    set y [expr {$y + [lindex $sink 2]}]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set clones 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [$box xMin] [$box yMin]]
    }
  }
  if {[llength $sinks] <= $sinks_per_gate} {
    continue
  }
  set groups [split_sinks [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} $sinks] $sinks_per_gate]
  set height [[$gate getMaster] getHeight]

  # the gate keeps the first group, each clone one of the others
  set number 0
  foreach group $groups {
    if {$number == 0} {
      set clone $gate
      set net $gated
    } else {
      set clone [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_clone$number"]
      foreach iterm [$gate getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$clone findITerm $pin] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block "[$gated getName]_clone$number"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    lassign [centre_of $group] x y
    $clone setLocation [expr {int($x)}] [expr {int($y) - int($y) % $height}]
    $clone setPlacementStatus PLACED
    incr number
  }
  puts "gate_clones: [$gate getName] [llength $sinks] registers, [llength $groups] gates"
}
puts "gate_clones: $clones clones of [llength $gates] gates, at most $sinks_per_gate registers each"

global_connect
detailed_placement
check_placement
