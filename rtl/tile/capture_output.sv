// Capture FIFO of eight words in front of the AXI4-Stream port.
// The head register drives the port directly and the other seven words sit in
// a ring of clock-gated rows behind it. A word written into an empty FIFO goes
// straight to the head. cap_tready reaches only the pop, which steers clock
// gate enables and pointers, never a data multiplexer.
module capture_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [255:0] write_data,
  input  logic         write_last,
  input  logic         write_header,
  input  logic [2:0]   write_lane,
  output logic [3:0]   free_count,

  output logic [255:0] cap_tdata,
  output logic         cap_tvalid,
  output logic         cap_tlast,
  output logic [7:0]   cap_tuser,
  input  logic         cap_tready
);

  localparam int ROWS = 7;
  localparam int ENTRY_BITS = 261;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] row_entry [ROWS];
  logic [ROWS-1:0]       row_clock;
  logic [ROWS-1:0]       row_write;
  logic [ROWS-1:0]       write_row;
  logic [ROWS-1:0]       read_row;
  logic [ENTRY_BITS-1:0] row_output;
  logic [2:0]            stored_count;
  logic                  stored_empty;
  logic                  head_from_row;

  logic                  head_valid;
  logic [255:0]          head_data;
  logic [4:0]            head_control;
  logic [ENTRY_BITS-1:0] head_next;
  logic                  head_clock;
  logic                  head_clock_enable;

  logic pop;
  logic head_open;
  logic write_to_head;
  logic write_to_row;
  logic take_from_row;

  assign write_entry = {write_header, write_lane, write_last, write_data};

  // Head and pointer control
  assign pop = head_valid & cap_tready;
  assign head_open = pop | ~head_valid;
  assign stored_empty = (stored_count == 3'd0);
  assign take_from_row = head_open & ~stored_empty;
  assign write_to_head = write_valid & head_open & stored_empty;
  assign write_to_row = write_valid & ~write_to_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_open) begin
      head_valid <= ~stored_empty | write_valid;
    end
  end

  // Counts step by one either way, and the late pop only picks the step
  always_ff @(posedge clk) begin
    if (rst) begin
      stored_count <= 3'd0;
    end else if (write_to_row & ~take_from_row) begin
      stored_count <= stored_count + 3'd1;
    end else if (~write_to_row & take_from_row) begin
      stored_count <= stored_count - 3'd1;
    end
  end

  // One-hot row pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_row <= ROWS'(1);
    end else if (write_to_row) begin
      write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_row <= ROWS'(1);
    end else if (take_from_row) begin
      read_row <= {read_row[ROWS-2:0], read_row[ROWS-1]};
    end
  end

  // The head multiplexer select has its own copy of the empty flag, which
  // keeps its 261 loads off the pointer logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_from_row <= 1'b0;
    end else begin
      head_from_row <= ~stored_empty & ~(take_from_row & ~write_to_row & (stored_count == 3'd1))
                     | write_to_row;
    end
  end

  // Free words for the merge
  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 4'd8;
    end else if (write_valid & ~pop) begin
      free_count <= free_count - 4'd1;
    end else if (~write_valid & pop) begin
      free_count <= free_count + 4'd1;
    end
  end

  // Ring rows
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    assign row_write[row] = write_to_row & write_row[row];

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_write[row]),
      .test_enable (scan_en),
      .gated_clk   (row_clock[row])
    );

    logic [ENTRY_BITS-1:0] entry;

    always_ff @(posedge row_clock[row]) begin
      entry <= write_entry;
    end

    assign row_entry[row] = entry;
  end

  always_comb begin
    row_output = '0;
    for (int row = 0; row < ROWS; row++) begin
      row_output = row_output | (row_entry[row] & {ENTRY_BITS{read_row[row]}});
    end
  end

  // Head register
  // The control bits are reset, so the gate also opens during reset.
  assign head_next = head_from_row ? row_output : write_entry;
  assign head_clock_enable = rst | (head_open & (~stored_empty | write_valid));

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_next[255:0];
  end

  always_ff @(posedge head_clock) begin
    if (rst) begin
      head_control <= '0;
    end else begin
      head_control <= head_next[260:256];
    end
  end

  // Port
  assign cap_tdata = head_data;
  assign cap_tvalid = head_valid;
  assign cap_tlast = head_control[0];
  assign cap_tuser = {4'b0000, head_control[4], head_control[3:1]};

  // The merge keeps every issued word covered by free_count
  overflow_check : assert property (@(posedge clk) disable iff (rst)
    write_valid |-> free_count != 4'd0);

endmodule
