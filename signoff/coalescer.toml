include = "signoff/coalescer.limits.toml"
design = "designs/coalescer.json"

[files]
synth = "build/coalescer/synth/netlist.v"
def = "build/coalescer/route/final.def"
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
