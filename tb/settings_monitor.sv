`timescale 1ns/1ps
// Delay from a settings write on the APB port to the lane's cfg_toggle
module settings_monitor (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        apb_pready,
  input  logic [23:0] cfg_data [8],
  input  logic [7:0]  cfg_toggle,
  input  logic [7:0]  cfg_ack,
  input  logic [7:0]  cfg_reload
);
  // A lane is idle when its acknowledge has matched its toggle, with no reload request, for this many edges,
  // so that the APB side's synchronized copies show the same
  localparam int QUIET_EDGES = 3;

  int          earliest;
  int          latest;
  longint      edge_count;
  logic [7:0]  enable_image;
  logic [23:0] control_image [8];
  logic [7:0]  last_toggle;
  int          quiet [8];
  bit          waiting [8];
  bit          bounded [8];
  logic [23:0] wanted [8];
  longint      written [8];

  initial begin
    earliest = 2;
    latest = 9;
    void'($value$plusargs("settings_latest=%d", latest));
    bench_registry::settings_watched = 1;
    bench_registry::settings_latest = latest;
    edge_count = 0;
    foreach (waiting[lane]) waiting[lane] = 0;
  end

  function automatic logic [23:0] lane_word(int lane);
    return {control_image[lane][23:8], 2'b00, control_image[lane][5:1], enable_image[lane]};
  endfunction

  // The write's edge is the one at which apb_pready rose, one before the edge that shows it here, and a flip
  // shows one edge after it happened, so the difference of the two edges seen is the delay.
  function automatic void expect_word(int lane, logic [23:0] word);
    if (word == cfg_data[lane] && !waiting[lane]) return;
    bounded[lane] = !waiting[lane] && quiet[lane] >= QUIET_EDGES;
    waiting[lane] = 1;
    wanted[lane] = word;
    written[lane] = edge_count;
  endfunction

  always @(posedge apb_clk) begin
    edge_count++;
    if (apb_reset) begin
      enable_image = 8'h00;
      foreach (control_image[lane]) control_image[lane] = '0;
      foreach (waiting[lane]) waiting[lane] = 0;
      last_toggle = cfg_toggle;
      // The reload after the APB reset is not seen at the pins until the lane's first turn
      foreach (quiet[lane]) quiet[lane] = -8;
    end else begin
      // Flips since the last edge
      for (int lane = 0; lane < 8; lane++) begin
        if (cfg_toggle[lane] != last_toggle[lane] && waiting[lane] && cfg_data[lane] == wanted[lane]) begin
          longint delay;
          delay = edge_count - written[lane];
          bench_registry::settings_checked++;
          if (delay > bench_registry::settings_worst) bench_registry::settings_worst = delay;
          if (delay < earliest || (bounded[lane] && delay > latest)) begin
            bench_report::fail($sformatf("settings: lane %0d cfg_toggle flipped %0d APB cycles after the write, bound %0d to %0d",
                                         lane, delay, earliest, latest));
          end
          waiting[lane] = 0;
        end else if (waiting[lane] && bounded[lane] && edge_count - written[lane] > latest) begin
          bench_report::fail($sformatf("settings: lane %0d cfg_toggle not flipped %0d APB cycles after the write, bound %0d",
                                       lane, latest, latest));
          waiting[lane] = 0;
        end
        quiet[lane] = (cfg_toggle[lane] == cfg_ack[lane] && !cfg_reload[lane]) ? quiet[lane] + 1 : 0;
      end
      last_toggle = cfg_toggle;

      // A completed write
      if (apb_psel && apb_penable && apb_pwrite && apb_pready && apb_paddr[1:0] == 2'd0) begin
        if (apb_paddr == 12'h004) begin
          enable_image = apb_pwdata[7:0];
          for (int lane = 0; lane < 8; lane++) expect_word(lane, lane_word(lane));
        end else if (apb_paddr >= 12'h020 && apb_paddr < 12'h040) begin
          int lane;
          lane = (apb_paddr - 12'h020) / 4;
          control_image[lane] = apb_pwdata[23:0];
          expect_word(lane, lane_word(lane));
        end
      end
    end
  end
endmodule
