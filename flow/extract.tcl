# Parasitics of a routed database, for the ECO round

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(ECO_ODB)] [file rootname [file tail $::env(ECO_ODB)]].sdc
source [file join [file dirname [info script]] rcx_vias.tcl]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
