`timescale 1ns/1ps
// One record as it left the capture port
class capture_record;
  logic [255:0] header;
  logic [255:0] words[$];
  int           lane;
  int           epoch;
  longint       header_abs_cycle;
  longint       last_abs_cycle;
  longint       header_cycle;
  bit           close_known;
  longint       close_abs_cycle;
  longint       close_cycle;
  int           close_rate;
  realtime      close_period;

  function logic [47:0] stamp();
    return header[hunter_pkg::HDR_STAMP_LSB +: 48];
  endfunction

  function logic [47:0] frame_stamp();
    return header[hunter_pkg::HDR_FRAME_STAMP_LSB +: 48];
  endfunction

  function int header_lane();
    return header[hunter_pkg::HDR_LANE_LSB +: 3];
  endfunction

  function int kind();
    return header[hunter_pkg::HDR_TYPE_LSB +: 3];
  endfunction

  function int piece();
    return header[hunter_pkg::HDR_PIECE_LSB +: 2];
  endfunction

  function int length();
    return header[hunter_pkg::HDR_LENGTH_LSB +: 5];
  endfunction

  function int dwords();
    return header[hunter_pkg::HDR_DWORDS_LSB +: 8];
  endfunction

  function int drop_count();
    return header[hunter_pkg::HDR_DROP_COUNT_LSB +: 16];
  endfunction

  function int lane_lost();
    return header[hunter_pkg::HDR_LANE_LOST_LSB +: hunter_pkg::LANE_LOST_BITS];
  endfunction

  function int repeat_count();
    return header[hunter_pkg::HDR_REPEAT_LSB +: 16];
  endfunction

  function logic [31:0] primitive_dword();
    return header[hunter_pkg::HDR_PRIMITIVE_LSB +: 32];
  endfunction

  function logic [3:0] primitive_class();
    return header[hunter_pkg::HDR_PRIM_CLASS_LSB +: 4];
  endfunction

  function int rate();
    return header[hunter_pkg::HDR_RATE_LSB +: 2];
  endfunction

  function bit flag(int position);
    return header[position];
  endfunction

  function logic [31:0] dword(int index);
    return words[index / 8][32 * (index % 8) +: 32];
  endfunction

  function string describe();
    string text;
    text = $sformatf("lane %0d type %0d piece %0d words %0d dwords %0d stamp %0d frame stamp %0d",
                     lane, kind(), piece(), length(), dwords(), stamp(), frame_stamp());
    text = {text, $sformatf(" crc %0d/%0d code %0d rs %0d/%0d abort %0d", flag(hunter_pkg::HDR_CRC_CHECKED),
                            flag(hunter_pkg::HDR_CRC_ERROR), flag(hunter_pkg::HDR_CODE_ERROR),
                            flag(hunter_pkg::HDR_RS_CORRECTED), flag(hunter_pkg::HDR_RS_FAILED),
                            flag(hunter_pkg::HDR_LANE_ABORT))};
    text = {text, $sformatf(" drop %0d/%0d lane lost %0d rate %0d repeat %0d primitive %08h class %0d",
                            flag(hunter_pkg::HDR_BUFFER_DROP), drop_count(), lane_lost(), rate(), repeat_count(),
                            primitive_dword(), primitive_class())};
    if (words.size() > 0) text = {text, $sformatf(" first dword %08h", dword(0))};
    return text;
  endfunction
endclass
