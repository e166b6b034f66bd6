`timescale 1ns/1ps
// RS(30,26) over GF(2^10) with x^10 + x^3 + 1
class rs_codec;
  int exp_table[2046];
  int log_table[1024];
  int generator[5];

  function new();
    int value;
    value = 1;
    for (int k = 0; k < 1023; k++) begin
      exp_table[k] = value;
      exp_table[k + 1023] = value;
      log_table[value] = k;
      value = value << 1;
      if (value & 1024) value = value ^ 12'h409;
    end
    log_table[0] = 0;

    // g(x) = (x + a^0)(x + a^1)(x + a^2)(x + a^3), generator[k] the coefficient of x^k
    generator = '{1, 0, 0, 0, 0};
    for (int root = 0; root < 4; root++) begin
      int updated[5];
      for (int k = 0; k < 5; k++) begin
        updated[k] = multiply(generator[k], exp_table[root]);
        if (k > 0) updated[k] = updated[k] ^ generator[k - 1];
      end
      generator = updated;
    end
  endfunction

  function int multiply(int a, int b);
    if (a == 0 || b == 0) return 0;
    return exp_table[log_table[a] + log_table[b]];
  endfunction

  function int divide(int a, int b);
    if (a == 0) return 0;
    return exp_table[log_table[a] + 1023 - log_table[b]];
  endfunction

  function int power(int exponent);
    return exp_table[exponent % 1023];
  endfunction

  // Symbol k is the coefficient of x^(29-k), and 26 to 29 are the parity
  function void encode(ref int symbols[30]);
    int parity[4];
    parity = '{0, 0, 0, 0};
    for (int k = 0; k < 26; k++) begin
      int feedback;
      feedback = symbols[k] ^ parity[3];
      parity[3] = parity[2] ^ multiply(feedback, generator[3]);
      parity[2] = parity[1] ^ multiply(feedback, generator[2]);
      parity[1] = parity[0] ^ multiply(feedback, generator[1]);
      parity[0] = multiply(feedback, generator[0]);
    end
    symbols[26] = parity[3];
    symbols[27] = parity[2];
    symbols[28] = parity[1];
    symbols[29] = parity[0];
  endfunction

  function void syndromes(int symbols[30], output int result[4]);
    for (int j = 0; j < 4; j++) begin
      int sum;
      sum = 0;
      for (int k = 0; k < 30; k++) sum = sum ^ multiply(symbols[k], power(j * (29 - k)));
      result[j] = sum;
    end
  endfunction

  // True when one or two symbol errors explain the syndromes, so a decoder would correct the word
  function bit within_two(int symbols[30]);
    int s[4];
    syndromes(symbols, s);
    if (s[0] == 0 && s[1] == 0 && s[2] == 0 && s[3] == 0) return 1;
    for (int p = 0; p < 30; p++) begin
      int x;
      x = power(29 - p);
      if (s[0] != 0 && s[1] == multiply(s[0], x) && s[2] == multiply(s[1], x) && s[3] == multiply(s[2], x)) return 1;
    end
    for (int p = 0; p < 30; p++) begin
      for (int q = p + 1; q < 30; q++) begin
        int x1, x2, e1, e2;
        x1 = power(29 - p);
        x2 = power(29 - q);
        e2 = divide(s[1] ^ multiply(s[0], x1), x1 ^ x2);
        e1 = s[0] ^ e2;
        if (e1 == 0 || e2 == 0) continue;
        if ((multiply(e1, multiply(x1, x1)) ^ multiply(e2, multiply(x2, x2))) != s[2]) continue;
        if ((multiply(e1, multiply(x1, multiply(x1, x1))) ^ multiply(e2, multiply(x2, multiply(x2, x2)))) != s[3]) continue;
        return 1;
      end
    end
    return 0;
  endfunction
endclass
