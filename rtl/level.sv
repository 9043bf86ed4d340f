// Source leveling loop

module level (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic        level_en,
  input  logic [31:0] target,
  input  logic [4:0]  gain,
  input  logic [15:0] low,
  input  logic [15:0] high,
  input  logic        trim_load,
  input  logic [15:0] trim_value,
  output logic [15:0] trim,
  output logic [15:0] stim_trim,
  output logic        stim_trim_valid
);

  logic               square_valid;
  logic        [15:0] high_square_i;
  logic signed [16:0] cross_i;
  logic        [15:0] low_square_i;
  logic        [15:0] high_square_q;
  logic signed [16:0] cross_q;
  logic        [15:0] low_square_q;
  logic               power_valid;
  logic        [31:0] power;
  logic               error_valid;
  logic signed [32:0] error;
  logic signed [32:0] error_shifted;
  logic signed [16:0] low_margin;
  logic signed [16:0] high_margin;
  logic               margins_stale;
  logic        [16:0] raised;
  logic        [15:0] clamped;
  logic               trim_update;

  // Square the top 16 bits of I and Q in halves, x^2 = h^2 2^16 + h l 2^9 + l^2
  always_ff @(posedge clk) begin
    high_square_i <= 16'($signed(in_i[23:16]) * $signed(in_i[23:16]));
    cross_i <= 17'($signed(in_i[23:16]) * $signed({1'b0, in_i[15:8]}));
    low_square_i <= in_i[15:8] * in_i[15:8];
    high_square_q <= 16'($signed(in_q[23:16]) * $signed(in_q[23:16]));
    cross_q <= 17'($signed(in_q[23:16]) * $signed({1'b0, in_q[15:8]}));
    low_square_q <= in_q[15:8] * in_q[15:8];
  end

  // Sum the six parts of the two squares
  always_ff @(posedge clk) begin
    power <= ({high_square_i, 16'd0} + 32'(cross_i <<< 9) + {16'd0, low_square_i})
           + ({high_square_q, 16'd0} + 32'(cross_q <<< 9) + {16'd0, low_square_q});
  end

  // Shift the error and take the clamp margins
  // The gain shift runs a stage early and the clamp compares the step with the margins, which leaves the
  // integrator stage one adder deep.
  assign error = $signed({1'b0, target}) - $signed({1'b0, power});

  always_ff @(posedge clk) begin
    error_shifted <= error >>> gain;
    low_margin <= $signed({1'b0, low}) - $signed({1'b0, trim});
    high_margin <= $signed({1'b0, high}) - $signed({1'b0, trim});
  end

  // Integrate and clamp
  assign raised = {1'b0, trim} + 17'(error_shifted);

  always_comb begin
    if (error_shifted < 33'(low_margin)) begin
      clamped = low;
    end else if (error_shifted > 33'(high_margin)) begin
      clamped = high;
    end else begin
      clamped = raised[15:0];
    end
  end

  // Carry the update strobe along the stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      power_valid <= 1'b0;
      error_valid <= 1'b0;
      margins_stale <= 1'b0;
    end else begin
      square_valid <= in_valid && level_en;
      power_valid <= square_valid;
      error_valid <= power_valid;
      margins_stale <= trim_load;
    end
  end

  // Load the trim word, a register write taking precedence over the loop
  // Skip a loop update whose margins were taken before a register write of the trim.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim <= 16'd0;
      trim_update <= 1'b0;
    end else begin
      trim_update <= trim_load || (error_valid && !margins_stale);
      if (trim_load) begin
        trim <= trim_value;
      end else if (error_valid && !margins_stale) begin
        trim <= clamped;
      end
    end
  end

  // Drive the east port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stim_trim <= 16'd0;
      stim_trim_valid <= 1'b0;
    end else begin
      stim_trim_valid <= trim_update;
      if (trim_update) begin
        stim_trim <= trim;
      end
    end
  end

endmodule
