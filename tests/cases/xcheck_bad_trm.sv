// ============================================================================
// xcheck_bad_trm.sv
// Block stand-in whose cmp_abort is never reset
// ============================================================================

module trm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [31:0]  scan_in,
  output logic [31:0]  scan_out,
  input  logic         host_req_valid,
  output logic         host_req_ready,
  input  logic [45:0]  host_req_addr,
  input  logic [15:0]  host_req_tag,
  input  logic [1:0]   host_req_opcode,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [511:0] host_wr_data,
  input  logic [63:0]  host_wr_be,
  output logic         host_rsp_valid,
  input  logic         host_rsp_ready,
  output logic [15:0]  host_rsp_tag,
  output logic [511:0] host_rsp_data,
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [45:0]  mem_req_addr,
  output logic [16:0]  mem_req_tag,
  output logic [1:0]   mem_req_opcode,
  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [511:0] mem_wr_data,
  output logic [63:0]  mem_wr_be,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [16:0]  mem_rsp_tag,
  input  logic [511:0] mem_rsp_data,
  output logic         cmp_tx_valid,
  input  logic         cmp_tx_ready,
  output logic [255:0] cmp_tx_data,
  output logic         cmp_tx_last,
  output logic         cmp_tx_op,
  input  logic         cmp_rx_valid,
  output logic         cmp_rx_ready,
  input  logic [255:0] cmp_rx_data,
  input  logic         cmp_rx_last,
  output logic         cmp_abort,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata
);

  logic abort_q;

  // The fault: a control register without reset
  always_ff @(posedge clk) begin
    abort_q <= abort_q;
  end

  assign cmp_abort      = abort_q;
  assign scan_out       = '0;
  assign host_req_ready = 1'b0;
  assign host_wr_ready  = 1'b0;
  assign host_rsp_valid = 1'b0;
  assign host_rsp_tag   = '0;
  assign host_rsp_data  = '0;
  assign mem_req_valid  = 1'b0;
  assign mem_req_addr   = '0;
  assign mem_req_tag    = '0;
  assign mem_req_opcode = '0;
  assign mem_wr_valid   = 1'b0;
  assign mem_wr_data    = '0;
  assign mem_wr_be      = '0;
  assign mem_rsp_ready  = 1'b1;
  assign cmp_tx_valid   = 1'b0;
  assign cmp_tx_data    = '0;
  assign cmp_tx_last    = 1'b0;
  assign cmp_tx_op      = 1'b0;
  assign cmp_rx_ready   = 1'b1;
  assign reg_ack        = 1'b0;
  assign reg_rdata      = '0;

endmodule
