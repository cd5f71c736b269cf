# Tiered-memory region manager: the specification's limits for the level trm

kind = "block"
kit = "asap7"
cells = 96000                      # twice the planned 48,000 standard cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry the chip's grid

[power]
macro_mw.fakeram7_256x34 = 2.0     # each active SRAM macro
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x256 = 2.0

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets, functional mode

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "mem_*"
modes = ["func"]
input_ns = [0.0, 0.68]
output_ns = [0.0, 0.68]

[[timing.port]]
name = "cmp_*"
modes = ["func"]
input_ns = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Bench figures

[[goal]]
figure = "bench_hit_gbps"          # FIGURE hit_gbps, sustained remap hits
min = 51.2

[[goal]]
figure = "bench_hit_latency_cycles"   # FIGURE hit_latency_cycles, no contention
max = 7

[[goal]]
figure = "bench_migration_cycles"  # FIGURE migration_cycles, one 4 KB page

[[goal]]
figure = "bench_demotion_cycles"   # FIGURE demotion_cycles, one 4 KB page, no other traffic
max = 220                          # about 200 cycles

[[goal]]
figure = "bench_promotion_cycles"  # FIGURE promotion_cycles, one 4 KB page, no other traffic
max = 220                          # about 200 cycles

[[goal]]
figure = "bench_migration_loaded_cycles"  # FIGURE migration_loaded_cycles, one 4 KB page under full host load
max = 220                                 # the goal of each direction holds under full host load too

# Outline, fixed at RTL freeze

[[goal]]
figure = "die_area_um2"            # 186.624 x 233.280 um at the second freeze, commit 5cdb5f8
max = 43536
