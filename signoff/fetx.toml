include = "signoff/fetx.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fetx/synth/fetx.v"
def = "build/fetx/final/fetx.def"
gds = "build/fetx/final/fetx.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/fetx_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fetx_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hburst[*]", "ahb_hprot[*]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[2*]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave decodes a transfer from htrans[1] alone (IDLE and BUSY both carry none), takes every beat of a burst as a single transfer with its own address, has no protection checks, and no register holds a writable bit above bit 17"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_fifo.rd_acknowledge", "g_lane[*].u_fifo.rd_gray", "g_lane[*].u_fifo.rd_needs", "g_lane[*].u_fifo.wr_gray", "g_lane[*].u_fifo.wr_request", "g_lane[*].u_launch.underrun_seen", "u_am_gap.fetch", "u_am_gap.ready", "u_read_path.u_placement.lane_permit", "u_regs.u_core_regs.lane_enable", "u_regs.u_handshake.acknowledge", "u_regs.u_handshake.request"]
reason = "two-flop synchronizers of fetx_sync: the lane FIFOs' Gray-coded pointers and their reset requests and acknowledges, the lane underrun flags, start permits and enables, the marker settings' fetch request and ready, and the register handshake's request and acknowledge, each a single bit or a Gray count"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset.u_second"]
to = ["u_am_gap.u_ready_sync.capture"]
reason = "the synchronized core reset as a level into a two-flop synchronizer of fetx_sync on the phy root clock, where it makes the phy side take the reset values of the marker settings"

[[crossing]]
scheme = "reset"
from = ["phy_rst_n"]
to = ["u_clock_reset.u_phy_reset.u_first", "u_clock_reset.u_phy_reset.u_second"]
reason = "asynchronous reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_clock_reset.u_fab_reset.u_first", "u_clock_reset.u_fab_reset.u_second"]
reason = "asynchronous reset port into its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_reset.u_first", "u_clock_reset.u_core_reset.u_second"]
reason = "asynchronous reset port into its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset.u_second"]
to = ["u_clock_reset.u_core_reset_in_fab_sync.capture"]
reason = "the second stage of the core reset synchronizer (the core-in-reset flag, a single bit) enters the fabric through a two-flop synchronizer of fetx_sync on both its edges, and only the synchronizer's output reaches the AHB slave and the handshake abort"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb_slave.request_data", "u_regs.u_ahb_slave.request_index", "u_regs.u_ahb_slave.request_target", "u_regs.u_ahb_slave.request_write"]
to = ["u_regs.u_handshake.core_request"]
reason = "the request fields are held from the rise of the four-phase request until its acknowledge returns, and the core takes them only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_handshake.response"]
to = ["u_regs.u_ahb_slave.ahb_hrdata", "u_regs.u_ahb_slave.state"]
reason = "the response is held from the rise of the acknowledge until the request falls, and the slave takes it only under the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_am_gap.held_length", "u_am_gap.held_period"]
to = ["u_am_gap.am_length", "u_am_gap.am_period"]
reason = "the held marker settings load one core cycle before ready rises and stay unchanged until the fetch request has fallen and ready has been seen low, and through the whole of a core reset, which outlasts the phy side's view of ready; the phy side takes them only under its synchronized ready"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_fifo.block_type", "g_lane[*].u_fifo.payload"]
to = ["g_lane[*].u_launch.data_out"]
reason = "FIFO words and type codes are written only into entries that the read side has passed, and are set to payload only in the cycle that ends a clear, after the read side has acknowledged it and while it reads nothing; the launch register takes them only at entries that the synchronized Gray write pointer shows written"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the scan chains are stitched by location and end on flip-flops of any domain; scan_out carries no data in functional mode and the functional constraints take it as a false path"

[power]
workload = "test=workload,seed=1"

[[coverage.exclude]]
module = "fetx_ahb_slave"
text = ["default: begin"]
reason = "the state register holds five codes and nothing sets the other three, so the default only returns a corrupted state to READY"

[[coverage.exclude]]
module = "fetx_core_regs"
text = ["default: ;"]
reason = "the slave refuses writes to DROP_OTHER and LANE_STATUS and keeps ID and STATUS on the fabric side, so only general indices 2 to 8 arrive as writes"

[[coverage.exclude]]
module = "fetx_counters"
text = ["if (read_client[CLIENT_BITS-1:4] == 2'(g)) begin"]
reason = "with CLIENTS = 8 there is one read group and the slave refuses client numbers of 8 and above, so the group compare is always true"

[[rebuilt]]
committed = "views/fetx_*.lib"
built = "build/fetx/views/fetx_*.lib"

[[rebuilt]]
committed = "views/fetx.lef"
built = "build/fetx/views/fetx.lef"

[[rebuilt]]
committed = "views/fetx_*.sdc"
built = "build/fetx/views/fetx_*.sdc"
