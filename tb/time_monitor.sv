`timescale 1ns/1ps
// Time base at each partition's time_gray pins against the model's count
module time_monitor (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic [47:0] time_gray_0,
  input  logic [47:0] time_gray_1,
  input  logic [47:0] time_gray_2,
  input  logic [47:0] time_gray_3,
  input  logic [47:0] time_gray_4,
  input  logic [47:0] time_gray_5,
  input  logic [47:0] time_gray_6,
  input  logic [47:0] time_gray_7
);
  logic [47:0] pins [8];

  assign pins = '{time_gray_0, time_gray_1, time_gray_2, time_gray_3, time_gray_4, time_gray_5, time_gray_6, time_gray_7};

  initial bench_registry::time_watched = 1;

  function automatic logic [47:0] binary_of(logic [47:0] gray);
    logic [47:0] value;
    value[47] = gray[47];
    for (int index = 46; index >= 0; index--) value[index] = value[index + 1] ^ gray[index];
    return value;
  endfunction

  always @(posedge core_clk) begin
    logic [47:0] expected;
    if (!core_reset) begin
      expected = bench_time::pin_time();
      for (int lane = 0; lane < 8; lane++) begin
        if (pins[lane] !== (expected ^ (expected >> 1))) begin
          bench_report::fail($sformatf("time base: lane %0d pins carry %0d at core cycle %0d, expected %0d",
                                       lane, binary_of(pins[lane]), bench_time::core_cycle, expected));
        end
      end
      bench_registry::time_checked++;
    end
  end
endmodule
