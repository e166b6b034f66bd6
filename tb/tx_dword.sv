`timescale 1ns/1ps
// One dword queued for a lane's transmitter
class tx_dword;
  logic [31:0] value;
  bit          control;
  int          inject_byte;
  int          comma_byte;
  bit          capture_mark;

  function new(logic [31:0] value, bit control);
    this.value = value;
    this.control = control;
    inject_byte = 0;
    comma_byte = 0;
  endfunction
endclass
