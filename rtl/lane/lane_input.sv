// PHY port flops and selection of the rate in use
module lane_input
  import hunter_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [39:0] rx_data_in,
  input  logic [1:0]  rx_rate_in,
  input  logic        rate_override,
  input  logic [1:0]  override_rate,
  output logic [39:0] rx_data,
  output logic [1:0]  rate,
  output logic        rate_change
);

  logic [1:0] rx_rate;
  logic [1:0] rate_select;

  // Port flops
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_data <= '0;
      rx_rate <= 2'd3;
    end else begin
      rx_data <= rx_data_in;
      rx_rate <= rx_rate_in;
    end
  end

  // Rate in use
  assign rate_select = rate_override ? override_rate : rx_rate;

  always_ff @(posedge clk) begin
    if (rst) begin
      rate <= 2'd3;
      rate_change <= 1'b0;
    end else begin
      rate <= rate_select;
      rate_change <= (rate_select != rate);
    end
  end

endmodule
