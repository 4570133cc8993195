// Configuration image and status snapshot of the top
package fbc_top_pkg;

  typedef struct packed {
    logic [3:0]      band_enable;
    logic [3:0]      step_fast;
    logic [3:0]      step_slow;
    logic [15:0]     delta;
    logic [7:0]      mix_step;
    logic [2:0]      reload_shift;
    logic [7:0]      reload_count;
    logic [3:0][5:0] bulk_delay;
  } image_t;

  // Field order as in image_t
  localparam image_t IMAGE_RESET = {4'hf, 4'd3, 4'd7, 16'h0100, 8'd4, 3'd2, 8'd16, 24'd0};

  typedef struct packed {
    logic [31:0] mix;
    logic [31:0] reloads;
    logic        slot_miss;
    logic [3:0]  overrun;
  } status_t;

  localparam logic [7:0] NODE_ADDRESS = 8'h21;
  localparam logic [7:0] NODE_ID = 8'hfb;

endpackage
