`timescale 1ns/1ps
// Deterministic random numbers, the same in every simulator for one seed
class bench_random;
  longint unsigned state;

  function new(longint unsigned seed);
    state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
    if (state == 0) state = 1;
    void'(next());
  endfunction

  function longint unsigned next();
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function int range(int low, int high);
    longint unsigned span;
    if (high <= low) return low;
    span = longint'(high - low + 1);
    return low + int'(next() % span);
  endfunction

  function bit percent(int chance);
    return range(0, 99) < chance;
  endfunction

  function logic [31:0] word();
    longint unsigned value;
    value = next();
    return value[47:16];
  endfunction
endclass
