// Buffer read path from the merge's grants to the capture FIFO.
// Each lane's read address flops sit beside its SRAMs. The header grant, which
// comes with the registered pop, reads at the head entry's start straight from
// the header queue, and the flops then step once per granted word. Cycles
// without a grant are left to the writer's header refill. A granted word is
// read at the end of the grant's cycle, lands in the side register of its
// lane pair in the next, and reaches the FIFO through a 4:1 multiplexer in the
// one after.
module read_path (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [7:0]   pop,
  input  logic [6:0]   head_start [8],
  input  logic [7:0]   grant_lanes,
  input  logic         grant_header,
  input  logic         grant_last,
  input  logic         granting,
  input  logic [2:0]   grant_lane,
  output logic         words_in_ram,
  output logic         words_in_side,

  input  logic [7:0]   refill_read,
  input  logic [6:0]   refill_address [8],

  output logic [7:0]   ram_read_low,
  output logic [7:0]   ram_read_high,
  output logic [6:0]   ram_address [8],
  input  logic [255:0] ram_data [8],

  output logic         write_valid,
  output logic [255:0] write_data,
  output logic         write_last,
  output logic         write_header,
  output logic [2:0]   write_lane
);

  logic [6:0]   read_address [8];
  logic [7:0]   ram_lanes;
  logic [3:0]   pair_upper;
  logic         ram_valid;
  logic [2:0]   ram_lane;
  logic         ram_header;
  logic         ram_last;
  logic [3:0]   pair_clock;
  logic [255:0] pair_data [4];

  // Read address beside each lane's SRAMs
  // The pop reaches a lane together with its header grant, and the writer's
  // queue still holds that record at its head in this cycle.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_address
    always_ff @(posedge clk) begin
      if (pop[lane]) begin
        read_address[lane] <= head_start[lane] + 7'd1;
      end else if (grant_lanes[lane]) begin
        read_address[lane] <= read_address[lane] + 7'd1;
      end
    end

    always_comb begin
      if (pop[lane]) begin
        ram_address[lane] = head_start[lane];
      end else if (grant_lanes[lane]) begin
        ram_address[lane] = read_address[lane];
      end else begin
        ram_address[lane] = refill_address[lane];
      end
    end
  end

  // Refill reads need only the two low slices
  assign ram_read_low = grant_lanes | refill_read;
  assign ram_read_high = grant_lanes;

  // Word tags beside the data
  // The tags and pair selects come from the merge's own copies of the grant,
  // since the grant lines run out to the lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_lanes <= '0;
      ram_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      ram_lanes <= grant_lanes;
      ram_valid <= granting;
      write_valid <= ram_valid;
    end
  end

  // The pair multiplexers' selects have their own flops, which keeps their
  // 256 loads off the clock gate enables.
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 4; pair++) begin
      pair_upper[pair] <= grant_lane[0];
    end
  end

  always_ff @(posedge clk) begin
    ram_lane <= grant_lane;
    ram_header <= grant_header;
    ram_last <= grant_last;
    write_lane <= ram_lane;
    write_header <= ram_header;
    write_last <= ram_last;
  end

  assign words_in_ram = ram_valid;
  assign words_in_side = write_valid;

  // Lane pair side registers
  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    logic [255:0] word;

    clock_gate u_pair_gate (
      .clk         (clk),
      .enable      (ram_lanes[2 * pair] | ram_lanes[2 * pair + 1]),
      .test_enable (scan_en),
      .gated_clk   (pair_clock[pair])
    );

    always_ff @(posedge pair_clock[pair]) begin
      word <= pair_upper[pair] ? ram_data[2 * pair + 1] : ram_data[2 * pair];
    end

    assign pair_data[pair] = word;
  end

  // Multiplexer to the centre
  assign write_data = pair_data[write_lane[2:1]];

endmodule
