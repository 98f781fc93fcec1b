# Sign-off configuration of release 1.2: the 950 MHz grade, release 1.1's function re-implemented at 1.050 ns
include = "signoff/l1d_950.limits.toml"
design = "grade/design.json"
patience = 4

[vars]
results = "build/flow_950/results/asap7/l1d/base"
start = "build/flow/results/asap7/l1d/tlb_flush/6_final.odb"

# The design file names release 1.1's RTL, so equivalence proves the grade's own synthesis,
# made from that RTL with the grade's timing patch, equal to it.
[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The grade drops into release 1.1's slots: same outline, signal pins and pin order.
# Its supply pins, which this table skips, are compared by the block's own check.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new implementation from synthesis; only the outline and the signal pins stay release 1.1's"

# data and tag macros, with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

# modes, with the grade's period
[[mode]]
name = "func"
sdc = ["flow/l1d.sdc"]
vars = { L1D_PERIOD_PS = "1050" }

[[mode]]
name = "shift"
sdc = ["flow/l1d.sdc"]
vars = { L1D_PERIOD_PS = "1050" }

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
workload = "test=workload,period_ns=1.050"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
