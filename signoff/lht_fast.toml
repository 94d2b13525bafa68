# Talakmau-LHT 1 GHz grade of the next stepping
include = ["signoff/lht_fast.limits.toml", "signoff/lht.shared.toml"]

[vars]
design = "build/lht_fast/src/design.json"
func_sdc = "constraints/lht_fast_func.sdc"
layout = "build/lht_fast"

[files]
synth = "$layout/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"
