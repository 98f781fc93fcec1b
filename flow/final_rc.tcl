# The kit gives M8 and M9 no resistance, which stops the final grid analysis
# (PSM-0021); the extraction rules' values are used.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.0

# power-grid vias that the sign-off deck rejects, before the final database is written
source [file join [file dirname [info script]] pdn_vias.tcl]
