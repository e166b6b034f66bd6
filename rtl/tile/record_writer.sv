// Record writer of one lane, between the partition's record port and the
// lane's buffer. Data words are written behind a header slot reserved at the
// commit pointer, and the header fills the slot and commits the record. A
// record that is lost or filtered sends the write pointer back to the commit
// pointer. The eight oldest committed headers are queued here, with the
// stamps of the first two in the merge, and later ones are read back from
// the buffer in cycles in which the merge leaves the lane's read port free.
// The merge's pop arrives from a register, a cycle after its select, and the
// writer sends the merge one bound stamp, picked by its own queue count.
module record_writer #(
  parameter int LANE = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         rec_valid,
  input  logic [1:0]   rec_kind,
  input  logic [255:0] rec_data,
  input  logic         rec_lane_reset,

  input  logic         enable,
  input  logic [4:0]   filter,
  input  logic         stall_clear,

  output logic         ram_write,
  output logic [6:0]   ram_write_address,
  output logic [255:0] ram_write_data,

  input  logic         pop,
  input  logic         port_read,
  input  logic         port_last,
  output logic         refill_read,
  output logic [6:0]   refill_address,
  input  logic [127:0] refill_data,

  output logic [6:0]   head_start,
  output logic [4:0]   head_length,
  output logic [3:0]   queue_count,
  output logic         marker_valid,
  output logic         stamp_load,
  output logic [47:0]  bound_stamp,
  output logic         refill_waiting,

  output logic         stalled,
  output logic [15:0]  lost_count,
  output logic [15:0]  filtered_count
);

  import hunter_pkg::*;

  logic        local_reset;
  logic        enable_copy;
  logic [4:0]  filter_copy;
  logic        stall_clear_copy;
  logic [7:0]  write_pointer;
  logic [7:0]  commit_pointer;
  logic [7:0]  read_pointer;
  logic [7:0]  used;
  logic [7:0]  committed;
  logic [7:0]  release_drop;
  logic [7:0]  open_drop;
  logic [7:0]  first_drop;
  logic        released;
  logic [7:0]  used_grown;
  logic [7:0]  used_freed;
  logic [7:0]  grown_freed;
  logic [7:0]  committed_freed;
  (* keep *) logic [7:0] used_kept;
  (* keep *) logic [7:0] used_after_release;
  logic        rewind;
  logic        synced;
  logic        record_open;
  logic [47:0] marker_time;
  logic [7:0]  idle_cycles;
  logic [15:0] drops_since_commit;
  logic        drop_flag;
  logic [4:0]  release_length;

  logic        is_data;
  logic        is_header;
  logic        is_marker;
  logic        is_record_marker;
  logic        counting;
  logic        stall_now;
  logic        held_off;
  logic        leave;
  logic        taking;
  logic        fits_first;
  logic        fits_next;
  logic        can_data;
  logic        can_header;
  logic        data_written;
  logic        overflow;
  logic        header_taken;
  logic        aborted;
  logic        rejected;
  logic        commit;
  logic        lost;
  logic        lost_seen;
  logic        marker_taken;
  logic [2:0]  record_type;

  logic [6:0]  pending;
  logic        pending_any;
  logic        refill_arriving;
  logic        refill_select;
  logic        refill_request;
  logic        direct;
  logic        push;
  logic        entry_write;
  logic        port_stamp;
  logic [6:0]  push_start;
  logic [4:0]  push_length;
  logic [6:0]  entry_start [8];
  logic [4:0]  entry_length [8];
  logic [47:0] entry_stamp [8];
  logic [47:0] update_stamp;

  // Local reset and settings
  // The synchronizer's reset and the core settings come from the centre. A
  // register of each beside the writer gives their wires a whole cycle. The
  // settings only change when a transfer lands, which is already two or
  // three cycles after the APB write, so one more cycle is harmless.
  always_ff @(posedge clk) begin
    local_reset <= rst;
  end

  always_ff @(posedge clk) begin
    enable_copy <= enable;
    filter_copy <= filter;
    stall_clear_copy <= stall_clear;
  end

  // Record port decode
  assign is_data = rec_valid & (rec_kind == KIND_DATA);
  assign is_header = rec_valid & (rec_kind == KIND_HEADER);
  assign is_marker = rec_valid & (rec_kind == KIND_MARKER);
  assign is_record_marker = rec_valid & (rec_kind == KIND_MARKER_RECORD);

  // Stall timer
  assign counting = enable_copy & ~stalled & ~rec_lane_reset;
  assign stall_now = counting & ~rec_valid & (idle_cycles == 8'hFF);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      idle_cycles <= '0;
    end else if (~counting | rec_valid) begin
      idle_cycles <= '0;
    end else begin
      idle_cycles <= idle_cycles + 8'd1;
    end
  end

  // A new stall wins over a clear that arrives with it
  always_ff @(posedge clk) begin
    if (local_reset) begin
      stalled <= 1'b0;
    end else if (stall_now) begin
      stalled <= 1'b1;
    end else if (stall_clear_copy) begin
      stalled <= 1'b0;
    end
  end

  // Entry handling
  // An entry on the port rules out stall_now, so the entry terms take the
  // port's reset flag and the writer's own registers only.
  assign held_off = ~enable_copy | stalled;
  assign leave = rec_lane_reset | held_off | stall_now;
  assign taking = synced & ~rec_lane_reset & ~held_off;
  assign fits_first = used < 8'd127;
  assign fits_next = ~used[7];

  assign record_type = rec_data[HDR_TYPE_LSB +: 3];
  assign aborted = rec_data[HDR_LANE_ABORT];
  assign rejected = ((record_type == TYPE_FRAME) & ~filter_copy[0])
                  | ((record_type == TYPE_PRIMITIVE) & ~filter_copy[1])
                  | ((record_type == TYPE_RUN) & ~filter_copy[2])
                  | (record_type > TYPE_RUN)
                  | ((record_type == TYPE_FRAME) & filter_copy[3] & rec_data[HDR_CRC_CHECKED] & rec_data[HDR_CRC_ERROR])
                  | (filter_copy[4] & rec_data[HDR_CODE_ERROR]);

  assign data_written = taking & is_data & (record_open ? fits_next : fits_first);
  assign overflow = taking & is_data & ~(record_open ? fits_next : fits_first);
  assign header_taken = taking & is_header & record_open;
  assign commit = header_taken & ~aborted & ~rejected;
  assign lost = overflow | (header_taken & aborted) | (record_open & (rec_lane_reset | stall_now));
  assign marker_taken = (taking & (is_marker | is_record_marker)) | (~synced & ~rec_lane_reset & ~held_off & is_marker);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      synced <= 1'b0;
    end else if (leave | overflow) begin
      synced <= 1'b0;
    end else if (~synced & (is_marker | is_header)) begin
      synced <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      record_open <= 1'b0;
    end else if (leave | overflow | header_taken) begin
      record_open <= 1'b0;
    end else if (data_written) begin
      record_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (marker_taken) begin
      marker_time <= rec_data[47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      marker_valid <= 1'b0;
    end else if (leave) begin
      marker_valid <= 1'b0;
    end else if (marker_taken) begin
      marker_valid <= 1'b1;
    end
  end

  // Buffer pointers
  assign rewind = leave | overflow | (header_taken & ~commit);

  always_ff @(posedge clk) begin
    if (local_reset) begin
      write_pointer <= '0;
    end else if (rewind) begin
      write_pointer <= commit_pointer;
    end else if (data_written) begin
      write_pointer <= write_pointer + (record_open ? 8'd1 : 8'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      commit_pointer <= '0;
    end else if (commit) begin
      commit_pointer <= write_pointer;
    end
  end

  // The read pointer moves at the edge at which the SRAM reads the record's
  // last word, so a write into the freed word comes a cycle after that read.
  // In lanes 2 to 5 the port reads a cycle after the grant, and the pointer
  // waits for that delayed read.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      read_pointer <= '0;
    end else if (port_read & port_last) begin
      read_pointer <= read_pointer + {3'b000, release_length} + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      release_length <= entry_length[0];
    end
  end

  // Buffer fill
  // The room checks read two registers that follow the pointers: used is
  // write_pointer less read_pointer, committed is commit_pointer less
  // read_pointer. Every candidate count is formed from registers, and the
  // port decode and the release only pick one of them, so no adder sits
  // between the write pointer and the SRAM write enable.
  // A release frees release_length + 1 words, which in 8 bits is adding the
  // inverse of release_length. A data word adds one more for an open record
  // and two for the first word, so each candidate is a single adder. Both
  // choices are kept whole, so that synthesis does not move the release
  // select, whose wire from the merge is long, in front of the adders.
  assign release_drop = {3'b111, ~release_length};
  assign open_drop = release_drop + 8'd1;
  assign first_drop = release_drop + 8'd2;
  assign released = port_read & port_last;
  assign used_grown = used + (record_open ? 8'd1 : 8'd2);
  assign used_freed = used + release_drop;
  assign grown_freed = used + (record_open ? open_drop : first_drop);
  assign committed_freed = committed + release_drop;

  always_comb begin
    if (rewind) begin
      used_kept = committed;
      used_after_release = committed_freed;
    end else if (data_written) begin
      used_kept = used_grown;
      used_after_release = grown_freed;
    end else begin
      used_kept = used;
      used_after_release = used_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      used <= '0;
    end else begin
      used <= released ? used_after_release : used_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      committed <= '0;
    end else if (commit) begin
      committed <= released ? used_freed : used;
    end else if (released) begin
      committed <= committed_freed;
    end
  end

`ifndef SYNTHESIS
  // The counts follow the pointers from the writer's first reset on. Before
  // it, in a gate-level run with random power-up values, they need not.
  logic reset_seen = 1'b0;
  always_ff @(posedge clk) if (local_reset) reset_seen <= 1'b1;

  fill_follows_pointers : assert property (@(posedge clk) disable iff (local_reset || !reset_seen)
    (used == 8'(write_pointer - read_pointer)) && (committed == 8'(commit_pointer - read_pointer)));
`endif

  // Buffer write straight from the port flops
  assign can_data = synced & ~held_off & (record_open ? fits_next : fits_first);
  assign can_header = synced & ~held_off & record_open;
  assign ram_write = rec_valid & ~rec_kind[1] & (rec_kind[0] ? can_header : can_data);
  assign ram_write_address = rec_kind[0] ? commit_pointer[6:0]
                           : (record_open ? write_pointer[6:0] : write_pointer[6:0] + 7'd1);

  always_comb begin
    ram_write_data = rec_data;
    if (rec_kind[0]) begin
      ram_write_data[HDR_LANE_LSB +: 3] = 3'(LANE);
      ram_write_data[HDR_BUFFER_DROP] = drop_flag;
      ram_write_data[HDR_DROP_COUNT_LSB +: 16] = drops_since_commit;
    end
  end

  // Drop counters
  // The counters take a loss a cycle late, which keeps the buffer fill
  // compare off their incrementers. A commit never follows a loss in the
  // next cycle (the writer must resync or see a data word first), so the
  // header still carries every loss before it.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      lost_seen <= 1'b0;
    end else begin
      lost_seen <= lost;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      drops_since_commit <= '0;
      drop_flag <= 1'b0;
    end else if (commit) begin
      drops_since_commit <= '0;
      drop_flag <= 1'b0;
    end else if (lost_seen) begin
      drops_since_commit <= drops_since_commit + {15'd0, ~&drops_since_commit};
      drop_flag <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      lost_count <= '0;
    end else if (lost_seen) begin
      lost_count <= lost_count + {15'd0, ~&lost_count};
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      filtered_count <= '0;
    end else if (header_taken & ~aborted & rejected) begin
      filtered_count <= filtered_count + {15'd0, ~&filtered_count};
    end
  end

  // Header queue and refill
  // A committed header goes straight into the queue, and its stamp or a
  // marker's to the merge, only when no older committed header waits in the
  // buffer and no refill is in flight. Otherwise it is counted, and the
  // refill reads the headers back in order, one at a time. The port's
  // stamp and a refill's then never meet at the bound stamp.
  // The room checks use the count before a pop that arrives in the same
  // cycle, since the pop comes from the centre and the stamp load goes back
  // there. A header that finds the queue full in that cycle goes to the
  // buffer and comes back by the refill.
  assign pending_any = (pending != 7'd0) | refill_arriving;
  assign direct = commit & ~pending_any & (queue_count != 4'd8);
  assign refill_request = (pending != 7'd0) & ~refill_arriving & (queue_count != 4'd8);
  assign refill_read = refill_request & ~port_read;
  assign push = direct | refill_arriving;

  // Queue entries are written for every header, and the merge's stamp copies
  // for every header but an abort, which keeps the filters off their clock
  // gate enables. The count moves only on a commit, so a filtered header
  // leaves an unused entry behind. Its stamp is still a lower bound for the
  // lane's later records, so the merge may take it as the bound of an empty
  // queue.
  assign entry_write = header_taken | refill_arriving;
  assign push_start = refill_select ? refill_address : commit_pointer[6:0];
  assign push_length = refill_select ? refill_data[HDR_LENGTH_LSB +: 5] : rec_data[HDR_LENGTH_LSB +: 5];
  assign stamp_load = refill_arriving
                    | (header_taken & ~aborted & ~pending_any & (queue_count != 4'd8))
                    | (marker_taken & (queue_count == 4'd0) & ~pending_any);

  // Bound stamp for the merge's copies
  // With three or more queued headers the merge can only load its next copy
  // on a select, and it takes the third queued stamp. Otherwise it is the
  // refill's stamp, the stamp of any header or marker on the port, or the
  // last marker's time. Each is a lower bound for the lane's later records,
  // which is all that the merge needs when its last queued header leaves.
  // The count is the writer's own register. The merge never selects this
  // lane while its pop is in flight, and with fewer than three queued a copy
  // loads only from a refill, a header or a marker, so this count and the
  // merge's count less the pop pick the same stamp whenever a copy loads.
  assign port_stamp = rec_valid & (rec_kind != KIND_DATA);

  always_comb begin
    if (refill_select) begin
      update_stamp = refill_data[HDR_STAMP_LSB +: 48];
    end else if (port_stamp) begin
      update_stamp = rec_data[HDR_STAMP_LSB +: 48];
    end else begin
      update_stamp = marker_time;
    end
  end

  assign bound_stamp = (queue_count >= 4'd3) ? entry_stamp[2] : update_stamp;

  always_ff @(posedge clk) begin
    if (local_reset) begin
      pending <= '0;
    end else if ((commit & ~direct) & ~refill_read) begin
      pending <= pending + 7'd1;
    end else if (~(commit & ~direct) & refill_read) begin
      pending <= pending - 7'd1;
    end
  end

  // The word multiplexers take their select from a copy of the flag, which
  // keeps their 60 loads off the queue control.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      refill_arriving <= 1'b0;
      refill_select <= 1'b0;
    end else begin
      refill_arriving <= refill_read;
      refill_select <= refill_read;
    end
  end

  always_ff @(posedge clk) begin
    if (local_reset) begin
      refill_address <= '0;
    end else if (refill_arriving) begin
      refill_address <= refill_address + {2'b00, refill_data[HDR_LENGTH_LSB +: 5]} + 7'd1;
    end else if (commit & ~direct & ~pending_any) begin
      refill_address <= commit_pointer[6:0];
    end
  end

  // Queue count
  // Each way the count steps by one, and the late push and pop only pick
  // the step.
  always_ff @(posedge clk) begin
    if (local_reset) begin
      queue_count <= '0;
    end else if (push & ~pop) begin
      queue_count <= queue_count + 4'd1;
    end else if (~push & pop) begin
      queue_count <= queue_count - 4'd1;
    end
  end

  // Queue entries, each behind its own clock gate
  // The entries move up in the cycle that the pop arrives, while the count
  // still holds the popped entry, and a push in that cycle lands one place
  // lower. The pop only picks between compares of the count. The merge reads
  // the head and the third stamp only at its select, which never falls in a
  // cycle in which the entries move.
  for (genvar entry = 0; entry < 8; entry++) begin : gen_entry
    logic       shift;
    logic       load;
    logic       entry_clock;
    logic [6:0] start;
    logic [4:0] length;

    if (entry < 7) begin : gen_shift
      assign shift = pop & (queue_count > 4'(entry + 1));
    end else begin : gen_last
      assign shift = 1'b0;
    end
    assign load = entry_write & (pop ? (queue_count == 4'(entry + 1)) : (queue_count == 4'(entry)));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift | load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      start <= shift ? entry_start[(entry + 1) % 8] : push_start;
      length <= shift ? entry_length[(entry + 1) % 8] : push_length;
    end

    assign entry_start[entry] = start;
    assign entry_length[entry] = length;

    // The merge holds the stamps of the first two entries
    if (entry >= 2) begin : gen_stamp
      logic [47:0] stamp;

      always_ff @(posedge entry_clock) begin
        stamp <= shift ? entry_stamp[(entry + 1) % 8] : update_stamp;
      end

      assign entry_stamp[entry] = stamp;
    end else begin : gen_no_stamp
      assign entry_stamp[entry] = '0;
    end
  end

  pop_spacing_check : assert property (@(posedge clk) disable iff (local_reset) pop |=> !pop);

  assign head_start = entry_start[0];
  assign head_length = entry_length[0];
  assign refill_waiting = pending_any;

endmodule
