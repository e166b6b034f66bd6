`timescale 1ns/1ps
// Order of the entries on each partition's record port: a record's data words
// come ahead of its header, so a header that is not aborted has a data word
// before it since the last header or the last lane reset. The top ignores a
// header that no data word opened, so only the record port shows one.
module entry_monitor (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [7:0]   rec_valid,
  input  logic [1:0]   rec_kind [8],
  input  logic [255:0] rec_data [8],
  input  logic [7:0]   rec_lane_reset
);
  bit data_before [8];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (core_reset || rec_lane_reset[lane] !== 1'b0) begin
        data_before[lane] = 0;
      end else if (rec_valid[lane] === 1'b1 && rec_kind[lane] == hunter_pkg::KIND_DATA) begin
        data_before[lane] = 1;
      end else if (rec_valid[lane] === 1'b1 && rec_kind[lane] == hunter_pkg::KIND_HEADER) begin
        if (!data_before[lane] && rec_data[lane][hunter_pkg::HDR_LANE_ABORT] !== 1'b1) begin
          bench_report::fail($sformatf("lane %0d: a header without a data word ahead of it on the record port", lane));
        end
        data_before[lane] = 0;
      end
    end
  end
endmodule
