# Scan flops in place of the plain ones

# OpenROAD's scan_replace crashes on this kit, so every DFFHQN is replaced here
# by the SDFH of its drive and threshold. Until the chains are stitched after
# global placement, each SI is tied to its own QN and SE goes to scan_en.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavour}"]
  if {$scan_master eq "NULL"} {
    error "no scan twin of $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_out"]
    [$scan findITerm QN] connect $output
  }
  [$scan findITerm SI] connect $output
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    lappend left "[$inst getName] ($master_name)"
  }
}
if {[llength $left]} {
  error "flops without a scan twin: [join [lrange $left 0 9] {, }]"
}
puts "Scan: $swapped flops replaced by SDFH"
