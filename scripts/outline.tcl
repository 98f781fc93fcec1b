# Die, core and instance areas of a placed database

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set die [$block getDieArea]
puts "CHECK die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
set core [$block getCoreArea]
puts "CHECK core [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]"

set unplaced 0
foreach inst [$block getInsts] {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
puts "CHECK unplaced $unplaced"

source $::env(CHECK_SCRIPTS)/cell_masters.tcl
