// Frame phase accumulator and rotation CORDIC for the rotator's cosine and sine.
// The phase of frame n is known at channel 0's first tap read of that frame, edge T(n)-4: it is
// either the pending update's phase or the previous phase plus the frequency. We prepare the
// CORDIC start state of both candidates beforehand, and at that edge one of two engines starts
// from the chosen one with iterations 0 to 2 already done. It runs one iteration a cycle up to
// iteration 15, and at T(n)+10, as slot 7 of frame n - 1 enters the rotator, the result is
// clamped into the output registers, which the rotator uses for the eight samples of frame n.
// The engines alternate because one run spans fourteen cycles.
module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_locked,
  input  logic [2:0]  sample_slot,
  input  logic        frame_wrap,
  input  logic [2:0]  resampled_tag,
  input  logic        update_take,
  input  logic [31:0] pending_phase,
  input  logic        stage_valid,
  input  logic [31:0] stage_phase,
  input  logic [31:0] stage_freq,
  output logic [16:0] nco_cos,
  output logic [16:0] nco_sin
);

  function automatic logic signed [23:0] arctangent(input logic [3:0] index);
    case (index)
      4'd0:    return 24'sd2097152;
      4'd1:    return 24'sd1238021;
      4'd2:    return 24'sd654136;
      4'd3:    return 24'sd332050;
      4'd4:    return 24'sd166669;
      4'd5:    return 24'sd83416;
      4'd6:    return 24'sd41718;
      4'd7:    return 24'sd20860;
      4'd8:    return 24'sd10430;
      4'd9:    return 24'sd5215;
      4'd10:   return 24'sd2608;
      4'd11:   return 24'sd1304;
      4'd12:   return 24'sd652;
      4'd13:   return 24'sd326;
      4'd14:   return 24'sd163;
      default: return 24'sd81;
    endcase
  endfunction

  // x and y after iterations 0 to 2, bit k of directions set when z was not negative
  function automatic logic [39:0] start_vector(input logic [2:0] directions);
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [19:0] x_next;

    x = 20'sd79594;
    y = 20'sd0;
    for (int i = 0; i < 3; i++) begin
      if (directions[i]) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
      end
      x = x_next;
    end
    return {x, y};
  endfunction

  localparam logic [319:0] START_VECTORS = {
    start_vector(3'd7), start_vector(3'd6), start_vector(3'd5), start_vector(3'd4),
    start_vector(3'd3), start_vector(3'd2), start_vector(3'd1), start_vector(3'd0)
  };

  // Frame phase
  // phase_ahead holds p(n+1) = p(n) + f(n) during frame n, the candidate when no update comes.
  // Every clock gate also opens while the reset is asserted, so that the gated
  // flops are reset even in a simulation that starts with the reset low.
  logic [31:0] phase_ahead;
  logic [31:0] freq;
  logic        phase_clk;

  clock_gate u_phase_gate (
    .clk       (clk),
    .enable    (frame_wrap || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_ahead <= '0;
      freq <= '0;
    end else if (frame_wrap) begin
      if (stage_valid) begin
        phase_ahead <= stage_phase + stage_freq;
        freq <= stage_freq;
      end else begin
        phase_ahead <= phase_ahead + freq;
      end
    end
  end

  // Start state of both candidates, in two steps of one adder each
  // Angles in the left half plane are turned by half a turn, and the results negated.
  // An engine reads the start state only at a slot 3 cycle, so the first step loads only at slot 1
  // and the second only at slot 2. While the frame counter is unlocked both load every cycle,
  // because a lock can jump the slot to 2 or 3 and skip those cycles.
  logic [31:0] candidate_phase [2];
  logic [27:0] candidate_start [2];
  logic        half_clk;
  logic        start_clk;

  assign candidate_phase[0] = phase_ahead;
  assign candidate_phase[1] = pending_phase;

  clock_gate u_half_gate (
    .clk       (clk),
    .enable    (sample_slot == 3'd1 || !stream_locked || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  clock_gate u_start_gate (
    .clk       (clk),
    .enable    (sample_slot == 3'd2 || !stream_locked || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  for (genvar k = 0; k < 2; k++) begin : g_candidate
    logic               left_half;
    logic signed [23:0] z0;
    logic signed [23:0] z1;
    logic               direction0;
    logic               direction1;
    logic signed [23:0] z2;
    logic               half_negate;
    logic [1:0]         half_directions;
    logic signed [23:0] half_z;
    logic               direction2;

    assign left_half = candidate_phase[k][31] ^ candidate_phase[k][30];
    assign z0 = {candidate_phase[k][31] ^ left_half, candidate_phase[k][30:8]};
    assign direction0 = z0 >= 0;
    assign z1 = direction0 ? z0 - arctangent(4'd0) : z0 + arctangent(4'd0);
    assign direction1 = z1 >= 0;
    assign z2 = direction1 ? z1 - arctangent(4'd1) : z1 + arctangent(4'd1);
    assign direction2 = half_z >= 0;

    always_ff @(posedge half_clk or negedge rst_n) begin
      if (!rst_n) begin
        half_negate <= 1'b0;
        half_directions <= '0;
        half_z <= '0;
      end else begin
        half_negate <= left_half;
        half_directions <= {direction1, direction0};
        half_z <= z2;
      end
    end

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        candidate_start[k] <= '0;
      end else begin
        candidate_start[k] <= {half_negate, direction2, half_directions,
                               direction2 ? half_z - arctangent(4'd2) : half_z + arctangent(4'd2)};
      end
    end
  end

  // Engines
  logic        start;
  logic        next_engine;
  logic [27:0] chosen_start;
  logic [19:0] engine_x [2];
  logic [19:0] engine_y [2];
  logic        engine_negate [2];

  assign start = sample_slot == 3'd3;
  assign chosen_start = update_take ? candidate_start[1] : candidate_start[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_engine <= 1'b0;
    end else if (start) begin
      next_engine <= !next_engine;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_engine
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic signed [23:0] z;
    logic [3:0]         iteration;
    logic               negate;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x <= '0;
        y <= '0;
        z <= '0;
        iteration <= '0;
        negate <= 1'b0;
      end else if (start && next_engine == 1'(e)) begin
        {x, y} <= START_VECTORS[40 * chosen_start[26:24] +: 40];
        z <= chosen_start[23:0];
        iteration <= 4'd3;
        negate <= chosen_start[27];
      end else begin
        iteration <= iteration + 4'd1;
        if (z >= 0) begin
          x <= x - (y >>> iteration);
          y <= y + (x >>> iteration);
          z <= z - arctangent(iteration);
        end else begin
          x <= x + (y >>> iteration);
          y <= y - (x >>> iteration);
          z <= z + arctangent(iteration);
        end
      end
    end

    assign engine_x[e] = x;
    assign engine_y[e] = y;
    assign engine_negate[e] = negate;
  end

  // Rounding, clamp and sign
  // When slot 7 enters the rotator, the engine that finished is the one that starts next.
  logic signed [19:0] x_final;
  logic signed [19:0] y_final;
  logic               negate_final;
  logic signed [17:0] x_round;
  logic signed [17:0] y_round;
  logic signed [16:0] x_clamp;
  logic signed [16:0] y_clamp;

  assign x_final = engine_x[next_engine];
  assign y_final = engine_y[next_engine];
  assign negate_final = engine_negate[next_engine];
  assign x_round = 18'((21'(x_final) + 21'sd2) >>> 2);
  assign y_round = 18'((21'(y_final) + 21'sd2) >>> 2);
  assign x_clamp = x_round > 18'sd32768 ? 17'sd32768 : x_round < -18'sd32768 ? -17'sd32768 : 17'(x_round);
  assign y_clamp = y_round > 18'sd32768 ? 17'sd32768 : y_round < -18'sd32768 ? -17'sd32768 : 17'(y_round);

  // The output load follows the tag of the sample entering the rotator, not the frame counter.
  // A lock moves the counter's slot while samples written before the unlock are still on their
  // way, and those must keep their own frame's cosine and sine.
  logic output_load;
  logic output_clk;

  assign output_load = resampled_tag == 3'd7;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (output_load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_cos <= '0;
      nco_sin <= '0;
    end else if (output_load) begin
      nco_cos <= negate_final ? -x_clamp : x_clamp;
      nco_sin <= negate_final ? -y_clamp : y_clamp;
    end
  end

endmodule
