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
  logic        [15:0] start;
  logic        [15:0] base;
  logic        [15:0] base_low;
  logic        [15:0] base_high;
  logic signed [16:0] low_margin;
  logic signed [16:0] high_margin;
  logic               held_load;
  logic        [15:0] held_value;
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

  // Take the trim word that the next update starts from
  // A write in this cycle, or one held back from the last update, loads the trim at this edge, so the
  // update starts from the written word.
  always_comb begin
    if (trim_load) begin
      start = trim_value;
    end else if (held_load) begin
      start = held_value;
    end else begin
      start = trim;
    end
  end

  // Shift the error and take the clamp margins
  // The gain shift runs a stage early and the clamp compares the step with the margins, which leaves the
  // integrator stage one adder deep. The trim and clamps are registered with the margins, so that a
  // register write between the two stages cannot mix two settings in one update.
  assign error = $signed({1'b0, target}) - $signed({1'b0, power});

  always_ff @(posedge clk) begin
    error_shifted <= error >>> gain;
    base <= start;
    base_low <= low;
    base_high <= high;
    low_margin <= $signed({1'b0, low}) - $signed({1'b0, start});
    high_margin <= $signed({1'b0, high}) - $signed({1'b0, start});
  end

  // Integrate and clamp
  assign raised = {1'b0, base} + 17'(error_shifted);

  always_comb begin
    if (error_shifted < 33'(low_margin)) begin
      clamped = base_low;
    end else if (error_shifted > 33'(high_margin)) begin
      clamped = base_high;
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
    end else begin
      square_valid <= in_valid && level_en;
      power_valid <= square_valid;
      error_valid <= power_valid;
    end
  end

  // Load the trim word from the loop or from a register write
  // A write in the integrator stage of an update is held back one cycle, so that the update keeps its
  // place on the port and the written word follows it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trim <= 16'd0;
      trim_update <= 1'b0;
      held_load <= 1'b0;
    end else begin
      trim_update <= error_valid || trim_load || held_load;
      held_load <= error_valid && trim_load;
      if (error_valid) begin
        trim <= clamped;
      end else if (trim_load) begin
        trim <= trim_value;
      end else if (held_load) begin
        trim <= held_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (trim_load) begin
      held_value <= trim_value;
    end
  end

  // Check that a held write is never overtaken by the next one
  held_write_alone: assert property (@(posedge clk) disable iff (!rst_n) held_load |-> !trim_load);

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
