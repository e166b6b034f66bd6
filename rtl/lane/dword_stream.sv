// Joins the 8b/10b and block paths into up to two dwords a clock.
// A 24G block of four dwords waits in a queue of two and leaves in two
// halves on consecutive clocks. The decoder sends the two blocks of a
// codeword at most one a clock, and codewords are at least seven clocks
// apart, so two rows are enough.
module dword_stream
  import hunter_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic              coded_enable,
  input  logic              block_enable,

  input  logic [31:0]       coded_dword,
  input  logic              coded_control,
  input  logic              coded_error,
  input  logic              coded_valid,

  input  logic              blk_valid,
  input  logic [127:0]      blk_dwords,
  input  logic [3:0]        blk_control,
  input  logic              blk_header_error,
  input  logic              blk_rs_corrected,
  input  logic              blk_rs_failed,

  output logic [1:0]        slot_valid,
  output logic [1:0][31:0]  slot_dword,
  output logic [1:0]        slot_primitive,
  output logic              code_error,
  output logic              rs_corrected,
  output logic              rs_failed
);

  localparam int DEPTH = 2;

  typedef struct packed {
    logic [127:0] dwords;
    logic [3:0]   control;
    logic         header_error;
    logic         rs_corrected;
    logic         rs_failed;
  } block_t;

  block_t [DEPTH-1:0] queue;
  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic               second_half;
  logic               queue_empty;
  logic               queue_full;
  logic               push;
  logic               pop;
  block_t             head;
  logic               coded_primitive;

  // Block queue
  assign queue_empty = (write_pointer == read_pointer);
  assign queue_full = (write_pointer == {~read_pointer[1], read_pointer[0]});
  assign push = block_enable && blk_valid && !queue_full;
  assign pop = block_enable && !queue_empty && second_half;
  // Rows are not reset, so the head reads as zero while the queue is empty
  assign head = queue_empty ? '0 : queue[read_pointer[0]];

  for (genvar row = 0; row < DEPTH; row++) begin : gen_row
    logic row_clock;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[0] == row)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    block_t stored;

    always_ff @(posedge row_clock) begin
      stored <= '{dwords: blk_dwords, control: blk_control, header_error: blk_header_error,
                  rs_corrected: blk_rs_corrected, rs_failed: blk_rs_failed};
    end

    assign queue[row] = stored;
  end

  always_ff @(posedge clk) begin
    if (rst || !block_enable) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_half <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (!queue_empty) begin
        second_half <= !second_half;
      end
    end
  end

  // Output slots
  assign coded_primitive = coded_control && ((coded_dword[7:0] == 8'hBC) || (coded_dword[7:0] == 8'h7C));

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      slot_dword <= '0;
      slot_primitive <= '0;
      code_error <= 1'b0;
      rs_corrected <= 1'b0;
      rs_failed <= 1'b0;
    end else if (block_enable) begin
      slot_valid <= {2{!queue_empty}};
      slot_dword <= second_half ? head.dwords[127:64] : head.dwords[63:0];
      slot_primitive <= second_half ? head.control[3:2] : head.control[1:0];
      code_error <= !queue_empty && head.header_error;
      rs_corrected <= !queue_empty && head.rs_corrected;
      rs_failed <= !queue_empty && head.rs_failed;
    end else begin
      slot_valid <= {1'b0, coded_enable && coded_valid};
      slot_dword <= {32'd0, coded_dword};
      slot_primitive <= {1'b0, coded_primitive};
      code_error <= coded_enable && coded_valid && coded_error;
      rs_corrected <= 1'b0;
      rs_failed <= 1'b0;
    end
  end

endmodule
