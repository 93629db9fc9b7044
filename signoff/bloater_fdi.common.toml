# Sign-off settings shared by the 84 MHz block and its 87.5 MHz ECO

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

# Port budgets that the specification leaves to the block. Scan ports are
# timed like the ring, at half of their clock's period; in shift mode the cell
# ports keep the functional share of the shift period.
[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pipe*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

# clocks, resets, scan_en and test_mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Crossings between clk_ring and clk_cell
[[crossing]]
scheme = "synchroniser"
from = ["ring_slave.req", "reg_bridge.ack"]
reason = "four-phase request and acknowledge levels, each through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["ring_slave.hold_addr", "ring_slave.hold_wdata", "ring_slave.hold_write"]
reason = "the ring side holds the request words stable from before req rises until ack returns, and the cell side reads them only behind the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["reg_bridge.ack_rdata", "reg_bridge.ack_error"]
reason = "the cell side loads the answer at the edge that raises ack and holds it, in registers without reset, until its next access, so it stays stable through a cell reset while the ring side reads it behind the synchronized ack"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_cell_n"]
to = ["ring_slave.cell_reset_sync.first_stage"]
modes = ["func"]
reason = "the cell reset reaches the ring logic as a status flag through a two-flop synchronizer in clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_cell_n", "rst_ring_n"]
modes = ["func"]
reason = "each reset is asserted at once and released through a two-flop reset synchronizer in its own clock"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops at the floorplan and stitches the chains by location after global placement"
