# ------------------------------------------------------------------------------
# trm_rev2.toml : sign-off configuration of revision 2, the metal-only ECO
# ------------------------------------------------------------------------------
# Modes, ports, macros, scan, crossings, power and structure are those of the
# release configuration (trm.toml), repeated here because included files may
# not override one another's design and files.
include = ["signoff/trm.limits.toml", "signoff/trm.power.toml"]
design  = "build/rev2/design.json"
patience = 3

[files]
synth = "build/rev2/synth/trm.v"
def   = "build/rev2/final/trm.def"
gds   = "build/rev2/final/trm.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched into 32 chains after global placement"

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
# Metal-only ECO
# ------------------------------------------------------------------------------
# The start is release 1.2's final layout, rebuilt by make and held to its
# committed digest. Only wiring and vias change, and none on the layers held.
[frozen]
start  = "build/trm/final/trm.def"
keep   = ["ports", "pins", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_x03_y04_dffhqn_01"]
reason = "the ECO reroutes the 33 nets of its plan on M1 to M7 and V1 to V6 and holds M8, M9, V7 and V8; its spare flop becomes a sink of the ungated clock leaf that clocks it"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The change's plan touches 33 nets: the new ones, those that gain or lose a
# pin, and the tie nets of the used clusters.
[[goal]]
figure = "nets_rerouted"
max    = 33

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------
[[rebuilt]]
committed = "views/rev2/trm.lef"
built     = "build/rev2/views/trm.lef"

[[rebuilt]]
committed = "views/rev2/trm_slow.lib"
built     = "build/rev2/views/trm_slow.lib"

[[rebuilt]]
committed = "views/rev2/trm_typical.lib"
built     = "build/rev2/views/trm_typical.lib"

[[rebuilt]]
committed = "views/rev2/trm_fast.lib"
built     = "build/rev2/views/trm_fast.lib"

[[rebuilt]]
committed = "views/rev2/trm_func.sdc"
built     = "build/rev2/views/trm_func.sdc"

[[rebuilt]]
committed = "views/rev2/trm_shift.sdc"
built     = "build/rev2/views/trm_shift.sdc"

[[rebuilt]]
committed = "views/rev2/trm_sram_clock_slow.rpt"
built     = "build/rev2/views/trm_sram_clock_slow.rpt"

[[rebuilt]]
committed = "views/rev2/trm_sram_clock_fast.rpt"
built     = "build/rev2/views/trm_sram_clock_fast.rpt"

[[rebuilt]]
committed = "views/rev2/trm_spare_cells.txt"
built     = "build/rev2/views/trm_spare_cells.txt"
