// GF(2^10) arithmetic for the RS(30,26) decoder, primitive polynomial x^10 + x^3 + 1
package rs_gf_pkg;

  typedef logic [9:0] gf_t;

  // Reduction of x^10
  localparam gf_t GF_X10 = 10'h009;

  function automatic gf_t gf_times_x(gf_t value);
    return {value[8:0], 1'b0} ^ (value[9] ? GF_X10 : 10'h000);
  endfunction

  // alpha^n with alpha = x, n taken modulo 1023
  function automatic gf_t gf_alpha_power(int n);
    gf_t value;
    int exponent;
    value = 10'd1;
    exponent = n % 1023;
    if (exponent < 0)
      exponent = exponent + 1023;
    for (int i = 0; i < exponent; i++)
      value = gf_times_x(value);
    return value;
  endfunction

  // General product, or a fixed XOR tree when one operand is a constant
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < 10; i++)
      product = product ^ ((19'(a) << i) & {19{b[i]}});
    for (int i = 18; i >= 10; i--) begin
      product[i - 10] = product[i - 10] ^ product[i];
      product[i - 7] = product[i - 7] ^ product[i];
    end
    return product[9:0];
  endfunction

  // Squaring is linear
  function automatic gf_t gf_square(gf_t a);
    logic [18:0] spread;
    spread = '0;
    for (int i = 0; i < 10; i++)
      spread[2 * i] = a[i];
    for (int i = 18; i >= 10; i--) begin
      spread[i - 10] = spread[i - 10] ^ spread[i];
      spread[i - 7] = spread[i - 7] ^ spread[i];
    end
    return spread[9:0];
  endfunction

  // a^(2^k)
  function automatic gf_t gf_square_times(gf_t a, int k);
    gf_t value;
    value = a;
    for (int i = 0; i < k; i++)
      value = gf_square(value);
    return value;
  endfunction

endpackage
