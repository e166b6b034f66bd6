// Record port flops on the core clock
module lane_output
  import hunter_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic                 read_reset,
  input  logic                 read_valid,
  input  logic [1:0]           read_kind,
  input  logic [WORD_BITS-1:0] read_word,
  output logic                 rec_valid,
  output logic [1:0]           rec_kind,
  output logic [WORD_BITS-1:0] rec_data,
  output logic                 rec_lane_reset
);

  logic data_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
      rec_kind <= '0;
      rec_lane_reset <= 1'b1;
    end else begin
      rec_valid <= read_valid;
      rec_lane_reset <= read_reset;
      if (read_valid) begin
        rec_kind <= read_kind;
      end
    end
  end

  // The word register loads only with an entry
  clock_gate u_gate (
    .clk         (clk),
    .enable      (rst || read_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (rst) begin
      rec_data <= '0;
    end else begin
      rec_data <= read_word;
    end
  end

endmodule
