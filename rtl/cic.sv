// Three-stage CIC decimator

module cic (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        decimate,
  input  logic [3:0]  k,
  input  logic [17:0] in_i,
  input  logic [17:0] in_q,
  input  logic        in_overrange,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_overrange
);

  logic        decimate_local;
  logic [3:0]  k_local;
  logic [1:0][17:0] sample;
  logic [1:0][1:0]  sign_delay;
  logic [1:0][2:0][2:0][17:0] addend;
  logic [1:0][2:0][2:0][17:0] integrator;
  logic [1:0][2:0][1:0]       carry;
  logic [11:0] step;
  logic [1:0][17:0] minuend_next;
  logic [1:0][17:0] subtrahend_next;
  logic [1:0][17:0] minuend;
  logic [1:0][17:0] subtrahend;
  logic [1:0]       borrow_in;
  logic [1:0]       borrow_out;
  logic [1:0][17:0] difference;
  logic [1:0]       borrow;
  logic [1:0][2:0][2:0][17:0] comb_delay;
  logic [1:0][2:0][17:0]      comb_word;
  logic [1:0][17:0] selected;
  logic [1:0][17:0] level;
  logic [1:0][20:0] scaled;
  logic [1:0][15:0] saturated;
  logic [1:0]       overrange_delay;
  logic [20:0]      overrange_span;
  logic [20:0]      overrange_count;
  logic             overrange_held;

  // Register the schedule beside the filter
  // Each filter keeps its own copy, so that the copies are placed apart.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decimate_local <= 1'b0;
      k_local <= 4'd5;
    end else begin
      decimate_local <= decimate;
      k_local <= k;
    end
  end

  assign sample[0] = in_i;
  assign sample[1] = in_q;

  // Extend the input sign into the upper slices
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      addend[c][0][0] = sample[c];
      addend[c][0][1] = {18{sign_delay[c][0]}};
      addend[c][0][2] = {18{sign_delay[c][1]}};
      for (int s = 1; s < 3; s++) begin
        addend[c][s] = integrator[c][s - 1];
      end
    end
  end

  // Integrate in 18-bit slices, each slice one cycle behind the one below
  // The carries are registered, so every slice sees its own cycle's operands and the full 54-bit
  // accumulators wrap exactly as unsplit ones would.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      sign_delay[c] <= {sign_delay[c][0], sample[c][17]};
      for (int s = 0; s < 3; s++) begin
        {carry[c][s][0], integrator[c][s][0]} <= {1'b0, integrator[c][s][0]} + {1'b0, addend[c][s][0]};
        {carry[c][s][1], integrator[c][s][1]} <= {1'b0, integrator[c][s][1]} + {1'b0, addend[c][s][1]} + 19'(carry[c][s][0]);
        integrator[c][s][2] <= integrator[c][s][2] + addend[c][s][2] + 18'(carry[c][s][1]);
      end
    end
  end

  // Step through the combs, one slice per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[10:0], decimate_local};
    end
  end

  // Select the operands of the shared subtractor
  // Steps 0 to 2 take the third integrator, steps 3 to 8 the previous comb's result. Each result is
  // written one step after its operands are selected, two steps before the next comb selects it.
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      minuend_next[c] = '0;
      subtrahend_next[c] = '0;
      for (int op = 0; op < 9; op++) begin
        if (op < 3) begin
          minuend_next[c] = minuend_next[c] | ({18{step[op]}} & integrator[c][2][op % 3]);
        end else begin
          minuend_next[c] = minuend_next[c] | ({18{step[op]}} & comb_word[c][op % 3]);
        end
        subtrahend_next[c] = subtrahend_next[c] | ({18{step[op]}} & comb_delay[c][op / 3][op % 3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    minuend <= minuend_next;
    subtrahend <= subtrahend_next;
  end

  // Subtract one slice, the borrow chained from the slice below
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      borrow_in[c] = borrow[c] && !(step[1] || step[4] || step[7]);
      {borrow_out[c], difference[c]} = {1'b0, minuend[c]} - {1'b0, subtrahend[c]} - 19'(borrow_in[c]);
    end
  end

  // Keep each comb's input for the next output
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      borrow[c] <= borrow_out[c];
      for (int op = 0; op < 9; op++) begin
        if (step[op + 1]) begin
          comb_delay[c][op / 3][op % 3] <= minuend[c];
          comb_word[c][op % 3] <= difference[c];
        end
      end
    end
  end

  // Take y = c >> 3k
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      case (k_local)
        4'd5: selected[c] = {comb_word[c][1][14:0], comb_word[c][0][17:15]};
        4'd6: selected[c] = comb_word[c][1];
        4'd7: selected[c] = {comb_word[c][2][2:0], comb_word[c][1][17:3]};
        4'd8: selected[c] = {comb_word[c][2][5:0], comb_word[c][1][17:6]};
        4'd9: selected[c] = {comb_word[c][2][8:0], comb_word[c][1][17:9]};
        4'd10: selected[c] = {comb_word[c][2][11:0], comb_word[c][1][17:12]};
        4'd11: selected[c] = {comb_word[c][2][14:0], comb_word[c][1][17:15]};
        default: selected[c] = comb_word[c][2];
      endcase
    end
  end

  // Scale by 3/8 with rounding and saturate to 16 bits
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      scaled[c] = 21'($signed(level[c])) + 21'($signed({level[c], 1'b0})) + 21'd4;
      if ($signed(scaled[c][20:3]) > 18'sd32767) begin
        saturated[c] = 16'sh7fff;
      end else if ($signed(scaled[c][20:3]) < -18'sd32767) begin
        saturated[c] = 16'sh8001;
      end else begin
        saturated[c] = scaled[c][18:3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step[10]) begin
      level <= selected;
    end
    if (step[11]) begin
      out_i <= saturated[0];
      out_q <= saturated[1];
      out_overrange <= overrange_held;
    end
  end

  // Count the span of an overrange
  // The count starts when the marked sample reaches the third integrator, so the mark taken at a
  // decimation covers exactly the last (T + 3) R samples in that output.
  always_comb begin
    case (k_local)
      4'd5: overrange_span = 21'd1120;
      4'd6: overrange_span = 21'd4288;
      4'd7: overrange_span = 21'd16768;
      4'd8: overrange_span = 21'd66304;
      4'd9: overrange_span = 21'd132608;
      4'd10: overrange_span = 21'd265216;
      4'd11: overrange_span = 21'd530432;
      default: overrange_span = 21'd1060864;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrange_delay <= 2'b00;
      overrange_count <= '0;
      overrange_held <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      overrange_delay <= {overrange_delay[0], in_overrange};
      if (overrange_delay[1]) begin
        overrange_count <= overrange_span;
      end else if (overrange_count != '0) begin
        overrange_count <= overrange_count - 21'd1;
      end
      if (step[0]) begin
        overrange_held <= overrange_count != '0;
      end
      out_valid <= step[11];
    end
  end

endmodule
