`timescale 1ns/1ps
// PHY side of one lane, with its recovered clock
module lane_transmitter (
  input  logic [2:0]  lane_index,
  output logic        lane_rclk,
  output logic [39:0] lane_rx_data,
  output logic [1:0]  lane_rx_rate
);
  lane_stream stream;
  logic       wave;

  // The clock is copied from a waveform on its edges. A clock that a process with delays writes makes the
  // simulator evaluate every clock gate behind it at every time step, since any delay may have moved it,
  // and the eight lanes' gates took a seventh of every run.
  initial lane_rclk = 0;
  always @(posedge wave or negedge wave) lane_rclk = wave;

  initial begin
    wave = 0;
    lane_rx_data = '0;
    lane_rx_rate = 2'd3;
    while (!bench_registry::ready) #1;
    stream = bench_registry::streams[lane_index];
    forever begin
      if (stream.stopped) begin
        realtime stopped_at;
        longint  waited_ps;
        stopped_at = $realtime;
        stream.wait_running();

        // The clock restarts on a 0.1 ns grid counted from the stop. The grid is part of the stimulus of the
        // runs that stop a clock, and their records and figures were taken with it.
        waited_ps = longint'(($realtime - stopped_at) * 1000.0);
        #(real'((100 - waited_ps % 100) % 100) / 1000.0);
      end else begin
        realtime high;
        high = real'(int'(stream.period * 500.0)) / 1000.0;
        wave = 1;
        #(high);
        wave = 0;
        stream.falls++;
        lane_rx_data = stream.next_word();
        lane_rx_rate = stream.port_rate;
        #(stream.period - high);
      end
    end
  end
endmodule
