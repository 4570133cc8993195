diff -ruN a/tb/fbc_tb.sv b/tb/fbc_tb.sv
--- a/tb/fbc_tb.sv
+++ b/tb/fbc_tb.sv
@@ -6,6 +6,8 @@
   localparam int FLAG_WORKLOAD = 1;
   localparam int FLAG_LOOP = 2;
   localparam int DEPTH = 8192;
+  localparam int RESET_DEPTH = 256;
+  localparam int SCENARIO_LEAD = 100;
 
   logic        core_clk;
   logic        ring_clk;
@@ -32,6 +34,7 @@
   real         period_ns;
   logic [31:0] info [10];
   int          core_cycles;
+  int          run_cycles;
   int          ring_last;
   int          donor_count;
   int          out_count;
@@ -54,6 +57,26 @@
   int          longest_spacing;
   int          ring_matched;
   int          ring_mismatches;
+  int          directed_mismatches;
+  int          directed_shown;
+  int          check_failures;
+
+  // Counts at the start of the current part, the case part being 0
+  int          part;
+  int          part_mismatches;
+  int          part_out_count;
+  int          part_out_matched;
+  int          part_ring_count;
+  int          part_ring_matched;
+
+  // Directed scenarios that follow the case part of a run
+  typedef struct {
+    string name;
+    int    ring_period_ps;
+    int    core_cycles;
+  } scenario_t;
+
+  scenario_t   scenarios [$];
 
   // Case and clock setup
   initial begin
@@ -68,6 +91,7 @@
     ring_reset_count = 0;
     scan_mode_count = 0;
     flags = 0;
+    directed_mismatches = 0;
     info = '{default: '0};
     period_ns = 1.0;
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -84,21 +108,68 @@
     ring_reset_count = int'(info[7]);
     flags = int'(info[8]);
     scan_mode_count = int'(info[9]);
+
+    // The drift of each scenario's ring_clk against core_clk moves the phase
+    // of the crossings by 35 or 70 ps a ring cycle, so each round meets
+    // another phase.
+    case (test)
+      "resets_core": begin
+        scenarios.push_back('{"reset_core_image_inflight", 10035, 18000});
+        scenarios.push_back('{"reset_core_image_write", 9965, 14000});
+        scenarios.push_back('{"reset_core_status", 10070, 22000});
+      end
+      "resets_ring": begin
+        scenarios.push_back('{"reset_ring_status", 9930, 34000});
+      end
+      default: begin
+      end
+    endcase
+    run_cycles = core_cycles;
+    foreach (scenarios[index]) begin
+      run_cycles += SCENARIO_LEAD + scenarios[index].core_cycles;
+    end
+
+    // Scenarios judge ring bytes up to the verdict. A ring cycle is longer
+    // than a core cycle, so run_cycles is never reached.
+    if (scenarios.size() > 0) begin
+      ring_last = run_cycles;
+    end
+
     $display("run %s: %0d core cycles, %0d donor samples, %0d expected outputs, %0d ring bytes",
              test, core_cycles, donor_count, out_count, ring_out_count);
+    foreach (scenarios[index]) begin
+      $display("run %s: then %s, %0d core cycles with ring_clk at %0d ps", test, scenarios[index].name,
+               scenarios[index].core_cycles, scenarios[index].ring_period_ps);
+    end
     if (period_ns < 0.99 || period_ns > 1.01) begin
       $display("BENCH FAIL: the cases assume period_ns=1, given %f", period_ns);
       $finish;
     end else if (core_cycles == 0 || donor_count > DEPTH || out_count > DEPTH
-                 || ring_in_count > DEPTH || ring_out_count > DEPTH || core_reset_count > 64
-                 || ring_reset_count > 64 || scan_mode_count > 64) begin
+                 || ring_in_count > DEPTH || ring_out_count > DEPTH || core_reset_count > RESET_DEPTH
+                 || ring_reset_count > RESET_DEPTH || scan_mode_count > RESET_DEPTH) begin
       $display("BENCH FAIL: case '%s' is missing or too large", test);
       $finish;
     end
   end
 
   // core_clk rises at k ns and ring_clk at 10 j + 0.5 ns. The case files
-  // assume exactly these phases for every clock crossing.
+  // assume exactly these phases for every clock crossing. Scenarios plan a
+  // new ring_clk period from a given edge on, so edge j is at ring_base_ps +
+  // (j - ring_base_cycle) * ring_period_ps.
+  int          ring_period_ps;
+  int          ring_base_cycle;
+  int          ring_base_ps;
+  int          ring_period_from [int];
+
+  function automatic int ring_edge_ps(int cycle);
+    return ring_base_ps + (cycle - ring_base_cycle) * ring_period_ps;
+  endfunction
+
+  // First ring cycle whose edge is at or after time_ps
+  function automatic int ring_cycle_from(int time_ps);
+    return ring_base_cycle + (time_ps - ring_base_ps + ring_period_ps - 1) / ring_period_ps;
+  endfunction
+
   initial begin
     core_clk = 1'b0;
     #500ps;
@@ -112,12 +183,20 @@
 
   initial begin
     ring_clk = 1'b0;
+    ring_period_ps = 10000;
+    ring_base_cycle = 0;
+    ring_base_ps = 500;
     #500ps;
     forever begin
+      if (ring_period_from.exists(ring_cycle + 1)) begin
+        ring_base_ps = ring_edge_ps(ring_cycle + 1);
+        ring_base_cycle = ring_cycle + 1;
+        ring_period_ps = ring_period_from[ring_cycle + 1];
+      end
       ring_clk = 1'b1;
-      #5ns;
+      #((ring_period_ps / 2) * 1ps);
       ring_clk = 1'b0;
-      #5ns;
+      #((ring_period_ps - ring_period_ps / 2) * 1ps);
     end
   end
 
@@ -162,7 +241,9 @@
   );
 
   // Stimulus
-  fbc_tb_resets u_resets (
+  fbc_tb_resets #(
+    .DEPTH (RESET_DEPTH)
+  ) u_resets (
     .core_clk   (core_clk),
     .ring_clk   (ring_clk),
     .core_cycle (core_cycle),
@@ -205,7 +286,7 @@
     .core_rst_n      (core_rst_n),
     .core_cycle      (core_cycle),
     .count           (out_count),
-    .last_cycle      (core_cycles - 1),
+    .last_cycle      (run_cycles - 1),
     .out_valid       (out_valid),
     .out_band        (out_band),
     .out_i           (out_i),
@@ -223,6 +304,7 @@
     .DEPTH (DEPTH)
   ) u_ring_check (
     .ring_clk       (ring_clk),
+    .ring_period_ps (ring_period_ps),
     .ring_cycle     (ring_cycle),
     .count          (ring_out_count),
     .last_cycle     (ring_last),
@@ -232,9 +314,638 @@
     .mismatches     (ring_mismatches)
   );
 
-  // Stop early once a run has clearly failed
+  // Directed scenarios
+  // Each one makes its stimulus and expected outputs as it goes, and adds
+  // them behind the case records in the same sources and checkers.
+
+  localparam logic [7:0] NODE = 8'h21;
+  localparam logic [7:0] WRITE = 8'h80;
+  localparam logic [7:0] BAND_ENABLE = 8'h01;
+  localparam logic [7:0] MIX_STEP = 8'h06;
+  localparam logic [7:0] RELOAD_SHIFT = 8'h07;
+  localparam logic [7:0] RELOAD_COUNT = 8'h08;
+  localparam logic [7:0] BULK_DELAY_1 = 8'h11;
+  localparam logic [7:0] MIX_0 = 8'h20;
+  localparam logic [7:0] RELOADS_0 = 8'h24;
+  localparam logic [7:0] FLAGS = 8'h28;
+  localparam logic [7:0] ANSWER_FILL = 8'h5A;
+  localparam logic [7:0] READ_FILL = 8'h96;
+  localparam int CORE_RESET_LENGTH = 300;
+  localparam int RING_RESET_LENGTH = 8;
+
+  typedef enum {MUTED, PASSED, ANY_VALUE, NO_OUTPUT} outcome_e;
+
+  typedef struct {
+    logic [7:0] address;
+    int         start;
+    int         taken_ps;
+    logic [7:0] sent;
+    logic [7:0] value;
+  } status_read_t;
+
+  int         ring_next;
+  int         donor_last;
+  int         sample_number;
+  logic [3:0] node_enable;
+  bit         processed [4];
+
+  task automatic mismatch(string what);
+    directed_mismatches++;
+    directed_shown++;
+    if (directed_shown <= 20) begin
+      $display("MISMATCH directed core cycle %0d: %s", core_cycle, what);
+    end
+  endtask
+
+  task automatic bench_error(string what);
+    $display("BENCH FAIL: %s", what);
+    $finish;
+  endtask
+
+  task automatic core_reset(int start, int length);
+    if (start <= core_cycle + 1 || core_reset_count + 2 > RESET_DEPTH) begin
+      bench_error("core reset planned too late or too often");
+    end
+    u_resets.add_core(core_reset_count, start);
+    u_resets.add_core(core_reset_count + 1, start + length);
+    core_reset_count += 2;
+  endtask
+
+  task automatic ring_reset(int start, int length);
+    if (start <= ring_cycle + 1 || ring_reset_count + 2 > RESET_DEPTH) begin
+      bench_error("ring reset planned too late or too often");
+    end
+    u_resets.add_ring(ring_reset_count, start);
+    u_resets.add_ring(ring_reset_count + 1, start + length);
+    ring_reset_count += 2;
+  endtask
+
+  // Donor sample and, unless it gives none, its expected output 6 cycles later
+  task automatic present(int cycle, int band, outcome_e outcome);
+    logic [13:0] i;
+    logic [13:0] q;
+    if (cycle <= core_cycle + 1 || cycle <= donor_last || donor_count >= DEPTH) begin
+      bench_error($sformatf("donor sample for cycle %0d planned too late", cycle));
+    end
+    sample_number++;
+    i = 14'(600 + (sample_number * 1237) % 4000);
+    q = 14'(-(600 + (sample_number * 2791) % 4000));
+    u_donor.add(donor_count, {32'(cycle), 2'b00, 2'(band), i, q});
+    donor_count++;
+    donor_last = cycle;
+    if (outcome != NO_OUTPUT) begin
+      if (outcome == MUTED) begin
+        i = '0;
+        q = '0;
+      end
+      u_out_check.add(out_count, {32'(cycle), 32'(cycle + 6), outcome == ANY_VALUE, outcome == MUTED,
+                                  2'(band), i, q});
+      out_count++;
+    end
+  endtask
+
+  // A core reset clears every estimate, so the first sample that a band
+  // processes after it leaves as its donor sample
+  function automatic outcome_e after_capture(int band);
+    if (!node_enable[band]) begin
+      return MUTED;
+    end
+    if (processed[band]) begin
+      return ANY_VALUE;
+    end
+    processed[band] = 1'b1;
+    return PASSED;
+  endfunction
+
+  // Frames follow each other from ring_next, at least two ring cycles ahead
+  task automatic ring_frame(logic [7:0] command, logic [7:0] data, logic [7:0] answer, output int start);
+    logic [7:0] bytes [4];
+    start = ring_next > ring_cycle + 2 ? ring_next : ring_cycle + 2;
+    if (ring_out_count + 4 > DEPTH) begin
+      bench_error("too many ring frames");
+    end
+    bytes = '{NODE, command, data, answer};
+    for (int offset = 0; offset < 4; offset++) begin
+      u_ring_source.add(ring_in_count, {32'(start + offset), bytes[offset]});
+      u_ring_check.add(ring_out_count, {offset == 3, 32'(start + offset + 2), bytes[offset]});
+      ring_in_count++;
+      ring_out_count++;
+    end
+    ring_next = start + 4;
+  endtask
+
+  // Answer byte of the frame that started in ring cycle start, read when the
+  // ring checker reads it
+  task automatic ring_answer(int start, output logic [7:0] answer);
+    if (ring_cycle > start + 5) begin
+      bench_error("answer byte collected too late");
+    end
+    wait (ring_cycle == start + 5);
+    #((ring_period_ps - 100) * 1ps);
+    answer = ring_out_data;
+  endtask
+
+  // A taken write answers with the value now held, a refused one leaves unchanged
+  task automatic write_result(int start, logic [7:0] address, logic [7:0] value, output bit answered);
+    logic [7:0] answer;
+    ring_answer(start, answer);
+    answered = answer == value;
+    if (answer != value && answer != ANSWER_FILL) begin
+      mismatch($sformatf("write of %02h to %02h answered %02h", value, address, answer));
+    end
+  endtask
+
+  task automatic ring_write(logic [7:0] address, logic [7:0] value);
+    int start;
+    bit answered;
+    ring_frame(WRITE | address, value, ANSWER_FILL, start);
+    write_result(start, address, value, answered);
+    if (!answered) begin
+      mismatch($sformatf("write of %02h to %02h refused while the core runs", value, address));
+    end
+  endtask
+
+  task automatic ring_read(logic [7:0] address, output logic [7:0] value);
+    int start;
+    ring_frame(address, READ_FILL, ANSWER_FILL, start);
+    ring_answer(start, value);
+  endtask
+
+  function automatic logic [7:0] status_reset_value(logic [7:0] address);
+    return address >= MIX_0 && address < RELOADS_0 ? 8'd128 : 8'd0;
+  endfunction
+
+  localparam logic [7:0] REFUSED_MARKS [3] = '{8'hA5, 8'h5A, 8'hC3};
+
+  // Answer byte sent with a status read, so that a refused frame shows
+  function automatic logic [7:0] refused_mark(logic [7:0] address, logic [7:0] old);
+    if (address == FLAGS) begin
+      return 8'hFF;
+    end
+    foreach (REFUSED_MARKS[index]) begin
+      if (REFUSED_MARKS[index] != old && REFUSED_MARKS[index] != status_reset_value(address)) begin
+        return REFUSED_MARKS[index];
+      end
+    end
+    return 8'hFF;
+  endfunction
+
+  function automatic int status_index(logic [7:0] address);
+    return address == FLAGS ? 8 : int'(address) - int'(MIX_0);
+  endfunction
+
+  // reset_core_image_inflight: band_enable 0xF applied, then mix_step,
+  // bulk_delay_1 and band_enable 0x07 written back to back while a core reset
+  // starts around the third write. Once the node has taken that write, band 3
+  // must stay muted after the reset.
+  task automatic image_inflight();
+    int  first;
+    int  second;
+    int  third;
+    int  offset_ps;
+    int  reset_start;
+    int  reset_end;
+    int  covered;
+    bit  answered;
+    logic [7:0] value;
+
+    covered = 0;
+    for (int round = 0; round < 21; round++) begin
+      // band_enable 0xF applied
+      ring_write(BAND_ENABLE, 8'h0F);
+      node_enable = 4'hF;
+      present(core_cycle + 60, round % 4, ANY_VALUE);
+
+      // The third write's byte 2 is taken offset_ps after the edge that
+      // first samples core_rst_n low
+      wait (core_cycle >= donor_last + 10);
+      ring_frame(WRITE | MIX_STEP, 8'h0A, ANSWER_FILL, first);
+      ring_frame(WRITE | BULK_DELAY_1, 8'h2A, ANSWER_FILL, second);
+      ring_frame(WRITE | BAND_ENABLE, 8'h07, ANSWER_FILL, third);
+      offset_ps = 2500 * round - 10000;
+      reset_start = (ring_edge_ps(third + 3) - offset_ps + 500) / 1000 - 1;
+      core_reset(reset_start, CORE_RESET_LENGTH);
+      reset_end = reset_start + CORE_RESET_LENGTH;
+      write_result(first, MIX_STEP, 8'h0A, answered);
+      write_result(second, BULK_DELAY_1, 8'h2A, answered);
+      write_result(third, BAND_ENABLE, 8'h07, answered);
+      if (answered) begin
+        node_enable = 4'h7;
+        if (offset_ps > 0) begin
+          covered++;
+        end
+      end
+
+      // band 3 right after the capture window, or at R+66
+      processed = '{default: 1'b0};
+      if (round % 2 == 0) begin
+        present(reset_end + 2, 0, MUTED);
+        present(reset_end + 18, 1, MUTED);
+        present(reset_end + 50, 3, after_capture(3));
+        present(reset_end + 66, 2, after_capture(2));
+        present(reset_end + 82, 0, after_capture(0));
+        present(reset_end + 98, 1, after_capture(1));
+        present(reset_end + 114, 3, after_capture(3));
+        present(reset_end + 178, 3, after_capture(3));
+      end else begin
+        present(reset_end + 2, 3, MUTED);
+        present(reset_end + 18, 0, MUTED);
+        present(reset_end + 50, 1, after_capture(1));
+        present(reset_end + 66, 3, after_capture(3));
+        present(reset_end + 82, 0, after_capture(0));
+        present(reset_end + 98, 2, after_capture(2));
+        present(reset_end + 130, 3, after_capture(3));
+        present(reset_end + 194, 3, after_capture(3));
+      end
+
+      wait (core_cycle >= reset_end + 100);
+      ring_read(BAND_ENABLE, value);
+      if (value !== {4'h0, node_enable}) begin
+        mismatch($sformatf("band_enable reads %02h after the core reset, %02h expected", value,
+                           {4'h0, node_enable}));
+      end
+      wait (core_cycle >= reset_end + 210);
+    end
+    $display("reset_core_image_inflight: %0d of 21 rounds had the third write taken after the reset started", covered);
+    if (covered == 0) begin
+      mismatch("no round had the third write taken after the reset started");
+    end
+  endtask
+
+  // Samples after a core reset: R+1 ignored, R+2 and R+18 before any capture,
+  // then one a band after the latest capture
+  task automatic samples_after_reset(int reset_end);
+    processed = '{default: 1'b0};
+    present(reset_end + 1, 3, NO_OUTPUT);
+    present(reset_end + 2, 0, MUTED);
+    present(reset_end + 18, 1, MUTED);
+    present(reset_end + 50, 2, after_capture(2));
+    present(reset_end + 66, 3, after_capture(3));
+    present(reset_end + 82, 0, after_capture(0));
+    present(reset_end + 98, 1, after_capture(1));
+    wait (core_cycle >= reset_end + 130);
+  endtask
+
+  // reset_core_image_write: a band_enable write taken around the start of a
+  // core reset, then a second core reset soon after the end of a first
+  task automatic image_write();
+    logic [7:0] values [4];
+    logic [7:0] value;
+    int  start;
+    int  offset_ps;
+    int  reset_start;
+    int  first_end;
+    bit  answered;
+
+    values = '{8'h0F, 8'h0B, 8'h07, 8'h03};
+    for (int round = 0; round < 16; round++) begin
+      value = values[round % 4];
+      if (ring_next < ring_cycle + 6) begin
+        ring_next = ring_cycle + 6;
+      end
+      // The edge that first samples core_rst_n low comes offset_ps after
+      // the one that takes byte 2 of the write.
+      ring_frame(WRITE | BAND_ENABLE, value, ANSWER_FILL, start);
+      offset_ps = 4000 * round - 30000;
+      reset_start = (ring_edge_ps(start + 3) + offset_ps + 500) / 1000 - 1;
+      core_reset(reset_start, CORE_RESET_LENGTH);
+      write_result(start, BAND_ENABLE, value, answered);
+      if (answered) begin
+        node_enable = value[3:0];
+      end
+      samples_after_reset(reset_start + CORE_RESET_LENGTH);
+    end
+
+    for (int gap = 5; gap <= 45; gap += 10) begin
+      reset_start = core_cycle + 20;
+      first_end = reset_start + CORE_RESET_LENGTH;
+      core_reset(reset_start, CORE_RESET_LENGTH);
+      core_reset(first_end + gap, CORE_RESET_LENGTH);
+      if (gap >= 10) begin
+        present(first_end + 2, 2, MUTED);
+      end
+      samples_after_reset(first_end + gap + CORE_RESET_LENGTH);
+    end
+  endtask
+
+  // reset_ring_status: the core's flags are 0x10 before a ring reset, and
+  // band rule discards inside it make them 0x18, or 0x1C in a long reset with
+  // traffic. The status no longer changes once the ring reset ends, so every
+  // read after it must give 0 or the value read at the end.
+  task automatic ring_status();
+    int  lengths [8];
+    status_read_t reads [$];
+    status_read_t read;
+    logic [7:0] old_value [9];
+    logic [7:0] final_value [9];
+    logic [7:0] expected_flags;
+    bit  seen_final [9];
+    int  reset_start;
+    int  reset_end;
+    int  ring_start;
+    int  ring_end;
+    int  end_ps;
+    int  cycle;
+    int  index;
+    int  moved;
+
+    lengths = '{100, 8, 40, 8, 100, 16, 60, 8};
+    moved = 0;
+    for (int round = 0; round < 8; round++) begin
+      // flags cleared by a core reset
+      reset_start = core_cycle + 20;
+      reset_end = reset_start + CORE_RESET_LENGTH;
+      core_reset(reset_start, CORE_RESET_LENGTH);
+      wait (core_cycle >= reset_end + 60);
+
+      // A small mix step keeps lam off its limits, and a reload after
+      // every sample in which the slow filter is worse moves reloads.
+      ring_write(MIX_STEP, 8'd6);
+      ring_write(RELOAD_SHIFT, 8'd0);
+      ring_write(RELOAD_COUNT, 8'd1);
+      ring_write(BAND_ENABLE, 8'h07);
+      node_enable = 4'h7;
+
+      // traffic, then a slot rule discard
+      cycle = core_cycle + 100;
+      for (int sample = 0; sample < 16; sample++) begin
+        present(cycle + 16 * sample, sample % 4, sample % 4 == 3 ? MUTED : ANY_VALUE);
+      end
+      present(cycle + 16 * 15 + 6, 0, NO_OUTPUT);
+      wait (core_cycle >= cycle + 16 * 15 + 300);
+      for (int address = int'(MIX_0); address <= int'(FLAGS); address++) begin
+        ring_read(8'(address), old_value[status_index(8'(address))]);
+      end
+      if (old_value[8] != 8'h10) begin
+        mismatch($sformatf("flags read %02h after a slot rule discard, 10 expected", old_value[8]));
+      end
+
+      // ring reset with band rule discards inside it
+      ring_start = ring_next + 3 > ring_cycle + 3 ? ring_next + 3 : ring_cycle + 3;
+      ring_end = ring_start + lengths[round];
+      ring_reset(ring_start, lengths[round]);
+      end_ps = ring_edge_ps(ring_end + 1);
+      cycle = ring_edge_ps(ring_start + 1) / 1000 + 15;
+      present(cycle, 3, MUTED);
+      present(cycle + 40, 3, NO_OUTPUT);
+      expected_flags = 8'h18;
+      if (lengths[round] >= 40) begin
+        // Processed samples move lam. The traffic ends with band 2 and a
+        // second band 2 sample 20 cycles later, 200 ns before the ring reset
+        // ends, and nothing changes the status after that.
+        index = (end_ps / 1000 - 200 - cycle - 20) / 16;
+        index -= (index + 2) % 4;
+        for (int sample = 4; sample <= index; sample++) begin
+          present(cycle + 16 * sample, sample % 4, sample % 4 == 3 ? MUTED : ANY_VALUE);
+        end
+        present(donor_last + 20, 2, NO_OUTPUT);
+        expected_flags = 8'h1C;
+      end
+
+      // Reads from the first ring cycle that is taken. Every other read is of
+      // flags, and the others rotate over the bands.
+      ring_next = ring_end + 2;
+      reads.delete();
+      for (int frame = 0; frame < 16; frame++) begin
+        index = (2 * round + frame / 2) % 8;
+        read.address = (index % 2 == 0 ? MIX_0 : RELOADS_0) + 8'(index / 2);
+        if (frame % 2 == 0) begin
+          read.address = FLAGS;
+        end
+        read.sent = read.address == FLAGS ? 8'hFF : old_value[status_index(read.address)];
+        ring_frame(read.address, READ_FILL, read.sent, read.start);
+        read.taken_ps = ring_edge_ps(read.start + 3);
+        reads.push_back(read);
+      end
+      foreach (reads[frame]) begin
+        ring_answer(reads[frame].start, reads[frame].value);
+      end
+      wait (core_cycle >= end_ps / 1000 + 900);
+      for (int address = int'(MIX_0); address <= int'(FLAGS); address++) begin
+        ring_read(8'(address), final_value[status_index(8'(address))]);
+      end
+      if (final_value[8] != expected_flags) begin
+        mismatch($sformatf("flags read %02h long after the ring reset, %02h expected", final_value[8],
+                           expected_flags));
+      end
+      for (int band = 0; band < 4; band++) begin
+        if (old_value[band] != final_value[band]) begin
+          moved++;
+        end
+      end
+
+      // Reads give 0 until the first snapshot after the reset, then the
+      // current value. Four ring cycles are allowed for the node to see
+      // the core running again, and 400 ns for the first snapshot.
+      seen_final = '{default: 1'b0};
+      foreach (reads[frame]) begin
+        read = reads[frame];
+        index = status_index(read.address);
+        if (read.address == FLAGS && read.value == 8'hFF) begin
+          if (read.taken_ps > end_ps + 4 * ring_period_ps) begin
+            mismatch($sformatf("flags read refused %0d ps after the ring reset", read.taken_ps - end_ps));
+          end
+        end else if (read.value != 8'h00 && read.value != final_value[index]) begin
+          mismatch($sformatf("%02h reads %02h %0d ps after the ring reset, %02h before it, 00 or %02h expected",
+                             read.address, read.value, read.taken_ps - end_ps, old_value[index],
+                             final_value[index]));
+        end else if (read.value == 8'h00 && seen_final[index] && final_value[index] != 8'h00) begin
+          mismatch($sformatf("%02h reads 00 %0d ps after the ring reset, after %02h", read.address,
+                             read.taken_ps - end_ps, final_value[index]));
+        end else if (read.value != final_value[index] && read.taken_ps > end_ps + 400000) begin
+          mismatch($sformatf("%02h still reads %02h %0d ps after the ring reset, %02h expected",
+                             read.address, read.value, read.taken_ps - end_ps, final_value[index]));
+        end
+        if (read.value == final_value[index]) begin
+          seen_final[index] = 1'b1;
+        end
+      end
+    end
+    $display("reset_ring_status: lam changed across the ring reset in %0d of 32 band rounds", moved);
+    if (moved == 0) begin
+      mismatch("lam never changed across a ring reset, so mix reads judged nothing");
+    end
+  endtask
+
+  // reset_core_status: flags 0x10 and lam moved before a core reset. No
+  // sample is presented for a while after it, so every answered read must give
+  // the reset values.
+  task automatic core_status();
+    logic [7:0] registers [9];
+    logic [7:0] old_value [9];
+    status_read_t reads [$];
+    status_read_t read;
+    int  start;
+    int  cycle;
+    int  reset_start;
+    int  reset_end;
+    int  end_ps;
+    int  moved;
+    int  counted;
+
+    registers[0] = FLAGS;
+    for (int band = 0; band < 4; band++) begin
+      registers[1 + band] = MIX_0 + 8'(band);
+      registers[5 + band] = RELOADS_0 + 8'(band);
+    end
+    ring_write(MIX_STEP, 8'd60);
+    ring_write(RELOAD_SHIFT, 8'd0);
+    ring_write(RELOAD_COUNT, 8'd1);
+    moved = 0;
+    counted = 0;
+    for (int round = 0; round < 9; round++) begin
+      // traffic, then a slot rule discard
+      cycle = core_cycle + 60;
+      for (int sample = 0; sample < 24; sample++) begin
+        present(cycle + 16 * sample, sample % 4, ANY_VALUE);
+      end
+      present(donor_last + 7, 1, NO_OUTPUT);
+      wait (core_cycle >= donor_last + 300);
+      for (int address = int'(MIX_0); address <= int'(FLAGS); address++) begin
+        ring_read(8'(address), old_value[status_index(8'(address))]);
+      end
+      if (old_value[8] != 8'h10) begin
+        mismatch($sformatf("flags read %02h after a slot rule discard, 10 expected", old_value[8]));
+      end
+      for (int band = 0; band < 4; band++) begin
+        moved += old_value[band] != 8'd128;
+        counted += old_value[4 + band] != 8'd0;
+      end
+
+      // The first read is taken 15 ns before the edge that first samples
+      // core_rst_n high, and each round starts with another register.
+      reset_start = core_cycle + 20 + 7 * round;
+      reset_end = reset_start + CORE_RESET_LENGTH;
+      end_ps = 1000 * (reset_end + 1);
+      core_reset(reset_start, CORE_RESET_LENGTH);
+      start = ring_cycle_from(end_ps - 15000) - 3;
+      if (ring_next < start) begin
+        ring_next = start;
+      end
+      reads.delete();
+      for (int frame = 0; frame < 12; frame++) begin
+        read.address = registers[(round + frame) % 9];
+        read.sent = refused_mark(read.address, old_value[status_index(read.address)]);
+        ring_frame(read.address, READ_FILL, read.sent, read.start);
+        read.taken_ps = ring_edge_ps(read.start + 3);
+        reads.push_back(read);
+      end
+      foreach (reads[frame]) begin
+        ring_answer(reads[frame].start, reads[frame].value);
+        read = reads[frame];
+        if (read.value == read.sent) begin
+          if (read.taken_ps > end_ps + 50000) begin
+            mismatch($sformatf("%02h read refused %0d ps after the core reset", read.address,
+                               read.taken_ps - end_ps));
+          end
+        end else if (read.value != status_reset_value(read.address)) begin
+          mismatch($sformatf("%02h reads %02h %0d ps after the core reset, %02h before it, %02h expected",
+                             read.address, read.value, read.taken_ps - end_ps,
+                             old_value[status_index(read.address)], status_reset_value(read.address)));
+        end
+      end
+    end
+    $display("reset_core_status: lam away from 128 in %0d and reloads above 0 in %0d of 36 band readings",
+             moved, counted);
+    if (moved == 0) begin
+      mismatch("lam never moved before a core reset, so mix reads judged nothing");
+    end
+  endtask
+
+  function automatic int all_mismatches();
+    return out_mismatches + ring_mismatches + directed_mismatches;
+  endfunction
+
+  // Each part shows its own first mismatches, even after a failed part
+  task automatic open_part(int number);
+    part = number;
+    part_mismatches = all_mismatches();
+    part_out_count = out_count;
+    part_out_matched = out_matched;
+    part_ring_count = ring_out_count;
+    part_ring_matched = ring_matched;
+    u_out_check.show_again();
+    u_ring_check.show_again();
+    directed_shown = 0;
+  endtask
+
+  task automatic close_part(string name);
+    int mismatches;
+    int failed;
+    mismatches = all_mismatches() - part_mismatches;
+    failed = mismatches;
+    $display("%s: out %0d matched, ring %0d matched, %0d mismatches", name, out_matched - part_out_matched,
+             ring_matched - part_ring_matched, mismatches);
+    if (out_matched - part_out_matched != out_count - part_out_count
+        || ring_matched - part_ring_matched != ring_out_count - part_ring_count) begin
+      $display("FAIL: %s: not every expected sample or byte was matched", name);
+      check_failures++;
+      failed++;
+    end
+    $display("%s: %s", name, failed == 0 ? "PASS" : "FAIL");
+  endtask
+
+  task automatic run_scenario(scenario_t scenario);
+    int start_edge;
+    int start_ps;
+    int shift_ps;
+    int first_ring;
+    int first_core;
+    int part_end;
+
+    if (core_rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
+      bench_error($sformatf("%s must start with both resets released", scenario.name));
+    end
+
+    // Six ring_clk periods within 84 ps of 10 ns bring the scenario's first
+    // edge to k ns + 0.5 ns. Every scenario then meets the same phases as it
+    // would from time zero, wherever the part before it ended.
+    start_edge = ring_cycle + 2;
+    start_ps = ring_edge_ps(start_edge);
+    shift_ps = 500 - start_ps % 1000;
+    for (int step = 0; step < 6; step++) begin
+      ring_period_from[start_edge + step] = 10000 + shift_ps * (step + 1) / 6 - shift_ps * step / 6;
+    end
+    first_ring = start_edge + 6;
+    ring_period_from[first_ring] = scenario.ring_period_ps;
+    first_core = (start_ps + 60000 + shift_ps - 500) / 1000;
+    part_end = first_core + scenario.core_cycles;
+    if (first_core > core_cycle + SCENARIO_LEAD) begin
+      bench_error($sformatf("%s starts too late", scenario.name));
+    end
+    $display("%s: starts in core cycle %0d and ring cycle %0d", scenario.name, first_core, first_ring);
+
+    // Both resets, released in core cycle 300 and ring cycle 8 of the scenario
+    core_reset(core_cycle + 2, first_core + CORE_RESET_LENGTH - core_cycle - 2);
+    ring_reset(start_edge, first_ring + RING_RESET_LENGTH - start_edge);
+
+    ring_next = first_ring + RING_RESET_LENGTH + 30;
+    sample_number = 0;
+    node_enable = 4'hF;
+    processed = '{default: 1'b0};
+    wait (core_cycle >= first_core + 700);
+    case (scenario.name)
+      "reset_core_image_inflight": image_inflight();
+      "reset_core_image_write": image_write();
+      "reset_ring_status": ring_status();
+      "reset_core_status": core_status();
+      default: bench_error($sformatf("no scenario %s", scenario.name));
+    endcase
+    $display("%s: sequence ends in its core cycle %0d of %0d", scenario.name, core_cycle - first_core,
+             scenario.core_cycles);
+    if (core_cycle > part_end) begin
+      $display("FAIL: %s: the sequence did not finish in time", scenario.name);
+      check_failures++;
+    end
+
+    wait (core_cycle >= part_end + 1);
+    #1ns;
+  endtask
+
+  // Stop early once a run has clearly failed. A part with scenarios after it
+  // runs on, so that each of them still shows its own mismatches.
   always @(posedge core_clk) begin
-    if (out_mismatches + ring_mismatches > 200) begin
+    if (part == scenarios.size() && all_mismatches() - part_mismatches > 200) begin
       $display("out: %0d matched, %0d mismatches; ring: %0d matched, %0d mismatches",
                out_matched, out_mismatches, ring_matched, ring_mismatches);
       $display("BENCH FAIL: too many mismatches");
@@ -245,7 +956,7 @@
   // Watchdog
   initial begin
     #1ns;
-    repeat (core_cycles + 2000) begin
+    repeat (run_cycles + 2000) begin
       #1ns;
     end
     $display("BENCH FAIL: watchdog at %0d core cycles", core_cycle);
@@ -259,18 +970,27 @@
   initial begin
     msps = 0.0;
     loop_max = 0;
+    part = 0;
+    part_mismatches = 0;
+    check_failures = 0;
+    directed_shown = 0;
+    ring_next = 0;
+    donor_last = 0;
+    sample_number = 0;
+    node_enable = 4'hF;
+    processed = '{default: 1'b0};
     #1ns;
+
+    // Case part
     wait (core_cycle == core_cycles + 1);
     #1ns;
     $display("out: %0d matched, %0d mismatches; ring: %0d matched, %0d mismatches",
              out_matched, out_mismatches, ring_matched, ring_mismatches);
     $display("out: %0d of the matched samples muted", out_muted);
-    failures = out_mismatches + ring_mismatches;
     if (out_matched != out_count || ring_matched != ring_out_count) begin
       $display("FAIL: not every expected sample or byte was matched");
-      failures++;
+      check_failures++;
     end
-    $display("FIGURE cycles %0d", core_cycles);
     if ((flags & FLAG_WORKLOAD) != 0) begin
       if (out_final > out_first) begin
         msps = real'(out_matched - 1) * 1000.0 / (real'(out_final - out_first) * period_ns);
@@ -279,11 +999,11 @@
       $display("FIGURE donor_latency %0d", longest_latency);
       if (msps < 61.44) begin
         $display("FAIL: throughput below 61.44 Msps");
-        failures++;
+        check_failures++;
       end
       if (longest_latency > 8) begin
         $display("FAIL: donor latency above 8 cycles");
-        failures++;
+        check_failures++;
       end
     end
     if ((flags & FLAG_LOOP) != 0) begin
@@ -292,9 +1012,23 @@
       $display("FIGURE loop_max %0d", loop_max);
       if (loop_max > 22) begin
         $display("FAIL: loop latency above 22 cycles");
-        failures++;
+        check_failures++;
       end
     end
+    if (scenarios.size() > 0) begin
+      $display("%s: case part %s", test, all_mismatches() + check_failures == 0 ? "PASS" : "FAIL");
+    end
+
+    foreach (scenarios[index]) begin
+      open_part(index + 1);
+      run_scenario(scenarios[index]);
+      close_part(scenarios[index].name);
+    end
+
+    wait (core_cycle >= run_cycles + 1);
+    #1ns;
+    failures = all_mismatches() + check_failures;
+    $display("FIGURE cycles %0d", run_cycles);
     if (failures == 0) begin
       $display("BENCH PASS");
     end else begin
diff -ruN a/tb/fbc_tb_donor.sv b/tb/fbc_tb_donor.sv
--- a/tb/fbc_tb_donor.sv
+++ b/tb/fbc_tb_donor.sv
@@ -30,6 +30,11 @@
     end
   end
 
+  // Records added while a scenario goes on
+  task automatic add(int slot, logic [63:0] record);
+    records[slot] = record;
+  endtask
+
   // Drive just after the edge that starts each cycle. Idle cycles carry
   // filler data so that only don_valid can select a sample.
   always @(posedge core_clk) begin
diff -ruN a/tb/fbc_tb_out_check.sv b/tb/fbc_tb_out_check.sv
--- a/tb/fbc_tb_out_check.sv
+++ b/tb/fbc_tb_out_check.sv
@@ -32,6 +32,7 @@
   logic [13:0] held_q;
   logic        reset_seen;
   int          clear_cycle;
+  int          shown;
 
   initial begin
     index = 0;
@@ -47,15 +48,26 @@
     held_q = '0;
     reset_seen = 1'b0;
     clear_cycle = -1;
+    shown = 0;
     #1ps;
     if (count > 0) begin
       $readmemh(case_file("out.hex"), records, 0, count - 1);
     end
   end
 
+  task automatic add(int slot, logic [95:0] record);
+    records[slot] = record;
+  endtask
+
+  // A new part of the run shows its own first mismatches
+  task automatic show_again();
+    shown = 0;
+  endtask
+
   task automatic report(string what);
     mismatches++;
-    if (mismatches <= 20) begin
+    shown++;
+    if (shown <= 20) begin
       $display("MISMATCH out cycle %0d: %s", core_cycle, what);
     end
   endtask
@@ -92,8 +104,9 @@
           report($sformatf("unexpected sample band %0d i %0d q %0d", out_band,
                            $signed(out_i), $signed(out_q)));
         end else begin
-          if (out_band !== record_band(expected) || out_i !== record_i(expected)
-              || out_q !== record_q(expected)) begin
+          if (out_band !== record_band(expected)
+              || (!record_any_value(expected)
+                  && (out_i !== record_i(expected) || out_q !== record_q(expected)))) begin
             report($sformatf("donor cycle %0d expected band %0d i %0d q %0d, seen band %0d i %0d q %0d",
                              source, record_band(expected), $signed(record_i(expected)),
                              $signed(record_q(expected)), out_band, $signed(out_i), $signed(out_q)));
diff -ruN a/tb/fbc_tb_pkg.sv b/tb/fbc_tb_pkg.sv
--- a/tb/fbc_tb_pkg.sv
+++ b/tb/fbc_tb_pkg.sv
@@ -19,6 +19,11 @@
     return record[30];
   endfunction
 
+  // Set by scenarios for a sample whose I and Q are not judged
+  function automatic logic record_any_value(logic [63:0] record);
+    return record[31];
+  endfunction
+
   function automatic logic [1:0] record_band(logic [63:0] record);
     return record[29:28];
   endfunction
diff -ruN a/tb/fbc_tb_resets.sv b/tb/fbc_tb_resets.sv
--- a/tb/fbc_tb_resets.sv
+++ b/tb/fbc_tb_resets.sv
@@ -1,7 +1,9 @@
 // Reset pins and scan_mode from the case files
 module fbc_tb_resets
   import fbc_tb_pkg::*;
-(
+#(
+  parameter int DEPTH = 64
+) (
   input  logic core_clk,
   input  logic ring_clk,
   input  int   core_cycle,
@@ -14,9 +16,9 @@
   output logic scan_mode
 );
 
-  logic [31:0] core_toggles [64];
-  logic [31:0] ring_toggles [64];
-  logic [31:0] scan_toggles [64];
+  logic [31:0] core_toggles [DEPTH];
+  logic [31:0] ring_toggles [DEPTH];
+  logic [31:0] scan_toggles [DEPTH];
   int          core_index;
   int          ring_index;
   int          scan_index;
@@ -40,6 +42,14 @@
     end
   end
 
+  task automatic add_core(int slot, int cycle);
+    core_toggles[slot] = cycle;
+  endtask
+
+  task automatic add_ring(int slot, int cycle);
+    ring_toggles[slot] = cycle;
+  endtask
+
   // Each file lists the cycles of its own clock in which the pin toggles
   always @(posedge core_clk) begin
     #200ps;
diff -ruN a/tb/fbc_tb_ring_check.sv b/tb/fbc_tb_ring_check.sv
--- a/tb/fbc_tb_ring_check.sv
+++ b/tb/fbc_tb_ring_check.sv
@@ -5,6 +5,7 @@
   parameter int DEPTH = 8192
 ) (
   input  logic       ring_clk,
+  input  int         ring_period_ps,
   input  int         ring_cycle,
   input  int         count,
   input  int         last_cycle,
@@ -14,23 +15,36 @@
   output int         mismatches
 );
 
-  logic [39:0] records [DEPTH];
+  // Bit 40 is set by scenarios for an answer byte, whose value they judge
+  logic [40:0] records [DEPTH];
   int          index;
   logic        expected_here;
+  int          shown;
 
   initial begin
     index = 0;
     matched = 0;
     mismatches = 0;
+    shown = 0;
     #1ps;
     if (count > 0) begin
       $readmemh(case_file("ring_out.hex"), records, 0, count - 1);
     end
   end
 
+  task automatic add(int slot, logic [40:0] record);
+    records[slot] = record;
+  endtask
+
+  // A new part of the run shows its own first mismatches
+  task automatic show_again();
+    shown = 0;
+  endtask
+
   task automatic report(string what);
     mismatches++;
-    if (mismatches <= 20) begin
+    shown++;
+    if (shown <= 20) begin
       $display("MISMATCH ring cycle %0d: %s", ring_cycle, what);
     end
   endtask
@@ -38,14 +52,14 @@
   // Judging starts in ring cycle 3, once the ring reset applied from time
   // zero has reached the output register
   always @(posedge ring_clk) begin
-    #9900ps;
+    #((ring_period_ps - 100) * 1ps);
     if (ring_cycle >= 3 && ring_cycle <= last_cycle) begin
       expected_here = index < count && records[index][39:8] == ring_cycle;
       if (ring_out_valid === 1'b1) begin
         if (!expected_here) begin
           report($sformatf("unexpected byte %02h", ring_out_data));
         end else begin
-          if (ring_out_data !== records[index][7:0]) begin
+          if (!records[index][40] && ring_out_data !== records[index][7:0]) begin
             report($sformatf("expected %02h, seen %02h", records[index][7:0], ring_out_data));
           end else begin
             matched++;
diff -ruN a/tb/fbc_tb_ring_source.sv b/tb/fbc_tb_ring_source.sv
--- a/tb/fbc_tb_ring_source.sv
+++ b/tb/fbc_tb_ring_source.sv
@@ -26,6 +26,10 @@
     end
   end
 
+  task automatic add(int slot, logic [39:0] record);
+    records[slot] = record;
+  endtask
+
   always @(posedge ring_clk) begin
     #200ps;
     filler = {filler[14:0], filler[15] ^ filler[13] ^ filler[12] ^ filler[10]};
