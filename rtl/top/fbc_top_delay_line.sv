// Delay line of the reference
//
// An enabled band's output comes back from the combiner, is written at the
// band's write pointer in cycle 8 and the word D - 1 places behind it is read
// in cycle 9. The top then sends that word, r(n+1), with the band's previous
// reference sample to u_tap0 in cycle 11 and advances the pointer. The SRAM
// clock runs only in the write and read cycles and throughout a core reset,
// which clears the 256 words one a cycle.
module fbc_top_delay_line (
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  input  logic            return_valid,
  input  logic [1:0]      return_band,
  input  logic [13:0]     return_i,
  input  logic [13:0]     return_q,

  input  logic [3:0][5:0] bulk_delay,

  output logic            ref_valid,
  output logic [1:0]      ref_band,
  output logic [55:0]     ref_word
);

  logic             write_valid;
  logic [1:0]       write_band;
  logic [27:0]      write_sample;
  logic             read_valid;
  logic [1:0]       read_band;
  logic             fetch_valid;
  logic [1:0]       fetch_band;
  logic [3:0][5:0]  write_pointer;
  logic [3:0][27:0] last;
  logic [7:0]       sweep_address;

  logic             ram_clk;
  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [31:0]      ram_wr_data;
  logic [31:0]      ram_rd_data;
  logic [5:0]       read_pointer;

  // Return register (cycle 8)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_valid <= 1'b0;
      write_band <= '0;
      write_sample <= '0;
    end else begin
      write_valid <= return_valid;
      write_band <= return_band;
      write_sample <= {return_i, return_q};
    end
  end

  // Read and fetch stages (cycles 9 and 10)
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      read_band <= '0;
      fetch_valid <= 1'b0;
      fetch_band <= '0;
    end else begin
      read_valid <= write_valid;
      read_band <= write_band;
      fetch_valid <= read_valid;
      fetch_band <= read_band;
    end
  end

  // The sweep address counts while the reset is asserted rather than holding
  // a reset value, because the sweep itself is the reset of the SRAM.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      sweep_address <= sweep_address + 8'd1;
    end else begin
      sweep_address <= '0;
    end
  end

  // SRAM port
  assign read_pointer = write_pointer[read_band] - bulk_delay[read_band];
  assign ram_enable = !core_rst_n || write_valid || read_valid;
  assign ram_write = !core_rst_n || write_valid;

  always_comb begin
    if (!core_rst_n) begin
      ram_address = sweep_address;
      ram_wr_data = '0;
    end else if (write_valid) begin
      ram_address = {write_band, write_pointer[write_band]};
      ram_wr_data = {4'b0, write_sample};
    end else begin
      ram_address = {read_band, read_pointer};
      ram_wr_data = '0;
    end
  end

  fbc_clock_gate u_ram_gate (
    .clk_in     (core_clk),
    .enable     (ram_enable),
    .test_enable(scan_en),
    .clk_out    (ram_clk)
  );

  fbc_ram_256x32 u_ram (
    .clk    (ram_clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wr_data(ram_wr_data),
    .rd_data(ram_rd_data)
  );

  // Bits 31:28 are written as zero
  logic unused_ram_bits;

  assign unused_ram_bits = ^ram_rd_data[31:28];

  // Reference register (cycle 11) and band state
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ref_valid <= 1'b0;
      ref_band <= '0;
      ref_word <= '0;
      write_pointer <= '0;
      last <= '0;
    end else begin
      ref_valid <= fetch_valid;
      if (fetch_valid) begin
        ref_band <= fetch_band;
        ref_word <= {ram_rd_data[27:0], last[fetch_band]};
        last[fetch_band] <= ram_rd_data[27:0];
        write_pointer[fetch_band] <= write_pointer[fetch_band] + 6'd1;
      end
    end
  end

endmodule
