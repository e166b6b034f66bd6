// Merge of the eight lanes' committed records, oldest stamp first.
// The stamps of each lane's two oldest queued headers are kept here, so the
// compare of all 28 lane pairs has no long wire. One cycle compares and
// registers the pairwise results, the next selects the oldest bound and pops
// that lane, which is why a record can leave every second cycle and no
// faster. The pop reaches the writers from a register, so the merge counts a
// lane's queue without the entry just popped until the writer has it. The
// selected record is then granted to its lane one word a cycle, header
// first, while the capture FIFO's free count covers every word in flight
// plus one.
module merge (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [3:0]  queue_count [8],
  input  logic [7:0]  marker_valid,
  input  logic [7:0]  stamp_load,
  input  logic [47:0] bound_stamp [8],
  input  logic [7:0]  refill_waiting,
  input  logic [4:0]  head_length [8],

  input  logic        words_in_ram,
  input  logic        words_in_side,
  input  logic [3:0]  free_count,

  output logic [7:0]  pop,
  output logic [7:0]  grant_lanes,
  output logic        grant_header,
  output logic        grant_last,
  output logic        granting,
  output logic [2:0]  grant_lane
);

  logic        local_reset;
  logic [3:0]  count [8];
  logic [7:0]  bound_valid;
  logic [7:0]  take;
  logic [2:0]  winner_lane;
  logic [47:0] head_stamp [8];
  logic [7:0]  head_clock;
  logic [7:0]  next_clock;

  logic [7:0]  compared_valid;
  logic [7:0]  compared_ready;
  logic [7:0]  ahead [8];
  logic [7:0]  winner;
  logic        selected;
  logic        select;
  logic        issue_ok;
  logic        may_select;

  logic [7:0]  current_lane;
  logic [4:0]  remaining;
  logic [4:0]  winner_length;

  // Stamp a older than or equal to stamp b, modulo 2^48, which is bit 47 of
  // b - a clear. The borrow into bit 47 is found by a radix-4 tree of
  // greater and equal flags rather than a carry chain.
  function automatic logic not_later(logic [47:0] a, logic [47:0] b);
    logic [47:0] greater;
    logic [47:0] same;
    logic [11:0] greater_4;
    logic [11:0] same_4;
    logic [2:0]  greater_16;
    logic [2:0]  same_16;
    logic        borrow;

    greater = a & ~b;
    same = ~(a ^ b);
    greater[47] = 1'b0;
    same[47] = 1'b1;

    for (int group = 0; group < 12; group++) begin
      greater_4[group] = greater[4 * group + 3]
                       | (same[4 * group + 3] & greater[4 * group + 2])
                       | (same[4 * group + 3] & same[4 * group + 2] & greater[4 * group + 1])
                       | (same[4 * group + 3] & same[4 * group + 2] & same[4 * group + 1] & greater[4 * group]);
      same_4[group] = &same[4 * group +: 4];
    end

    for (int group = 0; group < 3; group++) begin
      greater_16[group] = greater_4[4 * group + 3]
                        | (same_4[4 * group + 3] & greater_4[4 * group + 2])
                        | (same_4[4 * group + 3] & same_4[4 * group + 2] & greater_4[4 * group + 1])
                        | (same_4[4 * group + 3] & same_4[4 * group + 2] & same_4[4 * group + 1] & greater_4[4 * group]);
      same_16[group] = &same_4[4 * group +: 4];
    end

    borrow = greater_16[2] | (same_16[2] & greater_16[1]) | (same_16[2] & same_16[1] & greater_16[0]);
    return ~(b[47] ^ a[47] ^ borrow);
  endfunction

  // Reset register beside the merge, which keeps the synchronizer's wide
  // reset net out of the merge's own timing
  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  // Queue counts without the entry that is being popped
  for (genvar lane = 0; lane < 8; lane++) begin : gen_count
    assign count[lane] = queue_count[lane] - {3'b000, pop[lane]};
    assign bound_valid[lane] = (count[lane] != 4'd0) | refill_waiting[lane] | marker_valid[lane];
  end

  // Bound copies of the two oldest headers
  // With its queue empty a lane's bound is its marker time, or the stamp on
  // its port as the last header leaves. While committed headers still wait
  // in its buffer, the head copy keeps the last popped stamp instead, a
  // lower bound for them, so the lane holds back every record that is not
  // strictly older until the refill arrives.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_copy
    logic [3:0] position;
    logic       head_shift;
    logic       head_load;
    logic       head_marker;
    logic       next_shift;
    logic       next_load;

    assign position = count[lane] - {3'b000, take[lane]};
    assign head_shift = take[lane] & (count[lane] >= 4'd2);
    assign head_load = stamp_load[lane] & (position == 4'd0);
    assign head_marker = take[lane] & (count[lane] == 4'd1) & ~refill_waiting[lane];
    assign next_shift = take[lane] & (count[lane] >= 4'd3);
    assign next_load = stamp_load[lane] & (position == 4'd1);

    clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_shift | head_load | head_marker),
      .test_enable (scan_en),
      .gated_clk   (head_clock[lane])
    );

    clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_shift | next_load),
      .test_enable (scan_en),
      .gated_clk   (next_clock[lane])
    );

    logic [47:0] head;
    logic [47:0] next;

    // The data select follows from the queue count alone, so the pop and the
    // stamp load reach only the clock gates. With two or more queued headers
    // the head gate can only open for a shift, with fewer only for a load,
    // or for the writer's bound when the last header leaves. The next copy
    // always takes the lane's bound stamp.
    always_ff @(posedge head_clock[lane]) begin
      head <= (count[lane] >= 4'd2) ? next : bound_stamp[lane];
    end

    always_ff @(posedge next_clock[lane]) begin
      next <= bound_stamp[lane];
    end

    assign head_stamp[lane] = head;
  end

  // Compare of all pairs
  always_ff @(posedge clk) begin
    if (local_reset) begin
      compared_valid <= '0;
      compared_ready <= '0;
    end else begin
      for (int lane = 0; lane < 8; lane++) begin
        compared_valid[lane] <= bound_valid[lane];
        compared_ready[lane] <= (count[lane] != 4'd0);
      end
    end
  end

  for (genvar first = 0; first < 8; first++) begin : gen_row
    for (genvar second = 0; second < 8; second++) begin : gen_pair
      if (second > first) begin : gen_result
        logic result;

        always_ff @(posedge clk) begin
          result <= not_later(head_stamp[first], head_stamp[second]);
        end

        assign ahead[first][second] = result;
      end else begin : gen_unused
        assign ahead[first][second] = 1'b0;
      end
    end
  end

  // Select and update
  // A select right after another would use results from before the pop.
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      winner[lane] = compared_valid[lane] & compared_ready[lane];
      for (int other = 0; other < 8; other++) begin
        if (other < lane) begin
          winner[lane] = winner[lane] & (~compared_valid[other] | ~ahead[other][lane]);
        end else if (other > lane) begin
          winner[lane] = winner[lane] & (~compared_valid[other] | ahead[lane][other]);
        end
      end
    end
  end

  // Free count against the words between the grant flops and the FIFO
  always_comb begin
    case (free_count)
      4'd0: issue_ok = 1'b0;
      4'd1: issue_ok = ~granting & ~words_in_ram & ~words_in_side;
      4'd2: issue_ok = ~((granting & words_in_ram) | (granting & words_in_side) | (words_in_ram & words_in_side));
      4'd3: issue_ok = ~(granting & words_in_ram & words_in_side);
      default: issue_ok = 1'b1;
    endcase
  end

  assign may_select = ~selected & (remaining == 5'd0) & issue_ok;
  assign select = may_select & (|winner);
  assign take = winner & {8{may_select}};

  always_comb begin
    winner_length = 5'd0;
    winner_lane = 3'd0;
    for (int lane = 0; lane < 8; lane++) begin
      winner_length = winner_length | (head_length[lane] & {5{winner[lane]}});
      winner_lane = winner_lane | (3'(lane) & {3{winner[lane]}});
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      selected <= 1'b0;
      pop <= '0;
    end else begin
      selected <= select;
      pop <= take;
    end
  end

  // Word grants
  always_ff @(posedge clk) begin
    if (local_reset) begin
      remaining <= 5'd0;
      granting <= 1'b0;
      grant_lanes <= '0;
      grant_header <= 1'b0;
      grant_last <= 1'b0;
    end else if (select) begin
      remaining <= winner_length;
      granting <= 1'b1;
      grant_lanes <= winner;
      grant_header <= 1'b1;
      grant_last <= 1'b0;
    end else if ((remaining != 5'd0) & issue_ok) begin
      remaining <= remaining - 5'd1;
      granting <= 1'b1;
      grant_lanes <= current_lane;
      grant_header <= 1'b0;
      grant_last <= (remaining == 5'd1);
    end else begin
      granting <= 1'b0;
      grant_lanes <= '0;
      grant_header <= 1'b0;
      grant_last <= 1'b0;
    end
  end

  // The lane number travels with the grants for the read path's tags and
  // pair selects at the centre, which keeps those off the grant wires.
  always_ff @(posedge clk) begin
    if (select) begin
      current_lane <= winner;
      grant_lane <= winner_lane;
    end
  end

endmodule
