// APB register bank with one wait state.
// The requester signals are registered at the port, so the setup phase is seen
// in the first access cycle, where the access is decoded and performed and the
// response flops are loaded for the second. A transfer whose setup phase fell
// in the APB reset is taken from its access phase. Status arrives as snapshots from
// the lanes and from the core, each taken under its own toggle and ack.
module apb_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [7:0]   lane_enable,
  output logic [4:0]   filter,
  output logic [23:0]  lane_control [8],
  output logic [7:0]   stall_clear,

  input  logic [31:0]  status_data [8],
  input  logic [7:0]   status_toggle,
  output logic [7:0]   status_ack,

  input  logic [263:0] core_status_data,
  input  logic         core_status_toggle,
  output logic         core_status_ack
);

  localparam logic [31:0] IDENTIFICATION = 32'h4843_4150;

  logic        psel_port;
  logic        penable_port;
  logic        pwrite_port;
  logic [11:0] paddr_port;
  logic [23:0] pwdata_port;

  logic        access;
  logic        served;
  logic        write;
  logic [4:0]  word;
  logic [2:0]  lane;
  logic        listed;
  logic [31:0] read_value;

  logic [5:1]  control_low [8];
  logic [23:8] control_mask [8];
  logic [31:0] lane_status [8];
  logic [31:0] lane_drops [8];
  logic [7:0]  stalled;
  logic [7:0]  status_toggle_sync;
  logic [7:0]  status_take;
  logic [7:0]  status_clock;
  logic        core_status_toggle_sync;
  logic        core_status_take;
  logic        core_status_clock;

  // Port flops
  always_ff @(posedge clk) begin
    if (rst) begin
      psel_port <= 1'b0;
      penable_port <= 1'b0;
      pwrite_port <= 1'b0;
      paddr_port <= '0;
      pwdata_port <= '0;
    end else begin
      psel_port <= apb_psel;
      penable_port <= apb_penable;
      pwrite_port <= apb_pwrite;
      paddr_port <= apb_paddr;
      pwdata_port <= apb_pwdata[23:0];
    end
  end

  // Decode
  // An access phase that has not been answered yet counts as a new transfer,
  // so that a requester that started during the reset is still served.
  assign access = psel_port & (~penable_port | ~served);

  always_ff @(posedge clk) begin
    if (rst) begin
      served <= 1'b0;
    end else if (access) begin
      served <= 1'b1;
    end else if (~psel_port | ~penable_port) begin
      served <= 1'b0;
    end
  end
  assign write = access & pwrite_port;
  assign word = paddr_port[6:2];
  assign lane = paddr_port[4:2];
  assign listed = (paddr_port[11:7] == 5'd0) & (paddr_port[1:0] == 2'd0)
                & ((word < 5'd4) | (word >= 5'd8));

  // Writable registers
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 8'h00;
      filter <= 5'h07;
    end else if (write & listed) begin
      if (word == 5'd1) begin
        lane_enable <= pwdata_port[7:0];
      end
      if (word == 5'd2) begin
        filter <= pwdata_port[4:0];
      end
    end
  end

  for (genvar index = 0; index < 8; index++) begin : gen_control
    always_ff @(posedge clk) begin
      if (rst) begin
        control_low[index] <= '0;
        control_mask[index] <= '0;
      end else if (write & listed & (word == 5'(8 + index))) begin
        control_low[index] <= pwdata_port[5:1];
        control_mask[index] <= pwdata_port[23:8];
      end
    end

    assign lane_control[index] = {control_mask[index], 2'b00, control_low[index], 1'b0};
  end

  // Stall clears are single-cycle requests towards the core
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_clear <= '0;
    end else if (write & listed & (word == 5'd3)) begin
      stall_clear <= pwdata_port[7:0];
    end else begin
      stall_clear <= '0;
    end
  end

  // Lane status snapshots
  sync_cell #(.WIDTH(8)) u_status_sync (
    .clk (clk),
    .rst (rst),
    .d   (status_toggle),
    .q   (status_toggle_sync)
  );

  // Each snapshot register sits behind a clock gate that opens as it takes a
  // new snapshot, and during reset.
  for (genvar index = 0; index < 8; index++) begin : gen_status
    assign status_take[index] = status_toggle_sync[index] != status_ack[index];

    always_ff @(posedge clk) begin
      if (rst) begin
        status_ack[index] <= 1'b0;
      end else if (status_take[index]) begin
        status_ack[index] <= status_toggle_sync[index];
      end
    end

    clock_gate u_status_gate (
      .clk         (clk),
      .enable      (rst | status_take[index]),
      .test_enable (scan_en),
      .gated_clk   (status_clock[index])
    );

    logic [31:0] snapshot;

    always_ff @(posedge status_clock[index]) begin
      if (rst) begin
        snapshot <= '0;
      end else begin
        snapshot <= status_data[index];
      end
    end

    assign lane_status[index] = snapshot;
  end

  // Core snapshot of drop counters and stall flags
  sync_cell u_core_status_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_status_toggle),
    .q   (core_status_toggle_sync)
  );

  assign core_status_take = core_status_toggle_sync != core_status_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_status_ack <= 1'b0;
    end else if (core_status_take) begin
      core_status_ack <= core_status_toggle_sync;
    end
  end

  clock_gate u_core_status_gate (
    .clk         (clk),
    .enable      (rst | core_status_take),
    .test_enable (scan_en),
    .gated_clk   (core_status_clock)
  );

  always_ff @(posedge core_status_clock) begin
    if (rst) begin
      stalled <= '0;
    end else begin
      stalled <= core_status_data[263:256];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : gen_drops
    always_ff @(posedge core_status_clock) begin
      if (rst) begin
        lane_drops[index] <= '0;
      end else begin
        lane_drops[index] <= core_status_data[32 * index +: 32];
      end
    end
  end

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (word[4:3])
      2'd0: begin
        case (word[1:0])
          2'd0: read_value = IDENTIFICATION;
          2'd1: read_value = {24'd0, lane_enable};
          2'd2: read_value = {27'd0, filter};
          default: read_value = {24'd0, stalled};
        endcase
      end
      2'd1: read_value = {8'd0, lane_control[lane]};
      2'd2: read_value = lane_status[lane];
      default: read_value = lane_drops[lane];
    endcase
  end

  // Response flops
  always_ff @(posedge clk) begin
    if (rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= access;
      apb_pslverr <= access & ~listed;
      apb_prdata <= (access & ~pwrite_port & listed) ? read_value : 32'd0;
    end
  end

endmodule
