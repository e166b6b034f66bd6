// RS Chien search with the Forney numerator, RS_SYMBOLS_PER_CLOCK positions a clock.
// Each codeword is searched over 32 slots from the clock after its locator arrives, slot u holding
// degree 31 - u, which fits both phases: a codeword that started at lane 0 has shifted syndromes
// (see rs_syndrome) and fills slots 0 to 29, one that started at lane 2 fills slots 2 to 31.
// We keep one bank of iterated terms per phase, so at four symbols a clock the last slots of one
// codeword and the first slots of the next share a clock, and collect at most two roots a codeword.
module rs_chien
  import hunter_pkg::RS_SYMBOLS_PER_CLOCK;
  import rs_gf_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       locator_valid,
  input  logic       locator_odd,
  input  logic [1:0] locator_errors,
  input  logic       locator_fail,
  input  gf_t        lambda0,
  input  gf_t        lambda1,
  input  gf_t        lambda2,
  input  gf_t        omega0,
  input  gf_t        omega1,
  output logic       done,
  output logic       done_odd,
  output logic [1:0] done_errors,
  output logic       done_fail,
  output logic [1:0] done_roots,
  output logic [4:0] done_position1,
  output logic [4:0] done_position2,
  output gf_t        done_numerator1,
  output gf_t        done_numerator2
);

  localparam int POSITIONS = RS_SYMBOLS_PER_CLOCK;
  localparam int SLOTS = 32;
  localparam int SEARCH_CLOCKS = (SLOTS + POSITIONS - 1) / POSITIONS;
  localparam int DONE_STEP = SEARCH_CLOCKS + 1;

  function automatic logic [POSITIONS-1:0][9:0] lane_powers(int scale);
    logic [POSITIONS-1:0][9:0] powers;
    for (int l = 0; l < POSITIONS; l++)
      powers[l] = gf_alpha_power(scale * l);
    return powers;
  endfunction

  // Load, step and lane weights
  localparam gf_t LOAD_LAMBDA1 = gf_alpha_power(-31);
  localparam gf_t LOAD_LAMBDA2 = gf_alpha_power(-62);
  localparam gf_t LOAD_OMEGA = gf_alpha_power(31);
  localparam gf_t STEP_LAMBDA1 = gf_alpha_power(POSITIONS);
  localparam gf_t STEP_LAMBDA2 = gf_alpha_power(2 * POSITIONS);
  localparam gf_t STEP_OMEGA = gf_alpha_power(-POSITIONS);
  localparam logic [POSITIONS-1:0][9:0] LANE_LAMBDA1 = lane_powers(1);
  localparam logic [POSITIONS-1:0][9:0] LANE_LAMBDA2 = lane_powers(2);
  localparam logic [POSITIONS-1:0][9:0] LANE_OMEGA = lane_powers(-1);

  logic clear;

  // Banks, 0 for codewords that start at lane 0 and 1 for those that start at lane 2
  logic [1:0]                busy;
  logic [1:0]                load;
  logic [1:0]                finishing;
  logic [1:0][3:0]           step;
  logic [1:0][9:0]           term1;
  logic [1:0][9:0]           term2;
  logic [1:0][9:0]           term_omega;
  logic [1:0][9:0]           constant0;
  logic [1:0][9:0]           constant_omega1;
  logic [1:0]                search;
  logic [1:0][1:0]           errors;
  logic [1:0]                fail;

  // Lanes
  logic [1:0][POSITIONS-1:0] in_bank;
  logic [POSITIONS-1:0]      owner;
  logic [POSITIONS-1:0][9:0] lane_sum;
  logic [POSITIONS-1:0]      lane_root;
  logic [POSITIONS-1:0][9:0] lane_numerator;
  logic [POSITIONS-1:0]      result_root;
  logic [POSITIONS-1:0]      result_owner;
  logic [POSITIONS-1:0][9:0] result_numerator;
  logic [1:0][4:0]           result_base;

  // Root collection
  logic [1:0][POSITIONS-1:0] bank_root;
  logic [1:0][POSITIONS-1:0] first_lane;
  logic [1:0][POSITIONS-1:0] second_lane;
  logic [1:0][POSITIONS-1:0] third_lane;
  logic [1:0][1:0]           found;
  logic [1:0][4:0]           first_position;
  logic [1:0][4:0]           second_position;
  logic [1:0][9:0]           first_numerator;
  logic [1:0][9:0]           second_numerator;
  logic [1:0][1:0]           roots;
  logic [1:0][4:0]           position1;
  logic [1:0][4:0]           position2;
  logic [1:0][9:0]           numerator1;
  logic [1:0][9:0]           numerator2;

  assign clear = rst || !enable;
  assign load[0] = locator_valid && !locator_odd;
  assign load[1] = locator_valid && locator_odd;

  always_ff @(posedge clk) begin
    if (clear) begin
      busy <= '0;
      finishing <= '0;
      step <= '0;
      term1 <= '0;
      term2 <= '0;
      term_omega <= '0;
      constant0 <= '0;
      constant_omega1 <= '0;
      search <= '0;
      errors <= '0;
      fail <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load[b]) begin
          busy[b] <= 1'b1;
          step[b] <= '0;
          term1[b] <= gf_mul(lambda1, LOAD_LAMBDA1);
          term2[b] <= gf_mul(lambda2, LOAD_LAMBDA2);
          term_omega[b] <= gf_mul(omega0, LOAD_OMEGA);
          constant0[b] <= lambda0;
          constant_omega1[b] <= omega1;
          search[b] <= locator_errors != 2'd0 && !locator_fail;
          errors[b] <= locator_errors;
          fail[b] <= locator_fail;
        end else if (busy[b]) begin
          step[b] <= step[b] + 4'd1;
          term1[b] <= gf_mul(term1[b], STEP_LAMBDA1);
          term2[b] <= gf_mul(term2[b], STEP_LAMBDA2);
          term_omega[b] <= gf_mul(term_omega[b], STEP_OMEGA);
          if (finishing[b])
            busy[b] <= 1'b0;
        end
        finishing[b] <= busy[b] && !load[b] && step[b] == 4'(DONE_STEP - 1);
      end
    end
  end

  // Slot ranges, 0 to 29 in bank 0 and 2 to 31 in bank 1
  always_comb begin
    for (int l = 0; l < POSITIONS; l++) begin
      in_bank[0][l] = busy[0] && POSITIONS * int'(step[0]) + l <= 29;
      in_bank[1][l] = busy[1] && POSITIONS * int'(step[1]) + l >= 2 && POSITIONS * int'(step[1]) + l <= 31;
    end
  end

  // Lane evaluation
  assign owner = in_bank[1];

  always_comb begin
    for (int l = 0; l < POSITIONS; l++) begin
      lane_sum[l] = constant0[owner[l]]
                    ^ gf_mul(term1[owner[l]], LANE_LAMBDA1[l])
                    ^ gf_mul(term2[owner[l]], LANE_LAMBDA2[l]);
      lane_root[l] = (in_bank[0][l] || in_bank[1][l]) && search[owner[l]] && lane_sum[l] == '0;
      lane_numerator[l] = gf_mul(term_omega[owner[l]], LANE_OMEGA[l]) ^ constant_omega1[owner[l]];
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      result_root <= '0;
      result_owner <= '0;
      result_numerator <= '0;
      result_base <= '0;
    end else begin
      result_root <= lane_root;
      result_owner <= owner;
      result_numerator <= lane_numerator;
      for (int b = 0; b < 2; b++)
        result_base[b] <= 5'(POSITIONS * int'(step[b]) - 2 * b);
    end
  end

  // First, second and any further root of each bank among the lanes
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic seen_one;
      logic seen_two;
      seen_one = 1'b0;
      seen_two = 1'b0;
      bank_root[b] = result_root & (b == 0 ? ~result_owner : result_owner);
      for (int l = 0; l < POSITIONS; l++) begin
        first_lane[b][l] = bank_root[b][l] && !seen_one;
        second_lane[b][l] = bank_root[b][l] && seen_one && !seen_two;
        third_lane[b][l] = bank_root[b][l] && seen_two;
        seen_two = seen_two || (seen_one && bank_root[b][l]);
        seen_one = seen_one || bank_root[b][l];
      end
    end
  end

  // Symbol number of a lane, the bank's base plus the lane index
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      first_position[b] = '0;
      second_position[b] = '0;
      first_numerator[b] = '0;
      second_numerator[b] = '0;
      for (int l = 0; l < POSITIONS; l++) begin
        first_position[b] = first_position[b] | (first_lane[b][l] ? result_base[b] + 5'(l) : 5'd0);
        second_position[b] = second_position[b] | (second_lane[b][l] ? result_base[b] + 5'(l) : 5'd0);
        first_numerator[b] = first_numerator[b] | (first_lane[b][l] ? result_numerator[l] : 10'd0);
        second_numerator[b] = second_numerator[b] | (second_lane[b][l] ? result_numerator[l] : 10'd0);
      end
      found[b] = (|third_lane[b]) ? 2'd3 : (|second_lane[b]) ? 2'd2 : (|first_lane[b]) ? 2'd1 : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      roots <= '0;
      position1 <= '0;
      position2 <= '0;
      numerator1 <= '0;
      numerator2 <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load[b]) begin
          roots[b] <= '0;
        end else if (found[b] != 2'd0) begin
          if (roots[b] == 2'd0) begin
            position1[b] <= first_position[b];
            numerator1[b] <= first_numerator[b];
            if (found[b] >= 2'd2) begin
              position2[b] <= second_position[b];
              numerator2[b] <= second_numerator[b];
            end
          end else if (roots[b] == 2'd1) begin
            position2[b] <= first_position[b];
            numerator2[b] <= first_numerator[b];
          end
          roots[b] <= (3'(roots[b]) + 3'(found[b]) >= 3'd3) ? 2'd3 : roots[b] + found[b];
        end
      end
    end
  end

  // Result of the bank that finishes
  assign done = finishing[0] || finishing[1];
  assign done_odd = finishing[1];
  assign done_errors = errors[done_odd];
  assign done_fail = fail[done_odd];
  assign done_roots = roots[done_odd];
  assign done_position1 = position1[done_odd];
  assign done_position2 = position2[done_odd];
  assign done_numerator1 = numerator1[done_odd];
  assign done_numerator2 = numerator2[done_odd];

endmodule
