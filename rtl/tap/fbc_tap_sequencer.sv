// Pass sequencer and history pointers
//
// A pass reads one local tap a cycle, tap 15 first, at {band, tap} in both
// coefficient regfiles and at {band, h - tap} in the history, after it has
// advanced the band's pointer h by one. The read stage's valid, first and last
// flags and the addresses then travel down a control pipeline, indexed by the
// cycle after the read (stage 0 is the read address), which steers write-back,
// accumulation and the result. A history word from the west is written at
// {band, h + 1}, the slot that the next pass of the band reads as its tap 0.
module fbc_tap_sequencer
  import fbc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [1:0]  start_band,
  input  logic [1:0]  ref_band,
  output logic [6:0]  history_write_addr,
  output logic        read_valid,
  output logic [5:0]  coef_read_addr,
  output logic [6:0]  history_read_addr,
  output logic        pipe_active,
  output logic        reference_valid,
  output logic [1:0]  reference_band,
  output logic        write_valid,
  output logic [5:0]  write_addr,
  output logic        accumulate,
  output logic        accumulate_first,
  output logic        result_valid,
  output logic [1:0]  result_band
);

  localparam int REFERENCE_STAGE = 2;
  localparam int WRITE_STAGE = 5;
  localparam int ACCUMULATE_STAGE = 8;
  localparam int LAST_STAGE = 9;
  localparam logic [3:0] FIRST_TAP = 4'(TAPS - 1);

  // History pointers
  logic [4:0] pointer [BANDS];

  assign history_write_addr = {ref_band, pointer[ref_band] + 5'd1};

  // Read sequence
  logic       active;
  logic [1:0] band;
  logic [3:0] tap;
  logic [4:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      band <= '0;
      tap <= '0;
      slot <= '0;
      for (int b = 0; b < BANDS; b++) begin
        pointer[b] <= '0;
      end
    end else if (start) begin
      active <= 1'b1;
      band <= start_band;
      tap <= FIRST_TAP;
      slot <= pointer[start_band] + 5'd1 - 5'(FIRST_TAP);
      pointer[start_band] <= pointer[start_band] + 5'd1;
    end else if (active) begin
      active <= (tap != '0);
      tap <= tap - 1'b1;
      slot <= slot + 1'b1;
    end
  end

  assign read_valid = active;
  assign coef_read_addr = {band, tap};
  assign history_read_addr = {band, slot};

  // Control pipeline
  logic [LAST_STAGE:1]         valid;
  logic [ACCUMULATE_STAGE:1]   first;
  logic [LAST_STAGE:1]         last;
  logic [1:0]                  stage_band [1:LAST_STAGE];
  logic [3:0]                  stage_tap [1:WRITE_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      first <= '0;
      last <= '0;
      for (int s = 1; s <= LAST_STAGE; s++) begin
        stage_band[s] <= '0;
      end
      for (int s = 1; s <= WRITE_STAGE; s++) begin
        stage_tap[s] <= '0;
      end
    end else begin
      valid <= {valid[LAST_STAGE-1:1], active};
      first <= {first[ACCUMULATE_STAGE-1:1], active && (tap == FIRST_TAP)};
      last <= {last[LAST_STAGE-1:1], active && (tap == '0)};
      stage_band[1] <= band;
      for (int s = 2; s <= LAST_STAGE; s++) begin
        stage_band[s] <= stage_band[s-1];
      end
      stage_tap[1] <= tap;
      for (int s = 2; s <= WRITE_STAGE; s++) begin
        stage_tap[s] <= stage_tap[s-1];
      end
    end
  end

  assign pipe_active = active || (|valid);

  // Oldest word handed east when it returns from the history
  assign reference_valid = valid[REFERENCE_STAGE] && first[REFERENCE_STAGE];
  assign reference_band = stage_band[REFERENCE_STAGE];

  // Write-back of W'
  assign write_valid = valid[WRITE_STAGE];
  assign write_addr = {stage_band[WRITE_STAGE], stage_tap[WRITE_STAGE]};

  // Tap terms enter the accumulators
  assign accumulate = valid[ACCUMULATE_STAGE];
  assign accumulate_first = first[ACCUMULATE_STAGE];

  // Finished sums
  assign result_valid = valid[LAST_STAGE] && last[LAST_STAGE];
  assign result_band = stage_band[LAST_STAGE];

endmodule
