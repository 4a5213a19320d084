// Macro reads of the delay buffer under a sign-off bench run, against the four-read schedule
`timescale 1ns / 1ps

module buffer_reads_tb;

  aligner_tb bench ();

  // Four-read buffer on the same inputs
  // It has macros of its own, which see the same writes, so its outputs must equal the
  // design's in every cycle.
  logic [127:0] reference_north;
  logic [127:0] reference_south;
  logic         reference_valid;
  logic [2:0]   reference_tag;
  logic [15:0]  reference_mu;
  logic [8:0]   reference_delay;

  delay_buffer_four_reads u_reference (
    .clk            (bench.dut.u_buffer.clk),
    .rst_n          (bench.dut.u_buffer.rst_n),
    .scan_en        (bench.dut.u_buffer.scan_en),
    .sample_data    (bench.dut.u_buffer.sample_data),
    .sample_slot    (bench.dut.u_buffer.sample_slot),
    .sample_frame   (bench.dut.u_buffer.sample_frame),
    .sample_written (bench.dut.u_buffer.sample_written),
    .update_take    (bench.dut.u_buffer.update_take),
    .delay_new      (bench.dut.u_buffer.delay_new),
    .frame_mu       (bench.dut.u_buffer.frame_mu),
    .north_taps     (reference_north),
    .south_taps     (reference_south),
    .gather_valid   (reference_valid),
    .gather_tag     (reference_tag),
    .gather_mu      (reference_mu),
    .applied_delay  (reference_delay)
  );

  // Per-channel views
  logic [7:0] design_read;
  logic [7:0] design_write;
  logic [7:0] reference_read;
  logic [7:0] first_read;
  logic [7:0] taps_held;
  logic [7:0] delay_changed;
  logic [7:0] count_short;
  logic [7:0] taps_same;

  for (genvar c = 0; c < 8; c++) begin : g_view
    assign design_read[c] = bench.dut.u_buffer.g_channel[c].ram_enable && bench.dut.u_buffer.g_channel[c].ram_read;
    assign design_write[c] = bench.dut.u_buffer.g_channel[c].ram_enable && bench.dut.u_buffer.g_channel[c].ram_write;
    assign reference_read[c] = u_reference.g_channel[c].ram_enable && u_reference.g_channel[c].ram_read;
    assign first_read[c] = bench.dut.u_buffer.g_channel[c].read_first;
    assign taps_held[c] = bench.dut.u_buffer.g_channel[c].taps_held;
    assign delay_changed[c] = bench.dut.u_buffer.first_delay != bench.dut.u_buffer.channel_delay[c];
    assign count_short[c] = bench.dut.u_buffer.written_count[c] < 10'd2;
    assign taps_same[c] = bench.dut.u_buffer.channel_taps[c] == u_reference.channel_taps[c];
  end

  // Counts
  // A frame's class is set at the channel's first tap read and counted again as valid when
  // the output of that frame leaves the buffer valid (slot_valid with the channel's tag).
  typedef enum int {
    KEPT, KEPT_WRAP, KEPT_D2, KEPT_D510, KEPT_D510_WRAP, KEPT_D510_ADDRESS, FOUR_CHANGED, CHANGED_AFTER_KEPT,
    FOUR_COUNT, FOUR_CHANGED_COUNT, CLASSES
  } frame_class_t;

  string class_name [CLASSES] = '{
    "taps kept", "taps kept across the frame number wrap", "taps kept at D = 2", "taps kept at D = 510",
    "taps kept at D = 510 across the frame number wrap", "taps kept at D = 510 across address 511 to 0",
    "four reads, D changed",
    "four reads, D changed after a frame with taps kept", "four reads, count below 2 and D held",
    "four reads, count below 2 and D changed"
  };

  longint cycles = 0;
  longint window_cycles = 0;
  longint design_reads = 0;
  longint reference_reads = 0;
  longint design_writes = 0;
  longint window_design_reads = 0;
  longint window_reference_reads = 0;
  longint window_writes = 0;
  longint differences = 0;
  longint tap_differences = 0;
  longint locks = 0;
  longint frames [CLASSES];
  longint valid_frames [CLASSES];
  bit     frame_flags [8][CLASSES];
  bit     kept_before [8];
  bit     locked_before = 1'b0;

  always @(negedge bench.clk_core) begin
    if (bench.dut.u_buffer.rst_n) begin
      cycles++;
      design_reads += $countones(design_read);
      reference_reads += $countones(reference_read);
      design_writes += $countones(design_write);
      if (bench.throughput_on) begin
        window_cycles++;
        window_design_reads += $countones(design_read);
        window_reference_reads += $countones(reference_read);
        window_writes += $countones(design_write);
      end

      if ({reference_north, reference_south, reference_valid, reference_tag, reference_mu, reference_delay}
          !== {bench.dut.u_buffer.north_taps, bench.dut.u_buffer.south_taps, bench.dut.u_buffer.gather_valid,
               bench.dut.u_buffer.gather_tag, bench.dut.u_buffer.gather_mu, bench.dut.u_buffer.applied_delay}) begin
        differences++;
        if (differences <= 4) $display("BUFFER READS FAIL outputs differ from the four-read buffer at %0t", $realtime);
      end

      if (bench.dut.u_input.stream_locked && !locked_before) locks++;
      locked_before = bench.dut.u_input.stream_locked;

      for (int c = 0; c < 8; c++) begin
        // The taps equal the four-read buffer's from the newest read until the next frame's first
        if (bench.dut.u_buffer.sample_slot == 3'(c + 1) && !taps_same[c]) begin
          tap_differences++;
          if (tap_differences <= 4) $display("BUFFER READS FAIL channel %0d taps differ at %0t", c, $realtime);
        end

        if (first_read[c]) begin
          for (int k = 0; k < CLASSES; k++) frame_flags[c][k] = 1'b0;
          if (taps_held[c]) begin
            frame_flags[c][KEPT] = 1'b1;
            frame_flags[c][KEPT_WRAP] = bench.dut.u_buffer.first_frame == 9'd0;
            frame_flags[c][KEPT_D2] = bench.dut.u_buffer.first_delay == 9'd2;
            frame_flags[c][KEPT_D510] = bench.dut.u_buffer.first_delay == 9'd510;
            frame_flags[c][KEPT_D510_WRAP] = bench.dut.u_buffer.first_delay == 9'd510
                                             && bench.dut.u_buffer.first_frame == 9'd0;
            frame_flags[c][KEPT_D510_ADDRESS] = bench.dut.u_buffer.first_delay == 9'd510
                                                && bench.dut.u_buffer.first_address >= 9'd509;
          end else begin
            frame_flags[c][FOUR_CHANGED] = delay_changed[c];
            frame_flags[c][CHANGED_AFTER_KEPT] = delay_changed[c] && kept_before[c];
            frame_flags[c][FOUR_COUNT] = count_short[c] && !delay_changed[c];
            frame_flags[c][FOUR_CHANGED_COUNT] = count_short[c] && delay_changed[c];
          end
          kept_before[c] = taps_held[c];
          for (int k = 0; k < CLASSES; k++) frames[k] += frame_flags[c][k];
        end

        if (bench.dut.u_buffer.slot_tag == 3'(c) && bench.dut.u_buffer.slot_valid) begin
          for (int k = 0; k < CLASSES; k++) valid_frames[k] += frame_flags[c][k];
        end
      end
    end
  end

  // Report
  final begin
    $display("BUFFER READS %0d cycles, %0d macro reads (four-read buffer %0d), %0d writes, %0d locks",
             cycles, design_reads, reference_reads, design_writes, locks);
    $display("BUFFER READS per frame on eight macros: %0.3f (four-read buffer %0.3f), writes %0.3f",
             8.0 * design_reads / cycles, 8.0 * reference_reads / cycles, 8.0 * design_writes / cycles);
    if (window_cycles > 0) begin
      $display("BUFFER READS throughput window %0d cycles: %0d reads (four-read buffer %0d), %0d writes",
               window_cycles, window_design_reads, window_reference_reads, window_writes);
      $display("BUFFER READS throughput window per frame on eight macros: %0.3f (four-read buffer %0.3f), writes %0.3f",
               8.0 * window_design_reads / window_cycles, 8.0 * window_reference_reads / window_cycles,
               8.0 * window_writes / window_cycles);
    end
    for (int k = 0; k < CLASSES; k++) begin
      $display("BUFFER READS frames: %0d, with a valid output %0d: %s", frames[k], valid_frames[k], class_name[k]);
    end
    if (differences == 0 && tap_differences == 0) begin
      $display("BUFFER READS PASS outputs and taps equal the four-read buffer's in %0d cycles", cycles);
    end else begin
      $display("BUFFER READS FAIL %0d cycles with other outputs, %0d with other taps", differences, tap_differences);
    end
  end

endmodule
