// AND-OR stage of the status return bus, one kit cell a bit
module return_join #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] data,
  input  logic             select,
  input  logic [WIDTH-1:0] chain_in,
  output logic [WIDTH-1:0] chain_out
);

  for (genvar index = 0; index < WIDTH; index++) begin : gen_bit
    AO21x1_ASAP7_75t_R u_cell (
      .A1 (data[index]),
      .A2 (select),
      .B  (chain_in[index]),
      .Y  (chain_out[index])
    );
  end

endmodule
