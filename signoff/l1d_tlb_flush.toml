# Sign-off configuration of release 1.1: l1d with the TLB_FLUSH change, made on release 1.0's database
include = "signoff/l1d.limits.toml"
design = "eco/tlb_flush_design.json"
patience = 4

[vars]
results = "build/flow/results/asap7/l1d/tlb_flush"

# the patched RTL's own synthesis, and the changed database
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# release 1.0's database, after its ECO round
[frozen]
start = "build/flow/results/asap7/l1d/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# Targets of the change, from its plan (record of run P11): 63 new cells beside their loads,
# no start cell removed, resized or moved. The rerouted nets are bounded by the trial route of
# run P13 (record of run P14): 129 changed nets routed in its first round, and 56, 6 and 2 nets at new markers
# repaired in its later rounds, so at most 193 nets.
[[goal]]
figure = "cells_added"
min = 63
max = 63

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 193

# data and tag macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# modes
[[mode]]
name = "func"
sdc = ["flow/l1d.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/l1d.sdc"]

# L2 requests carry quadword-aligned real addresses (interface, L2 request)
[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[2]", "l2_req_addr[3]"]
reason = "every L2 request is for a whole quadword or line, so the low four address bits are zero by definition of the port"

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched into 8 chains after placement"

# activity for power from the workload run's hit streams
[power]
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
