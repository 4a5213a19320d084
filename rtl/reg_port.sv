// Register port, clk_reg side of the four-phase handshake
module reg_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        n_reg_req,
  input  logic        n_reg_write,
  input  logic [9:0]  n_reg_addr,
  input  logic [31:0] n_reg_wdata,
  output logic        n_reg_ack,
  output logic [31:0] n_reg_rdata,

  output logic        request,
  output logic        access_sequence,
  output logic        held_write,
  output logic [9:0]  held_address,
  output logic [31:0] held_write_data,
  input  logic        done,
  input  logic        done_sequence,
  input  logic [31:0] read_data
);

  logic done_sync;
  logic done_sequence_sync;
  logic request_delayed;
  logic answered;
  logic idle;
  logic start;
  logic ack_rise;

  sync_2ff u_done_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (done),
    .data_out (done_sync)
  );

  // The core changes done_sequence only while done is low, never at an edge
  // where done changes, so the two synchronizers together always show a pair
  // that the core has held.
  sync_2ff u_done_sequence_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (done_sequence),
    .data_out (done_sequence_sync)
  );

  // Only a done that carries the access's sequence bit answers it. After a
  // core reset the core repeats an access whose request is still high, and
  // the repeated done can arrive after the next access has started.
  assign answered = done_sync && (done_sequence_sync == access_sequence);

  // The request stays low for at least two cycles between accesses, so that
  // the core sees it low even when it is still finishing a repeated code read,
  // and returns to idle.
  assign idle = !request && !request_delayed && !n_reg_ack && !done_sync;
  assign start = n_reg_req && idle;
  assign ack_rise = request && n_reg_req && answered && !n_reg_ack;

  // Request level toward the core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (!n_reg_req) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_delayed <= 1'b0;
    end else begin
      request_delayed <= request;
    end
  end

  // Sequence bit, inverted for every access. Unlike the held access it has a
  // reset. A register reset may change it while the core copies it, but that
  // access gets no acknowledge, and its done has fallen before the next start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_sequence <= 1'b0;
    end else if (start) begin
      access_sequence <= !access_sequence;
    end
  end

  // Held access, no reset so that a register reset cannot change a pending access
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= n_reg_write;
      held_address <= n_reg_addr;
      held_write_data <= n_reg_wdata;
    end
  end

  // Acknowledge and read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_reg_ack <= 1'b0;
    end else begin
      n_reg_ack <= ack_rise || (done_sync && n_reg_ack);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_reg_rdata <= 32'h0000_0000;
    end else if (ack_rise) begin
      n_reg_rdata <= held_write ? 32'h0000_0000 : read_data;
    end
  end

endmodule
