# Setup repair on the global placement, ahead of legalization

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN) -repair_tns 100 -skip_last_gasp -verbose
report_worst_slack -max
report_tns

# supply pins of the buffers added here and by repair_design
global_connect
