# Talakmau-LHT sign-off configuration
include = ["signoff/lht.limits.toml", "signoff/lht.shared.toml"]

[vars]
design = "build/lht/src/design.json"
func_sdc = "constraints/lht_func.sdc"
layout = "build/lht"

[files]
synth = "build/lht/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

