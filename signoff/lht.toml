# Talakmau-LHT sign-off configuration
include = "signoff/lht.limits.toml"
design = "design.json"

[vars]
layout = "build/lht"

[files]
synth = "build/lht/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lht_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lht_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement"

# The goal on ops_per_cycle is not a check that signoff plants faults against,
# so the workload run, whose figure the goal reads, must fail instead.
[[fault]]
patch = "tests/faults/stall_one_in_hundred.patch"
fails = "bench:run/test=workload"
