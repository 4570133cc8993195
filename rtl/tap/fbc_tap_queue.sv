// Error queue
//
// Arriving errors wait in a two-entry queue, oldest first, each with its age in
// cycles. The head starts its pass when its first read address is due, which is
// PASS_OFFSET cycles after the word was in the error input register, and leaves
// the queue two cycles later, when that first read returns and the pass
// register takes its errors. Errors at least 16 cycles apart never fill more
// than the two entries.
module fbc_tap_queue
  import fbc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        push,
  input  logic [1:0]                  push_band,
  input  logic                        push_reload,
  input  logic [SCALED_W-1:0]         push_fast_i,
  input  logic [SCALED_W-1:0]         push_fast_q,
  input  logic [SCALED_W-1:0]         push_slow_i,
  input  logic [SCALED_W-1:0]         push_slow_q,
  output logic                        busy,
  output logic                        start,
  output logic [1:0]                  start_band,
  output logic                        pop,
  output logic                        head_reload,
  output logic [SCALED_W-1:0]         head_fast_i,
  output logic [SCALED_W-1:0]         head_fast_q,
  output logic [SCALED_W-1:0]         head_slow_i,
  output logic [SCALED_W-1:0]         head_slow_q
);

  localparam int AGE_W = 5;
  localparam logic [AGE_W-1:0] START_AGE = AGE_W'(PASS_OFFSET - 2);
  localparam logic [AGE_W-1:0] POP_AGE = AGE_W'(PASS_OFFSET);
  localparam int ENTRY_W = 3 + 4 * SCALED_W;

  logic [1:0]         valid;
  logic [AGE_W-1:0]   age [2];
  logic [ENTRY_W-1:0] entry [2];
  logic [ENTRY_W-1:0] pushed;

  assign pushed = {push_band, push_reload, push_fast_i, push_fast_q, push_slow_i, push_slow_q};

  // Head decode
  assign busy = |valid;
  assign start = valid[0] && (age[0] == START_AGE);
  assign pop = valid[0] && (age[0] == POP_AGE);
  assign {start_band, head_reload, head_fast_i, head_fast_q, head_slow_i, head_slow_q} = entry[0];

  // Shift on pop, fill the first free entry on push
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      age[0] <= '0;
      age[1] <= '0;
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (pop) begin
      valid[0] <= valid[1] || push;
      valid[1] <= valid[1] && push;
      if (valid[1]) begin
        age[0] <= age[1] + 1'b1;
        entry[0] <= entry[1];
      end else if (push) begin
        age[0] <= '0;
        entry[0] <= pushed;
      end
      if (valid[1] && push) begin
        age[1] <= '0;
        entry[1] <= pushed;
      end
    end else begin
      if (valid[0]) begin
        age[0] <= age[0] + 1'b1;
      end
      if (valid[1]) begin
        age[1] <= age[1] + 1'b1;
      end
      if (push && !valid[0]) begin
        valid[0] <= 1'b1;
        age[0] <= '0;
        entry[0] <= pushed;
      end else if (push && !valid[1]) begin
        valid[1] <= 1'b1;
        age[1] <= '0;
        entry[1] <= pushed;
      end
    end
  end

endmodule
