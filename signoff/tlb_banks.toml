include = "signoff/tlb_banks.limits.toml"
design = "designs/tlb_banks.json"

[files]
synth = "build/tlb_banks/synth/netlist.v"
def = "build/tlb_banks/eco/final.def"
gds = "build/tlb_banks/final/tlb_banks.gds"

[[mode]]
name = "func"
sdc = ["constraints/tlb_banks.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tlb_banks.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

# The partition's own bench drives every set and way of the four banks, which
# the top's bench reaches only in part (Ports of the tlb_banks partition in the
# interface document).
[[extra_bench]]
top = "tlb_banks_tb"
files = ["tb/tlb_banks_tb.sv"]
plusargs = ["+test=directed", "+test=random +seed=1"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# PORT BUDGETS, the partition's own (Partition budgets in the specification)

[[timing.port]]
name = ["op_*", "inv_all", "res_*"]
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.45]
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

# The testbench holds the whole top, so the regfile's model is named here too.
[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]
