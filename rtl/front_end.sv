// Receiver front end

module front_end #(
  parameter int MACS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic [3:0][13:0] adc_data,
  input  logic [3:0]       adc_ovr,
  input  logic             sync,
  input  logic [31:0]      ftw,
  input  logic             nco_halt,
  input  logic [3:0]       cic_k,
  input  logic [1:0]       coef_set,
  input  logic             filter_restart,
  input  logic             nco_host_req,
  input  logic             nco_host_we,
  input  logic [8:0]       nco_host_addr,
  input  logic [31:0]      nco_host_wdata,
  output logic             nco_host_done,
  output logic [31:0]      nco_host_rdata,
  input  logic             coef_host_req,
  input  logic             coef_host_we,
  input  logic [8:0]       coef_host_addr,
  input  logic [31:0]      coef_host_wdata,
  output logic             coef_host_done,
  output logic [31:0]      coef_host_rdata,
  output logic             out_valid,
  output logic [3:0][23:0] out_i,
  output logic [3:0][23:0] out_q,
  output logic [3:0]       out_ovr,
  output logic [8:0]       taps
);

  logic        restart;
  logic [3:0]  k_setting;
  logic [12:0] slot;
  logic [12:0] period_mask;
  logic [11:0] decimation_mask;
  logic [11:0] decimation_phase;
  logic [8:0]  taps_setting;
  logic        decimate_now;
  logic [8:0]  decimations;
  logic        decimate;
  logic        coef_start;
  logic        fir_start;
  logic        report;
  logic        single_write;
  logic [15:0] cosine;
  logic [15:0] minus_sine;
  logic [3:0][17:0] mixed_i;
  logic [3:0][17:0] mixed_q;
  logic [3:0]  mixed_overrange;
  logic [3:0]  filtered_valid;
  logic [3:0][15:0] filtered_i;
  logic [3:0][15:0] filtered_q;
  logic [3:0]  filtered_overrange;
  logic [31:0] coefficient;
  logic [3:0]  fir_valid;

  // Check the build size
  initial begin
    assert (MACS == 1)
      else $fatal(1, "front_end is built for MACS = 1 only");
  end

  // Clamp the decimation exponent to 5 .. 12
  // The restart is delayed by one cycle, so the counters restart with the new exponent even when it
  // arrives one cycle after the pulse.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      k_setting <= 4'd5;
    end else begin
      restart <= filter_restart;
      if (cic_k < 4'd5) begin
        k_setting <= 4'd5;
      end else if (cic_k > 4'd12) begin
        k_setting <= 4'd12;
      end else begin
        k_setting <= cic_k;
      end
    end
  end

  // Derive the taps and the schedule points from R = 2^k
  // Decimation falls 2T - 14 cycles into each job, so the newest input reaches the history two
  // cycles before the job reads it.
  assign period_mask = 13'((2 << k_setting) - 1);
  assign decimation_mask = 12'((1 << k_setting) - 1);
  assign taps_setting = (k_setting <= 4'd8) ? 9'(1 << k_setting) : 9'd256;
  assign decimation_phase = (k_setting <= 4'd8) ? 12'((1 << k_setting) - 14) : 12'd498;
  assign decimate_now = (slot[11:0] & decimation_mask) == decimation_phase;

  // Count the schedule of all receivers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      decimations <= '0;
      decimate <= 1'b0;
      coef_start <= 1'b0;
      fir_start <= 1'b0;
      report <= 1'b0;
      single_write <= 1'b0;
      taps <= 9'd32;
    end else begin
      if (restart) begin
        slot <= '0;
      end else begin
        slot <= (slot + 13'd1) & period_mask;
      end
      if (restart) begin
        decimations <= '0;
      end else if (decimate_now && decimations != 9'd511) begin
        decimations <= decimations + 9'd1;
      end
      decimate <= decimate_now && !restart;
      coef_start <= slot == 13'd0 && !restart;
      fir_start <= slot == 13'd2 && !restart;
      report <= decimations >= taps_setting + 9'd3 && !restart;
      single_write <= k_setting > 4'd8;
      taps <= taps_setting;
    end
  end

  // Oscillator
  nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .sync(sync),
    .ftw(ftw),
    .halt(nco_halt),
    .host_req(nco_host_req),
    .host_we(nco_host_we),
    .host_addr(nco_host_addr),
    .host_wdata(nco_host_wdata),
    .host_done(nco_host_done),
    .host_rdata(nco_host_rdata),
    .cosine(cosine),
    .minus_sine(minus_sine)
  );

  // Mixers
  mixer u_mixer_a1 (
    .clk(clk),
    .sample(adc_data[0]),
    .overrange(adc_ovr[0]),
    .cosine(cosine),
    .minus_sine(minus_sine),
    .out_i(mixed_i[0]),
    .out_q(mixed_q[0]),
    .out_overrange(mixed_overrange[0])
  );

  mixer u_mixer_a2 (
    .clk(clk),
    .sample(adc_data[1]),
    .overrange(adc_ovr[1]),
    .cosine(cosine),
    .minus_sine(minus_sine),
    .out_i(mixed_i[1]),
    .out_q(mixed_q[1]),
    .out_overrange(mixed_overrange[1])
  );

  mixer u_mixer_b1 (
    .clk(clk),
    .sample(adc_data[2]),
    .overrange(adc_ovr[2]),
    .cosine(cosine),
    .minus_sine(minus_sine),
    .out_i(mixed_i[2]),
    .out_q(mixed_q[2]),
    .out_overrange(mixed_overrange[2])
  );

  mixer u_mixer_b2 (
    .clk(clk),
    .sample(adc_data[3]),
    .overrange(adc_ovr[3]),
    .cosine(cosine),
    .minus_sine(minus_sine),
    .out_i(mixed_i[3]),
    .out_q(mixed_q[3]),
    .out_overrange(mixed_overrange[3])
  );

  // CIC decimators
  cic u_cic_a1 (
    .clk(clk),
    .rst_n(rst_n),
    .decimate(decimate),
    .k(k_setting),
    .in_i(mixed_i[0]),
    .in_q(mixed_q[0]),
    .in_overrange(mixed_overrange[0]),
    .out_valid(filtered_valid[0]),
    .out_i(filtered_i[0]),
    .out_q(filtered_q[0]),
    .out_overrange(filtered_overrange[0])
  );

  cic u_cic_a2 (
    .clk(clk),
    .rst_n(rst_n),
    .decimate(decimate),
    .k(k_setting),
    .in_i(mixed_i[1]),
    .in_q(mixed_q[1]),
    .in_overrange(mixed_overrange[1]),
    .out_valid(filtered_valid[1]),
    .out_i(filtered_i[1]),
    .out_q(filtered_q[1]),
    .out_overrange(filtered_overrange[1])
  );

  cic u_cic_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .decimate(decimate),
    .k(k_setting),
    .in_i(mixed_i[2]),
    .in_q(mixed_q[2]),
    .in_overrange(mixed_overrange[2]),
    .out_valid(filtered_valid[2]),
    .out_i(filtered_i[2]),
    .out_q(filtered_q[2]),
    .out_overrange(filtered_overrange[2])
  );

  cic u_cic_b2 (
    .clk(clk),
    .rst_n(rst_n),
    .decimate(decimate),
    .k(k_setting),
    .in_i(mixed_i[3]),
    .in_q(mixed_q[3]),
    .in_overrange(mixed_overrange[3]),
    .out_valid(filtered_valid[3]),
    .out_i(filtered_i[3]),
    .out_q(filtered_q[3]),
    .out_overrange(filtered_overrange[3])
  );

  // Coefficient store
  coef_store u_coef_store (
    .clk(clk),
    .rst_n(rst_n),
    .start(coef_start),
    .taps(taps),
    .set(coef_set),
    .host_req(coef_host_req),
    .host_we(coef_host_we),
    .host_addr(coef_host_addr),
    .host_wdata(coef_host_wdata),
    .host_done(coef_host_done),
    .host_rdata(coef_host_rdata),
    .coefficient(coefficient)
  );

  // FIR filters
  fir u_fir_a1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(fir_start),
    .report(report),
    .taps(taps),
    .single_write(single_write),
    .in_valid(filtered_valid[0]),
    .in_i(filtered_i[0]),
    .in_q(filtered_q[0]),
    .in_overrange(filtered_overrange[0]),
    .coefficient(coefficient),
    .out_valid(fir_valid[0]),
    .out_i(out_i[0]),
    .out_q(out_q[0]),
    .out_overrange(out_ovr[0])
  );

  fir u_fir_a2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(fir_start),
    .report(report),
    .taps(taps),
    .single_write(single_write),
    .in_valid(filtered_valid[1]),
    .in_i(filtered_i[1]),
    .in_q(filtered_q[1]),
    .in_overrange(filtered_overrange[1]),
    .coefficient(coefficient),
    .out_valid(fir_valid[1]),
    .out_i(out_i[1]),
    .out_q(out_q[1]),
    .out_overrange(out_ovr[1])
  );

  fir u_fir_b1 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(fir_start),
    .report(report),
    .taps(taps),
    .single_write(single_write),
    .in_valid(filtered_valid[2]),
    .in_i(filtered_i[2]),
    .in_q(filtered_q[2]),
    .in_overrange(filtered_overrange[2]),
    .coefficient(coefficient),
    .out_valid(fir_valid[2]),
    .out_i(out_i[2]),
    .out_q(out_q[2]),
    .out_overrange(out_ovr[2])
  );

  fir u_fir_b2 (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(fir_start),
    .report(report),
    .taps(taps),
    .single_write(single_write),
    .in_valid(filtered_valid[3]),
    .in_i(filtered_i[3]),
    .in_q(filtered_q[3]),
    .in_overrange(filtered_overrange[3]),
    .coefficient(coefficient),
    .out_valid(fir_valid[3]),
    .out_i(out_i[3]),
    .out_q(out_q[3]),
    .out_overrange(out_ovr[3])
  );

  // Signal the outputs of all four filters, which run in lockstep
  assign out_valid = fir_valid[0];

endmodule
