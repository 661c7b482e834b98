include = "signoff/coalescer.limits.toml"
design = "designs/coalescer.json"

[files]
synth = "build/coalescer/synth/netlist.v"
def = "build/coalescer/eco/final.def"
gds = "build/coalescer/final/coalescer.gds"

[[mode]]
name = "func"
sdc = ["constraints/coalescer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/coalescer.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

# PORT BUDGETS, the partition's own (Partition budgets in the specification)

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [-0.030, 0.28]
output_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["rsp_*", "fill_*"]
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["lk_*", "parked", "res_*", "pf_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.31]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[mutants.keep]]
module = "clock_gate"
reason = "the latch-based clock gate; as Yosys reads it, the gated clock races the registers that feed the AXI domain in simulation"

# The testbench holds the whole top, so the macro models of the other levels
# are named here too.
[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
