// Settings word from the APB side and status snapshots back to it
module lane_settings
  import hunter_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [LANE_CFG_BITS-1:0]    cfg_data,
  input  logic                        cfg_toggle,
  output logic                        cfg_ack,
  output logic                        cfg_reload,
  output logic [LANE_CFG_BITS-1:0]    settings,

  input  logic                        locked,
  input  logic [1:0]                  rate,
  input  logic                        rs_corrected,
  input  logic                        rs_failed,
  input  logic                        code_error,

  input  logic                        status_ack,
  output logic [LANE_STATUS_BITS-1:0] status_data,
  output logic                        status_toggle
);

  logic       toggle_sync;
  logic       status_ack_sync;
  logic [7:0] corrected_count;
  logic [7:0] failed_count;
  logic [7:0] error_count;

  // Settings transfer
  sync_cell u_toggle_sync (
    .clk (clk),
    .rst (rst),
    .d   (cfg_toggle),
    .q   (toggle_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_reload <= 1'b1;
      settings <= '0;
    end else if (toggle_sync != cfg_ack) begin
      cfg_ack <= toggle_sync;
      cfg_reload <= 1'b0;
      settings <= cfg_data;
    end
  end

  // Saturating counters
  always_ff @(posedge clk) begin
    if (rst) begin
      corrected_count <= '0;
      failed_count <= '0;
      error_count <= '0;
    end else begin
      if (rs_corrected && corrected_count != 8'hFF) begin
        corrected_count <= corrected_count + 8'd1;
      end
      if (rs_failed && failed_count != 8'hFF) begin
        failed_count <= failed_count + 8'd1;
      end
      if (code_error && error_count != 8'hFF) begin
        error_count <= error_count + 8'd1;
      end
    end
  end

  // Status snapshot
  sync_cell u_status_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (status_ack),
    .q   (status_ack_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      status_toggle <= 1'b0;
      status_data <= '0;
    end else if (status_ack_sync == status_toggle) begin
      status_toggle <= !status_toggle;
      status_data <= {error_count, failed_count, corrected_count, 5'd0, rate, locked};
    end
  end

endmodule
