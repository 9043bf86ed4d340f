// Decimate-by-two FIR with one multiply-accumulate unit

module fir (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic        report,
  input  logic [8:0]  taps,
  input  logic        single_write,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        in_overrange,
  input  logic [31:0] coefficient,
  output logic        out_valid,
  output logic [23:0] out_i,
  output logic [23:0] out_q,
  output logic        out_overrange
);

  logic        start_local;
  logic        report_local;
  logic [8:0]  taps_local;
  logic        single_write_local;
  logic [31:0] coefficient_local;
  logic        history_clk;
  logic        mac_clk;
  logic [31:0] write_word;
  logic        write_overrange;
  logic        write_pending;
  logic [7:0]  write_pointer;
  logic        issue_read;
  logic        issue_write;
  logic        reading;
  logic        gap;
  logic [8:0]  remaining;
  logic [7:0]  read_address;
  logic [7:0]  base_address;
  logic        history_cs;
  logic        history_we;
  logic [7:0]  history_addr;
  logic [31:0] history_word;
  logic [7:0]  tap_valid;
  logic [7:0]  tap_first;
  logic [7:0]  tap_last;
  logic [7:0]  tap_odd;
  logic        mac_busy;
  logic [15:0] low_coefficient;
  logic [15:0] coefficient_operand;
  logic [15:0] q_hold;
  logic signed [15:0] tap_operand;
  logic signed [23:0] high_product;
  logic signed [23:0] low_product;
  logic signed [31:0] product;
  logic        clear_sum;
  logic signed [39:0] sum_new;
  logic signed [39:0] sum_old;
  logic signed [40:0] rounded_i;
  logic signed [40:0] rounded_q;
  logic [23:0] saturated_i;
  logic [23:0] saturated_q;
  logic        output_load;

  // Register the schedule beside the filter
  // Each filter keeps its own copy, so that the copies are placed apart.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_local <= 1'b0;
      report_local <= 1'b0;
      taps_local <= 9'd32;
      single_write_local <= 1'b0;
    end else begin
      start_local <= start;
      report_local <= report;
      taps_local <= taps;
      single_write_local <= single_write;
    end
  end

  // Gate the history write data and the multiply-accumulate unit
  clock_gate u_history_gate (
    .clk(clk),
    .enable(in_valid),
    .test_mode(test_mode),
    .gated_clk(history_clk)
  );

  clock_gate u_mac_gate (
    .clk(clk),
    .enable(mac_busy),
    .test_mode(test_mode),
    .gated_clk(mac_clk)
  );

  // Take each new filter input at the history pins
  always_ff @(posedge history_clk) begin
    write_word <= {in_i, in_q};
    write_overrange <= in_overrange;
  end

  // Read one tap every two cycles, oldest first
  // The newest tap is written two cycles before it is read, so the job starts before its newest
  // input exists. The base address counts the writes still due in this job.
  assign issue_read = start_local || (reading && !gap);
  assign issue_write = !issue_read && (in_valid || write_pending);
  assign base_address = write_pointer + (single_write_local ? 8'd1 : 8'd2) - taps_local[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      gap <= 1'b0;
      remaining <= '0;
      read_address <= '0;
      write_pending <= 1'b0;
      write_pointer <= '0;
      history_cs <= 1'b0;
      history_we <= 1'b0;
    end else begin
      if (start_local) begin
        reading <= 1'b1;
        gap <= 1'b1;
        remaining <= taps_local - 9'd1;
        read_address <= base_address + 8'd1;
      end else if (reading && gap) begin
        gap <= 1'b0;
      end else if (reading) begin
        gap <= 1'b1;
        remaining <= remaining - 9'd1;
        read_address <= read_address + 8'd1;
        reading <= remaining != 9'd1;
      end
      write_pending <= (in_valid || write_pending) && !issue_write;
      if (issue_write) begin
        write_pointer <= write_pointer + 8'd1;
      end
      history_cs <= issue_read || issue_write;
      history_we <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start_local) begin
      history_addr <= base_address;
    end else if (issue_read) begin
      history_addr <= read_address;
    end else begin
      history_addr <= write_pointer;
    end
  end

  // History of the last 256 inputs
  sram_256x32 u_history (
    .clk(clk),
    .cs(history_cs),
    .we(history_we),
    .addr(history_addr),
    .wdata(write_word),
    .rdata(history_word),
    .cs1(1'b0),
    .addr1(8'd0),
    .rdata1()
  );

  // Follow each read down the multiply-accumulate pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
      tap_first <= '0;
      tap_last <= '0;
      tap_odd <= '0;
      mac_busy <= 1'b0;
    end else begin
      tap_valid <= {tap_valid[6:0], issue_read};
      tap_first <= {tap_first[6:0], start_local};
      tap_last <= {tap_last[6:0], !start_local && reading && !gap && remaining == 9'd1};
      tap_odd <= {tap_odd[6:0], !start_local && remaining[0]};
      mac_busy <= start_local || reading || (mac_busy && !(tap_valid[6] && tap_last[6]));
    end
  end

  // Register the coefficient word beside the filter
  // Each filter keeps its own copy, so that the four copies are placed apart.
  (* keep *)
  always_ff @(posedge mac_clk) begin
    coefficient_local <= coefficient;
  end

  // Present the upper coefficient for the even tap, then the lower one for the odd tap
  always_ff @(posedge mac_clk) begin
    if (tap_valid[2] && !tap_odd[2]) begin
      coefficient_operand <= coefficient_local[31:16];
      low_coefficient <= coefficient_local[15:0];
    end else if (tap_valid[2]) begin
      coefficient_operand <= low_coefficient;
    end
  end

  // Present I in the cycle after the read and Q in the next
  always_ff @(posedge mac_clk) begin
    q_hold <= history_word[15:0];
    tap_operand <= tap_valid[2] ? history_word[31:16] : q_hold;
  end

  // Form partial products of the upper and lower coefficient bytes
  always_ff @(posedge mac_clk) begin
    high_product <= tap_operand * $signed(coefficient_operand[15:8]);
    low_product <= tap_operand * $signed({1'b0, coefficient_operand[7:0]});
  end

  // Add the partial products
  always_ff @(posedge mac_clk) begin
    product <= (32'(high_product) <<< 8) + 32'(low_product);
  end

  // Accumulate I and Q in turn
  // The two sums swap places every cycle, so the adder always adds to the sum of the other part.
  assign clear_sum = (tap_valid[5] && tap_first[5]) || (tap_valid[6] && tap_first[6]);

  always_ff @(posedge mac_clk) begin
    sum_new <= (clear_sum ? 40'sd0 : sum_old) + 40'(product);
    sum_old <= sum_new;
  end

  // Round and saturate to 24 bits
  assign rounded_i = (41'(sum_old) + 41'sd64) >>> 7;
  assign rounded_q = (41'(sum_new) + 41'sd64) >>> 7;

  always_comb begin
    if (rounded_i > 41'sd8388607) begin
      saturated_i = 24'h7fffff;
    end else if (rounded_i < -41'sd8388607) begin
      saturated_i = 24'h800001;
    end else begin
      saturated_i = rounded_i[23:0];
    end
    if (rounded_q > 41'sd8388607) begin
      saturated_q = 24'h7fffff;
    end else if (rounded_q < -41'sd8388607) begin
      saturated_q = 24'h800001;
    end else begin
      saturated_q = rounded_q[23:0];
    end
  end

  assign output_load = tap_valid[7] && tap_last[7] && report_local;

  always_ff @(posedge clk) begin
    if (output_load) begin
      out_i <= saturated_i;
      out_q <= saturated_q;
      out_overrange <= write_overrange;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= output_load;
    end
  end

endmodule
