// Join of one lane's SRAM slice onto the passing read bus, one AO22 a bit
module word_join #(
  parameter int WIDTH = 64
) (
  input  logic             take,
  input  logic             pass,
  input  logic [WIDTH-1:0] lane_word,
  input  logic [WIDTH-1:0] bus_in,
  output logic [WIDTH-1:0] bus_out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    AO22x1_ASAP7_75t_R u_cell (
      .A1 (take),
      .A2 (lane_word[bit_index]),
      .B1 (pass),
      .B2 (bus_in[bit_index]),
      .Y  (bus_out[bit_index])
    );
  end

endmodule
