include = "signoff/rdoq.limits.toml"
design = "design.json"

[files]
synth = "build/rdoq/results/asap7/rdoq/base/1_synth.v"
odb = "build/rdoq/results/asap7/rdoq/base/6_final.odb"
gds = "build/rdoq/results/asap7/rdoq/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdoq.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdoq.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Raw resets reach only their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "rst_n and reg_rst_n are asynchronous at the pins and feed only their two-flop reset synchronizers"

# Scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chains are stitched after global placement"

[power]
workload = "test=workload"
