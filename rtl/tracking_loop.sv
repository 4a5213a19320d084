// Tracking loop and settings. When an estimate is ready we form the delay and
// phase errors, apply the gains, and advance the prediction once for the pulse
// and once for every skipped pulse start, committing all four state registers
// with the estimate word. Independently, every update trigger turns the state
// and registers into new channel settings through a three-stage pipeline.
module tracking_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        pulse_start,
  input  logic        accept,
  input  logic        ignored,
  input  logic [1:0]  control,
  input  logic [31:0] loop_gains,

  input  logic        estimate_ready,
  input  logic [31:0] measured_delay,
  input  logic [15:0] measured_phase,
  input  logic        end_flag,
  input  logic        low_flag,
  input  logic [9:0]  peak_magnitude,

  input  logic        reg_trigger,
  input  logic [31:0] nominal_delay,
  input  logic [15:0] freq_scale,
  input  logic [24:0] manual_delay,
  input  logic [31:0] manual_phase,
  input  logic [31:0] manual_freq,

  output logic        e_est_valid,
  output logic [79:0] e_est_data,

  output logic        update_valid,
  output logic [8:0]  update_delay,
  output logic [15:0] update_mu,
  output logic [31:0] update_phase,
  output logic [31:0] update_freq,

  output logic [31:0] loop_delay,
  output logic [31:0] loop_delay_rate,
  output logic [31:0] loop_phase,
  output logic [31:0] loop_phase_rate,
  output logic        delay_clamped
);

  logic signed [31:0] tau;
  logic signed [31:0] rho;
  logic signed [31:0] phi;
  logic signed [31:0] omega;
  logic trigger;
  logic valid_1;
  logic valid_2;

  assign loop_delay = tau;
  assign loop_delay_rate = rho;
  assign loop_phase = phi;
  assign loop_phase_rate = omega;
  assign trigger = accept || reg_trigger;

  // Skipped pulse starts of the current pulse
  logic [3:0] skip_count;
  logic [3:0] skip_next;
  logic last_skip;
  logic [3:0] skip_word;

  assign skip_next = (ignored && skip_count != 4'd15) ? skip_count + 4'd1 : skip_count;

  // A start sampled at the commit edge shows on ignored one edge too late, so
  // the raw pin adds it to the word and to the advances at the commit. This is
  // the only path from the pin that is not registered first. The commit comes
  // only while busy, so the pin alone marks a skipped start.
  assign last_skip = pulse_start && skip_next != 4'd15;
  assign skip_word = last_skip ? skip_next + 4'd1 : skip_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_count <= 4'd0;
    end else if (accept) begin
      skip_count <= 4'd0;
    end else begin
      skip_count <= skip_next;
    end
  end

  // Loop update sequencing. The commit waits until every start skipped before
  // the commit edge has its advance, and while a trigger is still forming the
  // clamped flag, so that the commit always sees the flag of the latest trigger.
  // Every clock gate also opens while the reset is asserted, so that the gated
  // flops are reset even in a simulation that starts with the reset low.
  logic update_clk;
  logic updating;
  logic at_error;
  logic at_gains;
  logic at_sums_low;
  logic at_sums;
  logic at_load;
  logic advancing;
  logic [4:0] advance_count;
  logic advance;
  logic commit;

  clock_gate u_update_gate (
    .clk       (clk),
    .enable    (accept || estimate_ready || updating || e_est_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  assign advance = advancing && advance_count < 5'd1 + {1'b0, skip_count};
  assign commit = advancing
                  && advance_count == 5'd1 + {1'b0, skip_next}
                  && !trigger
                  && !valid_1
                  && !valid_2;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      updating <= 1'b0;
      at_error <= 1'b0;
      at_gains <= 1'b0;
      at_sums_low <= 1'b0;
      at_sums <= 1'b0;
      at_load <= 1'b0;
      advancing <= 1'b0;
      advance_count <= 5'd0;
    end else begin
      at_error <= estimate_ready;
      at_gains <= at_error;
      at_sums_low <= at_gains;
      at_sums <= at_sums_low;
      at_load <= at_sums;
      if (estimate_ready) begin
        updating <= 1'b1;
      end else if (commit) begin
        updating <= 1'b0;
      end
      if (at_load) begin
        advancing <= 1'b1;
      end else if (commit) begin
        advancing <= 1'b0;
      end
      if (at_load) begin
        advance_count <= 5'd0;
      end else if (advance) begin
        advance_count <= advance_count + 5'd1;
      end
    end
  end

  // Gains and loop enables taken at the accepted pulse start
  logic [4:0] gain_a;
  logic [4:0] gain_b;
  logic [4:0] gain_p;
  logic [4:0] gain_w;
  logic delay_enable;
  logic phase_enable;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_a <= 5'd0;
      gain_b <= 5'd0;
      gain_p <= 5'd0;
      gain_w <= 5'd0;
      delay_enable <= 1'b0;
      phase_enable <= 1'b0;
    end else if (accept) begin
      gain_a <= loop_gains[4:0];
      gain_b <= loop_gains[12:8];
      gain_p <= loop_gains[20:16];
      gain_w <= loop_gains[28:24];
      delay_enable <= control[0];
      phase_enable <= control[1];
    end
  end

  // Errors, gain shifts and updated values, every 32-bit sum in a low and a
  // high half. A flagged pulse gets zero steps, so the state passes through
  // to the advances.
  logic flagged;
  logic [16:0] error_delay_low;
  logic [16:0] error_phase_low;
  logic signed [31:0] error_delay;
  logic signed [31:0] error_phase;
  logic signed [31:0] step_a;
  logic signed [31:0] step_b;
  logic signed [31:0] step_p;
  logic signed [31:0] step_w;
  logic [16:0] tau_sum_low;
  logic [16:0] rate_free_low;
  logic [16:0] phi_sum_low;
  logic [16:0] omega_work_low;
  logic signed [31:0] tau_sum;
  logic signed [31:0] rate_free;
  logic signed [31:0] phi_sum;
  logic signed [31:0] omega_work;

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      flagged <= 1'b0;
      error_delay_low <= 17'd0;
      error_phase_low <= 17'd0;
      error_delay <= 32'sd0;
      error_phase <= 32'sd0;
      step_a <= 32'sd0;
      step_b <= 32'sd0;
      step_p <= 32'sd0;
      step_w <= 32'sd0;
      tau_sum_low <= 17'd0;
      rate_free_low <= 17'd0;
      phi_sum_low <= 17'd0;
      omega_work_low <= 17'd0;
      tau_sum <= 32'sd0;
      rate_free <= 32'sd0;
      phi_sum <= 32'sd0;
      omega_work <= 32'sd0;
    end else if (estimate_ready) begin
      flagged <= end_flag || low_flag;
      error_delay_low <= {1'b0, measured_delay[15:0]} - {1'b0, tau[15:0]};
      error_phase_low <= 17'd0 - {1'b0, phi[15:0]};
    end else begin
      if (at_error) begin
        error_delay <= {measured_delay[31:16] - tau[31:16] - {15'd0, error_delay_low[16]}, error_delay_low[15:0]};
        error_phase <= {measured_phase - phi[31:16] - {15'd0, error_phase_low[16]}, error_phase_low[15:0]};
      end
      if (at_gains) begin
        step_a <= flagged ? 32'sd0 : error_delay >>> gain_a;
        step_b <= flagged ? 32'sd0 : error_delay >>> gain_b;
        step_p <= flagged ? 32'sd0 : error_phase >>> gain_p;
        step_w <= flagged ? 32'sd0 : error_phase >>> gain_w;
      end
      if (at_sums_low) begin
        tau_sum_low <= {1'b0, tau[15:0]} + {1'b0, step_a[15:0]};
        rate_free_low <= {1'b0, rho[15:0]} + {1'b0, step_b[15:0]};
        phi_sum_low <= {1'b0, phi[15:0]} + {1'b0, step_p[15:0]};
        omega_work_low <= {1'b0, omega[15:0]} + {1'b0, step_w[15:0]};
      end
      if (at_sums) begin
        tau_sum <= {tau[31:16] + step_a[31:16] + {15'd0, tau_sum_low[16]}, tau_sum_low[15:0]};
        rate_free <= {rho[31:16] + step_b[31:16] + {15'd0, rate_free_low[16]}, rate_free_low[15:0]};
        phi_sum <= {phi[31:16] + step_p[31:16] + {15'd0, phi_sum_low[16]}, phi_sum_low[15:0]};
        omega_work <= {omega[31:16] + step_w[31:16] + {15'd0, omega_work_low[16]}, omega_work_low[15:0]};
      end
    end
  end

  // Rate advances. Each chain adds in two 16-bit halves, the low carry
  // entering the high half one advance later, and the commit adds a carry
  // that is still pending. The delay is advanced twice, with the updated rate
  // and with the held rate, because the clamped flag decides only at the
  // commit which one stands.
  logic [15:0] free_low;
  logic [15:0] free_high;
  logic free_carry;
  logic [15:0] held_low;
  logic [15:0] held_high;
  logic held_carry;
  logic [15:0] phase_low;
  logic [15:0] phase_high;
  logic phase_carry;
  logic [16:0] free_low_sum;
  logic [16:0] held_low_sum;
  logic [16:0] phase_low_sum;
  logic [15:0] free_high_sum;
  logic [15:0] held_high_sum;
  logic [15:0] phase_high_sum;

  assign free_low_sum = {1'b0, free_low} + {1'b0, rate_free[15:0]};
  assign held_low_sum = {1'b0, held_low} + {1'b0, rho[15:0]};
  assign phase_low_sum = {1'b0, phase_low} + {1'b0, omega_work[15:0]};
  assign free_high_sum = free_high + rate_free[31:16] + {15'd0, free_carry};
  assign held_high_sum = held_high + rho[31:16] + {15'd0, held_carry};
  assign phase_high_sum = phase_high + omega_work[31:16] + {15'd0, phase_carry};

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      free_low <= 16'd0;
      free_high <= 16'd0;
      free_carry <= 1'b0;
      held_low <= 16'd0;
      held_high <= 16'd0;
      held_carry <= 1'b0;
      phase_low <= 16'd0;
      phase_high <= 16'd0;
      phase_carry <= 1'b0;
    end else if (at_load) begin
      free_low <= tau_sum[15:0];
      free_high <= tau_sum[31:16];
      free_carry <= 1'b0;
      held_low <= tau_sum[15:0];
      held_high <= tau_sum[31:16];
      held_carry <= 1'b0;
      phase_low <= phi_sum[15:0];
      phase_high <= phi_sum[31:16];
      phase_carry <= 1'b0;
    end else if (advance) begin
      free_low <= free_low_sum[15:0];
      free_high <= free_high_sum;
      free_carry <= free_low_sum[16];
      held_low <= held_low_sum[15:0];
      held_high <= held_high_sum;
      held_carry <= held_low_sum[16];
      phase_low <= phase_low_sum[15:0];
      phase_high <= phase_high_sum;
      phase_carry <= phase_low_sum[16];
    end
  end

  // Commit with the estimate word. The state has its own clock gate, so the
  // commit decision drives no wide enable.
  logic state_clk;
  logic [31:0] tau_free_final;
  logic [31:0] tau_held_final;
  logic [31:0] phi_final;
  logic [31:0] omega_final;
  logic [15:0] free_high_carried;
  logic [15:0] held_high_carried;
  logic [15:0] phase_high_carried;
  logic [31:0] tau_free_skip;
  logic [31:0] tau_held_skip;
  logic [31:0] phi_skip;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (commit || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (state_clk)
  );

  assign tau_free_final = {free_high + {15'd0, free_carry}, free_low};
  assign tau_held_final = {held_high + {15'd0, held_carry}, held_low};
  assign phi_final = phase_enable ? {phase_high + {15'd0, phase_carry}, phase_low} : 32'd0;
  assign omega_final = phase_enable ? omega_work : 32'sd0;

  // One more advance for a start sampled at the commit edge. The high half is
  // formed for both values of the low carry, so no carry runs through 32 bits.
  assign free_high_carried = free_high + rate_free[31:16] + {14'd0, free_carry, !free_carry};
  assign held_high_carried = held_high + rho[31:16] + {14'd0, held_carry, !held_carry};
  assign phase_high_carried = phase_high + omega_work[31:16] + {14'd0, phase_carry, !phase_carry};
  assign tau_free_skip = {free_low_sum[16] ? free_high_carried : free_high_sum, free_low_sum[15:0]};
  assign tau_held_skip = {held_low_sum[16] ? held_high_carried : held_high_sum, held_low_sum[15:0]};
  assign phi_skip = phase_enable ? {phase_low_sum[16] ? phase_high_carried : phase_high_sum, phase_low_sum[15:0]} : 32'd0;

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      tau <= 32'sd0;
      rho <= 32'sd0;
      phi <= 32'sd0;
      omega <= 32'sd0;
    end else begin
      if (!delay_enable) begin
        tau <= 32'sd0;
        rho <= 32'sd0;
      end else if (delay_clamped) begin
        tau <= last_skip ? tau_held_skip : tau_held_final;
      end else begin
        tau <= last_skip ? tau_free_skip : tau_free_final;
        rho <= rate_free;
      end
      phi <= last_skip ? phi_skip : phi_final;
      omega <= omega_final;
    end
  end

  // The word loads on the commit and clears on the next edge
  logic word_clk;

  clock_gate u_word_gate (
    .clk       (clk),
    .enable    (commit || e_est_valid || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      e_est_valid <= 1'b0;
      e_est_data <= 80'd0;
    end else if (e_est_valid) begin
      e_est_valid <= 1'b0;
      e_est_data <= 80'd0;
    end else begin
      e_est_valid <= 1'b1;
      e_est_data <= {measured_delay, omega_final[31:16], measured_phase,
                     end_flag, low_flag, skip_word, peak_magnitude};
    end
  end

  // Settings pipeline valid bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      valid_1 <= trigger;
      valid_2 <= valid_1;
      update_valid <= valid_2;
    end
  end

  // Frequency product omega * FREQ_SCALE as 16 shifted rows and a constant
  // row. Each row carries the inverted sign bit instead of a sign extension,
  // and the constant 2^47 + 2^31 makes up the difference, so the rows stay
  // 32 bits wide. Six levels of 3:2 compressors bring them down to two.
  function automatic logic [95:0] compress(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum_bits;
    logic [47:0] carry_bits;
    sum_bits = a ^ b ^ c;
    carry_bits = (a & b) | (a & c) | (b & c);
    return {carry_bits[46:0], 1'b0, sum_bits};
  endfunction

  logic [47:0] level_0 [17];
  logic [47:0] level_1 [12];
  logic [47:0] level_2 [8];
  logic [47:0] level_3 [6];
  logic [47:0] level_4 [4];
  logic [47:0] level_5 [3];
  logic [47:0] level_6 [2];

  for (genvar j = 0; j < 16; j++) begin : g_row
    logic [31:0] row;

    assign row = {!(freq_scale[j] && omega[31]), {31{freq_scale[j]}} & omega[30:0]};
    assign level_0[j] = {16'd0, row} << j;
  end

  assign level_0[16] = 48'h8000_8000_0000;

  for (genvar g = 0; g < 5; g++) begin : g_level_1
    assign {level_1[2 * g + 1], level_1[2 * g]} = compress(level_0[3 * g], level_0[3 * g + 1], level_0[3 * g + 2]);
  end

  assign level_1[10] = level_0[15];
  assign level_1[11] = level_0[16];

  for (genvar g = 0; g < 4; g++) begin : g_level_2
    assign {level_2[2 * g + 1], level_2[2 * g]} = compress(level_1[3 * g], level_1[3 * g + 1], level_1[3 * g + 2]);
  end

  for (genvar g = 0; g < 2; g++) begin : g_level_3
    assign {level_3[2 * g + 1], level_3[2 * g]} = compress(level_2[3 * g], level_2[3 * g + 1], level_2[3 * g + 2]);
  end

  assign level_3[4] = level_2[6];
  assign level_3[5] = level_2[7];

  for (genvar g = 0; g < 2; g++) begin : g_level_4
    assign {level_4[2 * g + 1], level_4[2 * g]} = compress(level_3[3 * g], level_3[3 * g + 1], level_3[3 * g + 2]);
  end

  assign {level_5[1], level_5[0]} = compress(level_4[0], level_4[1], level_4[2]);
  assign level_5[2] = level_4[3];
  assign {level_6[1], level_6[0]} = compress(level_5[0], level_5[1], level_5[2]);

  // Settings stage 1: low half of A = NOMINAL_DELAY - tau, phase, manual
  // delay, product rows
  logic settings_1_clk;
  logic [16:0] difference_low_1;
  logic [15:0] nominal_high_1;
  logic [15:0] tau_high_1;
  logic [1:0] control_1;
  logic [31:0] phase_1;
  logic [8:0] manual_whole_1;
  logic [15:0] manual_mu_1;
  logic [31:0] manual_freq_1;
  logic [47:0] product_sum_1;
  logic [47:0] product_carry_1;
  logic [8:0] manual_whole;

  clock_gate u_settings_1_gate (
    .clk       (clk),
    .enable    (trigger || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_1_clk)
  );

  always_comb begin
    if (manual_delay[24:16] < 9'd2) begin
      manual_whole = 9'd2;
    end else if (manual_delay[24:16] > 9'd510) begin
      manual_whole = 9'd510;
    end else begin
      manual_whole = manual_delay[24:16];
    end
  end

  always_ff @(posedge settings_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_low_1 <= 17'd0;
      nominal_high_1 <= 16'd0;
      tau_high_1 <= 16'd0;
      control_1 <= 2'b00;
      phase_1 <= 32'd0;
      manual_whole_1 <= 9'd10;
      manual_mu_1 <= 16'd0;
      manual_freq_1 <= 32'd0;
      product_sum_1 <= 48'd0;
      product_carry_1 <= 48'd0;
    end else begin
      difference_low_1 <= {1'b0, nominal_delay[15:0]} - {1'b0, tau[15:0]};
      nominal_high_1 <= nominal_delay[31:16];
      tau_high_1 <= tau[31:16];
      control_1 <= control;
      phase_1 <= control[1] ? phi : manual_phase;
      manual_whole_1 <= manual_whole;
      manual_mu_1 <= manual_delay[15:0];
      manual_freq_1 <= manual_freq;
      product_sum_1 <= level_6[0];
      product_carry_1 <= level_6[1];
    end
  end

  // Settings stage 2: high half of A, and the product sum in 16-bit pieces,
  // the upper two for either carry in
  logic settings_2_clk;
  logic [31:0] difference_2;
  logic [1:0] control_2;
  logic [8:0] manual_whole_2;
  logic [15:0] manual_mu_2;
  logic [31:0] phase_2;
  logic [31:0] manual_freq_2;
  logic product_low_carry_2;
  logic [16:0] product_middle_2;
  logic [16:0] product_middle_carried_2;
  logic [15:0] product_high_2;
  logic [15:0] product_high_carried_2;
  logic [16:0] product_low;

  clock_gate u_settings_2_gate (
    .clk       (clk),
    .enable    (valid_1 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_2_clk)
  );

  assign product_low = {1'b0, product_sum_1[15:0]} + {1'b0, product_carry_1[15:0]};

  always_ff @(posedge settings_2_clk or negedge rst_n) begin
    if (!rst_n) begin
      difference_2 <= 32'd0;
      control_2 <= 2'b00;
      manual_whole_2 <= 9'd10;
      manual_mu_2 <= 16'd0;
      phase_2 <= 32'd0;
      manual_freq_2 <= 32'd0;
      product_low_carry_2 <= 1'b0;
      product_middle_2 <= 17'd0;
      product_middle_carried_2 <= 17'd0;
      product_high_2 <= 16'd0;
      product_high_carried_2 <= 16'd0;
    end else begin
      difference_2 <= {nominal_high_1 - tau_high_1 - {15'd0, difference_low_1[16]}, difference_low_1[15:0]};
      control_2 <= control_1;
      manual_whole_2 <= manual_whole_1;
      manual_mu_2 <= manual_mu_1;
      phase_2 <= phase_1;
      manual_freq_2 <= manual_freq_1;
      product_low_carry_2 <= product_low[16];
      product_middle_2 <= {1'b0, product_sum_1[31:16]} + {1'b0, product_carry_1[31:16]};
      product_middle_carried_2 <= {1'b0, product_sum_1[31:16]} + {1'b0, product_carry_1[31:16]} + 17'd1;
      product_high_2 <= product_sum_1[47:32] + product_carry_1[47:32];
      product_high_carried_2 <= product_sum_1[47:32] + product_carry_1[47:32] + 16'd1;
    end
  end

  // Settings stage 3: clamp, and FREQ = product[47:16]
  logic settings_3_clk;
  logic signed [12:0] whole;
  logic below;
  logic above;
  logic [16:0] product_middle;
  logic [15:0] product_high;

  clock_gate u_settings_3_gate (
    .clk       (clk),
    .enable    (valid_2 || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_3_clk)
  );

  assign whole = difference_2[31:19];
  assign below = whole < 13'sd2;
  assign above = whole > 13'sd510;
  assign product_middle = product_low_carry_2 ? product_middle_carried_2 : product_middle_2;
  assign product_high = product_middle[16] ? product_high_carried_2 : product_high_2;

  always_ff @(posedge settings_3_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_clamped <= 1'b0;
      update_delay <= 9'd10;
      update_mu <= 16'd0;
      update_phase <= 32'd0;
      update_freq <= 32'd0;
    end else begin
      if (!control_2[0]) begin
        delay_clamped <= 1'b0;
        update_delay <= manual_whole_2;
        update_mu <= manual_mu_2;
      end else if (below) begin
        delay_clamped <= 1'b1;
        update_delay <= 9'd2;
        update_mu <= 16'd0;
      end else if (above) begin
        delay_clamped <= 1'b1;
        update_delay <= 9'd510;
        update_mu <= 16'hFFFF;
      end else begin
        delay_clamped <= 1'b0;
        update_delay <= whole[8:0];
        update_mu <= difference_2[18:3];
      end
      update_phase <= phase_2;
      update_freq <= control_2[1] ? {product_high, product_middle[15:0]} : manual_freq_2;
    end
  end

endmodule
