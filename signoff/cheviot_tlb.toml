include = "signoff/cheviot_tlb.limits.toml"
design = "designs/cheviot_tlb.json"

[files]
synth = "build/cheviot_tlb/synth/netlist.v"
def = "build/cheviot_tlb/route/final.def"
gds = "build/cheviot_tlb/final/cheviot_tlb.gds"

[[mode]]
name = "func"
sdc = ["constraints/cheviot_tlb.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cheviot_tlb.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first placement"

[[macro]]
name = "coalescer"
lef = "build/coalescer/views/coalescer.lef"
lib = { slow = "build/coalescer/views/coalescer.lib", typical = "build/coalescer/views/coalescer_typical.lib", fast = "build/coalescer/views/coalescer_fast.lib" }
gds = "build/coalescer/final/coalescer.gds"

[[macro]]
name = "tlb_banks"
lef = "build/tlb_banks/views/tlb_banks.lef"
lib = { slow = "build/tlb_banks/views/tlb_banks.lib", typical = "build/tlb_banks/views/tlb_banks_typical.lib", fast = "build/tlb_banks/views/tlb_banks_fast.lib" }
gds = "build/tlb_banks/final/tlb_banks.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[mutants.keep]]
module = "clock_gate"
reason = "the latch-based clock gate; as Yosys reads it, the gated clock races the registers that feed the AXI domain in simulation"

# OUTLINE, fixed at RTL freeze (Floorplan in the specification)
[[goal]]
figure = "die_area_um2"
max = 102041
