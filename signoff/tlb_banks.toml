include = "signoff/tlb_banks.limits.toml"
design = "designs/tlb_banks.json"

[files]
synth = "build/tlb_banks/synth/netlist.v"
def = "build/tlb_banks/route/final.def"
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

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]
