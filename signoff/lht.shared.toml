# Talakmau-LHT sign-off, shared by every outline
design = "$design"

[[mode]]
name = "func"
sdc = ["$func_sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lht_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# Crossings between clk and hclk
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request", "u_banks.core_ready", "u_bridge_core.acknowledge"]
reason = "the bridge's request and acknowledgement and the core-ready bit each enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.first_stage", "u_reset_sync.second_stage"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "synthesis builds the scan bypass multiplexer of the reset with a consensus term, which keeps rst_n on the graph to the core registers; with scan_mode at 0 that term is redundant, and the reset reaches them only through the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.held_address", "u_ahb_slave.held_wdata", "u_ahb_slave.held_write"]
reason = "the held fields load only when a request rises with the acknowledgement low, and the core side samples them after its synchronized request has risen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.read_data"]
to = ["u_ahb_slave.ahb_hrdata"]
reason = "the read data is held while the acknowledgement is high, and the slave takes it after its synchronized acknowledgement has risen"

# Inputs that the specification ignores
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hburst", "ahb_hprot"]
reason = "only word accesses are legal, so the byte address bits are ignored; burst type, protection and the SEQ/NONSEQ distinction do not change a register access"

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
