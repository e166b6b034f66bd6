// APB register bank with one wait state.
// The requester signals are registered at the port, so the setup phase is seen
// in the first access cycle, where the access is decoded and performed and the
// response flops are loaded for the second. A transfer whose setup phase fell
// in the APB reset is taken from its access phase. The lanes' status and drop
// counts are captured beside the partitions, and a read of them puts its word
// number on the strip and takes the answer from the return bus.
module apb_regs (
  input  logic         clk,
  input  logic         rst,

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

  output logic [4:0]   read_word,
  input  logic [31:0]  return_data,

  input  logic         core_status_toggle,
  output logic         core_status_ack,
  output logic         core_status_capture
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
  logic        status_read;
  logic [31:0] read_value;

  logic [5:1]  control_low [8];
  logic [15:0] control_mask [8];
  logic        core_status_toggle_sync;
  logic        response_ready;
  logic        response_error;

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

  // Core status snapshot
  // The toggle side loads every lane's held part at once, and the take here
  // captures them all in the lanes' registers in one cycle.
  sync_cell u_core_status_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_status_toggle),
    .q   (core_status_toggle_sync)
  );

  assign core_status_capture = core_status_toggle_sync != core_status_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_status_ack <= 1'b0;
    end else if (core_status_capture) begin
      core_status_ack <= core_status_toggle_sync;
    end
  end

  // Status read on the strip
  // The word number is 0 outside a status read, so the return bus is 0.
  assign status_read = access & ~pwrite_port & listed & ((word == 5'd3) | word[4]);
  assign read_word = status_read ? word : 5'd0;

  // Read multiplexer
  always_comb begin
    read_value = '0;
    case (word[4:3])
      2'd0: begin
        case (word[1:0])
          2'd0: read_value = IDENTIFICATION;
          2'd1: read_value = {24'd0, lane_enable};
          2'd2: read_value = {27'd0, filter};
          default: read_value = return_data;
        endcase
      end
      2'd1: read_value = {8'd0, lane_control[lane]};
      default: read_value = return_data;
    endcase
  end

  // Response flops
  always_ff @(posedge clk) begin
    if (rst) begin
      response_ready <= 1'b0;
      response_error <= 1'b0;
      apb_prdata <= '0;
    end else begin
      response_ready <= access;
      response_error <= access & ~listed;
      apb_prdata <= (access & ~pwrite_port & listed) ? read_value : 32'd0;
    end
  end

  // The flops take the reset only at the next edge, so the synchronizer's output, which asserts with the
  // pin, ends a response at once
  assign apb_pready = response_ready & ~rst;
  assign apb_pslverr = response_error & ~rst;

endmodule
