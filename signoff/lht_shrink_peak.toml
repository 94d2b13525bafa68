# Talakmau-LHT shrunk outline with the peak register
include = ["signoff/lht.limits.toml", "signoff/lht.shared.toml"]

[vars]
design = "build/lht_shrink_peak/src/design.json"
layout = "build/lht_shrink_peak"
start = "build/lht_shrink/6_final.def"

[files]
synth = "build/lht_shrink_peak/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
except = []
reason = "PEAK is added as an ECO on the closing layout of lht_shrink, which keeps its ports, pin order, outline, placement and clock tree while the logic of the register unit changes"

# Outline after the branch unit takes 18 rows (4.86 um) off the south edge: 288.52 x 68.04 um
[[goal]]
figure = "die_area_um2"
max = 19632
