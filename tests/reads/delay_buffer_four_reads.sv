// Release 1.0's delay buffer (commit f5d1c49) under its own module name, the reference of scripts/buffer_reads
// Per-channel delay buffers with their access schedule, read capture and row gather.
// Every macro follows the frame counter: at edge T(n)+c-3 to T(n)+c channel c reads its four
// taps, at T(n)+c+2 it writes the sample of slot c, and the pins for an edge are loaded one edge
// earlier from the slot in the west input register. Each macro's capture registers form a
// four-deep shift register on a gated clock, so the taps of a frame stand together after the
// newest one arrives and the row gather register picks the channel of the current sample.
module delay_buffer_four_reads (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [31:0]  sample_data,
  input  logic [2:0]   sample_slot,
  input  logic [8:0]   sample_frame,
  input  logic         sample_written,
  input  logic         update_take,
  input  logic [8:0]   delay_new,
  input  logic [15:0]  frame_mu,
  output logic [127:0] north_taps,
  output logic [127:0] south_taps,
  output logic         gather_valid,
  output logic [2:0]   gather_tag,
  output logic [15:0]  gather_mu,
  output logic [8:0]   applied_delay
);

  logic [8:0]   channel_delay [8];
  logic [9:0]   written_count [8];
  logic [127:0] channel_taps [8];

  // First tap address
  // The channel whose oldest tap is read two edges from now is sample_slot - 3. For slots 3 to
  // 7 that read belongs to the next frame.
  logic [8:0] first_frame;
  logic [8:0] first_address_held;
  logic [8:0] first_address_new;
  logic [8:0] first_address;
  logic [8:0] first_delay;

  assign first_frame = sample_frame + {8'd0, sample_slot >= 3'd3};
  assign first_address_held = first_frame - channel_delay[0] - 9'd2;
  assign first_address_new = first_frame - delay_new - 9'd2;
  assign first_address = update_take ? first_address_new : first_address_held;
  assign first_delay = update_take ? delay_new : channel_delay[0];

  // Write transport, one register per macro row
  logic [31:0] north_write_data;
  logic [31:0] south_write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_write_data <= '0;
      south_write_data <= '0;
    end else if (sample_written) begin
      if (sample_slot[2]) begin
        south_write_data <= sample_data;
      end else begin
        north_write_data <= sample_data;
      end
    end
  end

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic [2:0]  schedule;
    logic        read_first;
    logic        read_next;
    logic        write_now;
    logic        ram_enable;
    logic        ram_read;
    logic        ram_write;
    logic [8:0]  ram_address;
    logic [31:0] ram_write_data;
    logic [31:0] ram_data;
    logic        capture_enable;
    logic        capture_clk;
    logic [31:0] tap [4];

    // Position of the next-but-one edge in this channel's frame
    assign schedule = sample_slot + 3'd2 - 3'(c);
    assign read_first = schedule == 3'd5;
    assign read_next = schedule == 3'd6 || schedule == 3'd7 || schedule == 3'd0;
    assign write_now = schedule == 3'd2 && sample_written;

    // Macro pins
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_enable <= 1'b0;
        ram_read <= 1'b0;
        ram_write <= 1'b0;
        ram_address <= '0;
        capture_enable <= 1'b0;
      end else begin
        ram_enable <= read_first || read_next || write_now;
        ram_read <= read_first || read_next;
        ram_write <= write_now;
        capture_enable <= ram_read;
        if (read_first) begin
          ram_address <= first_address;
        end else if (read_next) begin
          ram_address <= ram_address + 9'd1;
        end else if (write_now) begin
          ram_address <= sample_frame;
        end
      end
    end

    // We select the row's write data on its own net because Icarus rejects c as the
    // channel_taps index below once c appears in a port expression.
    assign ram_write_data = c < 4 ? north_write_data : south_write_data;

    sram_512x32 u_ram (
      .clk        (clk),
      .enable     (ram_enable),
      .write      (ram_write),
      .read       (ram_read),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_data)
    );

    // Read capture
    clock_gate u_capture_gate (
      .clk       (clk),
      .enable    (capture_enable),
      .scan_en   (scan_en),
      .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap[0] <= '0;
        tap[1] <= '0;
        tap[2] <= '0;
        tap[3] <= '0;
      end else begin
        tap[0] <= ram_data;
        tap[1] <= tap[0];
        tap[2] <= tap[1];
        tap[3] <= tap[2];
      end
    end

    assign channel_taps[c] = {tap[3], tap[2], tap[1], tap[0]};

    // Integer delay, switched at the channel's first tap read of a frame
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        channel_delay[c] <= 9'd10;
      end else if (read_first) begin
        channel_delay[c] <= c == 0 ? first_delay : channel_delay[0];
      end
    end

    // Written-sample count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_count[c] <= '0;
      end else if (sample_slot == 3'(c)) begin
        if (!sample_written) begin
          written_count[c] <= '0;
        end else if (written_count[c] != 10'd1023) begin
          written_count[c] <= written_count[c] + 10'd1;
        end
      end
    end
  end

  // Output valid
  // The count before this sample must reach D + 2, so that with it the channel holds D + 3
  // written samples.
  logic [9:0] slot_count;
  logic [9:0] slot_threshold;
  logic       slot_valid;
  logic [2:0] slot_tag;

  assign slot_count = written_count[sample_slot];
  assign slot_threshold = {1'b0, channel_delay[sample_slot]} + 10'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      slot_tag <= '0;
    end else begin
      slot_valid <= sample_written && slot_count >= slot_threshold;
      slot_tag <= sample_slot;
    end
  end

  // Row gather
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      north_taps <= '0;
      south_taps <= '0;
      gather_valid <= 1'b0;
      gather_tag <= '0;
      gather_mu <= '0;
    end else begin
      north_taps <= channel_taps[{1'b0, slot_tag[1:0]}];
      south_taps <= channel_taps[{1'b1, slot_tag[1:0]}];
      gather_valid <= slot_valid;
      gather_tag <= slot_tag;
      gather_mu <= frame_mu;
    end
  end

  assign applied_delay = channel_delay[0];

endmodule
