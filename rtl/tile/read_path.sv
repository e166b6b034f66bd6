// Buffer read path from the merge's grants to the capture FIFO.
// Each lane's read port sits beside its SRAMs and steps its address once per
// granted word, starting from the head entry's start at the pop. Lanes 0, 1,
// 6 and 7 read in the grant's cycle into a pair stage at the outer end of
// their half, while lanes 2 to 5 pass the grant through a delay register,
// read a cycle later and put their word on the passing bus through AO22
// joins. Either way a word reaches the FIFO two cycles after its grant, so
// each half of the strip carries a single 256-bit bus.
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

  output logic [7:0]   port_read,
  output logic [7:0]   port_last,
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

  localparam int GROUP_BITS = 32;
  localparam int GROUPS = 64 / GROUP_BITS;
  localparam int HALF_COPIES = 256 / GROUP_BITS;

  logic [1:0]   pair_full;
  logic [HALF_COPIES-1:0] half_select;
  logic         ram_valid;
  logic [2:0]   ram_lane;
  logic         ram_header;
  logic         ram_last;
  logic [255:0] west_word;
  logic [255:0] east_word;
  logic [255:0] bus_into [2:5];
  logic [255:0] bus_out_of [2:5];

  // Read ports, those of lanes 2 to 5 a cycle late
  for (genvar lane = 0; lane < 8; lane++) begin : gen_port
    read_port #(.DELAYED((lane >= 2) && (lane <= 5))) u_read_port (
      .clk            (clk),
      .rst            (rst),
      .pop            (pop[lane]),
      .head_start     (head_start[lane]),
      .grant          (grant_lanes[lane]),
      .grant_last     (grant_last),
      .refill_read    (refill_read[lane]),
      .refill_address (refill_address[lane]),
      .port_read      (port_read[lane]),
      .port_last      (port_last[lane]),
      .ram_read_low   (ram_read_low[lane]),
      .ram_read_high  (ram_read_high[lane]),
      .ram_address    (ram_address[lane])
    );
  end

  // Word tags at the centre
  // The tags and the half select come from the merge's own copies of the
  // grant, since the grant lines run out to the lanes.
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      ram_valid <= granting;
      write_valid <= ram_valid;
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

  // Pair stages at the outer ends
  read_pair u_pair_west (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .outer_read (port_read[0]),
    .inner_read (port_read[1]),
    .outer_word (ram_data[0]),
    .inner_word (ram_data[1]),
    .full       (pair_full[0]),
    .word       (west_word)
  );

  read_pair u_pair_east (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .outer_read (port_read[7]),
    .inner_read (port_read[6]),
    .outer_word (ram_data[7]),
    .inner_word (ram_data[6]),
    .full       (pair_full[1]),
    .word       (east_word)
  );

  // Joins of lanes 2 to 5
  // The west bus passes lane 2 and then lane 3, the east bus lane 5 and then
  // lane 4. Every 32 bits of a slice have their own flops for the read flag
  // and its inverse, placed with their 32 AO22 cells, so no select needs a
  // buffer tree along the slice.
  assign bus_into[2] = west_word;
  assign bus_into[3] = bus_out_of[2];
  assign bus_into[5] = east_word;
  assign bus_into[4] = bus_out_of[5];

  for (genvar lane = 2; lane <= 5; lane++) begin : gen_join
    for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        localparam int LSB = 64 * slice + GROUP_BITS * group;

        logic take;
        logic pass;

        always_ff @(posedge clk) begin
          if (rst) begin
            take <= 1'b0;
            pass <= 1'b1;
          end else begin
            take <= port_read[lane];
            pass <= ~port_read[lane];
          end
        end

        word_join #(.WIDTH(GROUP_BITS)) u_word_join (
          .take      (take),
          .pass      (pass),
          .lane_word (ram_data[lane][LSB +: GROUP_BITS]),
          .bus_in    (bus_into[lane][LSB +: GROUP_BITS]),
          .bus_out   (bus_out_of[lane][LSB +: GROUP_BITS])
        );
      end
    end
  end

  // Half select at the FIFO
  // The select has a copy of the lane's top bit for every 32 bits of the word
  always_ff @(posedge clk) begin
    half_select <= {HALF_COPIES{ram_lane[2]}};
  end

  for (genvar group = 0; group < HALF_COPIES; group++) begin : gen_half
    assign write_data[GROUP_BITS * group +: GROUP_BITS] = half_select[group] ? bus_out_of[4][GROUP_BITS * group +: GROUP_BITS]
                                                                             : bus_out_of[3][GROUP_BITS * group +: GROUP_BITS];
  end

  // A pair stage's word and a joined word never travel in one cycle
  one_word_on_the_buses : assert property (@(posedge clk) disable iff (rst)
    $onehot0({$past(pair_full[0]), $past(pair_full[1]), gen_join[2].gen_slice[0].gen_group[0].take,
              gen_join[3].gen_slice[0].gen_group[0].take, gen_join[4].gen_slice[0].gen_group[0].take,
              gen_join[5].gen_slice[0].gen_group[0].take}));

endmodule
