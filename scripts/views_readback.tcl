# Read-back of the hand-off views, one check a session

set design $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
set check $::env(VIEWS_CHECK)
set results $views/check

foreach view [list $design.lef $design.v $design.spef ${design}_slow.lib] {
  if {![file exists $views/$view]} {
    error "views_readback: $views/$view is missing"
  }
}

proc fail {message} {
  puts "views_readback: FAIL $message"
  exit 1
}

# LEF against the database and the GDS
if {$check eq "layout"} {
  read_db $::env(VIEWS_ODB)
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  read_lef -library $views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail "$design.lef holds no macro $design"
  }

  set die [$block getDieArea]
  set lef_size [list [$master getWidth] [$master getHeight]]
  set die_size [list [expr {[$die xMax] - [$die xMin]}] [expr {[$die yMax] - [$die yMin]}]]
  puts [format "size: LEF %.3f x %.3f um, die %.3f x %.3f um" \
    {*}[lmap value [concat $lef_size $die_size] { expr {double($value) / $units} }]]
  if {$lef_size ne $die_size || [$die xMin] != 0 || [$die yMin] != 0} {
    fail "the LEF's size or origin differs from the die"
  }

  # shapes of every terminal, as "layer x1 y1 x2 y2" in database units
  set terminals {}
  foreach terminal [$block getBTerms] {
    set shapes {}
    foreach pin [$terminal getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set terminals [$terminal getName] [list [$terminal getIoType] [lsort $shapes]]
  }
  set lef_pins {}
  foreach pin [$master getMTerms] {
    set shapes {}
    foreach port [$pin getMPins] {
      foreach box [$port getGeometry] {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    dict set lef_pins [$pin getName] [list [$pin getIoType] [lsort $shapes]]
  }

  set misses 0
  dict for {name terminal} $terminals {
    if {![dict exists $lef_pins $name]} {
      puts "views_readback: $name is not in the LEF"
      incr misses
    } elseif {[dict get $lef_pins $name] ne $terminal} {
      puts "views_readback: $name differs, LEF [dict get $lef_pins $name], database $terminal"
      incr misses
    }
  }
  foreach name [dict keys $lef_pins] {
    if {![dict exists $terminals $name]} {
      puts "views_readback: LEF pin $name is not a terminal of the database"
      incr misses
    }
  }
  puts "pins: [dict size $lef_pins] in the LEF, [dict size $terminals] in the database, $misses differ"

  # The GDS must have each terminal's shapes, and one label on them.
  proc database_units {values} {
    upvar dbu dbu units units
    lmap value $values {
      set scaled [expr {$value * $dbu * $units}]
      if {abs($scaled - round($scaled)) > 1e-6} {
        fail "a GDS pin coordinate ($value) is off the database grid"
      }
      expr {round($scaled)}
    }
  }
  set gds [open $results/gds_pins.txt]
  set gds_shapes {}
  set labels {}
  foreach line [split [string trim [read $gds]] \n] {
    if {[regexp {^cell (\S+)$} $line -> cell]} {
      if {$cell ne $design} {
        fail "the GDS's top cell is $cell"
      }
    } elseif {[regexp {^dbu (\S+)$} $line -> dbu]} {
      continue
    } elseif {[regexp {^pin (\S+) (-?\d+ -?\d+ -?\d+ -?\d+)$} $line -> layer box]} {
      lappend gds_shapes [join [concat $layer [database_units $box]]]
    } elseif {[regexp {^label (\S+) (\S+) (-?\d+ -?\d+)$} $line -> name layer place]} {
      dict lappend labels $name [concat $layer [database_units $place]]
    } else {
      fail "unparsed line in gds_pins.txt: $line"
    }
  }
  close $gds
  if {![info exists cell] || ![info exists dbu]} {
    fail "gds_pins.txt names no cell or unit"
  }

  set database_shapes {}
  dict for {name terminal} $terminals {
    lappend database_shapes {*}[lindex $terminal 1]
    set found 0
    if {[dict exists $labels $name]} {
      foreach label [dict get $labels $name] {
        lassign $label layer x y
        foreach shape [lindex $terminal 1] {
          lassign $shape shape_layer x1 y1 x2 y2
          if {$layer eq $shape_layer && $x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            incr found
            break
          }
        }
      }
    }
    if {$found != 1} {
      puts "views_readback: $name has $found labels on its shapes in the GDS"
      incr misses
    }
  }
  set gds_only [llength [lmap shape $gds_shapes { if {$shape in $database_shapes} continue; set shape }]]
  set database_only [llength [lmap shape $database_shapes { if {$shape in $gds_shapes} continue; set shape }]]
  puts "GDS: [llength $gds_shapes] pin shapes and [dict size $labels] labels, $gds_only shapes not in the database, $database_only database shapes not in the GDS"
  if {$gds_only || $database_only || [llength $gds_shapes] != [llength $database_shapes]} {
    incr misses
  }

  if {$misses} {
    fail "$misses differences between the LEF, the database and the GDS"
  }
  puts "views_readback: layout PASS"
  exit
}

# The Liberty view's arcs within the port budgets at the slow corner
if {$check eq "budgets"} {
  set period 1176
  if {[info exists ::env(L1D_PERIOD_PS)]} {
    set period $::env(L1D_PERIOD_PS)
  }
  set uncertainty 35
  set budgets {lsu 470 l2 590}
  set loads {lsu 5 l2 15}

  # The low four L2 address bits are tied to 0 (quadword-aligned requests), so they have no arc.
  set constant_outputs {l2_req_addr[0] l2_req_addr[1] l2_req_addr[2] l2_req_addr[3]}

  read_lef $::env(TECH_LEF)
  read_lef $views/$design.lef
  read_liberty $views/${design}_slow.lib

  # A one-instance top around the model, with the netlist's port declarations
  set netlist [open $views/$design.v]
  set names {}
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
      lappend names $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $netlist
  set wrapper [open $results/budgets_top.v w]
  puts $wrapper "module ${design}_top ([join $names {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  $design block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $results/budgets_top.v
  link_design ${design}_top

  # The port budgets count from the mean clock arrival at the block's registers
  # (integration notes, Timing at the boundary), and the chip's tree brings clk to the block's pin
  # early by the insertion delay. With an ideal clock, OpenSTA takes the model's own
  # insertion delay off its arcs, which judges them that way.
  create_clock -name clk -period $period [get_ports clk]
  set_clock_uncertainty -setup $uncertainty [get_clocks clk]
  dict for {group budget} $budgets {
    set inputs [get_ports -filter "direction == input" ${group}_*]
    set outputs [get_ports -filter "direction == output" ${group}_*]
    set_input_delay $budget -clock clk $inputs
    set_output_delay $budget -clock clk $outputs
    set_load [dict get $loads $group] $outputs
  }

  # Slack is what is left of the period after uncertainty, budget and arc.
  proc worst_arcs {label} {
    global design period uncertainty budgets constant_outputs
    set misses 0
    foreach group {lsu l2} {
      set budget [dict get $budgets $group]
      foreach direction {input output} {
        # Inputs are checked at the model's pins, outputs at the top's ports.
        if {$direction eq "input"} {
          set endpoints [get_pins -filter "direction == input" block/${group}_*]
        } else {
          set endpoints [get_ports -filter "direction == output" ${group}_*]
        }
        set worst {}
        set over {}
        set unconstrained {}
        foreach endpoint $endpoints {
          set name [regsub {^block/} [get_full_name $endpoint] {}]
          set slack [get_property $endpoint slack_max]
          if {![string is double -strict $slack] || $slack > 1e6} {
            if {$name ni $constant_outputs} {
              lappend unconstrained $name
            }
            continue
          }
          if {$slack < 0} {
            lappend over $name
          }
          if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $name $slack]
          }
        }
        if {$worst eq ""} {
          fail "no ${group} ${direction} has an arc in ${design}_slow.lib"
        }
        lassign $worst name slack
        set arc [expr {$period - $uncertainty - $budget - $slack}]
        set kind [expr {$direction eq "input" ? "setup" : "delay"}]
        puts [format "budgets, %s: %-3s %-7s %3d, worst %s %5.1f ps (%s) + %d ps = %6.1f ps, limit %d ps, %d over" \
          $label $group ${direction}s [llength $endpoints] $kind $arc $name $budget [expr {$arc + $budget}] \
          [expr {$period - $uncertainty}] [llength $over]]
        if {[llength $over]} {
          puts "  over: [lrange $over 0 7][expr {[llength $over] > 8 ? { ...} : {}}]"
        }
        if {[llength $unconstrained]} {
          puts "  no arc: [lrange $unconstrained 0 7][expr {[llength $unconstrained] > 8 ? { ...} : {}}]"
        }
        incr misses [expr {[llength $over] + [llength $unconstrained]}]
      }
    }
    return $misses
  }
  set misses [worst_arcs "registers' clock"]

  # For information: the arcs counted from the block's clock pin, insertion delay included
  set_propagated_clock [get_clocks clk]
  worst_arcs "from the clock pin"

  if {$misses} {
    fail "$misses ports outside their budget or without an arc"
  }
  puts "views_readback: budgets PASS"
  exit
}

# Flat timing of netlist, SPEF and SDC at one corner and mode
if {$check eq "timing"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set sdc $views/${design}_$mode.sdc
  if {![file exists $sdc]} {
    error "views_readback: $sdc is missing"
  }

  # The SDC must hold the clock at its port, propagated, and scan_en for its mode.
  set constraints [open $sdc]
  set text [read $constraints]
  close $constraints
  set scan [expr {$mode eq "shift"}]
  foreach {pattern what} [list \
      {(?n)^create_clock -name clk -period \S+ \[get_ports \{clk\}\]$} "the clock at port clk" \
      {(?n)^set_propagated_clock \[get_clocks \{clk\}\]$} "a propagated clock" \
      "(?n)^set_case_analysis $scan \\\[get_ports \\{scan_en\\}\\\]\$" "scan_en held at $scan"] {
    if {![regexp $pattern $text]} {
      fail "$sdc lacks $what"
    }
  }

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  # the kit's libraries as the views were written with them (views.mk)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    set copy $::env(VIEWS_LIBERTY)/[file tail $library]
    read_liberty [expr {[file exists $copy] ? $copy : $library}]
  }
  read_verilog $views/$design.v
  link_design $design
  read_spef $views/$design.spef
  read_sdc $sdc

  # Every driver with a load must have parasitics.
  set annotation $results/annotation_${mode}_$corner.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set block [ord::get_db_block]
  set missing 0
  set report [open $annotation]
  foreach line [split [read $report] \n] {
    if {![string match " *" $line]} {
      continue
    }
    set pin [string trim $line]
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    } elseif {[$block findBTerm $pin] ne "NULL"} {
      set net [[$block findBTerm $pin] getNet]
    } else {
      fail "driver $pin is not in the netlist"
    }
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts "views_readback: no parasitics on [$net getName]"
      incr missing
    }
  }
  close $report
  if {$missing} {
    fail "$missing nets have no parasitics"
  }

  set clock [sta::find_clock clk]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "timing: %s %s, period %.1f ps, setup WNS %.3f ps, hold WNS %.3f ps" \
    $mode $corner [expr {[$clock period] * 1e12}] $setup $hold]
  report_checks -path_delay max -format end -group_path_count 3
  report_checks -path_delay min -format end -group_path_count 3

  set figures [open $results/timing_${mode}_$corner.txt w]
  puts $figures [format "setup_ps %.4f" $setup]
  puts $figures [format "hold_ps %.4f" $hold]
  close $figures
  exit
}

error "views_readback: unknown check $check"
