# Via resistance for OpenRCX

# The technology LEF gives the cuts no resistance, so OpenRCX would write every
# via as a short. Sign-off extracts with the kit's via values, so we set the same.
set kit_rc [open $::env(FLOW_HOME)/platforms/$::env(PLATFORM)/setRC.tcl]
set kit_vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $kit_rc]]
close $kit_rc
if {![llength $kit_vias]} {
  error "rcx_vias.tcl: the kit's setRC.tcl gives no via resistance"
}
foreach {line cut kilohms} $kit_vias {
  [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000}]
}
