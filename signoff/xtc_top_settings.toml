# The top's own settings, shared by release 1.0.1 (xtc_top.toml) and the
# snapshot ECO of release 1.1 (xtc_top_snapshot.toml). $part is the
# partition's layout folder, given by each.

# Macros: the partition, its coefficient SRAMs and the top's error SRAMs
[[macro]]
name = "xtc_part"
lef = "$part/xtc_part.lef"
gds = "$part/6_final.gds"
lib = { slow = "$part/xtc_part_slow.lib", typical = "$part/xtc_part_typ.lib", fast = "$part/xtc_part_fast.lib" }
report = "build/so_part/report.json"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/xtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xtc_top_shift.sdc"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops after the floorplan and stitches the chains after global placement"

# Crossings between clk and ring_clk, and the resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, each taken into its own clock by two flops"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers and the tester drives both resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_node.request_toggle", "u_registers.u_node.ack_toggle"]
stages = 3
reason = "request and acknowledge toggles of the ring handshake"

[[crossing]]
scheme = "other"
from = ["u_core_reset.second_n", "u_ring_reset.second_n"]
to = ["*u_part*.rst_n", "*u_part*.ring_rst_n"]
modes = ["func"]
reason = "each partition takes both resets into its other clock through two-flop copies of its own, which its own sign-off checks"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.second_n", "u_ring_reset.second_n"]
stages = 2
modes = ["func"]
reason = "each clock's copy of the other clock's reset, which clears its end of the handshake"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_node.held_write", "u_registers.u_node.held_addr", "u_registers.u_node.held_wdata", "u_registers.u_node.result_bad", "u_registers.u_node.result_data"]
reason = "held request and result words, loaded before their toggle flips and read only after it has passed its synchronizer"

# Port budgets that the limits leave to the project: the functional ports in shift mode keep
# their functional figures, and the scan ports in functional mode take those of the FFT link.
[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "dmp_*"
modes = ["shift"]
input_ns = [0.0, 5.7]
output_ns = [0.0, 5.7]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.7]
