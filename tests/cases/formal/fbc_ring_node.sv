// Deliberate test fault: the ring reset clears the holding register, so the proof must fail.
// Register ring node
//
// Every byte passes through an input and an output register, so the node adds
// two ring_clk cycles to the chain. A frame addressed to us is decoded as its
// data byte is taken, which is when a write is done, and its answer byte is
// replaced on the way through. The node keeps the configuration image, sends
// it to the core through a holding register with a four-phase handshake and
// takes the status snapshot back the same way.
module fbc_ring_node
  import fbc_top_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       core_rst_n,

  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  output image_t     holding,
  output logic       image_req,
  input  logic       image_ack,

  input  status_t    snapshot,
  input  logic       status_req,
  output logic       status_ack
);

  logic       core_running;
  logic       core_was_running;
  logic       core_start;
  logic       ack_seen;
  logic       status_req_seen;

  logic       in_valid;
  logic [7:0] in_data;
  logic [1:0] position;
  logic       node_match;
  logic [7:0] command;
  logic       answer_armed;
  logic [7:0] answer;

  logic       write;
  logic [6:0] address;
  logic       exists;
  logic       writable;
  logic       answered;
  logic       data_taken;
  logic       write_taken;
  logic [7:0] read_value;
  logic       send;
  logic       dirty;

  image_t     image;
  image_t     image_next;
  status_t    status;

  // Crossings from the core
  fbc_sync u_core_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_rst_n),
    .q    (core_running)
  );

  fbc_sync u_ack_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (image_ack),
    .q    (ack_seen)
  );

  fbc_sync u_status_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (status_req),
    .q    (status_req_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      core_was_running <= 1'b0;
    end else begin
      core_was_running <= core_running;
    end
  end

  assign core_start = core_running && !core_was_running;

  // Request decode
  assign write = command[7];
  assign address = command[6:0];

  always_comb begin
    exists = 1'b1;
    writable = 1'b1;
    case (address)
      7'h00: writable = 1'b0;
      7'h01, 7'h02, 7'h03, 7'h04, 7'h05, 7'h06, 7'h07, 7'h08: ;
      7'h10, 7'h11, 7'h12, 7'h13: ;
      7'h20, 7'h21, 7'h22, 7'h23, 7'h24, 7'h25, 7'h26, 7'h27, 7'h28: writable = 1'b0;
      default: begin
        exists = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  // Only id answers while the core is in reset.
  assign answered = node_match && exists && (writable || !write) && (core_running || address == 7'h00);
  assign data_taken = ring_in_valid && position == 2'd2;
  assign write_taken = data_taken && answered && write;

  // Image registers
  always_comb begin
    image_next = image;
    if (write_taken) begin
      case (address)
        7'h01: image_next.band_enable = ring_in_data[3:0];
        7'h02: image_next.step_fast = ring_in_data[3:0];
        7'h03: image_next.step_slow = ring_in_data[3:0];
        7'h04: image_next.delta[7:0] = ring_in_data;
        7'h05: image_next.delta[15:8] = ring_in_data;
        7'h06: image_next.mix_step = ring_in_data;
        7'h07: image_next.reload_shift = ring_in_data[2:0];
        7'h08: image_next.reload_count = ring_in_data;
        7'h10: image_next.bulk_delay[0] = ring_in_data[5:0];
        7'h11: image_next.bulk_delay[1] = ring_in_data[5:0];
        7'h12: image_next.bulk_delay[2] = ring_in_data[5:0];
        7'h13: image_next.bulk_delay[3] = ring_in_data[5:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      image <= IMAGE_RESET;
    end else begin
      image <= image_next;
    end
  end

  // Read values, a write showing the value now held
  always_comb begin
    read_value = '0;
    case (address)
      7'h00: read_value = NODE_ID;
      7'h01: read_value[3:0] = image_next.band_enable;
      7'h02: read_value[3:0] = image_next.step_fast;
      7'h03: read_value[3:0] = image_next.step_slow;
      7'h04: read_value = image_next.delta[7:0];
      7'h05: read_value = image_next.delta[15:8];
      7'h06: read_value = image_next.mix_step;
      7'h07: read_value[2:0] = image_next.reload_shift;
      7'h08: read_value = image_next.reload_count;
      7'h10: read_value[5:0] = image_next.bulk_delay[0];
      7'h11: read_value[5:0] = image_next.bulk_delay[1];
      7'h12: read_value[5:0] = image_next.bulk_delay[2];
      7'h13: read_value[5:0] = image_next.bulk_delay[3];
      7'h20: read_value = status.mix[7:0];
      7'h21: read_value = status.mix[15:8];
      7'h22: read_value = status.mix[23:16];
      7'h23: read_value = status.mix[31:24];
      7'h24: read_value = status.reloads[7:0];
      7'h25: read_value = status.reloads[15:8];
      7'h26: read_value = status.reloads[23:16];
      7'h27: read_value = status.reloads[31:24];
      7'h28: read_value[4:0] = {status.slot_miss, status.overrun};
      default: ;
    endcase
  end

  // Framing
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      position <= '0;
      node_match <= 1'b0;
      command <= '0;
      answer_armed <= 1'b0;
      answer <= '0;
    end else begin
      if (ring_in_valid) begin
        position <= position + 2'd1;
      end else begin
        position <= '0;
      end

      if (ring_in_valid && position == 2'd0) begin
        node_match <= ring_in_data == NODE_ADDRESS;
      end

      if (ring_in_valid && position == 2'd1) begin
        command <= ring_in_data;
      end

      if (data_taken) begin
        answer_armed <= answered;
        answer <= read_value;
      end
    end
  end

  // Pass-through, with the answer byte replaced as it is taken
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data <= '0;
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      in_valid <= ring_in_valid;
      if (ring_in_valid && position == 2'd3 && answer_armed) begin
        in_data <= answer;
      end else begin
        in_data <= ring_in_data;
      end
      ring_out_valid <= in_valid;
      ring_out_data <= in_data;
    end
  end

  // Image transfer
  assign send = dirty && !image_req && !ack_seen;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      dirty <= 1'b1;
      image_req <= 1'b0;
    end else if (send) begin
      dirty <= 1'b0;
      image_req <= 1'b1;
    end else begin
      if (write_taken || core_start) begin
        dirty <= 1'b1;
      end
      if (ack_seen) begin
        image_req <= 1'b0;
      end
    end
  end

  // The holding register has no reset and changes only while the handshake is
  // idle, so a ring reset in mid-transfer never hands the core a mixed image.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      holding <= IMAGE_RESET;
    end else if (send) begin
      holding <= image_next;
    end
  end

  // Status registers
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status <= '0;
      status_ack <= 1'b0;
    end else if (status_req_seen && !status_ack) begin
      status <= snapshot;
      status_ack <= 1'b1;
    end else if (!status_req_seen) begin
      status_ack <= 1'b0;
    end
  end

endmodule
