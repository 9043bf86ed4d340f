// Settle detector

module settle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic [15:0] threshold,
  output logic        in_threshold,
  output logic        out_valid
);

  // Iterations of the CORDIC, two cycles each, angles in 2^-20 turn
  localparam int ITERATIONS = 16;
  localparam int WIDTH = 25;

  logic        [ITERATIONS-1:0][19:0] arctangent;
  logic signed [WIDTH-1:0]            vector_x;
  logic signed [WIDTH-1:0]            vector_y;
  logic        [19:0]                 angle;
  logic        [3:0]                  iteration;
  logic                               normalizing;
  logic                               loading;
  logic                               shifting;
  logic                               adding;
  logic                               finish;
  logic        [18:0]                 magnitude_bits;
  logic        [4:0]                  leading_zeros;
  logic        [4:0]                  normalize_shift;
  logic        [19:0]                 held_i;
  logic        [19:0]                 held_q;
  logic signed [WIDTH-1:0]            normalized_x;
  logic signed [WIDTH-1:0]            normalized_y;
  logic signed [WIDTH-1:0]            shifted_x;
  logic signed [WIDTH-1:0]            shifted_y;
  logic                               clockwise;
  logic        [WIDTH-1:0]            step_x;
  logic        [WIDTH-1:0]            step_y;
  logic                               carry_x;
  logic                               carry_y;
  logic        [19:0]                 step_angle;
  logic        [WIDTH-1:0]            base_x;
  logic        [WIDTH-1:0]            base_y;
  logic        [19:0]                 base_angle;
  logic        [WIDTH:0]              sum_x;
  logic        [WIDTH:0]              sum_y;
  logic        [15:0]                 rounded;
  logic        [15:0]                 phase;
  logic        [15:0]                 previous_phase;
  logic                               phase_valid;
  logic signed [15:0]                 slope;
  logic        [16:0]                 magnitude;
  logic                               slope_valid;

  // Angle table, atan(2^-i) in 2^-20 turn
  assign arctangent[0] = 20'd131072;
  assign arctangent[1] = 20'd77376;
  assign arctangent[2] = 20'd40884;
  assign arctangent[3] = 20'd20753;
  assign arctangent[4] = 20'd10417;
  assign arctangent[5] = 20'd5213;
  assign arctangent[6] = 20'd2607;
  assign arctangent[7] = 20'd1304;
  assign arctangent[8] = 20'd652;
  assign arctangent[9] = 20'd326;
  assign arctangent[10] = 20'd163;
  assign arctangent[11] = 20'd81;
  assign arctangent[12] = 20'd41;
  assign arctangent[13] = 20'd20;
  assign arctangent[14] = 20'd10;
  assign arctangent[15] = 20'd5;

  // Scale both components by the same power of two, so that every vector enters the CORDIC at full precision
  assign magnitude_bits = (in_i[22:4] ^ {19{in_i[23]}}) | (in_q[22:4] ^ {19{in_q[23]}});

  always_comb begin
    leading_zeros = 5'd19;
    for (int b = 0; b < 19; b++) begin
      if (magnitude_bits[b]) begin
        leading_zeros = 5'(18 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_i <= in_i[23:4];
      held_q <= in_q[23:4];
      normalize_shift <= leading_zeros + 5'd3;
    end
  end

  assign normalized_x = WIDTH'($signed(held_i)) <<< normalize_shift;
  assign normalized_y = WIDTH'($signed(held_q)) <<< normalize_shift;

  // Prepare the next step, inverting an operand that is to be subtracted
  // The load of a vector in the left half plane negates it and starts the angle at half a turn.
  assign clockwise = !vector_y[WIDTH-1];
  assign shifted_x = vector_x >>> iteration;
  assign shifted_y = vector_y >>> iteration;

  always_ff @(posedge clk) begin
    if (normalizing) begin
      step_x <= held_i[19] ? ~normalized_x : normalized_x;
      step_y <= held_i[19] ? ~normalized_y : normalized_y;
      carry_x <= held_i[19];
      carry_y <= held_i[19];
      step_angle <= held_i[19] ? 20'h80000 : 20'h00000;
    end else if (shifting) begin
      step_x <= clockwise ? shifted_y : ~shifted_y;
      step_y <= clockwise ? ~shifted_x : shifted_x;
      carry_x <= !clockwise;
      carry_y <= clockwise;
      step_angle <= clockwise ? arctangent[iteration] : -arctangent[iteration];
    end
  end

  // Add the step, onto zero for the load
  assign base_x = loading ? '0 : vector_x;
  assign base_y = loading ? '0 : vector_y;
  assign base_angle = loading ? 20'h00000 : angle;
  assign sum_x = {base_x, 1'b1} + {step_x, carry_x};
  assign sum_y = {base_y, 1'b1} + {step_y, carry_y};

  always_ff @(posedge clk) begin
    if (loading || adding) begin
      vector_x <= sum_x[WIDTH:1];
      vector_y <= sum_y[WIDTH:1];
      angle <= base_angle + step_angle;
    end
  end

  // Sequence the normalization, the load and the iterations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      normalizing <= 1'b0;
      loading <= 1'b0;
      shifting <= 1'b0;
      adding <= 1'b0;
      finish <= 1'b0;
      iteration <= 4'd0;
      phase_valid <= 1'b0;
      slope_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      normalizing <= in_valid;
      loading <= normalizing;
      shifting <= loading || (adding && (iteration != 4'(ITERATIONS - 1)));
      adding <= shifting;
      finish <= adding && (iteration == 4'(ITERATIONS - 1));
      phase_valid <= finish;
      slope_valid <= phase_valid;
      out_valid <= slope_valid;
      if (loading) begin
        iteration <= 4'd0;
      end else if (adding) begin
        iteration <= iteration + 4'd1;
      end
    end
  end

  // Round the phase to 2^-16 turn
  assign rounded = 16'((angle + 20'd8) >> 4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 16'd0;
      previous_phase <= 16'd0;
    end else if (finish) begin
      phase <= rounded;
      previous_phase <= phase;
    end
  end

  // Take the wrapped slope
  always_ff @(posedge clk) begin
    if (phase_valid) begin
      slope <= $signed(phase - previous_phase);
    end
  end

  // Compare the slope magnitude with the threshold
  assign magnitude = slope[15] ? 17'(-$signed({slope[15], slope})) : {1'b0, slope};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_threshold <= 1'b0;
    end else if (slope_valid) begin
      in_threshold <= magnitude <= {1'b0, threshold};
    end
  end

endmodule
