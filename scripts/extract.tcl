# OpenRCX extraction of a routed database

read_db $::env(CHECK_DB)
source $::env(CHECK_RCX_VIAS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
write_spef $::env(CHECK_SPEF)
puts "CHECK_DONE"
