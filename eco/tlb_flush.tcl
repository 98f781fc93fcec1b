# TLB_FLUSH: the gate-level change on release 1.0's routed database

# Inputs: ECO_ODB (release 1.0's 6_final.odb, with its SDC beside it), ECO_OUT
# (the changed, routed and filled database) and ECO_REPORT_PREFIX (route reports).
# The logic is the RTL patch's, gate for gate: every changed register keeps its
# old next-state logic, and new cells in front of its D pin read registers only.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] [file rootname [file tail $::env(ECO_ODB)]].sdc
source $::env(ECO_ROUTE_TCL)
source [file join [file dirname $::env(ECO_ROUTE_TCL)] route_layers.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# The global router routes again only what changes between its start and end
# marks, so the mark is set before the first new cell.
global_route -start_incremental

# registers and nets by name
set registers {}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^(.+)\$_[A-Z0-9_]+_$} $name -> base]} {
    dict set registers $base $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "tlb_flush.tcl: no register $name"
  }
  return [dict get $::registers $name]
}

# the register's inverted output (ASAP7's scan flop has QN only)
proc inverted {name} {
  return [[[register $name] findITerm QN] getNet]
}

set added {}
set touched {}

proc touch {net} {
  dict set ::touched [$net getName] $net
}

# one new cell: its inputs as pin and net pairs, its output on a new net
proc gate {master name inputs} {
  set cell [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] tlb_flush_$name]
  foreach {pin net} $inputs {
    [$cell findITerm $pin] connect $net
    touch $net
  }
  set output [odb::dbNet_create $::block tlb_flush_${name}_out]
  [$cell findITerm Y] connect $output
  touch $output
  lappend ::added $cell
  return $output
}

# a new cell in front of a register's D pin: old stands for the old next state
proc patch {register_name master name inputs} {
  set d [[register $register_name] findITerm D]
  set old [$d getNet]
  set pins {}
  foreach {pin net} $inputs {
    lappend pins $pin [expr {$net eq "old" ? $old : $net}]
  }
  set new [gate $master $name $pins]
  $d disconnect
  $d connect $new
  touch $old
}

# reset, past the port's input buffer
set port_buffer [[[$block findBTerm rst_n] getNet] getITerms]
if {[llength $port_buffer] != 1} {
  error "tlb_flush.tcl: rst_n drives [llength $port_buffer] pins, not its input buffer alone"
}
set reset [[[[lindex $port_buffer 0] getInst] findITerm Y] getNet]

# TLB_FLUSH in TC: a valid configuration write to select 0x18
set address_43 [gate NOR2x1 tc_address_43 [list A [inverted u_queue.tc_addr\[4\]] B [inverted u_queue.tc_addr\[3\]]]]
set address_765 [gate AND3x1 tc_address_765 [list A [inverted u_queue.tc_addr\[7\]] \
  B [inverted u_queue.tc_addr\[6\]] C [inverted u_queue.tc_addr\[5\]]]]
set address_210 [gate AND3x1 tc_address_210 [list A [inverted u_queue.tc_addr\[2\]] \
  B [inverted u_queue.tc_addr\[1\]] C [inverted u_queue.tc_addr\[0\]]]]
set valid_op1 [gate NOR2x1 tc_valid_op1 [list A [inverted u_pipeline.tc_valid] B [inverted u_queue.tc_op\[1\]]]]
set tc_flush [gate AND5x1 tc_flush [list A $address_43 B $address_765 C $address_210 D $valid_op1 \
  E [inverted u_queue.tc_op\[0\]]]]
set tc_flush_n [gate INVx1 tc_flush_n [list A $tc_flush]]

# FM: status OK, and fm_ptr_load marks the TLB_FLUSH
patch u_pipeline.fm_status\[0\] AND2x2 fm_status_0 [list A old B $tc_flush_n]
patch u_pipeline.fm_status\[1\] AND2x2 fm_status_1 [list A old B $tc_flush_n]
patch u_pipeline.fm_ptr_load OR2x2 fm_ptr_load [list A old B $tc_flush]

# the write in FM, the wait and its end
set fm_valid_op1 [gate NOR3x1 fm_valid_op1 [list A [inverted u_pipeline.fm_valid] \
  B [inverted u_pipeline.fm_op\[1\]] C [inverted u_pipeline.fm_ptr_load]]]
set write [gate AND5x1 write [list A $fm_valid_op1 B [inverted u_reload.critical] \
  C [inverted u_pipeline.fm_op\[0\]] D [inverted u_pipeline.fm_status\[0\]] E [inverted u_pipeline.fm_status\[1\]]]]
set flushing [gate NOR2x1 flushing [list A [inverted u_config.state\[1\]] B [inverted u_config.respond]]]
set ready [gate AND5x1 ready [list A [inverted u_gather_queue.count\[0\]] B [inverted u_gather_queue.count\[1\]] \
  C [inverted u_gather_queue.count\[2\]] D [inverted u_gather_queue.count\[3\]] E [inverted u_reload.critical]]]
set ready_n [gate INVx1 ready_n [list A $ready]]
set step [gate OA21x2 step [list A1 $flushing A2 $write B $reset]]
set step_n [gate INVx1 step_n [list A $step]]
set done [gate AND3x1 done [list A $flushing B $reset C $ready]]
set done_n [gate INVx1 done_n [list A $done]]
set drop_n [gate NAND2x1 drop_n [list A $step B $ready]]
set wait_n [gate NAND2x1 wait_n [list A $step B $ready_n]]
set answer_n [gate NAND2x1 answer_n [list A $write B $ready_n]]
set id_keep [gate AND2x2 id_keep [list A $done_n B $answer_n]]
set hold [gate AND2x2 hold [list A $write B $reset]]
set hold_n [gate INVx1 hold_n [list A $hold]]

# configuration: the wait flag, and ENABLE left alone
patch u_config.respond AO22x1 respond [list A1 $step A2 $ready_n B1 $step_n B2 old]
foreach register {translate walk_enable gather} {
  set value [gate INVx1 ${register}_q [list A [inverted u_config.$register]]]
  patch u_config.$register AO22x1 $register [list A1 $hold A2 $value B1 $hold_n B2 old]
}

# translation buffer: every entry and the held fault dropped, through one buffer
# placed among the entries
set drop_local [gate BUFx4 drop_n_buffer [list A $drop_n]]
for {set entry 0} {$entry < 20} {incr entry} {
  patch u_translation.valid\[$entry\] AND2x2 valid_$entry [list A old B $drop_local]
}
patch u_translation.fault_valid AND2x2 fault_valid [list A old B $drop_local]

# response port and ready
patch u_pipeline.lsu_rsp_valid AO21x1 lsu_rsp_valid [list A1 old A2 $answer_n B $done]
for {set bit 0} {$bit < 4} {incr bit} {
  set id [gate INVx1 done_id_$bit [list A [inverted u_config.done_id\[$bit\]]]]
  patch u_pipeline.lsu_rsp_id\[$bit\] AO22x1 lsu_rsp_id_$bit [list A1 $done A2 $id B1 $id_keep B2 old]
}
patch u_pipeline.lsu_req_ready AND2x2 lsu_req_ready [list A old B $wait_n]

puts "TLB_FLUSH: [llength $added] cells added, [dict size $touched] nets touched"

# Placement. Each new cell starts at the mean of the cells it connects to, the
# new ones by turns, and the detailed placer takes it to the nearest free sites.
# Every other cell is locked, so that none moves.
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach cell $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst eq $cell || ([lsearch -exact $added $inst] >= 0 && ![dict exists $placed [$inst getName]])} {
          continue
        }
        lassign [$inst getLocation] ox oy
        incr x $ox
        incr y $oy
        incr count
      }
    }
    if {$count} {
      $cell setLocation [expr {$x / $count}] [expr {$y / $count}]
      $cell setPlacementStatus PLACED
      dict set placed [$cell getName] 1
    }
  }
}
if {[dict size $placed] != [llength $added]} {
  error "tlb_flush.tcl: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_connect

# routing of the touched nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion
dict for {name net} $touched {
  if {[llength [$net getGuides]] == 0} {
    error "tlb_flush.tcl: $name has no global route"
  }
}
eco_route $block $touched $::env(ECO_REPORT_PREFIX) $::env(ECO_OUT)
