`timescale 1ns/1ps
// PHY side of one lane, with its recovered clock
module lane_transmitter (
  input  logic [2:0]  lane_index,
  output logic        lane_rclk,
  output logic [39:0] lane_rx_data,
  output logic [1:0]  lane_rx_rate
);
  lane_stream stream;

  initial begin
    lane_rclk = 0;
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
        lane_rclk = 1;
        #(high);
        lane_rclk = 0;
        stream.falls++;
        lane_rx_data = stream.next_word();
        lane_rx_rate = stream.port_rate;
        #(stream.period - high);
      end
    end
  end
endmodule
