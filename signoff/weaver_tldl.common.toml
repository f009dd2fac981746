# Sign-off settings that the released block (weaver_tldl) and its 1.5 GHz speed grade
# (weaver_tldl_1500) share: one layout, netlist and set of crossings

# Macros: the kit's views, with behavioural models of our own, since the
# shipped register-file models have other ports and the RAM model ORs writes
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches, where a scan chain passes from one clock tree to the next, hold the last bit for half a shift cycle"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["link_down_crossing", "link_up_crossing", "u_afu_flush_sync.q", "u_phy_rx_flush_sync.q", "u_phy_tx_flush_sync.q", "g_rx_lane[*].u_rx_lane.locked", "u_rx_elastic_fifo.aligned", "u_rx_elastic_fifo.overflow_phy", "u_link_registers.request", "u_link_registers.ack_core"]
reason = "single-bit levels from flops: link state and flush, seen back by the core, lane lock and alignment, FIFO overflow, and the request and acknowledge of the configuration handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_rx_elastic_fifo.u_read_cross.gray", "u_rx_elastic_fifo.u_write_cross.gray", "u_rx_queues.u_cmd_pointers.u_read_cross.gray", "u_rx_queues.u_cmd_pointers.u_write_cross.gray", "u_rx_queues.u_data_pointers.u_read_cross.gray", "u_rx_queues.u_data_pointers.u_write_cross.gray", "u_rx_queues.u_rsp_pointers.u_read_cross.gray", "u_rx_queues.u_rsp_pointers.u_write_cross.gray", "u_tx_fifo.u_pop_crossing.gray", "u_tx_fifo.u_write_crossing.gray", "u_tx_queues.g_data_cross[*].u_read_cross.gray", "u_tx_queues.g_data_cross[*].u_write_cross.gray", "u_tx_queues.u_cmd_read_cross.gray", "u_tx_queues.u_cmd_write_cross.gray", "u_tx_queues.u_rsp_read_cross.gray", "u_tx_queues.u_rsp_write_cross.gray"]
reason = "Gray-coded FIFO and queue pointers, each moving by at most one entry per source cycle (the committed receive pointers follow their core copy one entry a cycle); the testbench checks every item across them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "phy_rx_rst_n", "phy_tx_rst_n", "afu_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, asserted at once and released through a two-flop reset synchronizer in each domain that they reach"

[[crossing]]
scheme = "qualified"
from = ["u_link_registers.request_wdata", "u_link_registers.request_addr", "u_link_registers.request_write"]
reason = "configuration request held in reg_clk from the request until its acknowledge; the core takes it only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_link_registers.read_value"]
reason = "read data taken in the core at the access, the cycle before its acknowledge rises, and held until the next read; the port takes it only after the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_rx_queues.data_owner_bits"]
reason = "owner bit of each receive data entry, written before the entry's commit moves the Gray write pointer; the AFU side reads only entries that the synchronized pointer shows"

[[crossing]]
scheme = "static"
from = ["u_link_registers.scramble_enable", "u_link_registers.lane_enable"]
reason = "settings in use change only while the link is down (interface, Registers); the lanes then send and receive link-down blocks for at least 256 core cycles, and the self-synchronous scrambler recovers within 58 bits"

# Scan ports in shift. The specification gives no tester budget; the shift constraints take 2 ns
# each way, a fifth of the 10 ns shift period, against the mean clock arrival.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]
