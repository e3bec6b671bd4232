include = "signoff/nbr.limits.toml"
design = "design.json"
patience = 2                           # 110,000 cells: the timing sessions alone take over 15 minutes

[files]
synth = "build/nbr/synth.v"
def = "build/nbr/final.def"
gds = "build/nbr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nbr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nbr_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains by location after placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to the next"
