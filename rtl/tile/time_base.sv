// Tile time base, binary count with its Gray code in a register at the centre
module time_base (
  input  logic        clk,
  input  logic        rst,
  output logic [47:0] time_gray
);

  logic [23:0] count_low;
  logic [23:0] count_high;
  logic        low_wraps;

  // The upper half steps when the lower half wraps. Its carry is decided a
  // cycle ahead, so neither half sees a 48-bit carry chain.
  always_ff @(posedge clk) begin
    if (rst) begin
      count_low <= '0;
      low_wraps <= 1'b0;
    end else begin
      count_low <= count_low + 24'd1;
      low_wraps <= (count_low == 24'hFF_FFFE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count_high <= '0;
    end else if (low_wraps) begin
      count_high <= count_high + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      time_gray <= '0;
    end else begin
      time_gray <= {count_high, count_low} ^ ({count_high, count_low} >> 1);
    end
  end

endmodule
