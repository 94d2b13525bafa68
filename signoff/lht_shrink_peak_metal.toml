# Talakmau-LHT metal revision of the peak outline
include = ["signoff/lht.limits.toml", "signoff/lht.shared.toml"]

[vars]
design = "build/lht_shrink_peak_metal/src/design.json"
func_sdc = "constraints/lht_func.sdc"
layout = "build/lht_shrink_peak_metal"
start = "build/metal_start/build/lht_shrink_peak/6_final.def"

# The ECO netlist: the final netlist of the peak outline with the address
# check built from its spare cells, proved equal to the patched RTL
[files]
synth = "build/lht_shrink_peak_metal/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "the metal revision changes only wires and vias below V4: every cell, spare and fill cell keeps its place and size, and the unmapped-offset check is built from spare cells of the peak outline"

# Outline after the branch unit takes 18 rows (4.86 um) off the south edge: 288.52 x 68.04 um
[[goal]]
figure = "die_area_um2"
max = 19632

# A metal-only change adds, removes, resizes and moves no cell, and routes
# only the nets whose connections the patch makes or cuts
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 46
