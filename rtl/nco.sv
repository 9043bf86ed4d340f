// Numerically controlled oscillator

module nco (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sync,
  input  logic [31:0] ftw,
  input  logic        halt,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,
  output logic [15:0] cosine,
  output logic [15:0] minus_sine
);

  logic [31:0] phase;
  logic [31:0] phase_next;
  logic        mirror;
  logic        table_cs;
  logic        table_we;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic        table_cs1;
  logic [8:0]  table_addr1;
  logic [31:0] sine_word;
  logic [31:0] cosine_word;
  logic [2:0]  read_valid;
  logic [1:0]  host_wait;
  logic [2:0][7:0] sine_fraction;
  logic [2:0][7:0] cosine_fraction;
  logic [2:0]  sine_negative;
  logic [2:0]  cosine_negative;
  logic        product_valid;
  logic [15:0] sine_level;
  logic [15:0] cosine_level;
  logic signed [19:0] sine_high_product;
  logic signed [19:0] sine_low_product;
  logic signed [19:0] cosine_high_product;
  logic signed [19:0] cosine_low_product;
  logic        sine_product_negative;
  logic        cosine_product_negative;
  logic signed [25:0] sine_sum;
  logic signed [25:0] cosine_sum;
  logic [14:0] sine_clipped;
  logic [14:0] cosine_clipped;
  logic        magnitude_valid;
  logic [14:0] sine_magnitude;
  logic [14:0] cosine_magnitude;
  logic        sine_magnitude_negative;
  logic        cosine_magnitude_negative;

  // Advance the phase, sync restarts it at zero
  assign phase_next = sync ? 32'd0 : phase + ftw;

  always_ff @(posedge clk) begin
    if (!halt || sync) begin
      phase <= phase_next;
    end
  end

  // Fold the phase into the quarter wave
  // The address registers take the next phase, so that the read starts in the cycle after the sample.
  assign mirror = phase_next[30];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_cs <= 1'b0;
      table_we <= 1'b0;
      table_cs1 <= 1'b0;
    end else begin
      table_cs <= host_req || !halt;
      table_we <= host_req && host_we;
      table_cs1 <= !halt;
    end
  end

  always_ff @(posedge clk) begin
    table_addr <= host_req ? host_addr : phase_next[29:21] ^ {9{mirror}};
    table_wdata <= host_wdata;
    table_addr1 <= phase_next[29:21] ^ {9{~mirror}};
  end

  // Carry fraction and sign to the read data
  always_ff @(posedge clk) begin
    sine_fraction <= {sine_fraction[1:0], phase_next[20:13] ^ {8{mirror}}};
    cosine_fraction <= {cosine_fraction[1:0], phase_next[20:13] ^ {8{~mirror}}};
    sine_negative <= {sine_negative[1:0], phase_next[31]};
    cosine_negative <= {cosine_negative[1:0], phase_next[31] ^ phase_next[30]};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 3'b000;
      host_wait <= 2'b00;
      host_done <= 1'b0;
    end else begin
      read_valid <= {read_valid[1:0], !halt && !host_req};
      host_wait <= {host_wait[0], host_req};
      host_done <= host_wait[1];
    end
  end

  // Table with sine on port 0 and cosine on port 1
  sram_512x32 u_table (
    .clk(clk),
    .cs(table_cs),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(sine_word),
    .cs1(table_cs1),
    .addr1(table_addr1),
    .rdata1(cosine_word)
  );

  assign host_rdata = sine_word;

  // Multiply the difference by the fraction in two halves
  always_ff @(posedge clk) begin
    sine_level <= sine_word[31:16];
    cosine_level <= cosine_word[31:16];
    sine_high_product <= $signed(sine_word[15:0]) * $signed({1'b0, sine_fraction[2][7:4]});
    sine_low_product <= $signed(sine_word[15:0]) * $signed({1'b0, sine_fraction[2][3:0]});
    cosine_high_product <= $signed(cosine_word[15:0]) * $signed({1'b0, cosine_fraction[2][7:4]});
    cosine_low_product <= $signed(cosine_word[15:0]) * $signed({1'b0, cosine_fraction[2][3:0]});
    sine_product_negative <= sine_negative[2];
    cosine_product_negative <= cosine_negative[2];
  end

  // Interpolate and clip to 0 .. 32767
  assign sine_sum = $signed({2'b00, sine_level, 8'd0}) + (26'(sine_high_product) <<< 4) + 26'(sine_low_product);
  assign cosine_sum = $signed({2'b00, cosine_level, 8'd0}) + (26'(cosine_high_product) <<< 4) + 26'(cosine_low_product);

  always_comb begin
    if (sine_sum[25]) begin
      sine_clipped = 15'd0;
    end else if (sine_sum[24:23] != 2'b00) begin
      sine_clipped = 15'h7fff;
    end else begin
      sine_clipped = sine_sum[22:8];
    end
    if (cosine_sum[25]) begin
      cosine_clipped = 15'd0;
    end else if (cosine_sum[24:23] != 2'b00) begin
      cosine_clipped = 15'h7fff;
    end else begin
      cosine_clipped = cosine_sum[22:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      product_valid <= read_valid[2];
      magnitude_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    sine_magnitude <= sine_clipped;
    cosine_magnitude <= cosine_clipped;
    sine_magnitude_negative <= sine_product_negative;
    cosine_magnitude_negative <= cosine_product_negative;
  end

  // Apply the signs at the source registers, which hold while the table is not read
  always_ff @(posedge clk) begin
    if (magnitude_valid) begin
      cosine <= cosine_magnitude_negative ? -{1'b0, cosine_magnitude} : {1'b0, cosine_magnitude};
      minus_sine <= sine_magnitude_negative ? {1'b0, sine_magnitude} : -{1'b0, sine_magnitude};
    end
  end

endmodule
