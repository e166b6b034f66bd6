// Record assembly and the lane's FIFO entry stream.
// Frame data dwords are packed eight to a word, and a frame is cut into
// pieces of at most 128 dwords, after a 64-clock pause and 128 clocks after a
// piece's first dword. A frame end that finds no piece open (its last piece
// already closed, or no data dword at all) gets an end record of its own,
// which carries the CRC result. Primitives outside frames become primitive
// or run records, and a run cut by its age goes on in a new run record. Data
// words and frame headers wait in a word queue, primitive and run records in
// a short queue of their own fields, and every clock sends the oldest waiting
// entry or else a time marker. A record that finds no room, once the words
// queued before it in its clock are counted, is counted as lost, and the
// next record queued carries the count.
module record_build
  import hunter_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    enable,
  input  logic                    record_primitives,
  input  logic                    count_repeats,
  input  logic [PRIM_CLASSES-1:0] primitive_mask,
  input  logic [1:0]              rate,
  input  logic                    abort,

  input  logic [TIME_BITS-1:0]    lane_time,
  input  logic                    time_valid,

  input  logic [1:0]              item_data,
  input  logic [1:0]              item_start,
  input  logic [1:0]              item_end,
  input  logic [1:0]              item_primitive,
  input  logic [1:0]              item_other,
  input  logic [1:0][31:0]        item_dword,
  input  logic [1:0][3:0]         item_class,
  input  logic [1:0]              item_crc_error,
  input  logic                    code_error,
  input  logic                    rs_corrected,
  input  logic                    rs_failed,

  output logic                    entry_valid,
  output logic [1:0]              entry_kind,
  output logic [WORD_BITS-1:0]    entry_word
);

  localparam int WORD_DEPTH = 4;
  localparam int SHORT_DEPTH = 2;
  localparam int PIECE_DWORDS = MAX_DATA_WORDS * 8;
  localparam logic [15:0] REPEAT_LIMIT = 16'hFFFF;

  // Word queue entry, a data word or a frame header
  typedef struct packed {
    logic                 header;
    logic [WORD_BITS-1:0] word;
  } word_entry_t;

  // Short queue entry, a primitive or run record. It leaves once the word
  // queue head reaches the position held in its order field. The count is
  // 0 for a primitive record.
  typedef struct packed {
    logic [2:0]           order;
    logic [TIME_BITS-1:0] stamp;
    logic [31:0]          dword;
    logic [3:0]           primitive_class;
    logic [15:0]          count;
    logic [2:0]           flags;
    logic [LANE_LOST_BITS-1:0] lost;
  } short_entry_t;

  typedef struct packed {
    logic [TIME_BITS-1:0] stamp;
    logic [TIME_BITS-1:0] frame_stamp;
    logic [2:0]           record_type;
    logic [1:0]           piece;
    logic [7:0]           dwords;
    logic                 crc_checked;
    logic                 crc_error;
    logic [2:0]           flags;
    logic                 aborted;
    logic [15:0]          repeat_count;
    logic [31:0]          primitive_dword;
    logic [3:0]           primitive_class;
    logic [LANE_LOST_BITS-1:0] lost;
  } header_t;

  function automatic logic [WORD_BITS-1:0] header_word(input header_t fields, input logic [1:0] line_rate);
    logic [WORD_BITS-1:0] word;
    logic [6:0]           last_dword;
    last_dword = 7'(fields.dwords - 8'd1);
    word = '0;
    word[HDR_STAMP_LSB +: TIME_BITS] = fields.stamp;
    word[HDR_FRAME_STAMP_LSB +: TIME_BITS] = fields.frame_stamp;
    word[HDR_TYPE_LSB +: 3] = fields.record_type;
    word[HDR_PIECE_LSB +: 2] = fields.piece;
    // An end record has no frame dwords but one data word
    if (fields.dwords == 8'd0) begin
      word[HDR_LENGTH_LSB +: 5] = 5'd1;
    end else begin
      word[HDR_LENGTH_LSB +: 5] = {1'b0, last_dword[6:3]} + 5'd1;
    end
    word[HDR_CRC_CHECKED] = fields.crc_checked;
    word[HDR_CRC_ERROR] = fields.crc_error;
    word[HDR_CODE_ERROR] = fields.flags[0];
    word[HDR_RS_CORRECTED] = fields.flags[1];
    word[HDR_RS_FAILED] = fields.flags[2];
    word[HDR_LANE_ABORT] = fields.aborted;
    word[HDR_RATE_LSB +: 2] = line_rate;
    word[HDR_REPEAT_LSB +: 16] = fields.repeat_count;
    word[HDR_DWORDS_LSB +: 8] = fields.dwords;
    word[HDR_PRIMITIVE_LSB +: 32] = fields.primitive_dword;
    word[HDR_PRIM_CLASS_LSB +: 4] = fields.primitive_class;
    word[HDR_LANE_LOST_LSB +: LANE_LOST_BITS] = fields.lost;
    return word;
  endfunction

  function automatic logic [WORD_BITS-1:0] short_header(input short_entry_t entry, input logic [1:0] line_rate);
    header_t fields;
    fields = '0;
    fields.stamp = entry.stamp;
    fields.frame_stamp = entry.stamp;
    fields.record_type = (entry.count != 16'd0) ? TYPE_RUN : TYPE_PRIMITIVE;
    fields.piece = PIECE_WHOLE;
    fields.dwords = 8'd1;
    fields.flags = entry.flags;
    fields.repeat_count = entry.count;
    fields.primitive_dword = entry.dword;
    fields.primitive_class = entry.primitive_class;
    fields.lost = entry.lost;
    return header_word(fields, line_rate);
  endfunction

  function automatic logic [LANE_LOST_BITS-1:0] one_more(input logic [LANE_LOST_BITS-1:0] count);
    return (&count) ? count : count + 1'b1;
  endfunction

  function automatic logic [7:0][31:0] filled_word(input logic [7:0][31:0] word, input logic [3:0] filled);
    logic [7:0][31:0] result;
    result = word;
    for (int index = 0; index < 8; index++) begin
      if (index >= int'(filled)) begin
        result[index] = '0;
      end
    end
    return result;
  endfunction

  // Open frame piece. Frame data counts only after a frame start seen here,
  // so a reset in mid-frame restarts at the next frame.
  logic                 frame_active;
  logic                 piece_open;
  logic                 piece_continued;
  logic                 final_pending;
  logic                 final_end;
  logic                 final_continued;
  logic                 final_checked;
  logic                 final_crc_error;
  logic [31:0]          final_start_dword;
  logic [3:0]           final_start_class;
  logic [TIME_BITS-1:0] piece_stamp;
  logic [TIME_BITS-1:0] frame_stamp;
  logic [31:0]          start_dword;
  logic [3:0]           start_class;
  logic [7:0]           piece_dwords;
  logic [2:0]           piece_flags;
  logic                 piece_overrun;
  logic [6:0]           piece_age;
  logic [5:0]           piece_pause;
  logic [7:0][31:0]     word_buffer;

  // Open primitive or run, a primitive that may repeat. A run cut by its age
  // stays continued until a dword other than its primitive arrives.
  logic                 run_open;
  logic                 run_continued;
  logic [31:0]          run_dword;
  logic [3:0]           run_class;
  logic [TIME_BITS-1:0] run_stamp;
  logic [15:0]          run_count;
  logic [2:0]           run_flags;
  logic [6:0]           run_age;

  // Records lost since the last one queued
  logic [LANE_LOST_BITS-1:0] lost_count;
  logic [LANE_LOST_BITS-1:0] next_lost_count;

  // Queues
  word_entry_t  [WORD_DEPTH-1:0]  word_queue;
  short_entry_t [SHORT_DEPTH-1:0] short_queue;
  logic [2:0]                     word_head;
  logic [2:0]                     word_tail;
  logic [1:0]                     short_head;
  logic [1:0]                     short_tail;
  logic                           short_second;

  // Next state
  logic                 next_frame_active;
  logic                 next_piece_open;
  logic                 next_piece_continued;
  logic                 next_final_pending;
  logic                 next_final_end;
  logic                 next_final_continued;
  logic                 next_final_checked;
  logic                 next_final_crc_error;
  logic [31:0]          next_final_start_dword;
  logic [3:0]           next_final_start_class;
  logic [TIME_BITS-1:0] next_piece_stamp;
  logic [TIME_BITS-1:0] next_frame_stamp;
  logic [31:0]          next_start_dword;
  logic [3:0]           next_start_class;
  logic [7:0]           next_piece_dwords;
  logic [2:0]           next_piece_flags;
  logic                 next_piece_overrun;
  logic                 piece_fresh;
  logic [7:0][31:0]     next_word_buffer;
  logic [7:0]           word_write;
  logic                 data_seen;

  logic                 next_run_open;
  logic                 next_run_continued;
  logic [31:0]          next_run_dword;
  logic [3:0]           next_run_class;
  logic [TIME_BITS-1:0] next_run_stamp;
  logic [15:0]          next_run_count;
  logic [2:0]           next_run_flags;
  logic                 run_fresh;

  // Pushes of one clock
  logic                 data_push;
  logic [7:0][31:0]     data_word;
  logic                 header_push;
  logic                 header_first;
  header_t              header_fields;
  logic [1:0]           word_pushes;
  word_entry_t [1:0]    word_push_entry;
  logic [1:0]           short_push;
  short_entry_t [1:0]   short_push_entry;

  word_entry_t          word_front;
  short_entry_t         short_front;
  logic                 word_waiting;
  logic                 short_turn;
  logic                 word_pop;
  logic                 short_pop;
  logic [1:0]           short_pushes;

  logic                 accept;
  logic                 cancel;
  logic [2:0]           word_free;
  logic [1:0]           short_free;

  assign accept = enable && time_valid;
  assign cancel = abort || !enable;

  assign word_free = 3'(WORD_DEPTH) - (word_tail - word_head);
  assign short_free = 2'(SHORT_DEPTH) - (short_tail - short_head);

  // Items of one clock, slot 0 before slot 1. A clock queues at most one
  // data word and one frame header, so a frame start or end that would need
  // a second header (at 24G, a piece of 128 dwords closed by the next data
  // dword and then the delimiter) leaves its header for the next clock. The
  // deferred header keeps its own copy of the start dword, because a frame
  // start in the same clock replaces it. An end record whose clock has
  // already queued words leaves its data word and header for the next
  // clock, which queues them ahead of its own words; a primitive or run
  // record queued after it waits for them. That next clock holds no open
  // piece and no full one, since a frame end or a frame without data came
  // just before, so nothing else in it queues a data word or a header
  // before its own frame start.
  always_comb begin
    logic [2:0] position;
    logic [2:0] flags;
    logic       repeats;
    logic       same;
    logic       resumes;
    logic       as_run;
    logic       close_run;
    logic       wanted;
    logic [2:0] words_before;
    logic [1:0] words_deferred;
    int         short_index;
    logic       end_alone;
    logic       end_lost;
    logic [LANE_LOST_BITS-1:0] carried;

    next_frame_active = frame_active;
    next_piece_open = piece_open;
    next_piece_continued = piece_continued;
    next_final_pending = 1'b0;
    next_final_end = 1'b0;
    next_final_continued = final_continued;
    next_final_checked = final_checked;
    next_final_crc_error = final_crc_error;
    next_final_start_dword = final_start_dword;
    next_final_start_class = final_start_class;
    next_piece_stamp = piece_stamp;
    next_frame_stamp = frame_stamp;
    next_start_dword = start_dword;
    next_start_class = start_class;
    next_piece_dwords = piece_dwords;
    next_piece_flags = piece_flags;
    next_piece_overrun = piece_overrun;
    piece_fresh = 1'b0;
    next_word_buffer = word_buffer;
    word_write = '0;
    data_seen = 1'b0;

    next_run_open = run_open;
    next_run_continued = run_continued;
    next_run_dword = run_dword;
    next_run_class = run_class;
    next_run_stamp = run_stamp;
    next_run_count = run_count;
    next_run_flags = run_flags;
    run_fresh = 1'b0;

    data_push = 1'b0;
    data_word = '0;
    header_push = 1'b0;
    header_first = 1'b0;
    header_fields = '0;
    short_push = '0;
    short_push_entry = '0;

    position = '0;
    flags = {rs_failed, rs_corrected, code_error};
    repeats = 1'b0;
    same = 1'b0;
    resumes = 1'b0;
    as_run = 1'b0;
    close_run = 1'b0;
    wanted = 1'b0;
    words_before = '0;
    words_deferred = '0;
    short_index = 0;
    end_alone = 1'b0;
    end_lost = 1'b0;

    if (cancel) begin
      // An open piece ends with an aborted header alone. An open primitive
      // or run has sent nothing yet, so it is dropped without a trace.
      if (piece_open || final_pending) begin
        header_push = 1'b1;
        header_fields.stamp = piece_stamp;
        header_fields.frame_stamp = frame_stamp;
        header_fields.record_type = TYPE_FRAME;
        header_fields.dwords = piece_dwords;
        header_fields.aborted = 1'b1;
        header_fields.primitive_dword = start_dword;
        header_fields.primitive_class = start_class;
      end
      next_frame_active = 1'b0;
      next_piece_open = 1'b0;
      next_piece_continued = 1'b0;
      next_run_open = 1'b0;
      next_run_continued = 1'b0;
    end else if (accept) begin

      // Header left over from the last clock, after the data word of an end
      // record that waited with it
      if (final_pending) begin
        header_push = 1'b1;
        header_first = !final_end;
        if (final_end) begin
          data_push = 1'b1;
          data_word = '0;
          data_word[0] = word_buffer[0];
        end
        header_fields.stamp = piece_stamp;
        header_fields.frame_stamp = frame_stamp;
        header_fields.record_type = TYPE_FRAME;
        header_fields.piece = final_continued ? PIECE_LAST : PIECE_WHOLE;
        header_fields.dwords = piece_dwords;
        header_fields.crc_checked = final_checked;
        header_fields.crc_error = final_crc_error;
        header_fields.flags = piece_flags;
        header_fields.aborted = piece_overrun;
        header_fields.primitive_dword = final_start_dword;
        header_fields.primitive_class = final_start_class;
        header_fields.lost = lost_count;
      end

      for (int slot = 0; slot < 2; slot++) begin

        // Run count, and the end of an open primitive or run
        same = item_primitive[slot] && (next_run_dword == item_dword[slot]);
        repeats = same && next_run_open;
        resumes = same && !next_run_open && next_run_continued;
        if (repeats) begin
          next_run_count = next_run_count + 16'd1;
          next_run_flags = next_run_flags | flags;
        end
        close_run = next_run_open &&
                    ((repeats && next_run_count == REPEAT_LIMIT) ||
                     (!repeats && (item_start[slot] || item_end[slot] || item_primitive[slot] || item_other[slot])));
        as_run = next_run_count > 16'd1 || next_run_continued;
        words_before = 3'(data_push) + 3'(header_push && word_free != 3'd0) + 3'(words_deferred);
        if (close_run) begin
          if (as_run || record_primitives) begin
            short_index = int'(short_push[0]);
            short_push[short_index] = 1'b1;
            short_push_entry[short_index] = '{order: word_tail + 3'(words_before), stamp: next_run_stamp,
                                              dword: next_run_dword, primitive_class: next_run_class,
                                              count: as_run ? next_run_count : 16'd0, flags: next_run_flags,
                                              lost: '0};
          end
          next_run_open = 1'b0;
        end
        if ((item_start[slot] || item_end[slot] || item_primitive[slot] || item_other[slot]) && !repeats && !resumes) begin
          next_run_continued = 1'b0;
        end

        // A full piece closes when the next data dword arrives
        if (item_data[slot] && next_piece_open && next_piece_dwords == 8'(PIECE_DWORDS)) begin
          header_push = 1'b1;
          header_first = !data_push;
          header_fields = '0;
          header_fields.stamp = next_piece_stamp;
          header_fields.frame_stamp = next_frame_stamp;
          header_fields.record_type = TYPE_FRAME;
          header_fields.piece = next_piece_continued ? PIECE_CONTINUED : PIECE_FIRST;
          header_fields.dwords = next_piece_dwords;
          header_fields.flags = next_piece_flags;
          header_fields.aborted = next_piece_overrun;
          header_fields.primitive_dword = next_start_dword;
          header_fields.primitive_class = next_start_class;
          header_fields.lost = lost_count;
          next_piece_open = 1'b0;
          next_piece_continued = 1'b1;
        end

        // A frame end that finds no piece open, after its last piece was
        // closed by age or a pause, or in a frame without data
        end_alone = item_end[slot] && next_frame_active && !next_piece_open;

        // Frame start and end close the open piece
        if ((item_start[slot] || item_end[slot]) && next_piece_open) begin
          position = next_piece_dwords[2:0];
          if (position != 3'd0) begin
            if (word_free >= 3'd2) begin
              data_push = 1'b1;
              data_word = filled_word(next_word_buffer, {1'b0, position});
            end else begin
              next_piece_overrun = 1'b1;
            end
          end
          if (!header_push) begin
            header_push = 1'b1;
            header_fields = '0;
            header_fields.stamp = next_piece_stamp;
            header_fields.frame_stamp = next_frame_stamp;
            header_fields.record_type = TYPE_FRAME;
            header_fields.piece = next_piece_continued ? PIECE_LAST : PIECE_WHOLE;
            header_fields.dwords = next_piece_dwords;
            header_fields.crc_checked = item_end[slot];
            header_fields.crc_error = item_end[slot] && item_crc_error[slot];
            header_fields.flags = next_piece_flags | flags;
            header_fields.aborted = next_piece_overrun;
            header_fields.primitive_dword = next_start_dword;
            header_fields.primitive_class = next_start_class;
            header_fields.lost = lost_count;
          end else begin
            next_final_pending = 1'b1;
            next_final_continued = next_piece_continued;
            next_final_checked = item_end[slot];
            next_final_crc_error = item_end[slot] && item_crc_error[slot];
            next_final_start_dword = next_start_dword;
            next_final_start_class = next_start_class;
            next_piece_flags = next_piece_flags | flags;
          end
          next_piece_open = 1'b0;
        end

        // The end record's one data word holds the end delimiter. A frame
        // without data has no CRC dword, so it ends with a CRC error. At 24G
        // the delimiter can share its clock with a frame start that closed
        // the previous frame. The record then waits for the next clock, its
        // data word in the first dword of the packing buffer, which no piece
        // holds after a frame end, and its stamps and flags in the piece's
        // registers. It is lost only when fewer than two entries are free
        // after this clock's words.
        words_before = 3'(data_push) + 3'(header_push && word_free != 3'd0);
        if (end_alone) begin
          if (word_free < 3'd2 + words_before) begin
            end_lost = 1'b1;
          end else if (data_push || header_push) begin
            next_final_pending = 1'b1;
            next_final_end = 1'b1;
            next_word_buffer[0] = item_dword[slot];
            word_write[0] = 1'b1;
            words_deferred = 2'd2;
            next_final_continued = next_piece_continued;
            next_final_checked = 1'b1;
            next_final_crc_error = item_crc_error[slot] || !next_piece_continued;
            next_final_start_dword = next_start_dword;
            next_final_start_class = next_start_class;
            next_piece_stamp = lane_time;
            if (!next_piece_continued) begin
              next_frame_stamp = lane_time;
            end
            next_piece_dwords = '0;
            next_piece_flags = flags;
            next_piece_overrun = 1'b0;
          end else begin
            data_push = 1'b1;
            data_word = '0;
            data_word[0] = item_dword[slot];
            header_push = 1'b1;
            header_fields = '0;
            header_fields.stamp = lane_time;
            header_fields.frame_stamp = next_piece_continued ? next_frame_stamp : lane_time;
            header_fields.record_type = TYPE_FRAME;
            header_fields.piece = next_piece_continued ? PIECE_LAST : PIECE_WHOLE;
            header_fields.crc_checked = 1'b1;
            header_fields.crc_error = item_crc_error[slot] || !next_piece_continued;
            header_fields.flags = flags;
            header_fields.primitive_dword = next_start_dword;
            header_fields.primitive_class = next_start_class;
            header_fields.lost = lost_count;
          end
        end

        if (item_start[slot] || item_end[slot]) begin
          next_frame_active = item_start[slot];
          next_piece_continued = 1'b0;
        end
        if (item_start[slot]) begin
          next_start_dword = item_dword[slot];
          next_start_class = item_class[slot];
        end

        // Frame data
        if (item_data[slot] && next_frame_active) begin
          data_seen = 1'b1;
          if (!next_piece_open) begin
            next_piece_open = 1'b1;
            piece_fresh = 1'b1;
            next_piece_stamp = lane_time;
            if (!next_piece_continued) begin
              next_frame_stamp = lane_time;
            end
            next_piece_dwords = '0;
            next_piece_flags = '0;
            next_piece_overrun = 1'b0;
          end
          position = next_piece_dwords[2:0];
          next_word_buffer[position] = item_dword[slot];
          word_write[position] = 1'b1;
          next_piece_dwords = next_piece_dwords + 8'd1;
          next_piece_flags = next_piece_flags | flags;
          if (position == 3'd7) begin
            if (word_free >= 3'd2) begin
              data_push = 1'b1;
              data_word = next_word_buffer;
            end else begin
              next_piece_overrun = 1'b1;
            end
          end
        end

        // A new primitive or run, or the next record of a run cut by its age
        wanted = item_primitive[slot] && !repeats && !resumes && primitive_mask[item_class[slot]];
        words_before = 3'(data_push) + 3'(header_push && word_free != 3'd0) + 3'(words_deferred);
        if (resumes || (wanted && count_repeats)) begin
          next_run_open = 1'b1;
          run_fresh = 1'b1;
          next_run_dword = item_dword[slot];
          next_run_class = item_class[slot];
          next_run_stamp = lane_time;
          next_run_count = 16'd1;
          next_run_flags = flags;
        end else if (wanted && record_primitives) begin
          short_index = int'(short_push[0]);
          short_push[short_index] = 1'b1;
          short_push_entry[short_index] = '{order: word_tail + 3'(words_before), stamp: lane_time,
                                            dword: item_dword[slot], primitive_class: item_class[slot],
                                            count: 16'd0, flags: flags, lost: '0};
        end
      end

      // Piece timers. The age limit acts at 127 clocks, because a clock that
      // queues a data word leaves the close to the next one.
      if (piece_open && next_piece_open && !piece_fresh && !data_push && !header_push &&
          ((!data_seen && piece_pause == 6'(PAUSE_CLOSE_CLOCKS - 1)) || piece_age >= 7'(AGE_CLOSE_CLOCKS - 2))) begin
        position = next_piece_dwords[2:0];
        if (position != 3'd0) begin
          if (word_free >= 3'd2) begin
            data_push = 1'b1;
            data_word = filled_word(next_word_buffer, {1'b0, position});
          end else begin
            next_piece_overrun = 1'b1;
          end
        end
        header_push = 1'b1;
        header_fields = '0;
        header_fields.stamp = next_piece_stamp;
        header_fields.frame_stamp = next_frame_stamp;
        header_fields.record_type = TYPE_FRAME;
        header_fields.piece = next_piece_continued ? PIECE_CONTINUED : PIECE_FIRST;
        header_fields.dwords = next_piece_dwords;
        header_fields.flags = next_piece_flags;
        header_fields.aborted = next_piece_overrun;
        header_fields.primitive_dword = next_start_dword;
        header_fields.primitive_class = next_start_class;
        header_fields.lost = lost_count;
        next_piece_open = 1'b0;
        next_piece_continued = 1'b1;
      end

      // Run age limit. The run goes on in a new record from its next repeat.
      if (run_open && next_run_open && !run_fresh && run_age == 7'(AGE_CLOSE_CLOCKS - 1)) begin
        as_run = next_run_count > 16'd1 || next_run_continued;
        if (as_run || record_primitives) begin
          short_index = int'(short_push[0]);
          short_push[short_index] = 1'b1;
          short_push_entry[short_index] = '{order: word_tail + 3'(data_push) + 3'(header_push && word_free != 3'd0) +
                                                   3'(words_deferred),
                                            stamp: next_run_stamp, dword: next_run_dword,
                                            primitive_class: next_run_class, count: as_run ? next_run_count : 16'd0,
                                            flags: next_run_flags, lost: '0};
        end
        next_run_open = 1'b0;
        next_run_continued = as_run;
      end
    end

    // Lost record count. A frame header comes before the short queue pushes
    // of its clock in line order, and only the last of those can find the
    // queue full, so the first accepted push takes what is left. An aborted
    // header also shows the count, but the top discards it, so the count
    // stays for the next record.
    carried = (header_push && !header_fields.aborted) ? '0 : lost_count;
    if (end_lost) begin
      carried = one_more(carried);
    end
    if (short_push[0] && short_free != 2'd0) begin
      short_push_entry[0].lost = carried;
      carried = '0;
    end
    if (short_push[0] && short_free == 2'd0) begin
      carried = one_more(carried);
    end
    if (short_push[1] && short_free != 2'd2) begin
      carried = one_more(carried);
    end
    next_lost_count = carried;
  end

  // Word queue pushes in order
  always_comb begin
    word_entry_t data_entry;
    word_entry_t header_entry;
    data_entry = '{header: 1'b0, word: data_word};
    header_entry = '{header: 1'b1, word: header_word(header_fields, rate)};
    word_pushes = 2'(data_push) + 2'(header_push && word_free != 3'd0);
    if (header_push && (header_first || !data_push)) begin
      word_push_entry[0] = header_entry;
      word_push_entry[1] = data_entry;
    end else begin
      word_push_entry[0] = data_entry;
      word_push_entry[1] = header_entry;
    end
  end

  // Record state
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_active <= 1'b0;
      piece_open <= 1'b0;
      piece_continued <= 1'b0;
      final_pending <= 1'b0;
      final_end <= 1'b0;
      final_continued <= 1'b0;
      final_checked <= 1'b0;
      final_crc_error <= 1'b0;
      final_start_dword <= '0;
      final_start_class <= '0;
      piece_stamp <= '0;
      frame_stamp <= '0;
      start_dword <= '0;
      start_class <= '0;
      piece_dwords <= '0;
      piece_flags <= '0;
      piece_overrun <= 1'b0;
      piece_age <= '0;
      piece_pause <= '0;
      run_open <= 1'b0;
      run_continued <= 1'b0;
      run_dword <= '0;
      run_class <= '0;
      run_stamp <= '0;
      run_count <= '0;
      run_flags <= '0;
      run_age <= '0;
      lost_count <= '0;
    end else begin
      frame_active <= next_frame_active;
      piece_open <= next_piece_open;
      piece_continued <= next_piece_continued;
      final_pending <= next_final_pending;
      final_end <= next_final_end;
      final_continued <= next_final_continued;
      final_checked <= next_final_checked;
      final_crc_error <= next_final_crc_error;
      final_start_dword <= next_final_start_dword;
      final_start_class <= next_final_start_class;
      piece_stamp <= next_piece_stamp;
      frame_stamp <= next_frame_stamp;
      start_dword <= next_start_dword;
      start_class <= next_start_class;
      piece_dwords <= next_piece_dwords;
      piece_flags <= next_piece_flags;
      piece_overrun <= next_piece_overrun;
      if (piece_fresh || !next_piece_open) begin
        piece_age <= '0;
      end else if (piece_age != 7'(AGE_CLOSE_CLOCKS - 1)) begin
        piece_age <= piece_age + 7'd1;
      end
      if (data_seen || !next_piece_open) begin
        piece_pause <= '0;
      end else begin
        piece_pause <= piece_pause + 6'd1;
      end
      run_open <= next_run_open;
      run_continued <= next_run_continued;
      run_dword <= next_run_dword;
      run_class <= next_run_class;
      run_stamp <= next_run_stamp;
      run_count <= next_run_count;
      run_flags <= next_run_flags;
      lost_count <= next_lost_count;
      if (run_fresh || !next_run_open) begin
        run_age <= '0;
      end else begin
        run_age <= run_age + 7'd1;
      end
    end
  end

  // Word being packed, one gated group per dword. The packing and queue rows
  // need no reset, because only positions already written are ever read.
  for (genvar index = 0; index < 8; index++) begin : gen_word
    logic        word_clock;
    logic [31:0] stored;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (word_write[index]),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      stored <= next_word_buffer[index];
    end

    assign word_buffer[index] = stored;
  end

  // Word queue rows
  for (genvar row = 0; row < WORD_DEPTH; row++) begin : gen_word_row
    logic        row_clock;
    logic [1:0]  row_offset;
    logic        row_write;
    word_entry_t stored;

    assign row_offset = 2'(row) - word_tail[1:0];
    assign row_write = (row_offset == 2'd0 && word_pushes != 2'd0) || (row_offset == 2'd1 && word_pushes == 2'd2);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= word_push_entry[row_offset[0]];
    end

    assign word_queue[row] = stored;
  end

  // Short queue rows
  for (genvar row = 0; row < SHORT_DEPTH; row++) begin : gen_short_row
    logic         row_clock;
    logic         row_offset;
    logic         row_write;
    short_entry_t stored;

    assign row_offset = 1'(row) ^ short_tail[0];
    assign row_write = (!row_offset && short_push[0] && short_free != 2'd0) ||
                       (row_offset && short_push[1] && short_free == 2'd2);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      stored <= short_push_entry[row_offset];
    end

    assign short_queue[row] = stored;
  end

  // Queue heads. A primitive or run record leaves as a data word holding
  // the primitive, then its header.

  assign word_front = word_queue[word_head[1:0]];
  assign short_front = short_queue[short_head[0]];
  assign word_waiting = (word_head != word_tail);
  assign short_turn = (short_head != short_tail) && (short_front.order == word_head);
  assign word_pop = time_valid && word_waiting && !short_turn;
  assign short_pop = time_valid && short_turn && short_second;
  assign short_pushes = (short_push[1] && short_free == 2'd2) ? 2'd2 : 2'((short_push[0] && short_free != 2'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      word_head <= '0;
      word_tail <= '0;
      short_head <= '0;
      short_tail <= '0;
      short_second <= 1'b0;
    end else begin
      word_tail <= word_tail + 3'(word_pushes);
      short_tail <= short_tail + short_pushes;
      if (word_pop) begin
        word_head <= word_head + 3'd1;
      end
      if (short_pop) begin
        short_head <= short_head + 2'd1;
      end
      short_second <= time_valid && short_turn && !short_second;
    end
  end

  // Oldest waiting entry, else a marker
  assign entry_valid = time_valid;

  always_comb begin
    if (short_turn) begin
      if (short_second) begin
        entry_kind = KIND_HEADER;
        entry_word = short_header(short_front, rate);
      end else begin
        entry_kind = KIND_DATA;
        entry_word = WORD_BITS'(short_front.dword);
      end
    end else if (word_waiting) begin
      entry_kind = word_front.header ? KIND_HEADER : KIND_DATA;
      entry_word = word_front.word;
    end else if (piece_open || final_pending) begin
      entry_kind = KIND_MARKER_RECORD;
      entry_word = WORD_BITS'(piece_stamp);
    end else if (run_open) begin
      entry_kind = KIND_MARKER_RECORD;
      entry_word = WORD_BITS'(run_stamp);
    end else begin
      entry_kind = KIND_MARKER;
      entry_word = WORD_BITS'(lane_time);
    end
  end

endmodule
