// Test over reference ratios

module ratio (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] a_i,
  input  logic [23:0] a_q,
  input  logic [23:0] b1_i,
  input  logic [23:0] b1_q,
  input  logic [23:0] b2_i,
  input  logic [23:0] b2_q,
  input  logic [2:0]  in_overrange,
  input  logic [31:0] reference_floor,
  output logic        out_valid,
  output logic [31:0] ratio0_real,
  output logic [31:0] ratio0_imag,
  output logic [31:0] ratio1_real,
  output logic [31:0] ratio1_imag,
  output logic [1:0]  saturated,
  output logic        reference_weak,
  output logic [1:0]  overrange
);

  // Schedule, in cycles after the input strobe
  localparam logic [5:0] STEP_COMPARE = 6'd9;
  localparam logic [5:0] STEP_WEAK = 6'd10;
  localparam logic [5:0] STEP_SHIFT_DENOMINATOR = 6'd10;
  localparam logic [5:0] STEP_DIVIDE = 6'd11;
  localparam logic [5:0] STEP_SHIFT_FIRST = 6'd17;
  localparam logic [5:0] STEP_SHIFT_LAST = 6'd20;
  localparam logic [5:0] STEP_SCALE_FIRST = 6'd38;
  localparam logic [5:0] STEP_SCALE_LAST = 6'd41;
  localparam logic [5:0] STEP_OUTPUT = 6'd46;
  localparam int DIVIDE_STEPS = 26;

  // Carry-save adders of the multiplier, each taking three nodes and adding a sum and a carry node
  localparam int TERMS = 14;
  localparam int COMPRESSORS = 12;
  localparam int NODES = TERMS + 2 * COMPRESSORS;
  localparam int SOURCE [COMPRESSORS][3] = '{
    '{0, 1, 2}, '{3, 4, 5}, '{6, 7, 8}, '{9, 10, 11},
    '{14, 15, 16}, '{17, 18, 19}, '{20, 21, 12},
    '{22, 23, 24}, '{25, 26, 27},
    '{28, 29, 30},
    '{32, 33, 31},
    '{34, 35, 13}
  };

  // Operations of the shared multiplier
  localparam logic [3:0] OPERATION_SCALE_FIRST = 4'd10;

  logic               busy;
  logic        [5:0]  step;
  logic               issue;
  logic        [3:0]  issue_operation;

  logic signed [33:0] multiplier_x;
  logic signed [26:0] multiplier_y;
  logic signed [33:0] operand_x;
  logic signed [26:0] operand_y;
  logic signed [17:0] x_part [2];
  logic signed [4:0]  y_part [7];
  logic signed [21:0] partial [2][7];
  logic        [60:0] node [NODES];
  logic        [60:0] product_sum;
  logic        [60:0] product_carry;
  logic        [31:0] low_sum;
  logic        [29:0] high_sum;
  logic        [29:0] high_carry;
  logic        [30:0] high_total;
  logic signed [60:0] product;
  logic        [6:0]  stage_valid;
  logic        [6:0][3:0] stage_operation;

  logic signed [48:0] accumulator;
  logic        [24:0] accumulator_high;
  logic        [24:0] product_high;
  logic        [24:0] pair_low;
  logic        [25:0] pair_high;
  logic signed [48:0] pair_sum;
  logic        [31:0] floor_copy;
  logic        [1:0]  pair_index;
  logic        [47:0] denominator;
  logic               floor_above_high;
  logic               floor_equal_high;
  logic               floor_above_low;
  logic               denominator_zero_high;
  logic               denominator_zero_low;
  logic signed [48:0] numerator [4];
  logic        [3:0]  numerator_clipped;

  logic        [5:0][2:0] group_zeros;
  logic        [5:0]  group_any;
  logic        [5:0]  leading_zeros;
  logic        [5:0]  shift_amount;
  logic signed [48:0] shift_input;
  logic signed [96:0] shift_extended;
  logic signed [72:0] shifted;
  logic        [1:0]  clip_index;
  logic signed [32:0] clipped;
  logic               clip_flag;

  logic        [23:0] remainder;
  logic        [24:0] remainder_doubled;
  logic        [25:0] trial;
  logic        [23:0] divisor;
  logic        [25:0] reciprocal;
  logic        [4:0]  divide_count;
  logic               dividing;

  logic signed [36:0] scaled;
  logic        [31:0] scaled_saturated;
  logic               scaled_clipped;
  logic        [3:0]  result_clipped;
  logic        [1:0]  held_overrange;

  // Count the schedule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      step <= 6'd0;
      out_valid <= 1'b0;
    end else begin
      out_valid <= busy && (step == STEP_OUTPUT);
      if (in_valid) begin
        busy <= 1'b1;
        step <= 6'd1;
      end else if (busy) begin
        if (step == STEP_OUTPUT) begin
          busy <= 1'b0;
          step <= 6'd0;
        end else begin
          step <= step + 6'd1;
        end
      end
    end
  end

  // Hold the overrange marks of the output
  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_overrange[0] <= in_overrange[0] || in_overrange[1];
      held_overrange[1] <= in_overrange[0] || in_overrange[2];
    end
  end

  // Issue the products, ten for the denominator and numerators, four for the scaling
  always_comb begin
    issue = 1'b0;
    issue_operation = 4'd0;
    if (in_valid) begin
      issue = 1'b1;
      issue_operation = 4'd0;
    end else if (busy && (step <= 6'd9)) begin
      issue = 1'b1;
      issue_operation = step[3:0];
    end else if (busy && (step >= STEP_SCALE_FIRST) && (step <= STEP_SCALE_LAST)) begin
      issue = 1'b1;
      issue_operation = OPERATION_SCALE_FIRST + 4'(step - STEP_SCALE_FIRST);
    end
  end

  always_comb begin
    case (issue_operation)
      4'd0: operand_x = 34'($signed(a_i));
      4'd1: operand_x = 34'($signed(a_q));
      4'd2: operand_x = 34'($signed(b1_i));
      4'd3: operand_x = 34'($signed(b1_q));
      4'd4: operand_x = 34'($signed(b1_q));
      4'd5: operand_x = -34'($signed(b1_i));
      4'd6: operand_x = 34'($signed(b2_i));
      4'd7: operand_x = 34'($signed(b2_q));
      4'd8: operand_x = 34'($signed(b2_q));
      4'd9: operand_x = -34'($signed(b2_i));
      4'd10: operand_x = 34'($signed(numerator[0][32:0]));
      4'd11: operand_x = 34'($signed(numerator[1][32:0]));
      4'd12: operand_x = 34'($signed(numerator[2][32:0]));
      default: operand_x = 34'($signed(numerator[3][32:0]));
    endcase
    if (issue_operation >= OPERATION_SCALE_FIRST) begin
      operand_y = $signed({1'b0, reciprocal});
    end else if (issue_operation[0]) begin
      operand_y = 27'($signed(a_q));
    end else begin
      operand_y = 27'($signed(a_i));
    end
  end

  // Multiply in five stages: fourteen small products, a carry-save reduction, then the carry in two halves
  always_ff @(posedge clk) begin
    multiplier_x <= operand_x;
    multiplier_y <= operand_y;
  end

  // Split x into two halves of 17 bits and y into slices of four bits, the top parts signed
  assign x_part[0] = $signed({1'b0, multiplier_x[16:0]});
  assign x_part[1] = 18'($signed(multiplier_x[33:17]));

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      y_part[k] = $signed({1'b0, multiplier_y[4 * k +: 4]});
    end
    y_part[6] = 5'($signed(multiplier_y[26:24]));
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 7; k++) begin
        partial[h][k] <= 22'(x_part[h] * y_part[k]);
      end
    end
  end

  // Weight the small products modulo 2^61, then reduce them to a sum and a carry word in six levels
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int k = 0; k < 7; k++) begin
        node[7 * h + k] = 61'(61'(partial[h][k]) << (17 * h + 4 * k));
      end
    end
    for (int j = 0; j < COMPRESSORS; j++) begin
      node[TERMS + 2 * j] = node[SOURCE[j][0]] ^ node[SOURCE[j][1]] ^ node[SOURCE[j][2]];
      node[TERMS + 2 * j + 1] = ((node[SOURCE[j][0]] & node[SOURCE[j][1]]) | (node[SOURCE[j][0]] & node[SOURCE[j][2]])
                                 | (node[SOURCE[j][1]] & node[SOURCE[j][2]])) << 1;
    end
  end

  // Add the sum and carry words, the low half first
  assign high_total = {high_sum, 1'b1} + {high_carry, low_sum[31]};

  always_ff @(posedge clk) begin
    product_sum <= node[NODES - 2];
    product_carry <= node[NODES - 1];
    low_sum <= {1'b0, product_sum[30:0]} + {1'b0, product_carry[30:0]};
    high_sum <= product_sum[60:31];
    high_carry <= product_carry[60:31];
    product <= {high_total[30:1], low_sum[30:0]};
  end

  // Carry the operation along the multiplier
  always_ff @(posedge clk) begin
    stage_operation <= {stage_operation[5:0], issue_operation};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 7'd0;
    end else begin
      stage_valid <= {stage_valid[5:0], issue};
    end
  end

  // Add the product pairs in two halves, the second product of an imaginary part negated at its operand
  always_ff @(posedge clk) begin
    if (stage_valid[4] && (stage_operation[4] < OPERATION_SCALE_FIRST)) begin
      if (!stage_operation[4][0]) begin
        accumulator <= product[48:0];
      end else begin
        pair_low <= {1'b0, accumulator[23:0]} + {1'b0, product[23:0]};
        accumulator_high <= accumulator[48:24];
        product_high <= product[48:24];
      end
    end
  end

  // Register the pair sum before it is stored, so that the high half's carry has a cycle of its own
  assign pair_high = {accumulator_high, 1'b1} + {product_high, pair_low[24]};

  always_ff @(posedge clk) begin
    if (stage_valid[5] && (stage_operation[5] < OPERATION_SCALE_FIRST) && stage_operation[5][0]) begin
      pair_sum <= {pair_high[25:1], pair_low[23:0]};
    end
  end

  assign pair_index = stage_operation[6][2:1] - 2'd1;

  always_ff @(posedge clk) begin
    if (stage_valid[6] && (stage_operation[6] < OPERATION_SCALE_FIRST) && stage_operation[6][0]) begin
      if (stage_operation[6] == 4'd1) begin
        denominator <= pair_sum[47:0];
      end else begin
        numerator[pair_index] <= pair_sum;
      end
    end else if (busy && (step > STEP_SHIFT_FIRST) && (step <= STEP_SHIFT_LAST + 6'd1)) begin
      numerator[clip_index] <= 49'(clipped);
    end
  end

  // Find the leading zeros of the denominator, eight bits at a time
  always_comb begin
    for (int g = 0; g < 6; g++) begin
      group_any[g] = denominator[g * 8 +: 8] != 8'd0;
      group_zeros[g] = 3'd7;
      for (int b = 0; b < 8; b++) begin
        if (denominator[g * 8 + b]) begin
          group_zeros[g] = 3'(7 - b);
        end
      end
    end
    leading_zeros = 6'd47;
    for (int g = 0; g < 6; g++) begin
      if (group_any[g]) begin
        leading_zeros = 6'((5 - g) * 8) + {3'd0, group_zeros[g]};
      end
    end
  end

  // Copy FLOOR beside the comparison, since the register block lies across the die
  always_ff @(posedge clk) begin
    floor_copy <= reference_floor;
  end

  // Compare the denominator with the floor in two halves, then mark a weak reference
  always_ff @(posedge clk) begin
    if (busy && (step == STEP_COMPARE)) begin
      floor_above_high <= denominator[47:32] < floor_copy[31:16];
      floor_equal_high <= denominator[47:32] == floor_copy[31:16];
      floor_above_low <= denominator[31:16] < floor_copy[15:0];
      denominator_zero_high <= denominator[47:24] == 24'd0;
      denominator_zero_low <= denominator[23:0] == 24'd0;
      shift_amount <= leading_zeros;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (step == STEP_WEAK)) begin
      reference_weak <= floor_above_high || (floor_equal_high && floor_above_low) || (denominator_zero_high && denominator_zero_low);
    end
  end

  // Normalize the denominator, then scale each numerator by the same power of two
  always_comb begin
    if (step == STEP_SHIFT_DENOMINATOR) begin
      shift_input = $signed({1'b0, denominator});
    end else begin
      shift_input = numerator[step[1:0] - 2'(STEP_SHIFT_FIRST)];
    end
  end

  assign shift_extended = 97'(shift_input) <<< shift_amount;

  always_ff @(posedge clk) begin
    shifted <= shift_extended[96:24];
  end

  // Clip the scaled numerator to 33 bits
  assign clip_index = step[1:0] - 2'(STEP_SHIFT_FIRST + 6'd1);

  always_comb begin
    clip_flag = 1'b1;
    if (shifted > 73'sh0_0000_0000_FFFF_FFFF) begin
      clipped = 33'sh0_FFFF_FFFF;
    end else if (shifted < -73'sh0_0000_0000_FFFF_FFFF) begin
      clipped = -33'sh0_FFFF_FFFF;
    end else begin
      clipped = shifted[32:0];
      clip_flag = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && (step > STEP_SHIFT_FIRST) && (step <= STEP_SHIFT_LAST + 6'd1)) begin
      numerator_clipped[clip_index] <= clip_flag;
    end
  end

  // Divide 2^48 by the normalized denominator, one quotient bit per cycle
  // Subtract once and take the borrow as the comparison, which keeps one adder in the loop.
  assign remainder_doubled = {remainder, 1'b0};
  assign trial = {1'b0, remainder_doubled} - {2'b00, divisor};

  always_ff @(posedge clk) begin
    if (busy && (step == STEP_DIVIDE)) begin
      divisor <= shifted[23:0];
      remainder <= 24'h40_0000;
    end else if (dividing) begin
      if (!trial[25]) begin
        remainder <= trial[23:0];
        reciprocal <= {reciprocal[24:0], 1'b1};
      end else begin
        remainder <= remainder_doubled[23:0];
        reciprocal <= {reciprocal[24:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_count <= 5'd0;
      dividing <= 1'b0;
    end else if (busy && (step == STEP_DIVIDE)) begin
      divide_count <= 5'd0;
      dividing <= 1'b1;
    end else if (dividing) begin
      divide_count <= divide_count + 5'd1;
      dividing <= divide_count != 5'(DIVIDE_STEPS - 1);
    end
  end

  // Saturate the scaled ratio to 32 bits
  assign scaled = product[60:24];

  always_comb begin
    scaled_clipped = 1'b1;
    if (scaled > 37'sh0_7FFF_FFFF) begin
      scaled_saturated = 32'h7FFF_FFFF;
    end else if (scaled < -37'sh0_7FFF_FFFF) begin
      scaled_saturated = 32'h8000_0001;
    end else begin
      scaled_saturated = scaled[31:0];
      scaled_clipped = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid[4] && (stage_operation[4] >= OPERATION_SCALE_FIRST)) begin
      case (stage_operation[4][1:0])
        2'd2: ratio0_real <= reference_weak ? 32'd0 : scaled_saturated;
        2'd3: ratio0_imag <= reference_weak ? 32'd0 : scaled_saturated;
        2'd0: ratio1_real <= reference_weak ? 32'd0 : scaled_saturated;
        default: ratio1_imag <= reference_weak ? 32'd0 : scaled_saturated;
      endcase
      result_clipped[stage_operation[4][1:0] - 2'd2] <= scaled_clipped && !reference_weak;
    end
  end

  // Collect the marks of each ratio
  assign saturated[0] = !reference_weak && (numerator_clipped[0] || numerator_clipped[1] || result_clipped[0] || result_clipped[1]);
  assign saturated[1] = !reference_weak && (numerator_clipped[2] || numerator_clipped[3] || result_clipped[2] || result_clipped[3]);
  assign overrange = held_overrange;

endmodule
