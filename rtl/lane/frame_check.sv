// CRC-32 over frame data, up to two dwords a clock.
// The register always lags one data dword behind, because the frame's last
// data dword is its CRC and is only known as such when the end arrives.
// A frame started by SATA_SOF takes SATA's seed and carries the register
// itself, any other frame all ones and the register's complement.
module frame_check
  import hunter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              clear,

  input  logic [1:0]        in_data,
  input  logic [1:0]        in_start,
  input  logic [1:0]        in_end,
  input  logic [1:0]        in_primitive,
  input  logic [1:0]        in_other,
  input  logic [1:0][31:0]  in_dword,
  input  logic [1:0][3:0]   in_class,
  input  logic              in_code_error,
  input  logic              in_rs_corrected,
  input  logic              in_rs_failed,

  output logic [1:0]        item_data,
  output logic [1:0]        item_start,
  output logic [1:0]        item_end,
  output logic [1:0]        item_primitive,
  output logic [1:0]        item_other,
  output logic [1:0][31:0]  item_dword,
  output logic [1:0][3:0]   item_class,
  output logic [1:0]        item_crc_error,
  output logic              code_error,
  output logic              rs_corrected,
  output logic              rs_failed
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C11DB7;
  localparam logic [31:0] CRC_SEED = 32'hFFFFFFFF;
  localparam logic [31:0] SATA_SEED = 32'h52325032;

  // Unreflected CRC step over one dword, bit 31 first
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [31:0] value);
    logic [31:0] result;
    logic        feedback;
    result = crc;
    for (int bit_index = 31; bit_index >= 0; bit_index--) begin
      feedback = result[31] ^ value[bit_index];
      result = {result[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
    end
    return result;
  endfunction

  logic [31:0] crc;
  logic [31:0] last_dword;
  logic        have_last;
  logic        sata;
  logic [31:0] crc_after;
  logic [31:0] last_after;
  logic        have_after;
  logic        sata_after;
  logic [1:0]  crc_error;

  // Candidate registers, each without a choice between its two steps
  logic [31:0] with_last;
  logic [31:0] with_first;
  logic [31:0] with_last_first;

  assign with_last = crc_step(crc, last_dword);
  assign with_first = crc_step(crc, in_dword[0]);
  assign with_last_first = crc_step(crc_step(crc, last_dword), in_dword[0]);

  // Frame CRC across the two slots
  always_comb begin
    logic [31:0] slot_crc;
    logic [31:0] slot_dword;
    logic        slot_holding;
    logic        slot_sata;

    // Slot 0
    slot_sata = sata;
    if (in_start[0]) begin
      slot_sata = in_class[0] == PRIM_SATA_SOF;
      slot_crc = slot_sata ? SATA_SEED : CRC_SEED;
      slot_dword = last_dword;
      slot_holding = 1'b0;
    end else if (in_data[0]) begin
      slot_crc = have_last ? with_last : crc;
      slot_dword = in_dword[0];
      slot_holding = 1'b1;
    end else begin
      slot_crc = crc;
      slot_dword = last_dword;
      slot_holding = have_last;
    end
    crc_error[0] = in_end[0] && (!have_last || (last_dword ^ {32{!sata}}) != crc);

    // Slot 1
    crc_after = slot_crc;
    last_after = slot_dword;
    have_after = slot_holding;
    sata_after = slot_sata;
    if (in_start[1]) begin
      sata_after = in_class[1] == PRIM_SATA_SOF;
      crc_after = sata_after ? SATA_SEED : CRC_SEED;
      have_after = 1'b0;
    end else if (in_data[1]) begin
      if (in_data[0]) begin
        crc_after = have_last ? with_last_first : with_first;
      end else if (slot_holding) begin
        crc_after = with_last;
      end
      last_after = in_dword[1];
      have_after = 1'b1;
    end
    crc_error[1] = in_end[1] && (!slot_holding || (slot_dword ^ {32{!slot_sata}}) != slot_crc);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      crc <= CRC_SEED;
      last_dword <= '0;
      have_last <= 1'b0;
      sata <= 1'b0;
      item_data <= '0;
      item_start <= '0;
      item_end <= '0;
      item_primitive <= '0;
      item_other <= '0;
      item_dword <= '0;
      item_class <= '0;
      item_crc_error <= '0;
      code_error <= 1'b0;
      rs_corrected <= 1'b0;
      rs_failed <= 1'b0;
    end else begin
      crc <= crc_after;
      last_dword <= last_after;
      have_last <= have_after;
      sata <= sata_after;
      item_data <= in_data;
      item_start <= in_start;
      item_end <= in_end;
      item_primitive <= in_primitive;
      item_other <= in_other;
      item_dword <= in_dword;
      item_class <= in_class;
      item_crc_error <= crc_error;
      code_error <= in_code_error;
      rs_corrected <= in_rs_corrected;
      rs_failed <= in_rs_failed;
    end
  end

endmodule
