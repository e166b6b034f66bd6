// Copy of the Gray time base, placed at one partition's time_gray pins
module time_copy (
  input  logic        clk,
  input  logic        rst,
  input  logic [47:0] time_in,
  output logic [47:0] time_gray
);

  always_ff @(posedge clk) begin
    if (rst) begin
      time_gray <= '0;
    end else begin
      time_gray <= time_in;
    end
  end

endmodule
