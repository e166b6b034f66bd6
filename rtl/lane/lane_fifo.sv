// Flop FIFO from the lane clock to the core clock.
// Eight rows of a 256-bit word and its kind, written once a lane clock and
// read whenever the synchronized write pointer shows an entry. Both pointers
// cross in Gray code. The core side also owns the reset handshake, holding
// its read half in reset from its own reset until the lane has acknowledged,
// and whenever the lane acknowledges a reset of its own.
module lane_fifo
  import hunter_pkg::*;
(
  input  logic                 lane_clk,
  input  logic                 lane_rst,
  input  logic                 core_clk,
  input  logic                 core_rst,
  input  logic                 scan_en,

  output logic                 lane_hold,

  input  logic                 write_valid,
  input  logic [1:0]           write_kind,
  input  logic [WORD_BITS-1:0] write_word,

  output logic                 read_reset,
  output logic                 read_valid,
  output logic [1:0]           read_kind,
  output logic [WORD_BITS-1:0] read_word
);

  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  logic [DEPTH-1:0][1:0]           row_kind;
  logic [DEPTH-1:0][WORD_BITS-1:0] row_word;

  logic                    fifo_reset_request;
  logic [5:0]              request_age;
  logic                    request_lane;
  logic                    lane_ack;
  logic                    ack_core;

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_lane;
  logic                    full;
  logic                    write_enable;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_core;

  // Reset handshake, core side
  // The request stays up for at least 32 core clocks after the core reset,
  // longer than four 6G lane clocks and the synchronizer, so that an
  // acknowledge left over from an earlier handshake cannot end it before the
  // lane has seen it.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      request_age <= '0;
    end else if (!request_age[5]) begin
      request_age <= request_age + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      fifo_reset_request <= 1'b1;
    end else if (ack_core && request_age[5]) begin
      fifo_reset_request <= 1'b0;
    end
  end

  sync_cell u_request_sync (
    .clk (lane_clk),
    .rst (lane_rst),
    .d   (fifo_reset_request),
    .q   (request_lane)
  );

  // Reset handshake, lane side
  assign lane_hold = lane_rst || request_lane;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lane_ack <= 1'b1;
    end else begin
      lane_ack <= lane_hold;
    end
  end

  sync_cell u_ack_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (lane_ack),
    .q   (ack_core)
  );

  assign read_reset = fifo_reset_request || ack_core;

  // Write side
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk (lane_clk),
    .rst (lane_hold),
    .d   (read_gray),
    .q   (read_gray_lane)
  );

  assign full = (write_gray == {~read_gray_lane[POINTER_BITS-1:POINTER_BITS-2], read_gray_lane[POINTER_BITS-3:0]});
  assign write_enable = write_valid && !full && !lane_ack;

  // The write side resets from the registered acknowledge, one lane clock
  // after the hold, so that the core side is already in reset when the
  // cleared write pointer reaches it and never reads stale rows.
  always_ff @(posedge lane_clk) begin
    if (lane_ack) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 4'd1;
      write_gray <= to_gray(write_binary + 4'd1);
    end
  end

  for (genvar row = 0; row < DEPTH; row++) begin : gen_row
    logic row_clock;

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write_enable && (write_binary[POINTER_BITS-2:0] == row)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    // Storage rows need no reset, because the pointers qualify every read
    logic [1:0]           stored_kind;
    logic [WORD_BITS-1:0] stored_word;

    always_ff @(posedge row_clock) begin
      stored_kind <= write_kind;
      stored_word <= write_word;
    end

    assign row_kind[row] = stored_kind;
    assign row_word[row] = stored_word;
  end

  // Read side
  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .rst (read_reset),
    .d   (write_gray),
    .q   (write_gray_core)
  );

  assign read_valid = !read_reset && (write_gray_core != read_gray);
  assign read_kind = row_kind[read_binary[POINTER_BITS-2:0]];
  assign read_word = row_word[read_binary[POINTER_BITS-2:0]];

  always_ff @(posedge core_clk) begin
    if (read_reset) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_valid) begin
      read_binary <= read_binary + 4'd1;
      read_gray <= to_gray(read_binary + 4'd1);
    end
  end

endmodule
