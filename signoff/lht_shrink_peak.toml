# Talakmau-LHT shrunk outline with the peak register
include = ["signoff/lht.limits.toml", "signoff/lht.shared.toml"]

[vars]
design = "build/lht_shrink_peak/src/design.json"
func_sdc = "constraints/lht_func.sdc"
layout = "build/lht_shrink_peak"
start = "build/lht_shrink/6_final.def"

# The ECO netlist: the frozen netlist of lht with the cones of the changed
# registers, proved equal to the patched RTL. The layout implements it, so
# equivalence compares the final netlist with it register by register. A
# whole synthesis of the patched RTL is another netlist (47,177 cells).
[files]
synth = "build/lht_shrink_peak/synth.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[frozen]
start = "$start"
keep = ["ports", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_regs.peak*", "spare_*_flop_*"]
reason = "PEAK is added as an ECO on the closing layout of lht_shrink, which keeps its ports, pin order, outline, placement and clock tree while the logic of the register unit changes; the eight PEAK flops and the spare flops are new sinks hung on existing leaves of clk, whose buffers keep their places"

# Outline after the branch unit takes 18 rows (4.86 um) off the south edge: 288.52 x 68.04 um
[[goal]]
figure = "die_area_um2"
max = 19632
