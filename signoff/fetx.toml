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

[power]
workload = "test=workload"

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
