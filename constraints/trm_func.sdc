# ------------------------------------------------------------------------------
# trm_func.sdc : functional mode constraints of trm
# ------------------------------------------------------------------------------
# Units are those of the ASAP7 libraries: ps and fF.

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 1250  [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------
# Scan shift and the reset bypass are off in functional operation. The layout
# flow sets FLOW_SCAN_FREE and leaves both inputs timed, so that the shift
# paths between scan flops get their hold repair too.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays take 10% either way and
# their setup and hold checks 10% more.
foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
# The block's timing model is written without the input drivers, which the
# chip top level times itself.
if {![info exists ::trm_model_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# ------------------------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
set core [at_mean_arrival clk]

# host, west edge
set host_in  [get_ports {host_req_valid host_req_addr* host_req_tag* host_req_opcode*
                         host_wr_valid host_wr_data* host_wr_be* host_rsp_ready}]
set host_out [get_ports {host_req_ready host_wr_ready host_rsp_valid host_rsp_tag* host_rsp_data*}]
set_input_delay  {*}$core -max 500 $host_in
set_input_delay  {*}$core -min 0   $host_in
set_output_delay {*}$core -max 500 $host_out
set_output_delay {*}$core -min 0   $host_out

# memory front end, east edge
set mem_in  [get_ports {mem_req_ready mem_wr_ready mem_rsp_valid mem_rsp_tag* mem_rsp_data*}]
set mem_out [get_ports {mem_req_valid mem_req_addr* mem_req_tag* mem_req_opcode*
                        mem_wr_valid mem_wr_data* mem_wr_be* mem_rsp_ready}]
set_input_delay  {*}$core -max 680 $mem_in
set_input_delay  {*}$core -min 0   $mem_in
set_output_delay {*}$core -max 680 $mem_out
set_output_delay {*}$core -min 0   $mem_out

# compression engine, north edge
set cmp_in  [get_ports {cmp_tx_ready cmp_rx_valid cmp_rx_data* cmp_rx_last}]
set cmp_out [get_ports {cmp_tx_valid cmp_tx_data* cmp_tx_last cmp_tx_op cmp_rx_ready cmp_abort}]
set_input_delay  {*}$core -max 560 $cmp_in
set_input_delay  {*}$core -min 0   $cmp_in
set_output_delay {*}$core -max 560 $cmp_out
set_output_delay {*}$core -min 0   $cmp_out

# scan chains 0 to 30, south edge
set core_chains {}
for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_chains $chain
}
set scan_core_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set scan_core_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay  {*}$core -max 500 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 500 $scan_core_out
set_output_delay {*}$core -min 0   $scan_core_out
set_input_delay  {*}$core -max 500 [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode}]

# ------------------------------------------------------------------------------
# Register port clock interfaces
# ------------------------------------------------------------------------------
set port [at_mean_arrival reg_clk]

# register port, south edge
set reg_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$port -max 4000 $reg_in
set_input_delay  {*}$port -min 0    $reg_in
set_output_delay {*}$port -max 4000 $reg_out
set_output_delay {*}$port -min 0    $reg_out

# scan chain 31, which holds the register port flops
set_input_delay  {*}$port -max 4000 [get_ports {scan_in[31]}]
set_input_delay  {*}$port -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$port -max 4000 [get_ports {scan_out[31]}]
set_output_delay {*}$port -min 0    [get_ports {scan_out[31]}]

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset pin is sampled by the two-flop reset synchronizer of its own
# domain, so only the wire to it is bounded, to one core period.
set_input_delay  {*}$core 0 [get_ports rst_n]
set_input_delay  {*}$port 0 [get_ports reg_rst_n]
set_max_delay 1250 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# ------------------------------------------------------------------------------
# Register port crossings
# ------------------------------------------------------------------------------
# The request and acknowledge cross through two-flop synchronizers, and the
# held address, write data and read data are sampled only after the
# synchronized handshake, so each crossing is bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
