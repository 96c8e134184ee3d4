# The part of the sign-off configuration that both speed grades share. Each grade's own file
# (signoff/im2c.toml at 900 MHz, signoff/im2c_1g.toml at 1 GHz) includes its locked limits, this
# file, the modes with the constraints of its grade, the layout's files and its own goals.

# PORT BUDGETS BEYOND THE SPECIFICATION
# In shift mode the functional ports keep their functional budgets.
[[timing.port]]
name = "msg_*"
modes = ["shift"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "tx_*"
modes = ["shift"]
input_ns = [0.0, 3.7]

[[timing.port]]
name = "rx_*"
modes = ["shift"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

# The scan ports are timed like the message port in func and at a tester's 3 ns in shift.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_tx_n", "rst_rx_n"]
modes = ["func"]
reason = "each raw reset pin enters its own two-flop reset synchronizer, whose output resets the domain synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_tx_fifo.u_write.write_gray", "u_ingress.u_tx_fifo.u_read.read_gray",
        "u_ingress.u_rx_fifo.u_write.write_gray", "u_ingress.u_rx_fifo.u_read.read_gray",
        "u_egress.u_rx_fifo.u_write.write_gray", "u_egress.u_rx_fifo.u_read.read_gray"]
reason = "Gray-coded FIFO pointers, which change one bit per step, each bit into its own two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_tx_fifo.u_write.u_flush.flag", "u_ingress.u_tx_fifo.u_write.u_flush.ack",
        "u_ingress.u_tx_fifo.u_read.u_flush.flag", "u_ingress.u_tx_fifo.u_read.u_flush.ack",
        "u_ingress.u_rx_fifo.u_write.u_flush.flag", "u_ingress.u_rx_fifo.u_write.u_flush.ack",
        "u_ingress.u_rx_fifo.u_read.u_flush.flag", "u_ingress.u_rx_fifo.u_read.u_flush.ack",
        "u_egress.u_rx_fifo.u_write.u_flush.flag", "u_egress.u_rx_fifo.u_write.u_flush.ack",
        "u_egress.u_rx_fifo.u_read.u_flush.flag", "u_egress.u_rx_fifo.u_read.u_flush.ack"]
reason = "flush flags and acknowledgments of the four-phase flush handshake, levels that hold until the far side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_tx_fifo.u_write.drop_toggle", "u_ingress.u_rx_fifo.u_write.drop_toggle"]
reason = "drop toggles, which change once per beat lost to a full FIFO and are edge-detected after their synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# PROJECT GOALS
# Synthesis at 1.000 ns gives 87,356 cells at two columns, against 81,292 at 1.111 ns and the
# 82,000 of release 1.1's area recovery, so the goal is 88,000 (specification, section Speed
# grade at 1 GHz for release 1.3). The outline of releases 1.1 and 1.2 (208.764 x 165.240 um)
# stands beside the locked outline goals.
[[goal]]
figure = "synth_cells"
max = 88000

[[goal]]
figure = "die_area_um2"
max = 34496.2

[[goal]]
figure = "die_aspect_ratio"
min = 1.263
max = 1.264
