// ============================================================================
// trm_regs_fifo.sv
// Eight-entry list for the register file
// ============================================================================

module trm_regs_fifo #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [3:0]       count
);

  logic [WIDTH-1:0] entry_q [8];
  logic [2:0]       head_q;
  logic [2:0]       tail_q;
  logic [3:0]       count_q;
  logic             accept;
  logic             remove;

  // A push to a full list is dropped, a pop of an empty one ignored
  assign accept = push & (count_q != 4'd8);
  assign remove = pop & (count_q != 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      head_q  <= 3'd0;
      tail_q  <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (accept) begin
        tail_q <= tail_q + 3'd1;
      end
      if (remove) begin
        head_q <= head_q + 3'd1;
      end
      count_q <= count_q + {3'd0, accept} - {3'd0, remove};
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      entry_q[tail_q] <= push_data;
    end
  end

  assign head  = entry_q[head_q];
  assign count = count_q;

endmodule
