`timescale 1ns/1ps
// Error and note reporting shared by the model and the testbench
class bench_report;
  static int errors = 0;
  static int error_limit = 25;

  static function void fail(string message);
    errors++;
    if (errors <= error_limit) begin
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    end
  endfunction

  static function void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction
endclass
