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
    logic        outer_select;
    logic        slice_clock;
    logic [63:0] slice_word;

    // The select has its own flop in each slice, which keeps its 64 loads
    // off the clock gate enable.
    always_ff @(posedge clk) begin
      outer_select <= outer_read;
    end

    clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (outer_flag | inner_flag),
      .test_enable (scan_en),
      .gated_clk   (slice_clock)
    );

    always_ff @(posedge slice_clock) begin
      slice_word <= outer_select ? outer_word[64 * slice +: 64] : inner_word[64 * slice +: 64];
    end

    assign word[64 * slice +: 64] = slice_word;
  end

endmodule
