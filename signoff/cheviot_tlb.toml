include = "signoff/cheviot_tlb.limits.toml"
design = "designs/cheviot_tlb.json"

# Every tool time-out of the command taken four times: the constraint
# audit of the routed top searches each of its ports before and after the
# exceptions, which outlasted the default hour (runs/top-signoff-6.rst) and
# took 170 of the 180 minutes that three times gave (runs/top-constraint-audit.rst).
patience = 4

[files]
synth = "build/cheviot_tlb/synth/netlist.v"
def = "build/cheviot_tlb/eco/final.def"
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

# STRUCTURE AND CROSSINGS
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI response is OKAY (Interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so address bits 1:0 are ignored (Interface, AXI4-Lite)"

[[allow]]
what = "unread_input"
names = ["l2_rsp_entry[33]", "l2_rsp_entry[34]", "l2_rsp_entry[35]", "l2_rsp_entry[36]", "l2_rsp_entry[37]", "l2_rsp_entry[38]", "l2_rsp_entry[39]", "l2_rsp_entry[40]", "l2_rsp_entry[41]", "l2_rsp_entry[42]", "l2_rsp_entry[43]", "l2_rsp_entry[44]", "l2_rsp_entry[45]", "l2_rsp_entry[46]", "l2_rsp_entry[47]", "l2_rsp_entry[48]", "l2_rsp_entry[49]", "l2_rsp_entry[50]", "l2_rsp_entry[51]", "l2_rsp_entry[52]", "l2_rsp_entry[53]", "l2_rsp_entry[54]", "l2_rsp_entry[55]", "l2_rsp_entry[56]", "l2_rsp_entry[57]", "l2_rsp_entry[58]", "l2_rsp_entry[59]", "l2_rsp_entry[60]", "l2_rsp_entry[61]", "l2_rsp_entry[62]", "l2_rsp_entry[63]"]
reason = "bits 63:33 of the L2 TLB entry are ignored (Interface, L2 TLB link)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage"]
reason = "the core reset is asynchronous at the port and enters the two-flop synchronizer u_core_reset_sync"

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
