include = "signoff/xtc_part.limits.toml"
design = "designs/xtc_part.json"

[vars]
results = "build/pnr/xtc_part/results/ihp-sg13g2/xtc_part/base"

[files]
synth = "build/syn/xtc_part/xtc_part.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# The top's error memory, for the testbench alone
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xtc_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_part_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Test mode
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared so that every partition has the scan interface of the plan; the top bypasses its reset synchronizers in test mode, and the partition has no reset of its own to bypass (its copies of the other clock's reset act synchronously)"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request_toggle", "u_ring_node.ack_toggle"]
stages = 3
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ring_rst_n"]
stages = 2
modes = ["func"]
reason = "each clock's copy of the other clock's reset, which clears its end of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_write", "u_ring_node.held_addr", "u_ring_node.held_wdata", "u_ring_node.result_bad", "u_ring_node.result_data"]
reason = "held request and result words, loaded before their toggle flips and read only after it has passed its synchronizer"

[[crossing]]
scheme = "static"
from = ["part_id"]
reason = "tied to a constant at the top level"

# Partition port budgets, derived in the plan (Partition port budgets)
[[timing.port]]
name = "bc_*"
input_ns = [0.0, 7.0]

[[timing.port]]
name = "bn_*"
input_ns = [0.0, 7.0]

[[timing.port]]
name = "rt_*"
output_ns = [0.0, 7.0]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 30.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 25.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

# Density is judged on the top's merged GDS, which holds this partition's four
# copies: the partition has no TopMetal2, which belongs to the top's grid, so
# its own GDS can't meet the TopMetal2 rules alone.
