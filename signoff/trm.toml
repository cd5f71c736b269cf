# ------------------------------------------------------------------------------
# trm.toml : sign-off configuration of the block trm
# ------------------------------------------------------------------------------
include = ["signoff/trm.limits.toml", "signoff/trm.power.toml"]
design  = "design.json"
patience = 3

[files]
synth = "build/trm/synth/trm.v"
def   = "build/trm/final/trm.def"
gds   = "build/trm/final/trm.gds"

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
# Goals of release 1.4
# ------------------------------------------------------------------------------
# Release 1.4 recovers area and power of release 1.2 (run 18) and gives no
# margin away. Hold buffers, standard-cell power at full load and at idle,
# global route overflow and the SRAM clock window are the own checks'.
[[goal]]
figure = "cell_area_um2"           # 5% below release 1.2's 13,235 um2, spare cells included
max = 12570

[[goal]]
figure = "power_mw"                # the workload's power, release 1.2: 101.06 mW
max = 101.06

[[goal]]
figure = "setup_slack_func_SS_ns"  # functional setup at the slow corner, release 1.2: 0.0563 ns
min = 0.050

[[goal]]
figure = "clock_latency_ns"        # insertion delay at the slow corner
max = 0.341

[[goal]]
figure = "clock_skew_ns"           # skew at the slow corner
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
# The views that chip integration was given, kept in views/ by
# `make views-commit`, against the ones that this build made.
[[rebuilt]]
committed = "views/trm.lef"
built     = "build/trm/views/trm.lef"

[[rebuilt]]
committed = "views/trm_slow.lib"
built     = "build/trm/views/trm_slow.lib"

[[rebuilt]]
committed = "views/trm_typical.lib"
built     = "build/trm/views/trm_typical.lib"

[[rebuilt]]
committed = "views/trm_fast.lib"
built     = "build/trm/views/trm_fast.lib"

[[rebuilt]]
committed = "views/trm_func.sdc"
built     = "build/trm/views/trm_func.sdc"

[[rebuilt]]
committed = "views/trm_shift.sdc"
built     = "build/trm/views/trm_shift.sdc"

[[rebuilt]]
committed = "views/trm_sram_clock_slow.rpt"
built     = "build/trm/views/trm_sram_clock_slow.rpt"

[[rebuilt]]
committed = "views/trm_sram_clock_fast.rpt"
built     = "build/trm/views/trm_sram_clock_fast.rpt"

[[rebuilt]]
committed = "views/trm_spare_cells.txt"
built     = "build/trm/views/trm_spare_cells.txt"
