// Capture FIFO of eight words in front of the AXI4-Stream port.
// Two port registers take turns on the port, and six clock-gated rows hold the
// words behind them. A word is loaded only into a port register that was free
// at the start of the cycle, so no clock gate enable depends on cap_tready,
// which only steps the port pointer, the valid flags and the free count. A word
// written into an empty FIFO goes straight to a port register.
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

  localparam int SLOTS = 2;
  localparam int ROWS = 6;
  localparam int ENTRY_BITS = 261;
  localparam int SELECT_COPIES = 8;
  localparam int SELECT_BITS = 256 / SELECT_COPIES;
  localparam int ROW_COPIES = 8;
  localparam int ROW_BITS = 256 / ROW_COPIES;

  logic [ENTRY_BITS-1:0] write_entry;
  logic [ENTRY_BITS-1:0] row_entry [ROWS];
  logic [ROWS-1:0]       row_clock;
  logic [ROWS-1:0]       row_write;
  logic [ROWS-1:0]       write_row;
  logic [ROWS-1:0]       read_row;
  logic [ENTRY_BITS-1:0] row_output;
  logic [2:0]            stored_count;
  logic [2:0]            stored_next;
  logic                  stored_empty;

  logic [SLOTS-1:0]      slot_valid;
  logic [SLOTS-1:0]      slot_load;
  logic [SLOTS-1:0]      slot_clock;
  logic [255:0]          slot_data [SLOTS];
  logic [4:0]            slot_control [SLOTS];
  logic [ENTRY_BITS-1:0] slot_next;
  logic [ROW_COPIES:0]   slot_from_row;
  logic                  fill_pointer;
  logic                  port_pointer;
  logic [SELECT_COPIES-1:0] port_select;
  logic [4:0]            port_control;

  logic [3:0] free_kept;
  logic [3:0] free_popped;

  logic pop;
  logic slot_free;
  logic load;
  logic write_to_slot;
  logic write_to_row;
  logic take_from_row;

  assign write_entry = {write_header, write_lane, write_last, write_data};

  // Port pointer
  // The port multiplexer takes its select from eight copies of the pointer,
  // each for 32 data bits, which keeps the select's buffer tree out of the
  // output budget and its loads off the pop.
  assign pop = slot_valid[port_pointer] & cap_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_pointer <= 1'b0;
      port_select <= '0;
    end else begin
      port_pointer <= port_pointer ^ pop;
      port_select <= {SELECT_COPIES{port_pointer ^ pop}};
    end
  end

  // Fill control
  // The fill side sees a port register freed by a pop one cycle later. With
  // two registers in turn that still takes a word every cycle.
  assign slot_free = ~slot_valid[fill_pointer];
  assign stored_empty = (stored_count == 3'd0);
  assign take_from_row = slot_free & ~stored_empty;
  assign write_to_slot = write_valid & slot_free & stored_empty;
  assign write_to_row = write_valid & ~write_to_slot;
  assign load = take_from_row | write_to_slot;
  assign slot_load = {load & fill_pointer, load & ~fill_pointer};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_pointer <= 1'b0;
    end else begin
      fill_pointer <= fill_pointer ^ load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~({port_pointer, ~port_pointer} & {SLOTS{pop}})) | slot_load;
    end
  end

  // Row count
  always_comb begin
    stored_next = stored_count;
    if (write_to_row & ~take_from_row) begin
      stored_next = stored_count + 3'd1;
    end else if (~write_to_row & take_from_row) begin
      stored_next = stored_count - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stored_count <= 3'd0;
    end else begin
      stored_count <= stored_next;
    end
  end

  // The port registers' data select has its own copies of the row flag, one
  // for every 32 data bits and one for the control bits
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_from_row <= '0;
    end else begin
      slot_from_row <= {(ROW_COPIES + 1){stored_next != 3'd0}};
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

  // Free words for the merge
  // Both counts are ready before cap_tready, which only chooses between them.
  assign free_kept = free_count - 4'(write_valid);
  assign free_popped = free_count + 4'd1 - 4'(write_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 4'd8;
    end else begin
      free_count <= pop ? free_popped : free_kept;
    end
  end

  // Rows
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

  // Port registers
  // The control bits are reset, so the gates also open during reset.
  for (genvar part = 0; part < ROW_COPIES; part++) begin : gen_next
    assign slot_next[ROW_BITS * part +: ROW_BITS] = slot_from_row[part] ? row_output[ROW_BITS * part +: ROW_BITS]
                                                                        : write_entry[ROW_BITS * part +: ROW_BITS];
  end

  assign slot_next[260:256] = slot_from_row[ROW_COPIES] ? row_output[260:256] : write_entry[260:256];

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (rst | slot_load[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock[slot])
    );

    logic [255:0] data;
    logic [4:0]   control;

    always_ff @(posedge slot_clock[slot]) begin
      data <= slot_next[255:0];
    end

    always_ff @(posedge slot_clock[slot]) begin
      if (rst) begin
        control <= '0;
      end else begin
        control <= slot_next[260:256];
      end
    end

    assign slot_data[slot] = data;
    assign slot_control[slot] = control;
  end

  // Port
  for (genvar part = 0; part < SELECT_COPIES; part++) begin : gen_port
    assign cap_tdata[SELECT_BITS * part +: SELECT_BITS] = port_select[part] ? slot_data[1][SELECT_BITS * part +: SELECT_BITS]
                                                                            : slot_data[0][SELECT_BITS * part +: SELECT_BITS];
  end

  assign port_control = port_pointer ? slot_control[1] : slot_control[0];

  // The valid flags take the reset only at the next edge, so the synchronizer's output, which asserts with
  // the pin, clears the port at once
  assign cap_tvalid = slot_valid[port_pointer] & ~rst;
  assign cap_tlast = port_control[0];
  assign cap_tuser = {4'b0000, port_control[4], port_control[3:1]};

  // The merge keeps every issued word covered by free_count
  overflow_check : assert property (@(posedge clk) disable iff (rst)
    write_valid |-> free_count != 4'd0);

endmodule
