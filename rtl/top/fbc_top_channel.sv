// Register on a channel between partitions
module fbc_top_channel #(
  parameter int WIDTH = 1
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      q <= '0;
    end else begin
      q <= d;
    end
  end

endmodule
