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

# Instance number, static at the chip, timed like the mode-decision inputs
[[timing.port]]
name = "inst_id*"
modes = ["func"]
input_ns = [0.0, 0.547]
driver = "BUFx4_ASAP7_75t_R"

# Clocks, resets and scan pins on the west edge
[[timing.port]]
name = "*clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "*rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.42]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Shift mode: every data port with 2 ns outside at 5 ns
[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "lvl_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
