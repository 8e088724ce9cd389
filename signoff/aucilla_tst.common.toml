# Aucilla-TST sign-off settings of every release

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# Macros with the project's own models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

# Scan inserted in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; scan_out is tied low in the RTL"

# Workload for power
[power]
workload = "test=workload"

# Port budgets that the specification leaves to the implementation
# HRESETn comes from a register of the AHB system's reset controller beside the block.
[[timing.port]]
name = "fab_rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# Scan ports take half of their chain's clock period in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in shift mode takes 40% of the 10 ns tester period.
[[timing.port]]
name = "*"
modes = ["scan_shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "core reset, asserted at once and released through the two-flop reset synchronizer u_reset_sync"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["scan_shift"]
reason = "in scan mode the reset synchronizer is bypassed so that the tester drives the core reset from the pin"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.sync_q", "u_req_fifo.core_link_rst", "u_req_fifo.link_request_q"]
reason = "reset and link-reset levels, each held for many cycles of the receiving clock, through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_req_fifo.write_*_q[3]", "u_req_fifo.read_*_q[3]", "u_req_fifo.write_gray_q", "u_req_fifo.read_gray_q"]
reason = "Gray-coded request FIFO pointers, one bit changing at a time, through two-flop synchronizers. Synthesis merges each Gray pointer's top bit with the equal top bit of its binary count and keeps either name (the Gray one in release 1.1, the binary one in run 028, the Gray write and binary read pointer in run 030), so the top bits are named by pattern ahead of the Gray pointers."

[[crossing]]
scheme = "synchroniser"
from = ["u_status_sync.request_q", "u_status_sync.acknowledge_q"]
reason = "status handshake toggles, each held until the other side answers, through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_req_fifo.entry_q"]
reason = "FIFO words are read only behind the synchronized write pointer and stay still until then"

[[crossing]]
scheme = "qualified"
from = ["u_status_sync.snapshot_q"]
reason = "the status snapshot is captured only after the synchronized request and stays still until acknowledged"

# Inputs that the slave reads only in part
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "HTRANS[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats BUSY as IDLE"
