# Shared by both levels' configurations at both speed grades: macros, scan, structure, crossings and clock relations. Each
# grade's own configuration gives its design description, modes and clock periods.
patience = 3

# clk_mem comes from the same PLL as clk_core at half the rate with aligned edges, and paths between
# them are timed as ordinary synchronous paths of one core period.
related_clocks = [["clk_core", "clk_mem"]]

# MACROS
# The descriptor and histogram macros, common to both levels. Each level's configuration names its pattern macro.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# BENCHES
# One bin crosses 32768 while all 102 bins hold droop, and every BIN register and DEEPEST is read back, so a
# group of eight bins whose halving flag stays low is seen at the ports.
[[extra_bench]]
top = "halving_groups_tb"
files = ["tb/nowra_bench_pkg.sv", "tb/ahb_master.sv", "tb/extra/halving_groups_tb.sv"]
inc = []
plusargs = ["+test=halving_groups"]

# Every node of the registered levels 2, 4 and 6 is loaded in turn so that each of its four parallel compares
# decides DEEPEST, won, lost and tied, with the two counts apart in bit 8 and in their low bytes.
[[extra_bench]]
top = "deepest_pairs_tb"
files = ["tb/nowra_bench_pkg.sv", "tb/ahb_master.sv", "tests/bench/deepest_pairs_tb.sv"]
inc = []
plusargs = ["+test=deepest_pairs"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]"]
reason = "bursts are aligned to the 32-byte beat, so the low address bits are always 0"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ transfers are served alike, so only HTRANS[1] is read"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mem_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the port, each into a two-flop synchronizer of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctl_ahb.u_core_bridge.req", "u_ctl_ahb.u_mem_bridge.req", "u_ctl_core.u_bridge.ack", "u_ctl_core.u_bridge.up",
        "u_ctl_mem.u_bridge.ack", "u_ctl_mem.u_bridge.up"]
reason = "request, acknowledge and ready levels of the two hclk bridges, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_ahb.u_core_bridge.req_addr", "u_ctl_ahb.u_core_bridge.req_wdata", "u_ctl_ahb.u_core_bridge.req_write",
        "u_ctl_ahb.u_mem_bridge.req_addr", "u_ctl_ahb.u_mem_bridge.req_wdata", "u_ctl_ahb.u_mem_bridge.req_write"]
reason = "held stable while the request is high and captured by the destination only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ctl_core.u_bridge.ack_rdata", "u_ctl_core.u_bridge.ack_error", "u_ctl_mem.u_bridge.ack_rdata"]
reason = "held stable while the acknowledge is high and captured by hclk only after the synchronized acknowledge"
