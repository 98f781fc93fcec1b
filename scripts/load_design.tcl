# Database, Liberty, SDC and parasitics for one corner

read_db $::env(CHECK_DB)

# standard cells
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# macros, by the masters that the database uses
set block [ord::get_db_block]
set macro_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    dict set macro_masters [$master getName] 1
  }
}
foreach name [dict keys $macro_masters] {
  set lib [file join $::env(CHECK_LIB_DIR) $name.lib]
  if { ![file exists $lib] } {
    error "no Liberty view for macro $name at $lib"
  }
  read_liberty $lib
}
puts "CHECK macros [dict size $macro_masters]"

set sdc_last [expr { [info exists ::env(CHECK_SDC_LAST)] && $::env(CHECK_SDC_LAST) }]
if { [info exists ::env(CHECK_SDC)] && !$sdc_last } {
  read_sdc $::env(CHECK_SDC)
}
if { $::env(CHECK_PROPAGATED) && !$sdc_last } {
  set_propagated_clock [all_clocks]
}

switch -glob -- $::env(CHECK_PARASITICS) {
  placement {
    source $::env(CHECK_RC)
    estimate_parasitics -placement
  }
  spef:* {
    read_spef [string range $::env(CHECK_PARASITICS) 5 end]
  }
  none {}
  default {
    error "unknown parasitics $::env(CHECK_PARASITICS)"
  }
}

# The port budgets count from the registers' clock arrivals on these parasitics, and
# a load that the SDC sets reaches the reduced nets only once they are read again.
if { $sdc_last } {
  if { ![info exists ::env(CHECK_SDC)] || ![string match spef:* $::env(CHECK_PARASITICS)] } {
    error "CHECK_SDC_LAST needs an SDC and a SPEF"
  }
  read_sdc $::env(CHECK_SDC)
  if { $::env(CHECK_PROPAGATED) } {
    set_propagated_clock [all_clocks]
  }
  read_spef [string range $::env(CHECK_PARASITICS) 5 end]
}
