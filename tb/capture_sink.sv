`timescale 1ns/1ps
// Capture port sink with the AXI4-Stream checks
module capture_sink (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] cap_tdata,
  input  logic         cap_tvalid,
  input  logic         cap_tlast,
  input  logic [7:0]   cap_tuser,
  output logic         cap_tready
);
  capture_record current;
  bit            in_record;
  int            pause_left;
  int            reset_cycles;
  bit            released;
  bit            held;
  logic [255:0]  held_data;
  logic          held_last;
  logic [7:0]    held_user;

  initial begin
    cap_tready = 0;
    in_record = 0;
    pause_left = 0;
    reset_cycles = 0;
    released = 0;
    held = 0;
  end

  // Ready changes at the falling edge
  always @(negedge core_clk) begin
    capture_control control;
    control = bench_registry::capture;
    if (control == null) begin
      cap_tready <= 0;
    end else if (control.mode == capture_control::READY) begin
      cap_tready <= 1;
    end else if (control.mode == capture_control::HELD) begin
      cap_tready <= 0;
    end else if (pause_left > 0) begin
      pause_left--;
      cap_tready <= 0;
    end else if (control.random.percent(control.pause_percent)) begin
      pause_left = control.random.range(control.pause_min, control.pause_max) - 1;
      cap_tready <= 0;
    end else begin
      cap_tready <= 1;
    end
  end

  // A core reset can fall between edges, and a sink that is ready then raises cap_tready at once
  always @(negedge core_rst_n) begin
    if (bench_registry::capture != null && bench_registry::capture.mode == capture_control::READY) cap_tready <= 1;
  end

  always @(posedge core_clk) begin
    capture_control control;
    control = bench_registry::capture;
    if (!core_rst_n) begin
      reset_cycles++;
      in_record = 0;
      held = 0;
      // Low from the fall of the pin. Only the power-up reset may find the synchronizer not yet set.
      if ((released || reset_cycles > 2) && cap_tvalid) bench_report::fail("cap_tvalid high during core reset");
    end else begin
      reset_cycles = 0;
      released = 1;

      // A word on offer stays, unchanged, until it is taken
      if (held) begin
        if (!cap_tvalid) bench_report::fail("cap_tvalid fell before the word was taken");
        else if (cap_tdata != held_data || cap_tlast != held_last || cap_tuser != held_user) begin
          bench_report::fail("cap_tdata, cap_tlast or cap_tuser changed while cap_tvalid waited for cap_tready");
        end
      end
      held = cap_tvalid && !cap_tready;
      held_data = cap_tdata;
      held_last = cap_tlast;
      held_user = cap_tuser;

      if (in_record && !cap_tvalid && cap_tready) begin
        bench_report::fail($sformatf("cap_tvalid low inside a record of lane %0d while cap_tready is high", current.lane));
      end
      if (cap_tvalid && cap_tready) take_beat();

      if (control != null && control.measuring) begin
        control.ready_bits.push_back(cap_tready);
        control.moved_bits.push_back(cap_tvalid && cap_tready);
      end
    end
  end

  task automatic take_beat();
    if (cap_tuser[7:4] != 0) bench_report::fail($sformatf("cap_tuser[7:4] = %0h", cap_tuser[7:4]));
    if (!in_record) begin
      if (!cap_tuser[3]) begin
        bench_report::fail("data word without a header word in front");
        return;
      end
      if (cap_tlast) bench_report::fail("cap_tlast on a header word");
      current = new();
      current.header = cap_tdata;
      current.lane = cap_tuser[2:0];
      current.header_abs_cycle = bench_time::abs_cycle;
      current.header_cycle = bench_time::core_cycle;
      in_record = !cap_tlast;
      return;
    end
    if (cap_tuser[3]) bench_report::fail($sformatf("header flag on a data word of lane %0d", current.lane));
    if (cap_tuser[2:0] != current.lane) begin
      bench_report::fail($sformatf("lane changed from %0d to %0d inside a record", current.lane, cap_tuser[2:0]));
    end
    current.words.push_back(cap_tdata);
    if (cap_tlast) begin
      in_record = 0;
      current.last_abs_cycle = bench_time::abs_cycle;
      if (current.words.size() != current.length()) begin
        bench_report::fail($sformatf("record of %0d data words, header length %0d: %s", current.words.size(),
                                     current.length(), current.describe()));
      end
      bench_registry::scoreboard.capture(current);
    end else if (current.words.size() >= hunter_pkg::MAX_DATA_WORDS) begin
      bench_report::fail($sformatf("record longer than %0d data words: %s", hunter_pkg::MAX_DATA_WORDS,
                                   current.describe()));
      in_record = 0;
    end
  endtask
endmodule
