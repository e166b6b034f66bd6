// Word alignment for 12G and 6G.
// We look for K28.5 at each of the 40 bit offsets of the last two PHY words.
// Three hits at one offset with none elsewhere in between set the lock, and
// three hits at another offset before the next one at the locked offset move
// it. The stream is then rotated so that K28.5 lands in character 0.
module comma_align (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic [39:0] rx_data,
  output logic [39:0] word,
  output logic        word_valid,
  output logic        locked
);

  localparam logic [9:0] COMMA_NEGATIVE = 10'h17C;
  localparam logic [9:0] COMMA_POSITIVE = 10'h283;

  logic [39:0] previous_data;
  logic [79:0] window;
  logic [39:0] hit;
  logic [39:0] hit_q;
  logic [78:0] window_q;
  logic        any_hit;
  logic [5:0]  hit_offset;
  logic [5:0]  lock_offset;
  logic [5:0]  candidate_offset;
  logic [1:0]  candidate_count;
  logic [39:0] rotated;

  // Comma search over two words
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      previous_data <= '0;
    end else begin
      previous_data <= rx_data;
    end
  end

  assign window = {rx_data, previous_data};

  always_comb begin
    for (int offset = 0; offset < 40; offset++) begin
      hit[offset] = (window[offset +: 10] == COMMA_NEGATIVE) || (window[offset +: 10] == COMMA_POSITIVE);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      hit_q <= '0;
      window_q <= '0;
    end else begin
      hit_q <= hit;
      window_q <= window[78:0];
    end
  end

  // Lowest offset with a hit
  always_comb begin
    any_hit = 1'b0;
    hit_offset = '0;
    for (int offset = 39; offset >= 0; offset--) begin
      if (hit_q[offset]) begin
        any_hit = 1'b1;
        hit_offset = 6'(offset);
      end
    end
  end

  // Lock and candidate offsets
  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      locked <= 1'b0;
      lock_offset <= '0;
      candidate_offset <= '0;
      candidate_count <= '0;
    end else if (any_hit) begin
      if (locked && hit_offset == lock_offset) begin
        candidate_count <= '0;
      end else if (candidate_count != 2'd0 && hit_offset == candidate_offset) begin
        if (candidate_count == 2'd2) begin
          locked <= 1'b1;
          lock_offset <= hit_offset;
          candidate_count <= '0;
        end else begin
          candidate_count <= candidate_count + 2'd1;
        end
      end else begin
        candidate_offset <= hit_offset;
        candidate_count <= 2'd1;
      end
    end
  end

  // Rotation
  assign rotated = window_q[{1'b0, lock_offset} +: 40];

  always_ff @(posedge clk) begin
    if (rst || !enable) begin
      word <= '0;
      word_valid <= 1'b0;
    end else begin
      word <= rotated;
      word_valid <= locked;
    end
  end

endmodule
