// Settle detector

module settle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic [15:0] threshold,
  output logic        in_threshold
);

  // Iterations of the CORDIC, angles in 2^-20 turn
  localparam int ITERATIONS = 18;
  localparam int WIDTH = 25;

  logic        [ITERATIONS-1:0][19:0] arctangent;
  logic signed [WIDTH-1:0]            vector_x;
  logic signed [WIDTH-1:0]            vector_y;
  logic        [19:0]                 angle;
  logic        [4:0]                  iteration;
  logic                               busy;
  logic                               loading;
  logic        [18:0]                 magnitude_bits;
  logic        [4:0]                  leading_zeros;
  logic        [4:0]                  normalize_shift;
  logic        [19:0]                 held_i;
  logic        [19:0]                 held_q;
  logic                               finish;
  logic signed [WIDTH-1:0]            start_x;
  logic signed [WIDTH-1:0]            start_y;
  logic signed [WIDTH-1:0]            shifted_x;
  logic signed [WIDTH-1:0]            shifted_y;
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
  assign arctangent[16] = 20'd3;
  assign arctangent[17] = 20'd1;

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

  assign start_x = WIDTH'($signed(held_i)) <<< normalize_shift;
  assign start_y = WIDTH'($signed(held_q)) <<< normalize_shift;

  assign shifted_x = vector_x >>> iteration;
  assign shifted_y = vector_y >>> iteration;
  assign finish = busy && (iteration == 5'(ITERATIONS));

  // Rotate the vector onto the positive x axis
  always_ff @(posedge clk) begin
    if (loading) begin
      if (start_x < 0) begin
        vector_x <= -start_x;
        vector_y <= -start_y;
        angle <= 20'h80000;
      end else begin
        vector_x <= start_x;
        vector_y <= start_y;
        angle <= 20'h00000;
      end
    end else if (busy && !finish) begin
      if (vector_y >= 0) begin
        vector_x <= vector_x + shifted_y;
        vector_y <= vector_y - shifted_x;
        angle <= angle + arctangent[iteration];
      end else begin
        vector_x <= vector_x - shifted_y;
        vector_y <= vector_y + shifted_x;
        angle <= angle - arctangent[iteration];
      end
    end
  end

  // Count the iterations
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      busy <= 1'b0;
      iteration <= 5'd0;
      phase_valid <= 1'b0;
      slope_valid <= 1'b0;
    end else begin
      loading <= in_valid;
      phase_valid <= finish;
      slope_valid <= phase_valid;
      if (loading) begin
        busy <= 1'b1;
        iteration <= 5'd0;
      end else if (finish) begin
        busy <= 1'b0;
        iteration <= 5'd0;
      end else if (busy) begin
        iteration <= iteration + 5'd1;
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
