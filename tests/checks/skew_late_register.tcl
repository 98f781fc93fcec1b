# Delays one register's clock by four hold buffers and writes the result to OUT_DB

read_db $::env(IN_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [string match "DFF*" [[$inst getMaster] getName]] || [string match "SDF*" [[$inst getMaster] getName]] } {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect

set delay_cell [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set location [$flop getLocation]
for { set stage 1 } { $stage <= 4 } { incr stage } {
  set delay [odb::dbInst_create $block $delay_cell late_clock_$stage]
  $delay setLocation [lindex $location 0] [lindex $location 1]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$delay findITerm Y] connect $net
}
$clock_pin connect $net
puts "delayed the clock of [$flop getName]"
write_db $::env(OUT_DB)
