// ============================================================================
// trm_tb.f  -  bench file list for the simulator
// ============================================================================
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/trm_pkg.sv
rtl/trm.sv
rtl/trm_clock_gate.sv
rtl/trm_epoch.sv
rtl/trm_heat.sv
rtl/trm_host.sv
rtl/trm_mem.sv
rtl/trm_migrate.sv
rtl/trm_redirect.sv
rtl/trm_regfile_heat.sv
rtl/trm_regs.sv
rtl/trm_regs_fifo.sv
rtl/trm_remap.sv
rtl/trm_replay.sv
rtl/trm_reset_sync.sv
rtl/trm_sram_buffer.sv
rtl/trm_sram_entry.sv
rtl/trm_sram_tag.sv
rtl/trm_sync.sv
tb/models/fakeram7_256x34.v
tb/models/fakeram7_64x256.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/trm_codec.sv
tb/trm_ref_model.sv
tb/trm_tb.sv
tb/trm_tb_compressor.sv
tb/trm_tb_host.sv
tb/trm_tb_memory.sv
tb/trm_tb_register_port.sv
