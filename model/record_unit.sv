`timescale 1ns/1ps
// What the lane should make of a frame, a primitive or a run of repeats, before it is cut into records
class record_unit;
  int          kind;
  int          lane;
  int          epoch;
  int          id;
  logic [31:0] start_value;
  logic [3:0]  start_class;
  line_dword   start;
  line_dword   closer;
  line_dword   items[$];

  // Frame data after descrambling, with the bytes that an injected code violation left open
  logic [31:0] data[$];
  logic [3:0]  unknown[$];
  int          confirmed;

  // Flags of dropped primitives in front of data dword k, and at index count() those up to the end
  bit          gap_code[$];
  bit          gap_corrected[$];
  bit          gap_failed[$];

  bit          complete;
  // Ended by the next frame's start delimiter, so no record carries a CRC result
  bit          cut_by_start;
  bit          aborted;
  bit          abort_counted;
  longint      abort_clock;
  bit          crc_good;
  bit          crc_known;
  bit          blocked;
  bit          recorded;
  logic [7:0]  filter;
  logic [1:0]  rate;

  bit          stamp_known;
  logic [47:0] first_stamp;

  // How the last piece before the cursor was closed: 0 by its length or not at all, 1 by its age, 2 by a pause
  int          cut_reason;

  function int count();
    return items.size();
  endfunction

  function realtime first_sent();
    return start.sent_at;
  endfunction

  function realtime last_sent();
    if (closer != null) return closer.sent_at;
    if (items.size() > 0) return items[items.size() - 1].sent_at;
    return start.sent_at;
  endfunction

  function bit has_unknown();
    foreach (unknown[k]) if (unknown[k] != 0) return 1;
    return 0;
  endfunction

  function void check_crc();
    frame_crc crc;
    int last;
    crc = new(start_class == hunter_pkg::PRIM_SATA_SOF);
    last = data.size() - 1;
    for (int k = 0; k < last; k++) crc.add(data[k]);
    crc_good = last >= 0 && data[last] == crc.good_dword();
  endfunction

  function string describe();
    string text, state;
    state = "";
    if (aborted) state = ", aborted";
    else if (!complete) state = ", open";
    case (kind)
      hunter_pkg::TYPE_FRAME:     text = $sformatf("frame #%0d (%08h, %0d dwords%s)", id, start_value, count(), state);
      hunter_pkg::TYPE_PRIMITIVE: text = $sformatf("primitive #%0d %08h", id, start_value);
      default:                    text = $sformatf("run #%0d %08h x %0d%s", id, start_value, count(), state);
    endcase
    return $sformatf("%s sent %0.1f to %0.1f ns", text, first_sent(), last_sent());
  endfunction
endclass
