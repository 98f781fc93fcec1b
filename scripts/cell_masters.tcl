# Instance count and area by master

if { [[ord::get_db] getChip] == "NULL" } {
  read_db $::env(CHECK_DB)
}
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict incr counts [[$inst getMaster] getName]
}
foreach name [lsort [dict keys $counts]] {
  set master [[ord::get_db] findMaster $name]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  puts "CHECK master $name [$master getType] [dict get $counts $name] $width $height"
}
puts "CHECK_DONE"
