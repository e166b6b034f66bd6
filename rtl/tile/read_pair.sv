// Pair stage at the outer end of one half of the strip: takes the word of
// either of its two lanes as it leaves their SRAMs, one clock gate a slice
module read_pair (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         outer_read,
  input  logic         inner_read,
  input  logic [255:0] outer_word,
  input  logic [255:0] inner_word,
  output logic         full,
  output logic [255:0] word
);

  localparam int GROUP_BITS = 32;
  localparam int GROUPS = 64 / GROUP_BITS;

  logic outer_flag;
  logic inner_flag;

  always_ff @(posedge clk) begin
    if (rst) begin
      outer_flag <= 1'b0;
      inner_flag <= 1'b0;
    end else begin
      outer_flag <= outer_read;
      inner_flag <= inner_read;
    end
  end

  assign full = outer_flag | inner_flag;

  for (genvar slice = 0; slice < 4; slice++) begin : gen_slice
    logic        slice_clock;

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (outer_flag | inner_flag),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    // Every 32 bits have their own select flop, which keeps the select's
    // loads off the clock gate enable and next to their multiplexers.
    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      localparam int LSB = 64 * slice + GROUP_BITS * group;

      logic                  outer_select;
      logic [GROUP_BITS-1:0] group_word;

      always_ff @(posedge clk) begin
        outer_select <= outer_read;
      end

      always_ff @(posedge slice_clock) begin
        group_word <= outer_select ? outer_word[LSB +: GROUP_BITS] : inner_word[LSB +: GROUP_BITS];
      end

      assign word[LSB +: GROUP_BITS] = group_word;
    end
  end

endmodule
