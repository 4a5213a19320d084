// Direct-path time-and-phase aligner. The channel path delays, interpolates
// and rotates each of eight antenna channels, while the correlator, peak
// estimator and tracking loop measure the site's offset on the reference
// stream once a pulse and steer the channel path at the next pulse.
module aligner #(
  parameter int LAGS = 12
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_reg,
  input  logic        rst_reg_n,

  input  logic [31:0] w_ch_data,
  input  logic [2:0]  w_ch_tag,
  input  logic        w_ch_valid,
  input  logic [31:0] w_ref_data,
  input  logic        w_ref_valid,

  output logic [31:0] e_ch_data,
  output logic [2:0]  e_ch_tag,
  output logic        e_ch_valid,
  output logic [79:0] e_est_data,
  output logic        e_est_valid,

  input  logic        n_pulse_start,
  input  logic        n_reg_req,
  input  logic        n_reg_write,
  input  logic [9:0]  n_reg_addr,
  input  logic [31:0] n_reg_wdata,
  output logic        n_reg_ack,
  output logic [31:0] n_reg_rdata,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Resets
  logic core_rst_n;
  logic reg_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_raw_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_raw_n (rst_reg_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_n)
  );

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Channel path
  logic [31:0]  ref_data;
  logic         ref_valid;
  logic [31:0]  sample_data;
  logic [2:0]   sample_slot;
  logic [8:0]   sample_frame;
  logic         sample_written;
  logic         frame_wrap;
  logic         update_take;
  logic [31:0]  pending_phase;
  logic [8:0]   delay_new;
  logic [15:0]  frame_mu;
  logic         stage_valid;
  logic [31:0]  stage_phase;
  logic [31:0]  stage_freq;
  logic         stream_locked;
  logic         mismatch_pulse;
  logic         missing_pulse;
  logic         update_pending;
  logic [15:0]  applied_mu;
  logic [8:0]   applied_delay;
  logic [127:0] north_taps;
  logic [127:0] south_taps;
  logic         gather_valid;
  logic [2:0]   gather_tag;
  logic [15:0]  gather_mu;
  logic [16:0]  nco_cos;
  logic [16:0]  nco_sin;
  logic [21:0]  resampled_i;
  logic [21:0]  resampled_q;
  logic         resampled_valid;
  logic [2:0]   resampled_tag;

  // Settings from the tracking loop
  logic         update_valid;
  logic [8:0]   update_delay;
  logic [15:0]  update_mu;
  logic [31:0]  update_phase;
  logic [31:0]  update_freq;

  input_stage u_input (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .w_ch_data      (w_ch_data),
    .w_ch_tag       (w_ch_tag),
    .w_ch_valid     (w_ch_valid),
    .w_ref_data     (w_ref_data),
    .w_ref_valid    (w_ref_valid),
    .update_valid   (update_valid),
    .update_delay   (update_delay),
    .update_mu      (update_mu),
    .update_phase   (update_phase),
    .update_freq    (update_freq),
    .ref_data       (ref_data),
    .ref_valid      (ref_valid),
    .sample_data    (sample_data),
    .sample_slot    (sample_slot),
    .sample_frame   (sample_frame),
    .sample_written (sample_written),
    .frame_wrap     (frame_wrap),
    .update_take    (update_take),
    .delay_new      (delay_new),
    .pending_phase  (pending_phase),
    .frame_mu       (frame_mu),
    .stage_valid    (stage_valid),
    .stage_phase    (stage_phase),
    .stage_freq     (stage_freq),
    .stream_locked  (stream_locked),
    .mismatch_pulse (mismatch_pulse),
    .missing_pulse  (missing_pulse),
    .update_pending (update_pending),
    .applied_mu     (applied_mu)
  );

  delay_buffer u_buffer (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .sample_data    (sample_data),
    .sample_slot    (sample_slot),
    .sample_frame   (sample_frame),
    .sample_written (sample_written),
    .update_take    (update_take),
    .delay_new      (delay_new),
    .frame_mu       (frame_mu),
    .north_taps     (north_taps),
    .south_taps     (south_taps),
    .gather_valid   (gather_valid),
    .gather_tag     (gather_tag),
    .gather_mu      (gather_mu),
    .applied_delay  (applied_delay)
  );

  nco u_nco (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .stream_locked (stream_locked),
    .sample_slot   (sample_slot),
    .frame_wrap    (frame_wrap),
    .resampled_tag (resampled_tag),
    .update_take   (update_take),
    .pending_phase (pending_phase),
    .stage_valid   (stage_valid),
    .stage_phase   (stage_phase),
    .stage_freq    (stage_freq),
    .nco_cos       (nco_cos),
    .nco_sin       (nco_sin)
  );

  resampler u_resampler (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .north_taps      (north_taps),
    .south_taps      (south_taps),
    .gather_valid    (gather_valid),
    .gather_tag      (gather_tag),
    .gather_mu       (gather_mu),
    .resampled_i     (resampled_i),
    .resampled_q     (resampled_q),
    .resampled_valid (resampled_valid),
    .resampled_tag   (resampled_tag)
  );

  rotator u_rotator (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .resampled_i     (resampled_i),
    .resampled_q     (resampled_q),
    .resampled_valid (resampled_valid),
    .resampled_tag   (resampled_tag),
    .nco_cos         (nco_cos),
    .nco_sin         (nco_sin),
    .e_ch_data       (e_ch_data),
    .e_ch_tag        (e_ch_tag),
    .e_ch_valid      (e_ch_valid)
  );

  // Measurement
  logic         accept;
  logic         ignored;
  logic         busy;
  logic [13:0]  window_start_used;
  logic         window_done;
  logic [4:0]   read_lag;
  logic [28:0]  read_i;
  logic [28:0]  read_q;
  logic         estimate_ready;
  logic [31:0]  measured_delay;
  logic [15:0]  measured_phase;
  logic         end_flag;
  logic         low_flag;
  logic [9:0]   peak_magnitude;

  // Register file outputs
  logic [1:0]   control;
  logic [13:0]  window_start;
  logic [11:0]  code_length;
  logic [31:0]  loop_gains;
  logic [31:0]  peak_threshold;
  logic [31:0]  nominal_delay;
  logic [15:0]  freq_scale;
  logic [24:0]  manual_delay;
  logic [31:0]  manual_phase;
  logic [31:0]  manual_freq;
  logic         update_trigger;

  // Code memory access
  logic         code_request;
  logic         code_write;
  logic [7:0]   code_address;
  logic [15:0]  code_write_data;
  logic         code_owned;
  logic         code_read_valid;
  logic [15:0]  code_read_data;

  // Loop state
  logic [31:0]  loop_delay;
  logic [31:0]  loop_delay_rate;
  logic [31:0]  loop_phase;
  logic [31:0]  loop_phase_rate;
  logic         delay_clamped;

  correlator #(
    .LAGS (LAGS)
  ) u_correlator (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pulse_start       (n_pulse_start),
    .ref_data          (ref_data),
    .ref_valid         (ref_valid),
    .window_start      (window_start),
    .code_length       (code_length),
    .estimate_loaded   (e_est_valid),
    .accept            (accept),
    .ignored           (ignored),
    .busy              (busy),
    .window_start_used (window_start_used),
    .window_done       (window_done),
    .read_lag          (read_lag),
    .read_i            (read_i),
    .read_q            (read_q),
    .code_request      (code_request),
    .code_write        (code_write),
    .code_address      (code_address),
    .code_write_data   (code_write_data),
    .code_owned        (code_owned),
    .code_read_valid   (code_read_valid),
    .code_read_data    (code_read_data)
  );

  peak_estimator #(
    .LAGS (LAGS)
  ) u_estimator (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .accept         (accept),
    .peak_threshold (peak_threshold),
    .window_start   (window_start_used),
    .window_done    (window_done),
    .read_lag       (read_lag),
    .read_i         (read_i),
    .read_q         (read_q),
    .estimate_ready (estimate_ready),
    .measured_delay (measured_delay),
    .measured_phase (measured_phase),
    .end_flag       (end_flag),
    .low_flag       (low_flag),
    .peak_magnitude (peak_magnitude)
  );

  tracking_loop u_loop (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pulse_start     (n_pulse_start),
    .accept          (accept),
    .ignored         (ignored),
    .control         (control),
    .loop_gains      (loop_gains),
    .estimate_ready  (estimate_ready),
    .measured_delay  (measured_delay),
    .measured_phase  (measured_phase),
    .end_flag        (end_flag),
    .low_flag        (low_flag),
    .peak_magnitude  (peak_magnitude),
    .reg_trigger     (update_trigger),
    .nominal_delay   (nominal_delay),
    .freq_scale      (freq_scale),
    .manual_delay    (manual_delay),
    .manual_phase    (manual_phase),
    .manual_freq     (manual_freq),
    .e_est_valid     (e_est_valid),
    .e_est_data      (e_est_data),
    .update_valid    (update_valid),
    .update_delay    (update_delay),
    .update_mu       (update_mu),
    .update_phase    (update_phase),
    .update_freq     (update_freq),
    .loop_delay      (loop_delay),
    .loop_delay_rate (loop_delay_rate),
    .loop_phase      (loop_phase),
    .loop_phase_rate (loop_phase_rate),
    .delay_clamped   (delay_clamped)
  );

  // Register port
  logic         request;
  logic         access_sequence;
  logic         held_write;
  logic [9:0]   held_address;
  logic [31:0]  held_write_data;
  logic         done;
  logic         done_sequence;
  logic [31:0]  read_data;

  reg_port u_reg_port (
    .clk             (clk_reg),
    .rst_n           (reg_rst_n),
    .n_reg_req       (n_reg_req),
    .n_reg_write     (n_reg_write),
    .n_reg_addr      (n_reg_addr),
    .n_reg_wdata     (n_reg_wdata),
    .n_reg_ack       (n_reg_ack),
    .n_reg_rdata     (n_reg_rdata),
    .request         (request),
    .access_sequence (access_sequence),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .done            (done),
    .done_sequence   (done_sequence),
    .read_data       (read_data)
  );

  reg_file u_reg_file (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .request         (request),
    .access_sequence (access_sequence),
    .held_write      (held_write),
    .held_address    (held_address),
    .held_write_data (held_write_data),
    .done            (done),
    .done_sequence   (done_sequence),
    .read_data       (read_data),
    .stream_locked   (stream_locked),
    .mismatch_pulse  (mismatch_pulse),
    .missing_pulse   (missing_pulse),
    .applied_delay   (applied_delay),
    .applied_mu      (applied_mu),
    .update_pending  (update_pending),
    .accept          (accept),
    .ignored         (ignored),
    .busy            (busy),
    .code_owned      (code_owned),
    .code_read_valid (code_read_valid),
    .code_read_data  (code_read_data),
    .code_request    (code_request),
    .code_write      (code_write),
    .code_address    (code_address),
    .code_write_data (code_write_data),
    .loop_delay      (loop_delay),
    .loop_delay_rate (loop_delay_rate),
    .loop_phase      (loop_phase),
    .loop_phase_rate (loop_phase_rate),
    .delay_clamped   (delay_clamped),
    .control         (control),
    .window_start    (window_start),
    .code_length     (code_length),
    .loop_gains      (loop_gains),
    .peak_threshold  (peak_threshold),
    .nominal_delay   (nominal_delay),
    .freq_scale      (freq_scale),
    .manual_delay    (manual_delay),
    .manual_phase    (manual_phase),
    .manual_freq     (manual_freq),
    .update_trigger  (update_trigger)
  );

endmodule
