// Mixer

module mixer (
  input  logic        clk,
  input  logic [13:0] sample,
  input  logic        overrange,
  input  logic [15:0] cosine,
  input  logic [15:0] minus_sine,
  output logic [17:0] out_i,
  output logic [17:0] out_q,
  output logic        out_overrange
);

  logic [15:0] cosine_local;
  logic [15:0] minus_sine_local;
  logic [6:0][13:0] sample_delay;
  logic [8:0]  overrange_delay;
  logic signed [13:0] sample_aligned;
  logic signed [21:0] i_high_product;
  logic signed [21:0] i_low_product;
  logic signed [21:0] q_high_product;
  logic signed [21:0] q_low_product;
  logic signed [29:0] i_sum;
  logic signed [29:0] q_sum;

  // Register the oscillator beside the multipliers
  // Each mixer keeps its own copy, so that the four copies are placed apart.
  (* keep *)
  always_ff @(posedge clk) begin
    cosine_local <= cosine;
    minus_sine_local <= minus_sine;
  end

  // Delay the sample to meet its phase
  always_ff @(posedge clk) begin
    sample_delay <= {sample_delay[5:0], sample};
    overrange_delay <= {overrange_delay[7:0], overrange};
  end

  assign sample_aligned = sample_delay[6];

  // Form partial products of the upper and lower oscillator bytes
  always_ff @(posedge clk) begin
    i_high_product <= sample_aligned * $signed(cosine_local[15:8]);
    i_low_product <= sample_aligned * $signed({1'b0, cosine_local[7:0]});
    q_high_product <= sample_aligned * $signed(minus_sine_local[15:8]);
    q_low_product <= sample_aligned * $signed({1'b0, minus_sine_local[7:0]});
  end

  // Round to 18 bits
  assign i_sum = (30'(i_high_product) <<< 8) + 30'(i_low_product) + 30'sd1024;
  assign q_sum = (30'(q_high_product) <<< 8) + 30'(q_low_product) + 30'sd1024;

  always_ff @(posedge clk) begin
    out_i <= i_sum[28:11];
    out_q <= q_sum[28:11];
  end

  assign out_overrange = overrange_delay[8];

endmodule
