// Self-checking top-level testbench of the aligner
`timescale 1ns / 1ps

module aligner_tb;
  import aligner_model::*;

  localparam int LAGS = 12;
  localparam int PATH_CYCLES = 18;
  localparam int ESTIMATE_LIMIT = 256;
  localparam int RING = 64;
  localparam int HISTORY = 1024;
  localparam int CANDIDATES = 8;
  localparam int ACCESS_DONE = 0;
  localparam int ACCESS_ABORTED = 1;
  localparam int ACCESS_TIMEOUT = 2;
  localparam real TWO_PI = 6.283185307179586;

  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        clk_reg = 1'b0;
  logic        rst_reg_n = 1'b0;
  logic [31:0] w_ch_data = '0;
  logic [2:0]  w_ch_tag = '0;
  logic        w_ch_valid = 1'b0;
  logic [31:0] w_ref_data = '0;
  logic        w_ref_valid = 1'b0;
  logic [31:0] e_ch_data;
  logic [2:0]  e_ch_tag;
  logic        e_ch_valid;
  logic [79:0] e_est_data;
  logic        e_est_valid;
  logic        n_pulse_start = 1'b0;
  logic        n_reg_req = 1'b0;
  logic        n_reg_write = 1'b0;
  logic [9:0]  n_reg_addr = '0;
  logic [31:0] n_reg_wdata = '0;
  logic        n_reg_ack;
  logic [31:0] n_reg_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  aligner dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .w_ch_data     (w_ch_data),
    .w_ch_tag      (w_ch_tag),
    .w_ch_valid    (w_ch_valid),
    .w_ref_data    (w_ref_data),
    .w_ref_valid   (w_ref_valid),
    .e_ch_data     (e_ch_data),
    .e_ch_tag      (e_ch_tag),
    .e_ch_valid    (e_ch_valid),
    .e_est_data    (e_est_data),
    .e_est_valid   (e_est_valid),
    .n_pulse_start (n_pulse_start),
    .n_reg_req     (n_reg_req),
    .n_reg_write   (n_reg_write),
    .n_reg_addr    (n_reg_addr),
    .n_reg_wdata   (n_reg_wdata),
    .n_reg_ack     (n_reg_ack),
    .n_reg_rdata   (n_reg_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks

  real period_ns = 8.5;
  bit  core_clock_held = 0;

  // A held core clock stays low and resumes on the same half-period grid
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.5;
    forever begin
      #(period_ns / 2.0);
      clk_core = core_clock_held ? 1'b0 : ~clk_core;
    end
  end

  initial begin
    #3.1;
    forever begin
      clk_reg = ~clk_reg;
      #20.0;
    end
  end

  // Error reporting

  int error_count = 0;
  int checked_samples = 0;
  int checked_estimates = 0;
  int checked_reads = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  // A check the bench cannot make because of its own stimulus
  function automatic void stimulus_fail(string message);
    fail({"stimulus ", message});
  endfunction

  // Model state

  register_file registers = new();
  frame_counter frames = new();
  tracking_loop loop_state = new();
  correlator    correlation = new(LAGS);

  logic [31:0] buffer [8][512];

  settings_t   current = reset_settings();
  logic [31:0] current_phase = '0;
  int          current_cos = 32768;
  int          current_sin = 0;
  bit          phase_ambiguous = 0;
  logic [31:0] applied_word = 32'h000A_0000;
  logic [31:0] applied_previous = 32'h000A_0000;
  int          applied_edge = 0;

  // Update from a pulse start, whose trigger edge is exact
  bit          pending_valid = 0;
  int          pending_edge = 0;
  settings_t   pending = '0;
  bit          queued_valid = 0;
  int          queued_edge = 0;
  settings_t   queued = '0;

  // Update from a register write, whose core edge lies between the request and the acknowledge
  bit          write_update_active = 0;
  bit          write_update_settled = 0;
  bit          write_update_switch = 0;
  settings_t   write_update = '0;
  int          write_update_first_edge = 0;
  int          write_update_last_edge = 0;
  bit          write_update_acked = 0;
  bit          write_update_later = 0;
  int          write_update_chosen = 0;
  int          write_update_settle_edge = 0;
  int          candidate_count = 0;
  int          candidate_edge [CANDIDATES];
  logic [31:0] candidate_phase [CANDIDATES];
  int          candidate_cos [CANDIDATES];
  int          candidate_sin [CANDIDATES];
  bit          candidate_alive [CANDIDATES];

  // Expected east channel output per edge
  logic [35:0] ring_expect [RING];
  bit          ring_uncertain [RING];
  logic [35:0] ring_candidate [RING][CANDIDATES];
  bit          ring_has_candidate [RING][CANDIDATES];

  // Estimator
  bit           busy = 0;
  bit           window_closed = 0;
  int           pulse_edge = 0;
  int           window_first = 0;
  int           window_close = 0;
  pulse_setup_t pulse_setup = '0;
  estimate_t    closed_estimate = '0;
  int           skipped = 0;
  int           pulses_accepted = 0;
  int           estimates_done = 0;
  logic [15:0]  ignored_count = '0;
  logic [15:0]  pulse_count = '0;
  int           estimate_latency_max = 0;
  int           estimate_latency_last = 0;
  bit           start_on_estimate = 0;
  bit           trace_estimates = 0;
  logic [79:0]  last_estimate_word = '0;

  // Core edges and the inputs sampled at the latest one

  int          edge_count = 0;
  int          release_edges = 0;
  bit          edge_functional = 0;
  logic        in_ch_valid = 1'b0;
  logic [2:0]  in_ch_tag = '0;
  logic [31:0] in_ch_data = '0;
  logic        in_ref_valid = 1'b0;
  logic [31:0] in_ref_data = '0;
  logic        in_pulse = 1'b0;

  // The core acts first on the third rising edge after rst_core_n rises, behind its two-flop synchronizer,
  // and on the first one when test_mode bypasses the synchronizer
  always @(posedge clk_core) begin
    edge_count++;
    if (!rst_core_n) release_edges = 0;
    else if (test_mode) release_edges = 3;
    else if (release_edges < 3) release_edges++;
    edge_functional = rst_core_n && release_edges >= 3;
    in_ch_valid = w_ch_valid;
    in_ch_tag = w_ch_tag;
    in_ch_data = w_ch_data;
    in_ref_valid = w_ref_valid;
    in_ref_data = w_ref_data;
    in_pulse = n_pulse_start;
  end

  function automatic bit core_running();
    return rst_core_n && release_edges >= 3;
  endfunction

  // Stimulus controls

  bit          stream_on = 0;
  int          stream_tag = 0;
  int          stream_index [8];
  int          gap_left = 0;
  int          corrupt_left = 0;
  int          tag_offset = 0;
  int          channel_amplitude = 7000;
  int          channel_noise = 3000;
  bit          boundary_on = 0;
  logic [15:0] boundary_pattern [4] = '{16'(-8868), 16'(-1456), 16'(-11246), 16'(16584)};
  bit          ref_on = 0;
  int          ref_noise = 40;
  int          ref_invalid_first = -1;
  int          ref_invalid_last = -1;
  bit          burst_on = 0;
  real         burst_origin = 0.0;
  real         burst_amplitude = 0.0;
  real         burst_phase = 0.0;
  int          burst_length = 0;
  bit          burst_chips [MAX_CHIPS];
  bit          pulse_request = 0;
  bit          burst_request = 0;
  real         burst_delay = 0.0;
  real         burst_request_amplitude = 0.0;
  real         burst_request_phase = 0.0;
  bit          tx_code [MAX_CHIPS];
  int unsigned random_state = 32'h1234_5678;

  int          history_edge [8][HISTORY];
  logic [31:0] history_data [8][HISTORY];
  int          history_next [8];

  // Measurements
  bit          latency_on = 0;
  int          latency_delay = 0;
  int          latency_count = 0;
  int          latency_min = 0;
  int          latency_max = 0;
  bit          throughput_on = 0;
  int          throughput_edges = 0;
  int          throughput_valid = 0;

  logic        out_ch_valid;
  logic [2:0]  out_ch_tag;
  logic [31:0] out_ch_data;
  logic        out_est_valid;
  logic [79:0] out_est_data;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int noise(int amplitude);
    if (amplitude <= 0) return 0;
    return int'(next_random() % (2 * amplitude + 1)) - amplitude;
  endfunction

  function automatic logic [15:0] to_sample(real value);
    int rounded;
    rounded = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return 16'(rounded);
  endfunction

  // Settings and the channel path

  function automatic logic [31:0] settings_word(settings_t settings);
    return {7'd0, settings.delay, settings.mu};
  endfunction

  function automatic void set_current(settings_t settings, logic [31:0] phase);
    if (settings_word(settings) != applied_word) begin
      applied_previous = applied_word;
      applied_word = settings_word(settings);
      applied_edge = edge_count;
    end
    current = settings;
    current_phase = phase;
    nco_cos_sin(current_phase, current_cos, current_sin);
  endfunction

  function automatic logic [35:0] slot_output(slot_result_t slot, int delay, logic [15:0] mu, int cosine, int sine);
    int          n;
    int          c;
    logic [31:0] sample;
    if (!frames.output_valid(slot, delay)) return '0;
    n = slot.frame;
    c = int'(slot.slot);
    sample = resample(buffer[c][(n - delay + 1) & 511], buffer[c][(n - delay) & 511],
                      buffer[c][(n - delay - 1) & 511], buffer[c][(n - delay - 2) & 511], mu, cosine, sine);
    return {1'b1, slot.slot, sample};
  endfunction

  function automatic void frame_start();
    if (pending_valid && edge_count - 3 >= pending_edge + 16) begin
      pending_valid = 0;
      set_current(pending, pending.phase);
      phase_ambiguous = (pending.freq != 0) && !frames.locked;
      if (queued_valid) begin
        queued_valid = 0;
        pending_valid = 1;
        pending = queued;
        pending_edge = queued_edge;
      end
    end else begin
      current_phase = current_phase + current.freq;
      nco_cos_sin(current_phase, current_cos, current_sin);
    end
    if (write_update_active && !write_update_settled) begin
      for (int j = 0; j < candidate_count; j++) begin
        candidate_phase[j] = candidate_phase[j] + write_update.freq;
        nco_cos_sin(candidate_phase[j], candidate_cos[j], candidate_sin[j]);
      end
      if (write_update_later && edge_count >= write_update_first_edge + 19 &&
          (!write_update_acked || edge_count < write_update_last_edge + 27)) begin
        if (candidate_count == CANDIDATES) begin
          stimulus_fail("register update open for too many frames");
        end else begin
          candidate_edge[candidate_count] = edge_count;
          candidate_phase[candidate_count] = write_update.phase;
          nco_cos_sin(write_update.phase, candidate_cos[candidate_count], candidate_sin[candidate_count]);
          candidate_alive[candidate_count] = 1;
          candidate_count++;
        end
      end
      if (write_update_acked && edge_count >= write_update_last_edge + 19) write_update_later = 0;
    end
  endfunction

  function automatic void channel_step();
    slot_result_t slot;
    int           k;
    if (write_update_switch) begin
      write_update_switch = 0;
      write_update_settled = 1;
      write_update_settle_edge = edge_count;
      set_current(write_update, candidate_phase[write_update_chosen]);
      phase_ambiguous = (write_update.freq != 0) && !frames.locked;
    end
    if (write_update_active && write_update_settled && edge_count >= write_update_settle_edge + RING)
      write_update_active = 0;
    slot = frames.step(in_ch_valid, in_ch_tag);
    if (slot.frame_start) frame_start();
    k = edge_count & (RING - 1);
    ring_expect[k] = slot_output(slot, int'(current.delay), current.mu, current_cos, current_sin);
    ring_uncertain[k] = write_update_active && !write_update_settled;
    for (int j = 0; j < CANDIDATES; j++) ring_has_candidate[k][j] = 0;
    if (ring_uncertain[k]) begin
      for (int j = 0; j < candidate_count; j++) begin
        ring_has_candidate[k][j] = 1;
        ring_candidate[k][j] = slot_output(slot, int'(write_update.delay), write_update.mu,
                                           candidate_cos[j], candidate_sin[j]);
      end
    end
    if (phase_ambiguous && ring_expect[k][35])
      stimulus_fail("a valid output depends on an NCO phase that a lock or an unlocked update left unknown");
    if (slot.written) buffer[int'(slot.slot)][slot.frame & 511] = in_ch_data;
  endfunction

  // Estimator and tracking loop

  // Edge T(U) of the update frame of a trigger, in the phase the frame counter has now
  function automatic int update_frame_edge(int trigger);
    int first;
    int slot;
    first = trigger + 19;
    slot = (frames.slot + first - edge_count + 1) % 8;
    if (slot < 0) slot += 8;
    return first + (8 - slot) % 8;
  endfunction

  function automatic void accept_pulse();
    if (write_update_active && !write_update_settled)
      stimulus_fail("pulse start accepted while a register update is unresolved");
    pulse_setup = registers.pulse_setup();
    correlation.start(pulse_setup, registers);
    busy = 1;
    window_closed = 0;
    skipped = 0;
    pulse_edge = edge_count;
    window_first = edge_count + int'(pulse_setup.window_start);
    window_close = window_first + correlation.window_samples() - 1;
    pulse_count++;
    pulses_accepted++;
    if (pending_valid && edge_count > update_frame_edge(pending_edge) - 8) begin
      queued = loop_state.settings(registers);
      queued_valid = 1;
      queued_edge = edge_count;
    end else begin
      pending = loop_state.settings(registers);
      pending_valid = 1;
      pending_edge = edge_count;
    end
  endfunction

  function automatic void estimate_arrived();
    logic [79:0] expected;
    int          latency;
    if (!busy || !window_closed) begin
      fail($sformatf("e_est_valid at edge %0d with no closed window (busy %0d)", edge_count, busy));
      return;
    end
    latency = edge_count - window_close;
    if (latency > estimate_latency_max) estimate_latency_max = latency;
    estimate_latency_last = latency;
    loop_state.update(closed_estimate, pulse_setup, skipped);
    expected = estimate_word(closed_estimate, loop_state.omega, skipped);
    last_estimate_word = out_est_data;
    checked_estimates++;
    if (out_est_data !== expected)
      fail($sformatf("estimate word of the pulse at edge %0d: seen %h, expected %h", pulse_edge, out_est_data, expected));
    busy = 0;
    window_closed = 0;
    estimates_done++;
    if (trace_estimates)
      $display("estimate at edge %0d: m_delay %0d m_phase %h flags %b%b skipped %0d peak %0d magnitude %0d, loop %0d %0d %h %h",
               edge_count, $signed(closed_estimate.m_delay), closed_estimate.m_phase, closed_estimate.end_flag,
               closed_estimate.low_flag, skipped, closed_estimate.peak, closed_estimate.magnitude,
               loop_state.tau, loop_state.rho, loop_state.phi, loop_state.omega);
  endfunction

  // A start sampled at the edge that loads the estimate word is still inside the pulse, so it is
  // counted in that word's skipped field before the word is checked.
  function automatic void estimator_step();
    bit busy_at_edge;
    busy_at_edge = busy;
    if (in_pulse && busy_at_edge) begin
      if (ignored_count != 16'hFFFF) ignored_count++;
      if (skipped < 15) skipped++;
    end
    if (out_est_valid) begin
      estimate_arrived();
    end else if (busy && window_closed && edge_count - window_close >= ESTIMATE_LIMIT) begin
      fail($sformatf("no estimate word within %0d cycles of the window close at edge %0d", ESTIMATE_LIMIT, window_close));
      busy = 0;
      window_closed = 0;
    end
    if (in_pulse && out_est_valid) start_on_estimate = 1;
    if (in_pulse && !busy_at_edge) accept_pulse();
    if (busy && !window_closed && edge_count >= window_first) begin
      correlation.add(edge_count - window_first, in_ref_valid, in_ref_data);
      if (edge_count == window_close) begin
        closed_estimate = correlation.finish();
        window_closed = 1;
      end
    end
  endfunction

  function automatic void model_reset();
    registers.reset();
    frames.reset();
    loop_state.reset();
    correlation.clear();
    pending_valid = 0;
    queued_valid = 0;
    phase_ambiguous = 0;
    write_update_active = 0;
    write_update_settled = 0;
    write_update_switch = 0;
    set_current(reset_settings(), '0);
    applied_previous = applied_word;
    busy = 0;
    window_closed = 0;
    skipped = 0;
    ignored_count = '0;
    pulse_count = '0;
    for (int k = 0; k < RING; k++) begin
      ring_expect[k] = '0;
      ring_uncertain[k] = 0;
    end
    if (access_active) access_core_reset = 1;
  endfunction

  // Register accesses as the core sees them

  bit          access_active = 0;
  bit          access_write = 0;
  logic [9:0]  access_addr = '0;
  logic [31:0] access_data = '0;
  int          access_pulses = 0;
  int          access_estimates = 0;
  bit          access_core_reset = 0;
  logic [31:0] access_counter = '0;
  logic [31:0] read_values [$];
  int          access_cycles = 0;
  logic [31:0] access_rdata = '0;
  int          access_ack_edge = 0;

  // A further value that a read of one address may return, for a write the specification leaves open
  bit          read_also_on = 0;
  logic [9:0]  read_also_addr = '0;
  logic [31:0] read_also_value = '0;

  function automatic string register_name(logic [9:0] addr);
    if (registers.is_code(addr)) return $sformatf("CODE[%0d]", addr[7:0]);
    case (addr)
      REG_ID:              return "ID";
      REG_CONTROL:         return "CONTROL";
      REG_WINDOW_START:    return "WINDOW_START";
      REG_CODE_LENGTH:     return "CODE_LENGTH";
      REG_LOOP_GAINS:      return "LOOP_GAINS";
      REG_PEAK_THRESHOLD:  return "PEAK_THRESHOLD";
      REG_NOMINAL_DELAY:   return "NOMINAL_DELAY";
      REG_FREQ_SCALE:      return "FREQ_SCALE";
      REG_MANUAL_DELAY:    return "MANUAL_DELAY";
      REG_MANUAL_PHASE:    return "MANUAL_PHASE";
      REG_MANUAL_FREQ:     return "MANUAL_FREQ";
      REG_STATUS:          return "STATUS";
      REG_MISMATCH_COUNT:  return "MISMATCH_COUNT";
      REG_MISSING_COUNT:   return "MISSING_COUNT";
      REG_IGNORED_PULSES:  return "IGNORED_PULSES";
      REG_PULSE_COUNT:     return "PULSE_COUNT";
      REG_LOOP_DELAY:      return "LOOP_DELAY";
      REG_LOOP_DELAY_RATE: return "LOOP_DELAY_RATE";
      REG_LOOP_PHASE:      return "LOOP_PHASE";
      REG_LOOP_PHASE_RATE: return "LOOP_PHASE_RATE";
      REG_APPLIED_DELAY:   return "APPLIED_DELAY";
      default:             return $sformatf("address %h", addr);
    endcase
  endfunction

  function automatic bit update_open();
    return pending_valid || queued_valid || (write_update_active && !write_update_settled);
  endfunction

  function automatic logic [31:0] model_read(logic [9:0] addr);
    case (addr)
      REG_STATUS:          return {28'd0, update_open(), loop_state.clamped, busy, frames.locked};
      REG_MISMATCH_COUNT:  return {16'd0, frames.mismatch_count};
      REG_MISSING_COUNT:   return {16'd0, frames.missing_count};
      REG_IGNORED_PULSES:  return {16'd0, ignored_count};
      REG_PULSE_COUNT:     return {16'd0, pulse_count};
      REG_LOOP_DELAY:      return loop_state.tau;
      REG_LOOP_DELAY_RATE: return loop_state.rho;
      REG_LOOP_PHASE:      return loop_state.phi;
      REG_LOOP_PHASE_RATE: return loop_state.omega;
      REG_APPLIED_DELAY:   return applied_word;
      default:             return registers.read(addr);
    endcase
  endfunction

  function automatic void add_read_value(logic [31:0] value);
    foreach (read_values[i])
      if (read_values[i] == value) return;
    read_values.push_back(value);
  endfunction

  // The core performs a read at some edge between request and acknowledge, so every value the model
  // holds in that time is accepted. The edge at which an update clears the pending bit or reaches
  // APPLIED_DELAY inside its frame is not modelled, so both values stand near it.
  function automatic void sample_read();
    logic [31:0] value;
    value = model_read(access_addr);
    add_read_value(value);
    if (read_also_on && access_addr == read_also_addr) add_read_value(read_also_value);
    if (access_addr == REG_STATUS) begin
      if (update_open() || edge_count - applied_edge < 16) add_read_value(value ^ 32'h8);
    end
    if (access_addr == REG_APPLIED_DELAY) begin
      if (edge_count - applied_edge < 16) add_read_value(applied_previous);
      if (pending_valid && edge_count >= pending_edge + 12) add_read_value(settings_word(pending));
    end
  endfunction

  // Settings are applied to the model when the request rises. The checks at the acknowledge fail the run
  // if a pulse start or an estimate word fell inside the access and so depended on the exact edge.
  function automatic void access_begin(bit write, logic [9:0] addr, logic [31:0] data);
    access_active = 1;
    access_write = write;
    access_addr = addr;
    access_data = data;
    access_pulses = pulses_accepted;
    access_estimates = estimates_done;
    access_core_reset = 0;
    if (!write) begin
      read_values.delete();
      sample_read();
      return;
    end
    if (registers.is_trigger(addr)) begin
      if (update_open() || write_update_active)
        stimulus_fail($sformatf("write of %s while another update is open", access_name));
      registers.write(addr, data);
      write_update = loop_state.settings(registers);
      write_update_active = 1;
      write_update_settled = 0;
      write_update_switch = 0;
      write_update_first_edge = edge_count + 1;
      write_update_acked = 0;
      write_update_later = 1;
      candidate_count = 0;
    end else if (registers.is_setting(addr)) begin
      registers.write(addr, data);
    end else if (registers.is_counter(addr)) begin
      access_counter = model_read(addr);
    end
  endfunction

  function automatic void clear_counter(logic [9:0] addr);
    case (addr)
      REG_MISMATCH_COUNT: frames.mismatch_count = '0;
      REG_MISSING_COUNT:  frames.missing_count = '0;
      REG_IGNORED_PULSES: ignored_count = '0;
      REG_PULSE_COUNT:    pulse_count = '0;
      default: ;
    endcase
  endfunction

  function automatic void access_end(logic [31:0] rdata);
    bit later_left;
    access_active = 0;
    if (!access_write) begin
      checked_reads++;
      foreach (read_values[i])
        if (read_values[i] == rdata) return;
      fail($sformatf("read of %s returned %h, expected %h", access_name, rdata, read_values[0]));
      return;
    end
    if (rdata != '0) fail($sformatf("write of %s acknowledged with read data %h", access_name, rdata));
    if (access_core_reset) begin
      // Acknowledged while the core is still held, the write was performed before the reset, and only
      // the code memory keeps it. Otherwise it is performed again after the reset.
      if (!core_running() || release_edges < 3) begin
        if (registers.is_code(access_addr)) registers.write(access_addr, access_data);
        return;
      end
      if (registers.is_trigger(access_addr)) stimulus_fail("update trigger write across a core reset");
      else if (registers.is_counter(access_addr)) clear_counter(access_addr);
      else registers.write(access_addr, access_data);
      return;
    end
    if (registers.is_setting(access_addr) || registers.is_code(access_addr)) begin
      if (pulses_accepted != access_pulses)
        stimulus_fail($sformatf("pulse start accepted during the write of %s", access_name));
    end
    if (registers.is_trigger(access_addr)) begin
      if (estimates_done != access_estimates)
        stimulus_fail($sformatf("estimate word during the write of %s", access_name));
      write_update_acked = 1;
      write_update_last_edge = edge_count;
      later_left = 1;
      for (int j = 0; j < candidate_count; j++) begin
        if (candidate_edge[j] >= edge_count + 27) candidate_alive[j] = 0;
        if (candidate_edge[j] >= edge_count + 19) later_left = 0;
      end
      if (!later_left) write_update_later = 0;
    end else if (registers.is_code(access_addr)) begin
      registers.write(access_addr, access_data);
    end else if (registers.is_counter(access_addr)) begin
      if (model_read(access_addr) != access_counter)
        stimulus_fail($sformatf("%s moved during its clear", access_name));
      clear_counter(access_addr);
    end
  endfunction

  // A write cut off by a register reset, where performed tells whether the core had acted on it
  function automatic void access_abort(bit performed);
    access_active = 0;
    if (!access_write) return;
    if (registers.is_trigger(access_addr)) begin
      stimulus_fail("register reset during an update trigger write");
      return;
    end
    if (performed) begin
      if (registers.is_code(access_addr)) registers.write(access_addr, access_data);
      else if (registers.is_counter(access_addr)) clear_counter(access_addr);
    end else if (registers.is_setting(access_addr)) begin
      stimulus_fail("cancelled write of a register the model had already applied");
    end
  endfunction

  // East outputs

  // The core edge of a register write is not visible, so every frame that the update frame rule allows
  // for some edge between request and acknowledge is a candidate. A candidate predicts the old settings
  // before its frame and the new ones from it on, and each output drops the candidates it contradicts.
  function automatic void check_write_update(int k, logic [35:0] observed);
    logic [35:0] expected;
    bit          matched;
    int          alive;
    int          first;
    matched = 0;
    for (int j = 0; j < candidate_count; j++) begin
      if (candidate_alive[j]) begin
        expected = ring_has_candidate[k][j] ? ring_candidate[k][j] : ring_expect[k];
        if (observed === expected) matched = 1;
        else candidate_alive[j] = 0;
      end
    end
    if (write_update_later) begin
      if (observed === ring_expect[k]) matched = 1;
      else write_update_later = 0;
    end
    if (!matched) begin
      fail($sformatf("east output %h around a register update hits neither the old settings (%h) nor the new ones (%h)",
                     observed, ring_expect[k], ring_has_candidate[k][0] ? ring_candidate[k][0] : 36'd0));
      if (candidate_count > 0) begin
        candidate_alive[candidate_count - 1] = 1;
        write_update_later = 0;
      end
    end
    if (write_update_settled || write_update_switch || write_update_later) return;
    alive = 0;
    first = -1;
    for (int j = 0; j < candidate_count; j++) begin
      if (candidate_alive[j]) begin
        alive++;
        if (first < 0) first = j;
      end
    end
    if (alive == 1 || (alive > 1 && (write_update.freq == 0 || !frames.locked))) begin
      write_update_chosen = first;
      write_update_switch = 1;
    end
  endfunction

  // With mu 0 and phase 0 an output is its input sample within CORDIC rounding, so the latency is taken
  // from the one input sample of the channel that lies within 3 LSB of it
  function automatic void measure_latency();
    int c;
    int hits;
    int match_edge;
    int d_i;
    int d_q;
    int latency;
    c = int'(out_ch_tag);
    hits = 0;
    match_edge = 0;
    for (int k = 0; k < HISTORY; k++) begin
      d_i = sample_i(history_data[c][k]) - sample_i(out_ch_data);
      d_q = sample_q(history_data[c][k]) - sample_q(out_ch_data);
      if (history_edge[c][k] > 0 && d_i <= 3 && d_i >= -3 && d_q <= 3 && d_q >= -3) begin
        hits++;
        match_edge = history_edge[c][k];
      end
    end
    if (hits != 1) return;
    latency = edge_count - match_edge - 8 * latency_delay;
    if (latency_count == 0 || latency < latency_min) latency_min = latency;
    if (latency_count == 0 || latency > latency_max) latency_max = latency;
    latency_count++;
  endfunction

  function automatic void check_outputs();
    logic [35:0] observed;
    int          k;
    if (!rst_core_n) begin
      if (out_ch_valid || out_ch_tag != '0 || out_ch_data != '0 || out_est_valid || out_est_data != '0)
        fail("east outputs not zero during the core reset");
      return;
    end
    if (!out_est_valid && out_est_data != '0) fail($sformatf("e_est_data %h while e_est_valid is low", out_est_data));
    if (!edge_functional && out_est_valid) fail("e_est_valid while the core leaves reset");
    observed = {out_ch_valid, out_ch_tag, out_ch_data};
    k = (edge_count - PATH_CYCLES) & (RING - 1);
    if (ring_uncertain[k]) begin
      check_write_update(k, observed);
    end else if (observed !== ring_expect[k]) begin
      fail($sformatf("east output of the slot sampled at edge %0d: seen valid %0d tag %0d data %h, expected valid %0d tag %0d data %h",
                     edge_count - PATH_CYCLES, out_ch_valid, out_ch_tag, out_ch_data,
                     ring_expect[k][35], ring_expect[k][34:32], ring_expect[k][31:0]));
    end
    if (out_ch_valid) checked_samples++;
    if (latency_on && out_ch_valid) measure_latency();
    if (throughput_on) begin
      throughput_edges++;
      if (out_ch_valid) throughput_valid++;
    end
  endfunction

  // Inputs for the next edge

  function automatic logic [31:0] channel_sample(int channel, int index);
    real angle;
    if (boundary_on) return {boundary_pattern[index % 4], boundary_pattern[index % 4]};
    angle = TWO_PI * (real'(index) * (0.0131 + 0.0057 * channel) + real'(channel) / 8.0);
    return {to_sample(channel_amplitude * $cos(angle) + noise(channel_noise)),
            to_sample(channel_amplitude * $sin(angle) + noise(channel_noise))};
  endfunction

  function automatic real chip_value(int index);
    if (index < 0 || index >= burst_length) return 0.0;
    return burst_chips[index] ? -1.0 : 1.0;
  endfunction

  // Code in the reference, from the window start of the pulse sampled at the given edge
  function automatic void start_burst(int pulse_at);
    pulse_setup_t setup;
    setup = registers.pulse_setup();
    burst_on = 1;
    burst_origin = real'(pulse_at + int'(setup.window_start)) + burst_delay;
    burst_amplitude = burst_request_amplitude;
    burst_phase = burst_request_phase;
    burst_length = int'(setup.code_length);
    for (int j = 0; j < MAX_CHIPS; j++) burst_chips[j] = registers.chip(j);
  endfunction

  function automatic void drive_inputs();
    int          next_edge;
    int          channel;
    logic [2:0]  tag;
    logic [31:0] data;
    bit          valid;
    real         position;
    real         fraction;
    real         level;
    int          whole;
    next_edge = edge_count + 1;

    if (stream_on) begin
      channel = (stream_tag + tag_offset) % 8;
      tag = 3'(channel);
      valid = gap_left == 0;
      if (gap_left > 0) gap_left--;
      if (valid && corrupt_left > 0) begin
        tag = tag ^ 3'd1;
        corrupt_left--;
      end
      data = channel_sample(channel, stream_index[channel]);
      stream_index[channel]++;
      stream_tag = (stream_tag + 1) % 8;
      if (!valid) data = next_random();
    end else begin
      valid = 0;
      tag = 3'(next_random());
      data = next_random();
    end
    w_ch_valid = valid;
    w_ch_tag = tag;
    w_ch_data = data;
    if (valid) begin
      history_edge[tag][history_next[tag]] = next_edge;
      history_data[tag][history_next[tag]] = data;
      history_next[tag] = (history_next[tag] + 1) % HISTORY;
    end

    level = 0.0;
    if (burst_on) begin
      position = real'(next_edge) - burst_origin;
      whole = $rtoi($floor(position));
      fraction = position - real'(whole);
      level = (1.0 - fraction) * chip_value(whole) + fraction * chip_value(whole + 1);
    end
    w_ref_valid = ref_on && !(next_edge >= ref_invalid_first && next_edge <= ref_invalid_last);
    w_ref_data = {to_sample(burst_amplitude * level * $cos(TWO_PI * burst_phase) + noise(ref_noise)),
                  to_sample(burst_amplitude * level * $sin(TWO_PI * burst_phase) + noise(ref_noise))};

    n_pulse_start = pulse_request;
    if (pulse_request && burst_request) start_burst(next_edge);
    pulse_request = 0;
    burst_request = 0;
  endfunction

  // Core cycle, with the inputs driven 1 ns after the falling edge

  event cycle_event;

  always @(negedge clk_core) begin
    out_ch_valid = e_ch_valid;
    out_ch_tag = e_ch_tag;
    out_ch_data = e_ch_data;
    out_est_valid = e_est_valid;
    out_est_data = e_est_data;
    if (edge_functional) begin
      estimator_step();
      channel_step();
    end else begin
      ring_expect[edge_count & (RING - 1)] = '0;
      ring_uncertain[edge_count & (RING - 1)] = 0;
    end
    if (!rst_core_n) model_reset();
    check_outputs();
    if (access_active && !access_write) sample_read();
    -> cycle_event;
    #1.0;
    drive_inputs();
  end

  // Register port checks

  realtime reg_rise_time = -1.0;
  int      reg_edge_count = 0;
  logic    ack_before = 1'b0;
  logic [31:0] rdata_before = '0;

  always @(posedge clk_reg) begin
    reg_rise_time = $realtime;
    reg_edge_count++;
  end

  always @(n_reg_ack or n_reg_rdata) begin
    if ($realtime > 0.5) begin
      if (!rst_reg_n) begin
        if (n_reg_ack || n_reg_rdata != '0) fail("n_reg_ack or n_reg_rdata set while rst_reg_n is low");
      end else if ($realtime != reg_rise_time) begin
        fail($sformatf("n_reg_ack or n_reg_rdata changed %0.3f ns after the last rising edge of clk_reg",
                       $realtime - reg_rise_time));
      end else if (n_reg_rdata != rdata_before && !(n_reg_ack && !ack_before)) begin
        fail("n_reg_rdata changed without a rising acknowledge");
      end
    end
    ack_before = n_reg_ack;
    rdata_before = n_reg_rdata;
  end

  always @(negedge clk_reg) begin
    if (!rst_reg_n && (n_reg_ack || n_reg_rdata != '0)) fail("acknowledge or read data while rst_reg_n is low");
  end

  always @(negedge rst_reg_n) begin
    #0.5;
    if (n_reg_ack || n_reg_rdata != '0) fail("n_reg_ack or n_reg_rdata not cleared by the register reset");
  end

  // Register master, one process for every handshake
  bit          master_request = 0;
  bit          master_write = 0;
  logic [9:0]  master_addr = '0;
  logic [31:0] master_data = '0;
  int          master_timeout = 64;
  int          master_outcome = ACCESS_DONE;
  string       access_name = "";
  bit          master_back_to_back = 0;
  realtime     master_free_time = -1.0;

  // Back to back, a request follows at once when the acknowledge of the one before was seen low
  task automatic run_access();
    int waited;
    if (!master_back_to_back || $realtime != master_free_time) begin
      @(posedge clk_reg);
      #1.0;
    end
    n_reg_addr = master_addr;
    n_reg_write = master_write;
    n_reg_wdata = master_data;
    n_reg_req = 1'b1;
    access_name = register_name(master_addr);
    access_begin(master_write, master_addr, master_data);
    access_cycles = 0;
    master_outcome = ACCESS_DONE;
    forever begin
      @(posedge clk_reg);
      #1.0;
      access_cycles++;
      if (!rst_reg_n) begin
        n_reg_req = 1'b0;
        master_outcome = ACCESS_ABORTED;
        return;
      end
      if (n_reg_ack) break;
      if (access_cycles > master_timeout) begin
        fail($sformatf("no acknowledge for the %s of %s within %0d clk_reg cycles",
                       master_write ? "write" : "read", access_name, master_timeout));
        n_reg_req = 1'b0;
        access_active = 0;
        master_outcome = ACCESS_TIMEOUT;
        return;
      end
    end
    access_rdata = n_reg_rdata;
    access_ack_edge = edge_count;
    access_end(access_rdata);
    n_reg_req = 1'b0;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      #1.0;
      if (!n_reg_ack || !rst_reg_n) break;
      waited++;
      if (waited > 16) begin
        fail($sformatf("n_reg_ack still high 16 cycles after the request fell (%s)", access_name));
        break;
      end
    end
    master_free_time = $realtime;
  endtask

  initial begin
    forever begin
      wait (master_request);
      run_access();
      master_request = 0;
    end
  end

  task automatic reg_access(input bit write, input logic [9:0] addr, input logic [31:0] data,
                            input int timeout, output int outcome);
    master_write = write;
    master_addr = addr;
    master_data = data;
    master_timeout = timeout;
    master_request = 1;
    wait (!master_request);
    outcome = master_outcome;
  endtask

  function automatic int access_timeout(logic [9:0] addr);
    return registers.is_code(addr) ? 1500 : 64;
  endfunction

  task automatic write_reg(input logic [9:0] addr, input logic [31:0] data);
    int outcome;
    if (registers.is_trigger(addr)) wait_settled();
    reg_access(1'b1, addr, data, access_timeout(addr), outcome);
    if (outcome == ACCESS_ABORTED) fail({"write cut off by a register reset: ", access_name});
  endtask

  task automatic read_reg(input logic [9:0] addr, output logic [31:0] data);
    int outcome;
    reg_access(1'b0, addr, '0, access_timeout(addr), outcome);
    if (outcome == ACCESS_ABORTED) fail({"read cut off by a register reset: ", access_name});
    data = access_rdata;
  endtask

  task automatic check_reg(input logic [9:0] addr);
    logic [31:0] data;
    read_reg(addr, data);
  endtask

  // Read checked against the model and against a value from the register map
  task automatic expect_reg(input logic [9:0] addr, input logic [31:0] value);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== value) fail($sformatf("%s reads %h, expected %h", access_name, data, value));
  endtask

  // Sequencing tasks

  task automatic cycles(input int count);
    repeat (count) @(cycle_event);
  endtask

  task automatic wait_edge(input int target);
    while (edge_count < target) @(cycle_event);
  endtask

  task automatic wait_settled();
    int limit;
    limit = edge_count + 4000;
    while ((update_open() || write_update_active) && edge_count < limit) @(cycle_event);
    if (update_open() || write_update_active) begin
      fail("an update did not settle within 4000 cycles");
      pending_valid = 0;
      queued_valid = 0;
      write_update_active = 0;
    end
  endtask

  // Also covers a pulse start requested but not yet sampled
  task automatic wait_idle();
    int limit;
    cycles(2);
    limit = edge_count + 20000;
    while (busy && edge_count < limit) @(cycle_event);
    if (busy) fail("estimator still busy after 20000 cycles");
  endtask

  task automatic start_run();
    rst_core_n = 1'b0;
    rst_reg_n = 1'b0;
    cycles(6);
    #2.0;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    cycles(4);
  endtask

  task automatic start_stream();
    stream_on = 1;
    ref_on = 1;
  endtask

  function automatic void make_code(int chips);
    for (int j = 0; j < MAX_CHIPS; j++) tx_code[j] = (j < chips) ? 1'(next_random() >> 7) : 1'b0;
  endfunction

  task automatic load_code(input int chips);
    logic [15:0] word;
    for (int w = 0; w < (chips + 15) / 16; w++) begin
      for (int b = 0; b < 16; b++) word[b] = tx_code[16 * w + b];
      write_reg(REG_CODE_BASE + 10'(w), {16'h0000, word});
    end
  endtask

  task automatic set_window(input int start, input int chips);
    write_reg(REG_WINDOW_START, start);
    write_reg(REG_CODE_LENGTH, chips - 1);
  endtask

  // Pulse start at the next edge, with the code in the reference at the given delay in lags
  function automatic void send_pulse(bit with_burst, real delay, real amplitude, real phase);
    pulse_request = 1;
    burst_request = with_burst;
    burst_delay = delay;
    burst_request_amplitude = amplitude;
    burst_request_phase = phase;
  endfunction

  function automatic logic [31:0] manual_delay_word(int delay, int mu);
    return {7'd0, 9'(delay), 16'(mu)};
  endfunction

  task automatic measure_path_latency(input int delay, input int span);
    latency_on = 1;
    latency_delay = delay;
    latency_count = 0;
    cycles(span);
    latency_on = 0;
    if (latency_count < 32) fail($sformatf("only %0d outputs matched an input sample uniquely at D = %0d", latency_count, delay));
    if (latency_min != PATH_CYCLES || latency_max != PATH_CYCLES)
      fail($sformatf("channel latency at D = %0d is %0d to %0d cycles plus 8 D, expected %0d",
                     delay, latency_min, latency_max, PATH_CYCLES));
    $display("channel latency at D = %0d: %0d cycles + 8 D over %0d outputs", delay, latency_max, latency_count);
  endtask

  // Runs

  task automatic run_workload();
    int base;
    start_run();
    start_stream();
    make_code(127);
    load_code(127);
    set_window(40, 127);
    write_reg(REG_NOMINAL_DELAY, 32'h020D_0000);
    write_reg(REG_FREQ_SCALE, 32'd437);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(40, 0));
    wait_settled();
    cycles(8 * 48);
    measure_path_latency(40, 800);

    write_reg(REG_CONTROL, 32'h3);
    wait_settled();
    base = edge_count + 100;
    for (int k = 0; k < 7; k++) begin
      wait_edge(base + 1200 * k);
      if (busy) fail("estimator still busy at the next pulse period");
      send_pulse(1, 5.3 + 0.02 * k, 2500.0, 0.10 + 0.003 * k);
      if (k == 1) begin
        throughput_edges = 0;
        throughput_valid = 0;
        throughput_on = 1;
      end
      if (k == 5) throughput_on = 0;
    end
    wait_idle();
    cycles(50);
    check_reg(REG_LOOP_DELAY);
    check_reg(REG_LOOP_DELAY_RATE);
    check_reg(REG_LOOP_PHASE);
    check_reg(REG_LOOP_PHASE_RATE);
    check_reg(REG_APPLIED_DELAY);
    expect_reg(REG_PULSE_COUNT, 32'd7);
    expect_reg(REG_STATUS, {28'd0, 1'b0, loop_state.clamped, 1'b0, 1'b1});
    $display("FIGURE channel_throughput_pct %0d", throughput_edges > 0 ? 100 * throughput_valid / throughput_edges : 0);
    $display("FIGURE channel_latency_cycles %0d", latency_max);
    $display("FIGURE estimate_latency_cycles %0d", estimate_latency_max);
    if (throughput_edges < 4000 || throughput_valid != throughput_edges)
      fail($sformatf("%0d valid outputs in %0d cycles of steady traffic", throughput_valid, throughput_edges));
    if (estimates_done != 7) fail($sformatf("%0d estimate words for 7 pulses", estimates_done));
  endtask

  task automatic run_updates();
    start_run();

    // Full-scale random channels, so interpolation overshoot and rotation saturate
    channel_amplitude = 0;
    channel_noise = 32767;
    start_stream();
    make_code(31);
    load_code(31);
    set_window(16, 31);
    write_reg(REG_MANUAL_PHASE, 32'h2345_6789);
    write_reg(REG_MANUAL_FREQ, 32'h0123_4567);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(100, 62259));
    wait_settled();
    cycles(8 * 106);

    // Register-write triggers, up by one sample across mu and down again
    write_reg(REG_MANUAL_DELAY, manual_delay_word(101, 3277));
    wait_settled();
    cycles(40);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(99, 40000));
    wait_settled();
    cycles(40);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(98, 0));
    wait_settled();
    cycles(40);
    write_reg(REG_MANUAL_PHASE, 32'hC000_0000);
    wait_settled();
    cycles(40);
    write_reg(REG_MANUAL_FREQ, 32'hFF00_0000);
    wait_settled();
    cycles(40);

    // Taps whose first Horner sum at mu = 62259 lies 26 above a multiple of 4096, so that a
    // change in its low product bits reaches the output rounding
    write_reg(REG_MANUAL_PHASE, 32'h0);
    write_reg(REG_MANUAL_FREQ, 32'h0);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(2, 62259));
    wait_settled();
    boundary_on = 1;
    cycles(8 * 12);
    boundary_on = 0;
    write_reg(REG_MANUAL_PHASE, 32'hC000_0000);
    write_reg(REG_MANUAL_FREQ, 32'hFF00_0000);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(98, 0));
    wait_settled();
    cycles(40);

    // Pulse-start triggers at every phase of the frame
    for (int k = 0; k < 8; k++) begin
      wait_idle();
      cycles(60 + k);
      send_pulse(0, 0.0, 0.0, 0.0);
      cycles(2);
      if (k == 0) check_reg(REG_STATUS);
    end
    wait_idle();
    wait_settled();

    // Delay loop, with every pulse start moving D by the measured delay
    write_reg(REG_LOOP_GAINS, 32'h0602_1F00);
    write_reg(REG_NOMINAL_DELAY, 32'h0340_0000);
    write_reg(REG_CONTROL, 32'h1);
    wait_settled();
    cycles(40);
    for (int k = 0; k < 12; k++) begin
      real delay;
      delay = (k % 3 == 0) ? 7.6 : ((k % 3 == 1) ? 8.4 : 0.5 + 1.3 * k);
      wait_idle();
      cycles(40 + 3 * k);
      send_pulse(1, delay, 3000.0, 0.2 + 0.05 * k);
      cycles(4);
    end
    wait_idle();
    wait_settled();
    cycles(100);
    check_reg(REG_APPLIED_DELAY);
    check_reg(REG_LOOP_DELAY);
    expect_reg(REG_PULSE_COUNT, 32'd20);
  endtask

  task automatic run_delay_limits();
    logic [31:0] rate;
    logic [31:0] status;
    int          lock_edge;
    start_run();
    start_stream();
    lock_edge = edge_count;
    write_reg(REG_MANUAL_DELAY, manual_delay_word(2, 0));
    wait_settled();
    cycles(8 * 8);
    measure_path_latency(2, 300);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(0, 0));
    wait_settled();
    cycles(8 * 8);
    measure_path_latency(2, 200);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(510, 0));
    wait_settled();
    wait_edge(lock_edge + 8 * 516);
    measure_path_latency(510, 400);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(511, 32768));
    wait_settled();
    cycles(200);
    check_reg(REG_APPLIED_DELAY);

    // Delay loop driven into each clamp
    make_code(31);
    load_code(31);
    set_window(16, 31);
    write_reg(REG_LOOP_GAINS, 32'h0602_0201);
    write_reg(REG_NOMINAL_DELAY, 32'h0340_0000);
    write_reg(REG_CONTROL, 32'h1);
    wait_settled();
    for (int k = 0; k < 5; k++) begin
      wait_idle();
      cycles(60);
      send_pulse(1, 2.0 + 1.5 * k, 3000.0, 0.3);
    end
    wait_idle();
    cycles(20);
    read_reg(REG_LOOP_DELAY_RATE, rate);
    if (rate == 0) fail("delay rate still zero after a drifting delay");
    write_reg(REG_NOMINAL_DELAY, 32'h0000_0000);
    wait_settled();
    expect_reg(REG_STATUS, 32'h5);
    expect_reg(REG_APPLIED_DELAY, manual_delay_word(2, 0));
    for (int k = 5; k < 8; k++) begin
      wait_idle();
      cycles(60);
      send_pulse(1, 2.0 + 1.5 * k, 3000.0, 0.3);
    end
    wait_idle();
    cycles(20);
    expect_reg(REG_LOOP_DELAY_RATE, rate);
    write_reg(REG_NOMINAL_DELAY, 32'h7FFF_0000);
    wait_settled();
    read_reg(REG_STATUS, status);
    if (status[2] !== 1'b1) fail("delay clamped not set at the upper clamp");
    expect_reg(REG_APPLIED_DELAY, manual_delay_word(510, 65535));
    for (int k = 8; k < 10; k++) begin
      wait_idle();
      cycles(60);
      send_pulse(1, 9.0, 3000.0, 0.3);
    end
    wait_idle();
    cycles(20);
    expect_reg(REG_LOOP_DELAY_RATE, rate);
    cycles(200);
    write_reg(REG_NOMINAL_DELAY, 32'h0340_0000);
    wait_settled();
    read_reg(REG_STATUS, status);
    if (status[2] !== 1'b0) fail("delay clamped still set inside the range");
    cycles(100);
  endtask

  task automatic run_estimates();
    int tau_before;
    int rho_before;
    start_run();
    start_stream();
    make_code(63);
    load_code(63);
    set_window(24, 63);
    write_reg(REG_CONTROL, 32'h3);
    write_reg(REG_FREQ_SCALE, 32'd200);
    wait_settled();

    // Ordinary peaks with fractions of both signs
    send_pulse(1, 6.3, 3000.0, 0.15);
    wait_idle();
    cycles(100);
    send_pulse(1, 9.7, 2800.0, 0.62);
    wait_idle();
    cycles(100);
    send_pulse(1, 5.5, 20000.0, 0.9);
    wait_idle();
    cycles(100);

    // Reference invalid for the whole window
    write_reg(REG_PEAK_THRESHOLD, 32'd1000);
    check_reg(REG_LOOP_DELAY);
    tau_before = loop_state.tau;
    rho_before = loop_state.rho;
    cycles(10);
    ref_invalid_first = edge_count + 1;
    ref_invalid_last = edge_count + 200;
    send_pulse(1, 6.0, 3000.0, 0.15);
    wait_idle();
    if (last_estimate_word[15:14] != 2'b11) fail("a window without reference samples is not flagged end and low");
    if (loop_state.tau != tau_before + rho_before) fail("flagged pulse did not advance the delay by its rate alone");
    check_reg(REG_LOOP_DELAY);
    check_reg(REG_LOOP_DELAY_RATE);
    check_reg(REG_LOOP_PHASE);
    check_reg(REG_LOOP_PHASE_RATE);
    cycles(100);

    // Peaks at the end lags
    send_pulse(1, 0.0, 3000.0, 0.4);
    wait_idle();
    if (last_estimate_word[15] != 1'b1 || last_estimate_word[79:48] != 32'h0018_0000)
      fail("a peak at lag 0 is not flagged end with fraction 0");
    cycles(100);
    send_pulse(1, real'(LAGS - 1), 3000.0, 0.7);
    wait_idle();
    if (last_estimate_word[15] != 1'b1 || last_estimate_word[79:48] != 32'(24 + LAGS - 1) << 16)
      fail("a peak at the last lag is not flagged end with fraction 0");
    cycles(100);

    // Peak below the threshold
    write_reg(REG_PEAK_THRESHOLD, 32'd20000);
    send_pulse(1, 7.25, 200.0, 0.1);
    wait_idle();
    if (last_estimate_word[15:14] != 2'b01) fail("a weak peak is not flagged low alone");
    cycles(100);
    write_reg(REG_PEAK_THRESHOLD, 32'd0);

    // Reference invalid in the middle of the window
    cycles(10);
    ref_invalid_first = edge_count + 1 + 24 + 20;
    ref_invalid_last = edge_count + 1 + 24 + 37;
    send_pulse(1, 8.2, 3000.0, 0.33);
    wait_idle();
    cycles(100);

    // Pulse start on the edge that loads the estimate word, placed from the last latency
    for (int attempt = 0; attempt < 3 && !start_on_estimate; attempt++) begin
      send_pulse(1, 6.6, 3000.0, 0.2);
      cycles(2);
      wait_edge(window_close + estimate_latency_last - 1);
      send_pulse(0, 0.0, 0.0, 0.0);
      wait_idle();
      cycles(100);
    end
    if (!start_on_estimate) fail("no pulse start fell on the edge of an estimate word");
    check_reg(REG_IGNORED_PULSES);
    check_reg(REG_PULSE_COUNT);

    // Shortest window start and code, then a long window start
    set_window(7, 1);
    send_pulse(1, 0.0, 5000.0, 0.5);
    wait_idle();
    cycles(100);
    set_window(1000, 40);
    send_pulse(1, 7.4, 3000.0, 0.85);
    cycles(500);

    // Window configuration written while the pulse waits for its window
    write_reg(REG_WINDOW_START, 30);
    write_reg(REG_CODE_LENGTH, 7);
    write_reg(REG_PEAK_THRESHOLD, 32'hFFFF_FFFF);
    write_reg(REG_LOOP_GAINS, 32'h0000_0000);
    write_reg(REG_CONTROL, 32'h0);
    if (!busy || edge_count >= window_first) stimulus_fail("window configuration written after the window opened");
    wait_idle();
    cycles(100);
    check_reg(REG_LOOP_DELAY);
    check_reg(REG_LOOP_PHASE);
    check_reg(REG_LOOP_PHASE_RATE);
    check_reg(REG_PULSE_COUNT);

    // Code length shortened inside the window
    write_reg(REG_CONTROL, 32'h3);
    write_reg(REG_LOOP_GAINS, 32'h0602_0602);
    write_reg(REG_PEAK_THRESHOLD, 32'd0);
    make_code(256);
    load_code(256);
    set_window(8, 256);
    wait_settled();
    send_pulse(1, 4.6, 3000.0, 0.4);
    cycles(40);
    write_reg(REG_CODE_LENGTH, 15);
    if (!busy || edge_count < window_first || edge_count >= window_close)
      stimulus_fail("CODE_LENGTH not written inside the window");
    wait_idle();
    cycles(100);
    check_reg(REG_LOOP_DELAY);
    check_reg(REG_LOOP_PHASE);
    check_reg(REG_PULSE_COUNT);
  endtask

  task automatic run_tracking();
    real delay;
    real phase;
    int  delays [$];
    int  measured [$];
    int  slope;
    start_run();
    start_stream();
    make_code(15);
    load_code(15);
    set_window(20, 15);
    write_reg(REG_LOOP_GAINS, 32'h0201_0201);
    write_reg(REG_NOMINAL_DELAY, 32'h01AC_0000);
    write_reg(REG_FREQ_SCALE, 32'd3495);
    write_reg(REG_CONTROL, 32'h3);
    wait_settled();

    // Constant offset, a drift of a quarter lag per pulse, then skipped starts
    for (int k = 0; k < 42; k++) begin
      delay = (k < 16) ? 3.0 : 3.0 + 0.25 * (k - 15);
      phase = (k < 16) ? 0.3 : 0.3 + 0.01 * (k - 15);
      wait_idle();
      cycles(20);
      if (k == 28) begin
        ref_invalid_first = edge_count + 1;
        ref_invalid_last = edge_count + 100;
      end
      send_pulse(1, delay, 3000.0, phase);
      cycles(2);
      delays.push_back(int'(pending.delay));
      if (k == 22) begin
        cycles(2);
        send_pulse(0, 0.0, 0.0, 0.0);
        cycles(36);
        send_pulse(0, 0.0, 0.0, 0.0);
      end
      if (k == 38) begin
        for (int j = 0; j < 17; j++) begin
          send_pulse(0, 0.0, 0.0, 0.0);
          cycles(2);
        end
      end
      wait_idle();
      measured.push_back(int'(last_estimate_word[79:48]));
      if (k == 28) begin
        check_reg(REG_LOOP_DELAY);
        check_reg(REG_LOOP_PHASE);
      end
      if (k == 15) begin
        if (loop_state.tau > (23 << 16) + 16384 || loop_state.tau < (23 << 16) - 16384)
          fail($sformatf("delay estimate %0d did not settle at 23 lags", loop_state.tau));
        for (int j = 10; j < 16; j++)
          if (delays[j] != delays[15]) fail("integer delay still moving after 10 pulses at a constant offset");
      end
      if (k == 37) begin
        slope = (measured[37] - measured[29]) / 8;
        if (loop_state.rho < slope - slope / 3 || loop_state.rho > slope + slope / 3)
          fail($sformatf("delay rate %0d does not follow the measured drift of %0d per pulse", loop_state.rho, slope));
        check_reg(REG_LOOP_DELAY_RATE);
      end
    end
    cycles(50);
    check_reg(REG_LOOP_DELAY);
    check_reg(REG_LOOP_DELAY_RATE);
    check_reg(REG_LOOP_PHASE);
    check_reg(REG_LOOP_PHASE_RATE);
    check_reg(REG_APPLIED_DELAY);
    expect_reg(REG_IGNORED_PULSES, 32'd19);
    expect_reg(REG_PULSE_COUNT, 32'd42);
    check_reg(REG_STATUS);
  endtask

  task automatic run_stream_errors();
    start_run();
    start_stream();
    write_reg(REG_MANUAL_PHASE, 32'h1111_0000);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(12, 16384));
    wait_settled();
    cycles(8 * 20);

    // Gap of five slots
    cycles(1);
    gap_left = 5;
    cycles(8 * 18);
    expect_reg(REG_MISSING_COUNT, 32'd5);
    expect_reg(REG_STATUS, 32'h1);

    // Single wrong tag
    cycles(1);
    corrupt_left = 1;
    cycles(8 * 18);
    expect_reg(REG_MISMATCH_COUNT, 32'd1);

    // Seven mismatches, one written sample and seven more keep the lock
    cycles(1);
    corrupt_left = 7;
    cycles(8);
    corrupt_left = 7;
    cycles(8 * 18);
    expect_reg(REG_MISMATCH_COUNT, 32'd15);

    // Four mismatches, three missing samples and four more mismatches unlock
    cycles(1);
    corrupt_left = 4;
    cycles(4);
    gap_left = 3;
    cycles(3);
    corrupt_left = 4;
    cycles(8 * 18);
    expect_reg(REG_MISMATCH_COUNT, 32'd23);
    expect_reg(REG_MISSING_COUNT, 32'd8);

    // Tag jump, where eight mismatches unlock and the next valid sample relocks
    cycles(1);
    tag_offset = 3;
    cycles(8 * 20);
    expect_reg(REG_MISMATCH_COUNT, 32'd31);
    expect_reg(REG_STATUS, 32'h1);

    // Long gap while locked
    cycles(1);
    gap_left = 40;
    cycles(20);
    expect_reg(REG_STATUS, 32'h1);
    cycles(8 * 20);
    expect_reg(REG_MISSING_COUNT, 32'd48);

    // Counters cleared by a write
    write_reg(REG_MISMATCH_COUNT, 32'hFFFF_FFFF);
    write_reg(REG_MISSING_COUNT, 32'h0000_0001);
    expect_reg(REG_MISMATCH_COUNT, 32'd0);
    expect_reg(REG_MISSING_COUNT, 32'd0);
    cycles(1);
    corrupt_left = 2;
    cycles(8 * 18);
    expect_reg(REG_MISMATCH_COUNT, 32'd2);
  endtask

  task automatic run_code();
    logic [15:0] first_word;
    int          close_edge;
    start_run();
    start_stream();
    make_code(MAX_CHIPS);
    load_code(MAX_CHIPS);
    set_window(50, MAX_CHIPS);
    cycles(20);
    send_pulse(1, 5.5, 30000.0, 0.05);
    cycles(100);
    close_edge = window_close;

    // New code loaded while the window is open, the first write waiting for the close
    make_code(MAX_CHIPS);
    for (int b = 0; b < 16; b++) first_word[b] = tx_code[b];
    write_reg(REG_CODE_BASE, {16'h0000, first_word});
    if (access_ack_edge <= close_edge)
      fail($sformatf("code write acknowledged at edge %0d, before the window close at edge %0d", access_ack_edge, close_edge));
    load_code(256);
    wait_idle();
    write_reg(REG_CODE_LENGTH, 255);
    cycles(20);
    send_pulse(1, 8.25, 3000.0, 0.45);
    cycles(100);

    // A code read while the window is open also waits
    close_edge = window_close;
    check_reg(REG_CODE_BASE + 10'd9);
    if (access_ack_edge <= close_edge)
      fail($sformatf("code read acknowledged at edge %0d, before the window close at edge %0d", access_ack_edge, close_edge));
    wait_idle();
    cycles(50);
    check_reg(REG_CODE_BASE + 10'd255);
    check_reg(REG_LOOP_DELAY);
    expect_reg(REG_PULSE_COUNT, 32'd2);
  endtask

  task automatic run_registers();
    logic [9:0]  rw [10];
    logic [9:0]  unmapped [12];
    logic [9:0]  read_only [7];
    logic [31:0] patterns [3];
    start_run();

    // Reset values from the register map
    expect_reg(REG_ID, ID_VALUE);
    expect_reg(REG_CONTROL, 32'h0);
    expect_reg(REG_WINDOW_START, 32'h8);
    expect_reg(REG_CODE_LENGTH, 32'h0);
    expect_reg(REG_LOOP_GAINS, 32'h0602_0602);
    expect_reg(REG_PEAK_THRESHOLD, 32'h0);
    expect_reg(REG_NOMINAL_DELAY, 32'h0050_0000);
    expect_reg(REG_FREQ_SCALE, 32'h0);
    expect_reg(REG_MANUAL_DELAY, 32'h000A_0000);
    expect_reg(REG_MANUAL_PHASE, 32'h0);
    expect_reg(REG_MANUAL_FREQ, 32'h0);
    expect_reg(REG_STATUS, 32'h0);
    expect_reg(REG_MISMATCH_COUNT, 32'h0);
    expect_reg(REG_MISSING_COUNT, 32'h0);
    expect_reg(REG_IGNORED_PULSES, 32'h0);
    expect_reg(REG_PULSE_COUNT, 32'h0);
    expect_reg(REG_LOOP_DELAY, 32'h0);
    expect_reg(REG_LOOP_DELAY_RATE, 32'h0);
    expect_reg(REG_LOOP_PHASE, 32'h0);
    expect_reg(REG_LOOP_PHASE_RATE, 32'h0);
    expect_reg(REG_APPLIED_DELAY, 32'h000A_0000);

    // Read and write with unused bits
    rw = '{REG_CONTROL, REG_WINDOW_START, REG_CODE_LENGTH, REG_LOOP_GAINS, REG_PEAK_THRESHOLD,
           REG_NOMINAL_DELAY, REG_FREQ_SCALE, REG_MANUAL_DELAY, REG_MANUAL_PHASE, REG_MANUAL_FREQ};
    patterns = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A};
    foreach (patterns[p]) begin
      foreach (rw[r]) write_reg(rw[r], patterns[p]);
      foreach (rw[r]) check_reg(rw[r]);
    end
    expect_reg(REG_CONTROL, 32'h2);
    expect_reg(REG_WINDOW_START, 32'h1A5A);
    expect_reg(REG_CODE_LENGTH, 32'hA5A);
    expect_reg(REG_LOOP_GAINS, 32'h0505_1A1A);
    expect_reg(REG_FREQ_SCALE, 32'h5A5A);
    expect_reg(REG_MANUAL_DELAY, 32'h01A5_5A5A);
    write_reg(REG_WINDOW_START, 32'd3);
    expect_reg(REG_WINDOW_START, 32'd3);
    write_reg(REG_CODE_BASE + 10'd7, 32'hFFFF_1234);
    write_reg(REG_CODE_BASE + 10'd255, 32'h0000_ABCD);
    expect_reg(REG_CODE_BASE + 10'd7, 32'h0000_1234);
    expect_reg(REG_CODE_BASE + 10'd255, 32'h0000_ABCD);

    // Unmapped addresses read zero and ignore writes
    unmapped = '{10'h00B, 10'h00C, 10'h00F, 10'h01A, 10'h01F, 10'h020, 10'h0FF, 10'h200, 10'h207, 10'h2FF, 10'h307, 10'h3FF};
    foreach (unmapped[u]) write_reg(unmapped[u], 32'hDEAD_BEEF);
    foreach (unmapped[u]) expect_reg(unmapped[u], 32'h0);
    expect_reg(REG_CODE_BASE + 10'd7, 32'h0000_1234);
    expect_reg(REG_CODE_BASE + 10'd255, 32'h0000_ABCD);

    // Read-only registers ignore writes
    read_only = '{REG_ID, REG_STATUS, REG_LOOP_DELAY, REG_LOOP_DELAY_RATE, REG_LOOP_PHASE, REG_LOOP_PHASE_RATE,
                  REG_APPLIED_DELAY};
    foreach (read_only[r]) write_reg(read_only[r], 32'hFFFF_FFFF);
    foreach (read_only[r]) check_reg(read_only[r]);
    expect_reg(REG_ID, ID_VALUE);

    // Counters advanced by traffic, then cleared by a write
    foreach (rw[r]) write_reg(rw[r], 32'h0);
    write_reg(REG_WINDOW_START, 32'd8);
    write_reg(REG_CODE_BASE, 32'h0000_0001);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(4, 0));
    wait_settled();
    start_stream();
    cycles(16);
    gap_left = 3;
    cycles(8);
    corrupt_left = 2;
    cycles(8);
    send_pulse(0, 0.0, 0.0, 0.0);
    cycles(3);
    send_pulse(0, 0.0, 0.0, 0.0);
    wait_idle();
    cycles(20);
    expect_reg(REG_MISSING_COUNT, 32'd3);
    expect_reg(REG_MISMATCH_COUNT, 32'd2);
    expect_reg(REG_IGNORED_PULSES, 32'd1);
    expect_reg(REG_PULSE_COUNT, 32'd1);
    write_reg(REG_MISSING_COUNT, 32'h0);
    write_reg(REG_MISMATCH_COUNT, 32'h0);
    write_reg(REG_IGNORED_PULSES, 32'h0);
    write_reg(REG_PULSE_COUNT, 32'h0);
    expect_reg(REG_MISSING_COUNT, 32'd0);
    expect_reg(REG_MISMATCH_COUNT, 32'd0);
    expect_reg(REG_IGNORED_PULSES, 32'd0);
    expect_reg(REG_PULSE_COUNT, 32'd0);
    expect_reg(REG_ID, ID_VALUE);
  endtask

  // Register reset with the clk_reg-domain master dropping its request
  task automatic register_reset(input int low_cycles);
    rst_reg_n = 1'b0;
    n_reg_req = 1'b0;
    repeat (low_cycles) @(posedge clk_reg);
    #10.0;
    rst_reg_n = 1'b1;
  endtask

  task automatic core_reset(input int low_cycles);
    @(cycle_event);
    #2.0;
    rst_core_n = 1'b0;
    cycles(low_cycles);
    #2.0;
    rst_core_n = 1'b1;
  endtask

  task automatic run_resets();
    int          outcome;
    int          normal_cycles;
    logic [15:0] old_word;
    logic [31:0] value;
    start_run();
    start_stream();
    make_code(31);
    load_code(31);
    set_window(16, 31);
    write_reg(REG_MANUAL_PHASE, 32'h4000_0000);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(20, 12288));
    wait_settled();
    cycles(8 * 26);

    // Core reset in mid-traffic with a window open
    send_pulse(1, 5.0, 3000.0, 0.2);
    cycles(30);
    core_reset(7);
    cycles(8 * 16);
    expect_reg(REG_MANUAL_DELAY, 32'h000A_0000);
    expect_reg(REG_PULSE_COUNT, 32'd0);
    expect_reg(REG_STATUS, 32'h1);
    expect_reg(REG_APPLIED_DELAY, 32'h000A_0000);
    if (estimates_done != 0) fail("estimate word for a pulse cut off by a core reset");

    // Core reset while a write is in flight, the request held across its end
    write_reg(REG_LOOP_GAINS, 32'h0301_0301);
    normal_cycles = access_cycles;
    fork
      begin
        reg_access(1'b1, REG_PEAK_THRESHOLD, 32'h0000_1234, 200, outcome);
      end
      begin
        @(posedge clk_reg);
        #12.0;
        rst_core_n = 1'b0;
        repeat (12) @(posedge clk_reg);
        #5.0;
        rst_core_n = 1'b1;
      end
    join
    $display("core reset early in a write: acknowledged %0d clk_reg cycles after the request", access_cycles);
    check_reg(REG_PEAK_THRESHOLD);
    check_reg(REG_LOOP_GAINS);
    cycles(8 * 16);

    // Core reset after the core performed the write, before the acknowledge
    fork
      begin
        reg_access(1'b1, REG_PEAK_THRESHOLD, 32'h0000_5678, 200, outcome);
      end
      begin
        repeat (normal_cycles - 1) @(posedge clk_reg);
        #15.0;
        rst_core_n = 1'b0;
        repeat (12) @(posedge clk_reg);
        #5.0;
        rst_core_n = 1'b1;
      end
    join
    $display("core reset late in a write: acknowledged %0d clk_reg cycles after the request", access_cycles);
    check_reg(REG_PEAK_THRESHOLD);

    // Read of ID held over a core reset
    fork
      begin
        reg_access(1'b0, REG_ID, '0, 200, outcome);
        if (access_rdata != ID_VALUE) fail($sformatf("ID read across a core reset returned %h", access_rdata));
      end
      begin
        @(posedge clk_reg);
        #7.0;
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_reg);
        #5.0;
        rst_core_n = 1'b1;
      end
    join

    // Access in the first clk_reg cycle after a core reset
    @(posedge clk_reg);
    #11.0;
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_reg);
    #9.0;
    rst_core_n = 1'b1;
    write_reg(REG_LOOP_GAINS, 32'h0A0B_0C0D);
    expect_reg(REG_LOOP_GAINS, 32'h0A0B_0C0D);
    cycles(8 * 16);

    // Register reset after the core performed a write
    write_reg(REG_PEAK_THRESHOLD, 32'h0);
    normal_cycles = access_cycles;
    fork
      begin
        reg_access(1'b1, REG_PEAK_THRESHOLD, 32'h0000_5555, 200, outcome);
        if (outcome != ACCESS_ABORTED) fail("write not cut off by the register reset");
        access_abort(1);
      end
      begin
        repeat (normal_cycles - 1) @(posedge clk_reg);
        #10.0;
        register_reset(3);
      end
    join
    write_reg(REG_LOOP_GAINS, 32'h0102_0304);
    expect_reg(REG_PEAK_THRESHOLD, 32'h0000_5555);
    expect_reg(REG_LOOP_GAINS, 32'h0102_0304);

    // Register reset while a code write waits for an open window
    make_code(1024);
    load_code(1024);
    set_window(16, 1024);
    read_reg(REG_CODE_BASE + 10'd3, value);
    old_word = value[15:0];
    cycles(10);
    send_pulse(1, 3.0, 2000.0, 0.8);
    cycles(40);
    fork
      begin
        reg_access(1'b1, REG_CODE_BASE + 10'd3, {16'h0000, ~old_word}, 1500, outcome);
        if (outcome != ACCESS_ABORTED) fail("code write not cut off by the register reset");
        access_abort(0);
      end
      begin
        repeat (8) @(posedge clk_reg);
        #10.0;
        register_reset(3);
      end
    join
    write_reg(REG_PEAK_THRESHOLD, 32'h0BAD_F00D);
    if (!busy) fail("window closed before the cancelled code write could be checked");
    wait_idle();
    cycles(200);
    expect_reg(REG_CODE_BASE + 10'd3, {16'h0000, old_word});
    expect_reg(REG_PEAK_THRESHOLD, 32'h0BAD_F00D);

    // Register reset alone in mid-traffic, then a pulse
    register_reset(5);
    expect_reg(REG_PEAK_THRESHOLD, 32'h0BAD_F00D);
    write_reg(REG_PEAK_THRESHOLD, 32'h0);
    send_pulse(1, 9.0, 2000.0, 0.1);
    wait_idle();
    cycles(100);
    expect_reg(REG_PULSE_COUNT, 32'd2);

    // Core reset with the core clock stopped and test_mode bypassing the synchronizer, then once
    // more with the frame counter locked late
    stopped_clock_reset(0);
    stopped_clock_reset(1);
  endtask

  task automatic stopped_clock_reset(input bit late_lock);
    int          valid_before_stop;
    logic [31:0] status;
    set_window(16, 31);
    write_reg(REG_MANUAL_PHASE, 32'h2000_0000);
    write_reg(REG_MANUAL_DELAY, manual_delay_word(6, 20000));
    wait_settled();
    cycles(8 * 12);
    send_pulse(1, 5.0, 3000.0, 0.2);
    cycles(1);
    if (!busy || pulse_edge != edge_count) stimulus_fail("pulse start before the stopped-clock reset not accepted");

    // The clock stops after edge P + 3, while the pulse's update and a valid slot are both in flight.
    // A flop without its asynchronous reset would keep these values, since no edge reloads it.
    wait_edge(pulse_edge + 3);
    if (!ring_expect[(pulse_edge + 1) & (RING - 1)][35])
      stimulus_fail("no valid slot in the row gather when the core clock stops");
    core_clock_held = 1;
    if (late_lock) begin
      // No valid sample until the tenth edge after the clock restarts, and that one has tag 4, so
      // that the frame counter's first slot 3 after the reset comes after the core's first read
      gap_left = 10;
      tag_offset = (4 + 16 - (stream_tag + 10) % 8) % 8;
    end
    #20.0;
    test_mode = 1'b1;
    #20.0;
    rst_core_n = 1'b0;
    release_edges = 0;
    edge_functional = 0;
    model_reset();
    #5.0;
    if (e_ch_valid || e_ch_tag != '0 || e_ch_data != '0 || e_est_valid || e_est_data != '0)
      fail("east outputs not zero in a core reset with the core clock stopped");
    #20.0;
    rst_core_n = 1'b1;

    // STATUS is read as soon as the core serves reads again, 16 edges after the clock restarts.
    // A stale update is still pending then only when the counter locks late.
    fork
      if (late_lock) begin
        read_reg(REG_STATUS, status);
        if (status[3]) fail($sformatf("STATUS reads %h after the stopped-clock reset, with an update pending", status));
      end else begin
        expect_reg(REG_STATUS, 32'h1);
      end
      begin
        #100.0;
        core_clock_held = 0;
      end
    join
    test_mode = 1'b0;
    valid_before_stop = checked_samples;
    cycles(8 * 16);
    expect_reg(REG_APPLIED_DELAY, 32'h000A_0000);
    expect_reg(REG_MANUAL_DELAY, 32'h000A_0000);
    expect_reg(REG_PULSE_COUNT, 32'd0);
    expect_reg(REG_STATUS, 32'h1);
    if (checked_samples == valid_before_stop) fail("no valid output checked after the stopped-clock reset");
  endtask

  // Relocks

  // Output of the sample written at the latest edge, rotated by the given phase
  function automatic logic [31:0] latest_output(logic [31:0] phase);
    int n;
    int c;
    int delay;
    int cosine;
    int sine;
    n = frames.frame;
    c = frames.slot;
    delay = int'(current.delay);
    nco_cos_sin(phase, cosine, sine);
    return resample(buffer[c][(n - delay + 1) & 511], buffer[c][(n - delay) & 511],
                    buffer[c][(n - delay - 1) & 511], buffer[c][(n - delay - 2) & 511], current.mu, cosine, sine);
  endfunction

  // Eight wrong tags, the eighth at the given running slot, then a lock on the given tag at the next
  // edge, as a tag slip in a continuous stream gives. Returns the edge of the last written sample.
  int          slip_frame = 0;
  logic [31:0] slip_phase = '0;
  logic [31:0] slip_own_frame = '0;
  logic [31:0] slip_frame_before = '0;

  task automatic slip_stream(input int slot, input int tag, output int last_written);
    while ((stream_tag + tag_offset) % 8 != (slot + 1) % 8) @(cycle_event);
    last_written = edge_count;
    slip_frame = frames.frame;
    slip_phase = current_phase;
    slip_own_frame = latest_output(current_phase);
    slip_frame_before = latest_output(current_phase - current.freq);
    if (!ring_expect[last_written & (RING - 1)][35])
      stimulus_fail($sformatf("the sample at edge %0d before the wrong tags is no valid output", last_written));
    corrupt_left = 8;
    cycles(8);
    tag_offset = (tag + 8 - stream_tag) % 8;
  endtask

  task automatic relock_pairs(input string label);
    int    last_written;
    int    errors_before;
    int    wrong;
    string pairs;
    wrong = 0;
    pairs = "";
    for (int slot = 0; slot < 8; slot++) begin
      for (int tag = 0; tag < 8; tag++) begin
        errors_before = error_count;
        slip_stream(slot, tag, last_written);
        cycles(8 * 8);
        if (!frames.locked) stimulus_fail("stream not locked again after a slip");
        if (error_count != errors_before) begin
          wrong++;
          pairs = {pairs, $sformatf(" %0d/%0d", slot, tag)};
        end
      end
    end
    $display("relocks at %s: %0d of 64 pairs of running slot and locking tag gave a wrong east output%0s%0s",
             label, wrong, wrong > 0 ? ", slot/tag:" : "", pairs);
  endtask

  task automatic run_relock();
    int          last_written;
    logic [35:0] expected;
    start_run();
    start_stream();
    write_reg(REG_MANUAL_DELAY, manual_delay_word(2, 0));
    write_reg(REG_MANUAL_FREQ, 32'h2000_0000);
    wait_settled();
    cycles(8 * 8);

    // Unlock at running slot 0 and relock on tag 6
    slip_stream(0, 6, last_written);
    expected = ring_expect[last_written & (RING - 1)];
    wait_edge(last_written + PATH_CYCLES);
    $display("slot 0 of frame %0d (edge %0d, p(n) %h): east data %h with e_ch_valid %0d, expected %h; rotated by p(n) %h, by p(n - 1) %h",
             slip_frame, last_written, slip_phase, out_ch_data, out_ch_valid, expected[31:0], slip_own_frame,
             slip_frame_before);
    cycles(8 * 8);

    relock_pairs("MANUAL_FREQ 2000_0000");
    write_reg(REG_MANUAL_FREQ, 32'h0);
    wait_settled();
    cycles(8 * 8);
    relock_pairs("MANUAL_FREQ 0");
  endtask

  // Register handshake across core resets

  localparam logic [9:0] CODE_FIRST = 10'h1A0;
  localparam logic [9:0] CODE_SECOND = 10'h1A1;

  register_file reset_registers = new();
  register_file written_registers = new();
  int           free_cycles_min = 1000;
  int           free_cycles_max = 0;
  int           crossed_writes = 0;
  int           crossed_stood = 0;

  // The request level and the done level each cross a two-flop synchronizer, so an acknowledge that
  // answers the request cannot rise before the third clk_reg edge after it.
  task automatic chain_access(input bit write, input logic [9:0] addr, input logic [31:0] data, output bit crossed);
    int outcome;
    reg_access(write, addr, data, 40, outcome);
    crossed = access_core_reset;
    if (outcome == ACCESS_DONE && access_cycles < 3)
      fail($sformatf("%0s of %s acknowledged %0d clk_reg cycles after the request, sooner than a request and its done can cross",
                     write ? "write" : "read", access_name, access_cycles));
    if (outcome == ACCESS_DONE && !crossed) begin
      if (access_cycles < free_cycles_min) free_cycles_min = access_cycles;
      if (access_cycles > free_cycles_max) free_cycles_max = access_cycles;
    end
  endtask

  // Read-back of a written word. A register write whose handshake a core reset crossed may or may not
  // stand, and the model takes whichever the design shows. A code write must stand.
  task automatic read_back(input logic [9:0] addr, input logic [31:0] data, input bit write_crossed);
    bit          crossed;
    logic [31:0] written;
    written_registers.write(addr, data);
    written = written_registers.read(addr);
    if (write_crossed && !registers.is_code(addr)) begin
      crossed_writes++;
      read_also_on = 1;
      read_also_addr = addr;
      read_also_value = registers.read(addr) == written ? reset_registers.read(addr) : written;
    end
    chain_access(1'b0, addr, '0, crossed);
    if (read_also_on) begin
      if (access_rdata == read_also_value) registers.write(addr, read_also_value);
      if (access_rdata == written) crossed_stood++;
      read_also_on = 0;
    end
  endtask

  // Back-to-back chain: a read of ID, the first write with the core reset the given time after its
  // request, then a known code read and a second write in either order, a second code read, and both
  // written words read back.
  task automatic handshake_try(input logic [9:0] first_addr, input logic [31:0] first_data,
                               input logic [9:0] second_addr, input logic [31:0] second_data,
                               input bit write_next, input real reset_delay, input real reset_length,
                               output bit clean);
    bit first_crossed;
    bit second_crossed;
    bit crossed;
    int errors_before;
    errors_before = error_count;
    master_back_to_back = 1;
    fork
      begin
        chain_access(1'b0, REG_ID, '0, crossed);
        chain_access(1'b1, first_addr, first_data, first_crossed);
        if (!write_next) chain_access(1'b0, CODE_FIRST, '0, crossed);
        chain_access(1'b1, second_addr, second_data, second_crossed);
        if (write_next) begin
          read_back(second_addr, second_data, second_crossed);
          chain_access(1'b0, CODE_FIRST, '0, crossed);
        end
        chain_access(1'b0, CODE_SECOND, '0, crossed);
        read_back(first_addr, first_data, first_crossed);
        if (!write_next) read_back(second_addr, second_data, second_crossed);
      end
      begin
        do @(posedge n_reg_req); while (!n_reg_write);
        #(reset_delay);
        rst_core_n = 1'b0;
        #(reset_length);
        rst_core_n = 1'b1;
      end
    join
    master_back_to_back = 0;
    clean = error_count == errors_before;
  endtask

  task automatic run_handshake_reset();
    bit          clean;
    int          failed;
    logic [9:0]  first_addr;
    logic [9:0]  second_addr;
    real         reset_delay;
    int          reset_cycles;
    start_run();
    write_reg(CODE_FIRST, 32'h0000_68D1);
    write_reg(CODE_SECOND, 32'h0000_93A5);

    // Reset 83 ns into a write of PEAK_THRESHOLD for 45 ns, at four phases of the core clock
    for (int k = 0; k < 4; k++) begin
      repeat (k + 1) @(posedge clk_reg);
      handshake_try(REG_PEAK_THRESHOLD, 32'h4802_4AB6, REG_LOOP_GAINS, 32'h0102_0304, 0, 83.0, 45.0, clean);
      if (!clean) $display("core reset 83 ns into the write for 45 ns, phase %0d: failed", k);
    end

    // Sweep of reset times and lengths
    failed = 0;
    for (int k = 0; k < 72; k++) begin
      reset_delay = 40.0 + 10.9 * (k % 12);
      reset_cycles = 1 + k / 12;
      first_addr = (k % 2 == 0) ? REG_PEAK_THRESHOLD : CODE_FIRST + 10'(2 + k % 14);
      second_addr = (k % 4 < 2) ? REG_LOOP_GAINS : CODE_FIRST + 10'(16 + k % 14);
      repeat (1 + k % 3) @(posedge clk_reg);
      handshake_try(first_addr, next_random(), second_addr, next_random(), 1'(k / 2), reset_delay,
                    8.5 * reset_cycles, clean);
      if (!clean) begin
        failed++;
        $display("handshake try %0d failed: reset %0.1f ns after the write's request for %0d core cycles, %0s next",
                 k, reset_delay, reset_cycles, k / 2 % 2 ? "write" : "read");
      end
    end
    $display("handshake sweep: %0d of 72 tries failed; %0d register writes were crossed by a core reset, %0d of them stood; accesses outside a reset took %0d to %0d clk_reg cycles",
             failed, crossed_writes, crossed_stood, free_cycles_min, free_cycles_max);
  endtask

  // Reads across a core reset

  // The core leaves a core reset through its two-flop reset synchronizer and sees a held request
  // through another two-flop synchronizer, so it cannot perform a read again before the fourth
  // clk_core edge after rst_core_n rises. Its done then crosses the register side's two-flop
  // synchronizer ahead of the acknowledge. An acknowledge that carries data the repeated read gave
  // must therefore come at the third clk_reg edge after that clk_core edge or later; one that comes
  // sooner answers the read from before the reset and must carry that read's data.
  int      read_reset_tries = 0;
  int      read_reset_before = 0;
  int      read_reset_repeated = 0;
  int      read_reset_uncrossed = 0;

  task automatic read_reset_try(input logic [9:0] addr, input logic [31:0] data, input real reset_delay,
                                input real reset_length, output bit clean);
    logic [31:0] written;
    logic [31:0] after_reset;
    logic [31:0] rdata;
    int          read_earliest_edge;
    int          ack_reg_edge;
    bit          crossed;
    bit          next_crossed;
    string       name;
    int          errors_before;
    errors_before = error_count;
    written_registers.write(addr, data);
    written = written_registers.read(addr);
    after_reset = reset_registers.read(addr);
    write_reg(addr, data);
    wait_settled();
    cycles(4);
    read_earliest_edge = -1;
    ack_reg_edge = -1;
    master_back_to_back = 1;
    fork
      begin
        chain_access(1'b0, addr, '0, crossed);
        rdata = access_rdata;
        crossed = access_core_reset;
        // A second read right behind it, which the core must serve even while the first one
        // would still wait
        chain_access(1'b0, REG_ID, '0, next_crossed);
        if (access_rdata !== 32'h414C_4E01)
          fail($sformatf("read of ID behind a read across a core reset returned %h", access_rdata));
      end
      begin
        @(posedge n_reg_req);
        #(reset_delay);
        rst_core_n = 1'b0;
        #(reset_length);
        rst_core_n = 1'b1;
        repeat (4) @(posedge clk_core);
        read_earliest_edge = reg_edge_count;
      end
      begin
        @(posedge n_reg_ack);
        ack_reg_edge = reg_edge_count;
      end
    join
    master_back_to_back = 0;
    name = register_name(addr);
    read_reset_tries++;
    if (!crossed) begin
      read_reset_uncrossed++;
      if (rdata !== written) fail($sformatf("read of %s before the core reset returned %h, expected %h",
                                            name, rdata, written));
    end else if (rdata === written) begin
      read_reset_before++;
    end else if (rdata === after_reset) begin
      read_reset_repeated++;
      if (read_earliest_edge < 0 || ack_reg_edge - read_earliest_edge < 3)
        fail($sformatf("read of %s across a core reset returned the repeated read's %h at the %0d clk_reg edge after the earliest repeated read, before its done can cross",
                       name, rdata, read_earliest_edge < 0 ? 0 : ack_reg_edge - read_earliest_edge));
    end else begin
      fail($sformatf("read of %s across a core reset returned %h, neither the word before the reset (%h) nor the reset value (%h)",
                     name, rdata, written, after_reset));
    end
    // The reset has cleared the register, and the model with it
    cycles(8);
    if (crossed) expect_reg(addr, after_reset);
    clean = error_count == errors_before;
  endtask

  task automatic run_read_reset();
    logic [9:0]  addresses [5];
    logic [31:0] values [5];
    bit          clean;
    int          failed;
    real         reset_delay;
    int          reset_cycles;
    int          worst_cycles;
    logic [31:0] data;
    start_run();
    addresses = '{REG_MANUAL_PHASE, REG_PEAK_THRESHOLD, REG_MANUAL_DELAY, REG_CONTROL, REG_LOOP_GAINS};
    values = '{32'hF778_720F, 32'h5A3C_96E1, 32'h01FF_FFFF, 32'h0000_0003, 32'h1D1E_1318};

    // The issue's read of MANUAL_PHASE: the core reset 81 ns after the request, for 27 ns
    read_reset_try(REG_MANUAL_PHASE, 32'hF778_720F, 81.0, 27.0, clean);
    if (!clean) $display("read of MANUAL_PHASE, core reset 81 ns after the request for 27 ns: failed");

    // Sweep: from before the core performs the read to after the acknowledge, for one to three
    // core cycles, at three phases of clk_reg against the request
    failed = 0;
    for (int k = 0; k < 180; k++) begin
      reset_delay = 40.0 + 2.3 * (k % 60);
      reset_cycles = 1 + k % 3;
      repeat (1 + k % 2) @(posedge clk_reg);
      read_reset_try(addresses[k % 5], values[k % 5] ^ (next_random() & 32'h0000_0FF0), reset_delay,
                     8.5 * reset_cycles, clean);
      if (!clean) begin
        failed++;
        $display("read-reset try %0d failed: %s, core reset %0.1f ns after the request for %0d core cycles",
                 k, register_name(addresses[k % 5]), reset_delay, reset_cycles);
      end
    end
    $display("read-reset sweep: %0d of 180 tries failed; of %0d reads, %0d were not crossed by the reset, %0d returned the word from before it and %0d the repeated read's",
             failed, read_reset_tries, read_reset_uncrossed, read_reset_before, read_reset_repeated);

    // Reads raised 0 to 195 ns after a core reset ends wait for the core's 16 cycles, and are
    // acknowledged at most three cycles later than the fifth cycle of a free target
    worst_cycles = 0;
    for (int k = 0; k < 40; k++) begin
      repeat (2) @(posedge clk_reg);
      #(3.7 * (k % 11));
      rst_core_n = 1'b0;
      #25.5;
      rst_core_n = 1'b1;
      #(5.0 * k);
      read_reg(REG_ID, data);
      if (access_cycles > worst_cycles) worst_cycles = access_cycles;
      if (access_cycles > 8)
        fail($sformatf("read of ID raised %0.1f ns after a core reset ended took %0d clk_reg cycles", 5.0 * k,
                       access_cycles));
      cycles(20);
    end
    $display("reads raised 0 to 195 ns after a core reset ended took up to %0d clk_reg cycles", worst_cycles);
  endtask

  // Pulse starts around the estimate edge

  // A pulse flagged low, and one more start sampled offset edges after the edge at which an
  // undisturbed pulse loads its estimate word (window close plus latency). Every start that is not
  // accepted must move tau on by one more rho.
  task automatic start_near_estimate(input int latency, input int offset, input logic [15:0] ignored_before);
    logic [31:0] tau;
    logic [31:0] rho;
    logic [31:0] tau_after;
    int          start_edge;
    read_reg(REG_LOOP_DELAY, tau);
    read_reg(REG_LOOP_DELAY_RATE, rho);
    cycles(10);
    send_pulse(1, 6.6, 3000.0, 0.2);
    cycles(2);
    start_edge = window_close + latency + offset;
    wait_edge(start_edge - 1);
    send_pulse(0, 0.0, 0.0, 0.0);
    wait_idle();
    cycles(20);
    read_reg(REG_LOOP_DELAY, tau_after);
    $display("start at edge %0d, %0d from the estimate edge of an undisturbed pulse: word at edge %0d, skipped field %0d, LOOP_DELAY %h to %h with rho %h",
             start_edge, offset, window_close + estimate_latency_last, last_estimate_word[13:10], tau, tau_after, rho);
    if (last_estimate_word[13:10] != 4'd1)
      fail($sformatf("start %0d edges from the estimate edge: skipped field %0d, expected 1", offset,
                     last_estimate_word[13:10]));
    if (tau_after != tau + 2 * rho)
      fail($sformatf("start %0d edges from the estimate edge: LOOP_DELAY %h, expected %h (two rho on from %h)", offset,
                     tau_after, tau + 2 * rho, tau));
    expect_reg(REG_IGNORED_PULSES, {16'd0, ignored_before + 16'd1});
    cycles(100);
  endtask

  task automatic run_estimate_edge();
    int latency;
    start_run();
    start_stream();
    make_code(63);
    load_code(63);
    set_window(8, 63);
    write_reg(REG_LOOP_GAINS, 32'h0302_0302);
    write_reg(REG_CONTROL, 32'h1);
    wait_settled();

    // Three measured pulses give the loop a delay rate
    for (int k = 0; k < 3; k++) begin
      send_pulse(1, 5.4 + 0.7 * k, 3000.0, 0.25);
      wait_idle();
      cycles(100);
    end
    check_reg(REG_LOOP_DELAY_RATE);

    // Every later pulse is flagged low, so tau moves by (1 + s) rho
    write_reg(REG_PEAK_THRESHOLD, 32'hFFFF_FFFF);
    send_pulse(1, 6.6, 3000.0, 0.2);
    wait_idle();
    latency = estimate_latency_last;
    cycles(100);

    // One edge before the estimate edge, then at it. The second is last, because a start lost from
    // the loop leaves tau and every later update off.
    start_near_estimate(latency, -1, 16'd0);
    start_near_estimate(latency, 0, 16'd1);
    expect_reg(REG_PULSE_COUNT, 32'd6);
  endtask

  // Run selection and watchdog

  string test_name = "";
  real   watchdog_us = 1000.0;

  function automatic bit run_is(string name);
    string selected;
    if (!$value$plusargs("test=%s", selected)) selected = "workload";
    return selected == name;
  endfunction

  task automatic finish_run();
    cycles(40);
    $display("FIGURE cycles %0d", edge_count);
    $display("checked %0d valid output samples, %0d estimate words and %0d register reads",
             checked_samples, checked_estimates, checked_reads);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", error_count, test_name);
    $finish;
  endtask

  initial begin
    foreach (stream_index[c]) stream_index[c] = 0;
    foreach (history_next[c]) history_next[c] = 0;
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < HISTORY; k++) begin
        history_edge[c][k] = 0;
        history_data[c][k] = '0;
      end
    for (int c = 0; c < 8; c++)
      for (int n = 0; n < 512; n++) buffer[c][n] = '0;
    for (int k = 0; k < RING; k++) begin
      ring_expect[k] = '0;
      ring_uncertain[k] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace_estimates = $test$plusargs("trace");
    case (test_name)
      "workload", "resets", "updates", "delay_limits", "estimates", "tracking": watchdog_us = 400.0;
      "stream_errors", "registers", "estimate_edge": watchdog_us = 200.0;
      "code": watchdog_us = 800.0;
      "relock": watchdog_us = 400.0;
      "handshake_reset": watchdog_us = 800.0;
      default: begin
        fail({"unknown run ", test_name});
        watchdog_us = 1.0;
      end
    endcase
    #(watchdog_us * 1000.0);
    $display("BENCH FAIL watchdog: run %s still going after %0.0f us", test_name, watchdog_us);
    $fatal(1, "watchdog");
  end

  // Each run in its own process
  initial if (run_is("workload")) begin
    run_workload();
    finish_run();
  end

  initial if (run_is("resets")) begin
    run_resets();
    finish_run();
  end

  initial if (run_is("updates")) begin
    run_updates();
    finish_run();
  end

  initial if (run_is("delay_limits")) begin
    run_delay_limits();
    finish_run();
  end

  initial if (run_is("estimates")) begin
    run_estimates();
    finish_run();
  end

  initial if (run_is("tracking")) begin
    run_tracking();
    finish_run();
  end

  initial if (run_is("stream_errors")) begin
    run_stream_errors();
    finish_run();
  end

  initial if (run_is("code")) begin
    run_code();
    finish_run();
  end

  initial if (run_is("registers")) begin
    run_registers();
    finish_run();
  end

  initial if (run_is("relock")) begin
    run_relock();
    finish_run();
  end

  initial if (run_is("handshake_reset")) begin
    run_handshake_reset();
    run_read_reset();
    finish_run();
  end

  initial if (run_is("estimate_edge")) begin
    run_estimate_edge();
    finish_run();
  end

endmodule
