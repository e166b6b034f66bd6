// Read port of one lane beside its SRAMs. The address steps once per granted
// word from the head entry's start, and the refill takes the port in any
// cycle in which the merge's read does not. With DELAYED set the merge's
// read passes a register first and reaches the SRAMs a cycle after its grant.
module read_port #(
  parameter bit DELAYED = 1'b0
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       pop,
  input  logic [6:0] head_start,
  input  logic       grant,
  input  logic       grant_last,
  input  logic       refill_read,
  input  logic [6:0] refill_address,

  output logic       port_read,
  output logic       port_last,
  output logic       ram_read_low,
  output logic       ram_read_high,
  output logic [6:0] ram_address
);

  logic [6:0] read_address;
  logic [6:0] grant_address;
  logic [6:0] port_address;

  // The pop reaches the lane together with its header grant, and the
  // writer's queue still holds that record at its head in this cycle.
  always_ff @(posedge clk) begin
    if (pop) begin
      read_address <= head_start + 7'd1;
    end else if (grant) begin
      read_address <= read_address + 7'd1;
    end
  end

  assign grant_address = pop ? head_start : read_address;

  if (DELAYED) begin : gen_delayed
    logic       delayed_read;
    logic       delayed_last;
    logic [6:0] delayed_address;

    always_ff @(posedge clk) begin
      if (rst) begin
        delayed_read <= 1'b0;
      end else begin
        delayed_read <= grant;
      end
    end

    always_ff @(posedge clk) begin
      delayed_last <= grant_last;
      delayed_address <= grant_address;
    end

    assign port_read = delayed_read;
    assign port_last = delayed_last;
    assign port_address = delayed_address;
  end else begin : gen_direct
    assign port_read = grant;
    assign port_last = grant_last;
    assign port_address = grant_address;
  end

  // Refill reads need only the two low slices
  assign ram_read_low = port_read | refill_read;
  assign ram_read_high = port_read;
  assign ram_address = port_read ? port_address : refill_address;

endmodule
