// Lane copy of the Gray time base, synchronized per bit and made binary
module time_stamp
  import hunter_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic [TIME_BITS-1:0] time_gray,
  output logic [TIME_BITS-1:0] lane_time,
  output logic                 time_valid
);

  localparam int HALF = TIME_BITS / 2;

  logic [TIME_BITS-1:0] gray_sync;
  logic [HALF-1:0]      upper_binary;
  logic [HALF-1:0]      lower_partial;
  logic [2:0]           fill;

  sync_cell #(
    .WIDTH (TIME_BITS)
  ) u_sync (
    .clk (clk),
    .rst (rst),
    .d   (time_gray),
    .q   (gray_sync)
  );

  // Upper half in full, lower half against its own bits only
  always_ff @(posedge clk) begin
    if (rst) begin
      upper_binary <= '0;
      lower_partial <= '0;
    end else begin
      for (int index = 0; index < HALF; index++) begin
        upper_binary[index] <= ^(gray_sync[TIME_BITS-1:HALF] & ({HALF{1'b1}} << index));
        lower_partial[index] <= ^(gray_sync[HALF-1:0] & ({HALF{1'b1}} << index));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_time <= '0;
    end else begin
      lane_time <= {upper_binary, lower_partial ^ {HALF{upper_binary[0]}}};
    end
  end

  // Valid once the synchronizer and both stages hold the time base
  always_ff @(posedge clk) begin
    if (rst) begin
      fill <= '0;
      time_valid <= 1'b0;
    end else begin
      fill <= {fill[1:0], 1'b1};
      time_valid <= fill[2];
    end
  end

endmodule
