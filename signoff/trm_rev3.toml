# ------------------------------------------------------------------------------
# trm_rev3.toml : sign-off configuration of revision 3 (release 1.5)
# ------------------------------------------------------------------------------
# Modes, ports, macros, scan, crossings, power and structure are those of
# release 1.4 (trm.toml), repeated here because included files may not
# override one another's design and files.
include = ["signoff/trm.limits.toml", "signoff/trm.power.toml"]
design  = "build/rev3/design.json"
patience = 3

[files]
synth = "build/rev3/synth/trm.v"
def   = "build/rev3/final/trm.def"
gds   = "build/rev3/final/trm.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/trm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/trm_shift.sdc"]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------
# The locked budgets bind the functional interfaces. Scan ports, and every
# port in shift mode, keep at least a 0.5 ns budget, and every port has the
# same driver and load.
[[timing.port]]
name      = "*"
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

# ------------------------------------------------------------------------------
# SRAM macros and their simulation models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, stitched into 32 chains after global placement and stitched again in clock arrival order after the clock tree"

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.request_q", "u_regs.access_done_q"]
reason = "register port handshake levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.address_q", "u_regs.write_q", "u_regs.wdata_q", "u_regs.rdata_core_q"]
reason = "held stable by the four-phase handshake while the synchronized request or done level is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "each reset pin is asserted and released through the two-flop synchronizer of its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "in test mode the synchronized resets follow their pins, which the tester holds during shift"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
[power]
mode     = "func"
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]",
          "mem_req_addr[4]", "mem_req_addr[5]", "mem_req_opcode[1]"]
reason = "memory requests are whole 64 B lines, so the byte offset is 0, and only opcodes 0 and 1 are used"

[[allow]]
what   = "unread_input"
names  = ["host_req_addr[0]", "host_req_addr[1]", "host_req_addr[2]", "host_req_addr[3]",
          "host_req_addr[4]", "host_req_addr[5]", "host_req_opcode[1]", "reg_addr[0]", "reg_addr[1]"]
reason = "the byte offset within a 64 B line and within a 32-bit register is ignored, and host opcode bit 1 is reserved"

# ------------------------------------------------------------------------------
# ECO on release 1.4's layout
# ------------------------------------------------------------------------------
# The start is release 1.4's final layout, rebuilt by make and held to its
# committed digest. The change adds cells and moves none of the start's but
# those that the timing repair resized and legalized again.
[frozen]
start  = "build/trm/final/trm.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["rebuffer9346"]
reason = "revision 3 adds its cells beside the release's and routes the nets whose pins changed; the setup repair on the two paths that it lengthened resized rebuffer9346 from BUFx6f to BUFx12f, which legalization then moved by one row (0.81 um)"

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_added"             # the plans' 19 cells and any repair buffers
max    = 40

# ------------------------------------------------------------------------------
# Goals of release 1.5
# ------------------------------------------------------------------------------
# Release 1.4's targets hold unchanged.
[[goal]]
figure = "cell_area_um2"
max = 12570

[[goal]]
figure = "power_mw"
max = 101.06

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.050

[[goal]]
figure = "clock_latency_ns"
max = 0.341

[[goal]]
figure = "clock_skew_ns"
max = 0.071

[[goal]]
figure = "ir_drop_pct"
max = 3.0

[[goal]]
figure = "router_violations"
max = 0

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
# The views of revision 3, kept in views/rev3 by `make rev3-views-commit`,
# against the ones that this build made.
[[rebuilt]]
committed = "views/rev3/trm.lef"
built     = "build/rev3/views/trm.lef"

[[rebuilt]]
committed = "views/rev3/trm_slow.lib"
built     = "build/rev3/views/trm_slow.lib"

[[rebuilt]]
committed = "views/rev3/trm_typical.lib"
built     = "build/rev3/views/trm_typical.lib"

[[rebuilt]]
committed = "views/rev3/trm_fast.lib"
built     = "build/rev3/views/trm_fast.lib"

[[rebuilt]]
committed = "views/rev3/trm_func.sdc"
built     = "build/rev3/views/trm_func.sdc"

[[rebuilt]]
committed = "views/rev3/trm_shift.sdc"
built     = "build/rev3/views/trm_shift.sdc"

[[rebuilt]]
committed = "views/rev3/trm_sram_clock_slow.rpt"
built     = "build/rev3/views/trm_sram_clock_slow.rpt"

[[rebuilt]]
committed = "views/rev3/trm_sram_clock_fast.rpt"
built     = "build/rev3/views/trm_sram_clock_fast.rpt"

[[rebuilt]]
committed = "views/rev3/trm_spare_cells.txt"
built     = "build/rev3/views/trm_spare_cells.txt"
