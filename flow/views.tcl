# Hand-off views of the block, one step a session

set design $::env(DESIGN_NAME)
set step $::env(VIEWS_STEP)
set out $::env(VIEWS_DIR)
set spef $out/$design.spef

# libraries, the sequential ones from the copies that views.mk writes
proc read_libraries {corner args} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    set copy $::env(VIEWS_LIBERTY)/[file tail $library]
    read_liberty {*}$args [expr {[file exists $copy] ? $copy : $library}]
  }
}

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {$step eq "slow" || $step eq "fast"} {
  read_libraries $step
} elseif {$step eq "sdc"} {
  define_corners slow fast
  foreach corner {slow fast} {
    read_libraries $corner -corner $corner
  }
} elseif {$step ne "layout"} {
  error "views.tcl: unknown step $step"
}

read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
  error "views.tcl: the database holds [$block getName], not $design"
}

# A net with one connection has no load, needs no wire and gets no parasitics.
proc has_load {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}
}

# abstract, netlists and parasitics
if {$step eq "layout"} {
  set unrouted 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [has_load $net] && [$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  if {$unrouted} {
    error "views.tcl: $unrouted nets of $design are not routed"
  }

  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # Taps, fillers and decaps have no signal pins and stay out of the logical netlist.
  set physical {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_physical.v

  source [file join [file dirname [info script]] rcx_vias.tcl]

  # The rules hold one process model, so one set of parasitics serves both corners.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}

# constraints

# With both corners loaded, each needs its own read of the parasitics. Read once,
# they left the fast corner's clock arrivals off and moved the reference register
# of the port budgets.
proc read_parasitics {} {
  global step spef
  if {$step eq "sdc"} {
    foreach corner {slow fast} {
      read_spef -corner $corner $spef
    }
  } else {
    read_spef $spef
  }
}

read_parasitics
set ::clock_tree_built 1
if {$step eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set ::env(SIGNOFF_MODE) $mode
} else {
  # The timing views carry both modes' arcs, so scan_en stays free.
  unset -nocomplain ::env(SIGNOFF_MODE)

  # Drop the input drivers, since write_timing_model would add the clock
  # driver's delay to every arc and the top would read hold as too easy.
  proc set_driving_cell {args} {}
}
source $::env(VIEWS_SDC)

# The SDC's loads reach the reduced net models only once the parasitics are read again.
read_parasitics

# Every net with a load must have parasitics
set annotation $out/logs/annotation_$step[expr {$step eq "sdc" ? "_$mode" : ""}].txt
report_parasitic_annotation -report_unannotated > $annotation
set report [open $annotation]
set missing 0
foreach line [split [read $report] \n] {
  if {![string match " *" $line]} {
    continue
  }
  set pin [string trim $line]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    puts "views.tcl: driver $pin is not in the database"
    incr missing
    continue
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  if {[has_load $net]} {
    puts "views.tcl: no parasitics on [$net getName]"
    incr missing
  }
}
close $report
if {$missing} {
  error "views.tcl: $missing nets have no parasitics"
}

# Sign-off times each corner in a session of its own and counts the port budgets
# from the register nearest that corner's mean clock arrival. One file of a mode
# serves both corners, so it names the register whose early and late arrivals at
# both corners stand at the most even distance from those of sign-off's register
# at each corner, and moves every referenced delay by that distance.
proc reference_register {} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set skip [::clock_arrival::macros]
  set corners {slow fast}
  set arrivals {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] in $skip} {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set early [::clock_arrival::edges $vertex rise min]
    set late [::clock_arrival::edges $vertex rise max]
    set times {}
    foreach corner $corners {
      set key [list clk $corner rise]
      if {![dict exists $early $key] || ![dict exists $late $key]} {
        set times {}
        break
      }
      lappend times [dict get $early $key] [dict get $late $key]
    }
    if {[llength $times]} {
      dict set arrivals [sta::get_full_name $pin] $times
    }
  }
  if {![dict size $arrivals]} {
    error "views.tcl: no register clock arrival at both corners"
  }
  set targets {}
  foreach corner $corners offset {0 2} {
    set sum 0.0
    dict for {pin times} $arrivals {
      set sum [expr {$sum + ([lindex $times $offset] + [lindex $times $offset+1]) / 2}]
    }
    set mean [expr {$sum / [dict size $arrivals]}]
    set nearest ""
    dict for {pin times} $arrivals {
      set off [expr {abs(([lindex $times $offset] + [lindex $times $offset+1]) / 2 - $mean)}]
      if {$nearest eq "" || $off < $best} {
        set nearest $pin
        set best $off
      }
    }
    lappend targets {*}[lrange [dict get $arrivals $nearest] $offset $offset+1]
    puts [format "views.tcl: %s mean clock arrival %.2f ps, sign-off's register %s" $corner [sta::time_sta_ui $mean] $nearest]
  }
  set chosen ""
  dict for {pin times} $arrivals {
    set offsets [lmap time $times target $targets { expr {$time - $target} }]
    set low [tcl::mathfunc::min {*}$offsets]
    set high [tcl::mathfunc::max {*}$offsets]
    if {$chosen eq "" || ($high - $low) / 2 < $chosen_spread} {
      set chosen $pin
      set chosen_spread [expr {($high - $low) / 2}]
      set chosen_offset [expr {($high + $low) / 2}]
    }
  }
  puts [format "views.tcl: reference register %s, %.2f ps %s sign-off's at both corners, within %.2f ps" \
    $chosen [sta::time_sta_ui [expr {abs($chosen_offset)}]] [expr {$chosen_offset < 0 ? "before" : "after"}] \
    [sta::time_sta_ui $chosen_spread]]
  return [list $chosen [sta::time_sta_ui $chosen_offset]]
}

# views
if {$step eq "sdc"} {
  set sdc $out/${design}_$mode.sdc
  write_sdc -no_timestamp $sdc.first
  lassign [reference_register] chosen offset
  set first [open $sdc.first]
  set text [read $first]
  close $first
  file delete $sdc.first
  set names [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  if {[llength $names] != 1} {
    error "views.tcl: the SDC names [llength $names] reference registers, not one"
  }

  # An input's delay counts from the register's arrival and an output's back from it,
  # so a register later than sign-off's takes the offset off inputs and adds it to outputs.
  set lines {}
  set moved 0
  foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) (.*-reference_pin )\[get_pins \{[^\}]+\}\](.*)$} $line -> kind value middle rest]} {
      set value [expr {$kind eq "input" ? $value - $offset : $value + $offset}]
      set line [format "set_%s_delay %.4f %s\[get_pins \{%s\}\]%s" $kind $value $middle $chosen $rest]
      incr moved
    } elseif {[string match "*-reference_pin*" $line]} {
      error "views.tcl: unparsed delay with a reference pin: $line"
    }
    lappend lines $line
  }
  if {!$moved} {
    error "views.tcl: the SDC has no delay with a reference pin"
  }
  set side [expr {$offset < 0 ? "before" : "after"}]
  set header [format "# Port delays count from the clock pin of %s, which the clock reaches %.4f ps %s\n# the register that sign-off counts the budgets from at each corner, so every delay is moved by that much.\n" \
    $chosen [expr {abs($offset)}] $side]
  set written [open $sdc w]
  puts -nonewline $written $header[join $lines \n]
  close $written

  # The written file must stand alone, without the mode variable or the port budget helper.
  set written [open $sdc]
  set leftovers [regexp -all -inline -line {^.*(?:env\(|::|SIGNOFF|signoff|clock_tree_built|clock_arrival|mean_arrival|\msource\M).*$} [read $written]]
  close $written
  if {[llength $leftovers]} {
    file delete $sdc
    error "views.tcl: $sdc still refers to the environment or the helper: [lindex $leftovers 0]"
  }
} else {
  # The model leaves out the SDC's derates and uncertainty, so a top that reads
  # it must derate the block's arcs itself.
  write_timing_model -library_name ${design}_$step -cell_name $design $out/${design}_$step.lib
}
