// Copy of the Gray time base, placed at one partition's time_gray pins.
// The copy has no reset, because the Gray register that it follows is
// cleared by the reset and a reset term here would be shared between the
// copies of several lanes. The pins reach zero one cycle after the Gray
// register does, which is still within every core reset.
module time_copy (
  input  logic        clk,
  input  logic [47:0] time_in,
  output logic [47:0] time_gray
);

  always_ff @(posedge clk) begin
    time_gray <= time_in;
  end

endmodule
