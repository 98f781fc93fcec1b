# Scan chains stitched by location

# The flops are cut into eight bands of equal count from north to south. Each
# chain runs east through the upper half of its band and back west through the
# lower half, so that it starts and ends near the scan ports on the west edge.
set block [ord::get_db_block]
set chains 8

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

set flops [lsort -integer -decreasing -index 2 $flops]
set order {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $count / $chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -integer -increasing -index 1 [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
  lappend order [lmap flop [concat $outward $inward] {lindex $flop 0}]
  set start $end
}

proc scan_in_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc drop_unloaded_ties {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  odb::dbNet_destroy $net
}

# scan_out is tied low in the RTL. Its port buffer moves to the last flop of
# the chain, and a tie cell left without loads goes. The flow buffers no
# constant output, so a port without a buffer gets one at its pin, like the
# other outputs.
proc scan_out_sink {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
        return [$driver findITerm A]
      }
    }
    $bterm disconnect
    drop_unloaded_ties $net
  }

  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${base}_buffer"]
  set output [odb::dbNet_create $block "${base}_port"]
  $bterm connect $output
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  return [$buffer findITerm A]
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous [scan_in_net $block "scan_in\[$chain\]"]
  foreach flop [lindex $order $chain] {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    puts $report "$chain [$flop getName]"
  }
  set sink [scan_out_sink $block "scan_out\[$chain\]"]
  set tied [$sink getNet]
  $sink disconnect
  $sink connect $previous
  if {$tied ne "NULL" && $tied ne $previous} {
    drop_unloaded_ties $tied
  }
}
close $report

set lengths [lmap chain $order {llength $chain}]
puts "Scan: $count flops in $chains chains of [join $lengths {, }]"

# supply pins of the port and placement buffers
global_connect
