# Talakmau-LHT shrunk outline sign-off configuration
include = ["signoff/lht.limits.toml", "signoff/lht.shared.toml"]

[vars]
design = "build/lht/src/design.json"
func_sdc = "constraints/lht_func.sdc"
layout = "build/lht_shrink"
start = "build/lht/6_final.def"

[files]
synth = "build/lht/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "logic", "pin_order"]
reason = "the shrink is an ECO on lht's closing layout, which may place, size, buffer and rebuild the clock tree, but keeps the logic, the scan order and the order of the pins on each edge"

# Outline after the branch unit takes 18 rows (4.86 um) off the south edge: 288.52 x 68.04 um
[[goal]]
figure = "die_area_um2"
max = 19632
