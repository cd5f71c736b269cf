# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the block for ASAP7
# ------------------------------------------------------------------------------
# Called from tools/tools.mk with the design in the environment (TRM_*).

# ------------------------------------------------------------------------------
# Settings from make
# ------------------------------------------------------------------------------
set top        $::env(TRM_TOP)
set rtl_files  $::env(TRM_RTL)
set sdc_file   $::env(TRM_SDC)
set netlist    $::env(TRM_NETLIST)
set stages     $::env(TRM_STAGES)
set reports    $::env(TRM_REPORTS)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM
set lef_dir    $platform/lef

set_thread_count $::env(TRM_THREADS)

# ------------------------------------------------------------------------------
# Libraries: slow corner, RVT first, then LVT, macros last
# ------------------------------------------------------------------------------
foreach vt {RVT LVT} {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz]
}
foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

read_lef [list $lef_dir/asap7_tech_1x_201209.lef \
               $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
               $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef]
foreach macro {fakeram7_256x34 fakeram_256x64 fakeregfile_128x64 fakeram7_64x256} {
    read_lef $lef_dir/$macro.lef
}

# ------------------------------------------------------------------------------
# Barred cells
# ------------------------------------------------------------------------------
# The platform's congestion list, every flop without a scan twin (DFFHQx4, the
# falling-edge and set/reset flops), latches, and LVT flops, so that registers
# map to RVT DFFHQN cells that the layout swaps for SDFH. Only the clock gate
# that the RTL instantiates is kept among the ICG cells.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* \
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L \
    DFFHQx4* DFFL* DFFASR* DHL* DLL* \
    DFFHQN*_ASAP7_75t_L]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Registers keep their RTL names and polarity, and none is joined or dropped as
# constant, so that the sign-off RTL comparison pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates
# Banks with a load enable get the clock gate that the RTL uses for its unit
# gates, in place of a hold multiplexer. Synthesis ties the test enable of the
# gates that it adds low, so the scan insertion of the layout must join them
# to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# The replay queue holds REPLAY_DEPTH lines of write data in flops (up to
# 24 x 512 bits in one array), which is over the default limit.
set_memory_limit 65536

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------
set parameters {}
foreach assignment $::env(TRM_PARAMETERS) {
    lappend parameters -parameter $assignment
}
read_rtl -top $top {*}$parameters $rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Synthesis and results
# ------------------------------------------------------------------------------
synthesize -stages $stages
report_results
report_results > $reports/results.rpt
report_cell_usage -flat > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/checks.rpt
write_netlist -flat $netlist
write_hints $stages
write_register_record -flat $reports/registers.tsv
