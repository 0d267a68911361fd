// Per-step constant derivation
module asp_derive (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] lam,
  input  logic [19:0] pitch,
  input  logic [31:0] dz,
  output logic        ready,
  output logic [15:0] frac_a,
  output logic [31:0] coef_b,
  output logic [33:0] coef_c,
  output logic [9:0]  k_limit
);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    DIVIDE,
    MULTIPLY,
    SPREAD,
    NORMALIZE,
    ROOT
  } state_t;

  // One entry per result, in the order they are computed
  typedef enum logic [3:0] {
    CALC_R,
    CALC_B,
    CALC_A,
    CALC_C,
    CALC_ZZ,
    CALC_T,
    CALC_G,
    CALC_H,
    CALC_BOUND,
    CALC_M,
    CALC_K
  } calc_t;

  state_t      state;
  calc_t       calc;
  logic [6:0]  count;
  logic [15:0] lam_q;
  logic [19:0] pitch_q;
  logic [31:0] dz_q;
  logic [69:0] quotient;
  logic [33:0] partial;
  logic [32:0] operand;
  logic        ratio_saturated;
  logic        upper_half;
  logic [16:0] lower_sum;
  logic        lower_carry;
  logic        spread_carry;

  logic        dividing;
  logic        subtracting;
  logic        adding;
  logic [33:0] adder_a;
  logic [33:0] adder_b;
  logic [16:0] lower_sum_next;
  logic        lower_carry_next;
  logic [16:0] upper_sum;
  logic [33:0] adder_result;

  logic        product_saturated;
  logic [33:0] coef_c_product;
  logic        bound_saturated;

  logic [11:0] root_remainder;
  logic [10:0] root_trial;
  logic [12:0] root_difference;
  logic        root_fits;

  // Share one adder between division and multiplication
  // Division is non-restoring: the sign of the partial remainder picks add or subtract for
  // the next bit, so no selection follows the adder. Its quotient bits equal those of
  // restoring division, and the final remainder is not used.
  assign dividing = state == DIVIDE;
  assign subtracting = dividing && !partial[33];
  assign adding = dividing ? partial[33] : quotient[0];
  assign adder_a = dividing ? {partial[32:0], quotient[69]} : {1'b0, partial[32:0]};
  assign adder_b = subtracting ? ~{1'b0, operand} : (adding ? {1'b0, operand} : 34'd0);

  // Add in two cycles, lower half first
  // Each cycle then holds a 17-bit carry chain, which meets 1 ns at the slow corner.
  assign {lower_carry_next, lower_sum_next} = {1'b0, adder_a[16:0]} + {1'b0, adder_b[16:0]} + {17'd0, subtracting};
  assign upper_sum = adder_a[33:17] + adder_b[33:17] + {16'd0, lower_carry};
  assign adder_result = {upper_sum, lower_sum};

  // Split the finished products and quotients
  assign product_saturated = |partial[32:14];
  assign coef_c_product = {partial[13:0], quotient[69:50]};
  assign bound_saturated = |quotient[69:18];

  // Take two bits of the square root per iteration
  assign root_remainder = {partial[9:0], quotient[17:16]};
  assign root_trial = {k_limit[8:0], 2'b01};
  assign root_difference = {1'b0, root_remainder} - {2'b00, root_trial};
  assign root_fits = !root_difference[12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      calc <= CALC_R;
      count <= 7'd0;
      lam_q <= 16'd0;
      pitch_q <= 20'd0;
      dz_q <= 32'd0;
      quotient <= 70'd0;
      partial <= 34'd0;
      operand <= 33'd0;
      ratio_saturated <= 1'b0;
      upper_half <= 1'b0;
      lower_sum <= 17'd0;
      lower_carry <= 1'b0;
      spread_carry <= 1'b0;
      ready <= 1'b1;
      frac_a <= 16'd0;
      coef_b <= 32'd0;
      coef_c <= 34'd0;
      k_limit <= 10'd0;
    end else if (start) begin
      state <= LOAD;
      calc <= CALC_R;
      lam_q <= lam;
      pitch_q <= pitch;
      dz_q <= dz;
      ready <= 1'b0;
    end else begin
      case (state)
        LOAD: begin
          partial <= 34'd0;
          upper_half <= 1'b0;
          case (calc)
            CALC_R: begin
              if (lam_q == 16'd0 || pitch_q == 20'd0) begin
                frac_a <= 16'd0;
                coef_b <= 32'd0;
                coef_c <= 34'd0;
                k_limit <= 10'd0;
                ready <= 1'b1;
                state <= IDLE;
              end else begin
                quotient <= {lam_q, 54'd0};
                operand <= {13'd0, pitch_q};
                count <= 7'd48;
                state <= DIVIDE;
              end
            end
            CALC_B: begin
              ratio_saturated <= |quotient[47:33];
              operand <= quotient[32:0];
              count <= 7'd33;
              state <= MULTIPLY;
            end
            CALC_A: begin
              coef_b <= ratio_saturated ? 32'hffff_ffff : partial[32:1];
              quotient <= {dz_q, 38'd0};
              operand <= {17'd0, lam_q};
              count <= 7'd52;
              state <= DIVIDE;
            end
            CALC_C: begin
              frac_a <= quotient[15:0];
              operand <= {1'b0, coef_b};
              count <= 7'd52;
              state <= MULTIPLY;
            end
            CALC_ZZ: begin
              coef_c <= product_saturated ? 34'h3_ffff_ffff : coef_c_product;
              quotient <= {38'd0, dz_q};
              operand <= {1'b0, dz_q};
              count <= 7'd32;
              state <= MULTIPLY;
            end
            CALC_T: begin
              quotient <= {partial[31:0], quotient[69:38], 6'd0};
              operand <= {13'd0, pitch_q};
              count <= 7'd70;
              state <= DIVIDE;
            end
            CALC_G: begin
              count <= 7'd70;
              state <= DIVIDE;
            end
            CALC_H: begin
              // add 2**16 to the lowest slice
              {spread_carry, quotient[33:16]} <= {1'b0, quotient[33:16]} + 19'd1;
              count <= 7'd2;
              state <= SPREAD;
            end
            CALC_BOUND: begin
              // Divide 2**(66 - e) by H >> e
              // The division takes the 67 - e steps left by the shifts, so it consumes only
              // the leading 67 - e bits of 2**66.
              quotient <= {1'b1, 69'd0};
              operand <= quotient[32:0];
              state <= DIVIDE;
            end
            CALC_M: begin
              // a zero coef_b passes every bin
              if (coef_b == 32'd0) begin
                k_limit <= 10'd511;
                ready <= 1'b1;
                state <= IDLE;
              end else begin
                operand <= {1'b0, coef_b};
                count <= 7'd70;
                state <= DIVIDE;
              end
            end
            default: begin
              if (bound_saturated) begin
                k_limit <= 10'd511;
                ready <= 1'b1;
                state <= IDLE;
              end else begin
                k_limit <= 10'd0;
                count <= 7'd9;
                state <= ROOT;
              end
            end
          endcase
        end

        DIVIDE: begin
          if (upper_half) begin
            quotient <= {quotient[68:0], !adder_result[33]};
            partial <= adder_result;
          end
        end

        MULTIPLY: begin
          if (upper_half) begin
            quotient <= {adder_result[0], quotient[69:1]};
            partial <= {1'b0, adder_result[33:1]};
          end
        end

        // Carry into the upper slices of H, one a cycle
        // G is below 2**70 - 2**39, so H never carries out of bit 69.
        SPREAD: begin
          if (count == 7'd2) begin
            {spread_carry, quotient[51:34]} <= {1'b0, quotient[51:34]} + 19'(spread_carry);
            count <= 7'd1;
          end else begin
            quotient[69:52] <= quotient[69:52] + 18'(spread_carry);
            count <= 7'd67;
            state <= NORMALIZE;
          end
        end

        // Shift H right until it fits 33 bits, one bit a cycle
        // Each shift takes one step off the division that follows.
        NORMALIZE: begin
          if (|quotient[69:33]) begin
            quotient <= {1'b0, quotient[69:1]};
            count <= count - 7'd1;
          end else begin
            calc <= CALC_BOUND;
            state <= LOAD;
          end
        end

        ROOT: begin
          quotient <= {quotient[67:0], 2'b00};
          partial <= {22'd0, root_fits ? root_difference[11:0] : root_remainder};
          k_limit <= {k_limit[8:0], root_fits};
          count <= count - 7'd1;
          if (count == 7'd1) begin
            ready <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
        end
      endcase

      // step to the next calculation
      if (state == DIVIDE || state == MULTIPLY) begin
        upper_half <= !upper_half;
        lower_sum <= lower_sum_next;
        lower_carry <= lower_carry_next;
        if (upper_half) begin
          count <= count - 7'd1;
          if (count == 7'd1) begin
            calc <= calc_t'(calc + 4'd1);
            state <= LOAD;
          end
        end
      end
    end
  end

endmodule
