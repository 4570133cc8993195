// Core side of the status snapshot
module fbc_top_status
  import fbc_top_pkg::*;
(
  input  logic    core_clk,
  input  logic    core_rst_n,

  input  status_t status,

  output status_t snapshot,
  output logic    status_req,
  input  logic    status_ack
);

  logic       ack_seen;
  logic [5:0] interval;
  logic       load;

  fbc_sync u_ack_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (status_ack),
    .q    (ack_seen)
  );

  // Snapshot interval
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      interval <= '0;
    end else begin
      interval <= interval + 6'd1;
    end
  end

  assign load = interval == 6'd63 && !status_req && !ack_seen;

  // Handshake
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_req <= 1'b0;
    end else if (load) begin
      status_req <= 1'b1;
    end else if (ack_seen) begin
      status_req <= 1'b0;
    end
  end

  // The snapshot has no reset. It is only loaded while the handshake is idle,
  // so the ring side always copies a settled value.
  always_ff @(posedge core_clk) begin
    if (core_rst_n && load) begin
      snapshot <= status;
    end
  end

endmodule
