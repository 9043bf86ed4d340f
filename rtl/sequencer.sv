// Point sequencer

module sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        hold,
  input  logic [8:0]  last_point,
  input  logic [15:0] sweeps,
  input  logic [3:0]  average_m,
  input  logic [7:0]  settle_count,
  input  logic [15:0] settle_timeout,
  input  logic [8:0]  taps,
  output logic        step_req,
  input  logic        step_ack,
  input  logic        lock,
  input  logic        filter_event,
  input  logic        output_event,
  input  logic        settle_within,
  input  logic        queue_space,
  output logic        emit_start,
  input  logic        emit_done,
  output logic        accumulate,
  output logic        acquire_start,
  output logic        first_sweep,
  output logic [8:0]  point,
  output logic        run_clear,
  output logic        running,
  output logic        last_settled,
  output logic [2:0]  state_code,
  output logic [15:0] timeouts,
  output logic [15:0] completed_sweeps
);

  typedef enum logic [2:0] {
    IDLE,
    STEP,
    LOCK,
    FLUSH,
    SETTLE,
    ACQUIRE,
    EMIT_WAIT,
    EMIT_BUSY
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        hold_mode;
  logic        fresh;
  logic [8:0]  output_count;
  logic [8:0]  flush_length;
  logic [8:0]  acquire_length;
  logic [15:0] settle_outputs;
  logic        settled;
  logic        timed_out;
  logic        last_sweep;
  logic        counted;
  logic        sweep_end;

  assign flush_length = {1'b0, taps[8:1]} + 9'd2;
  assign acquire_length = 9'd1 << average_m;
  assign running = state != IDLE;
  assign accumulate = state == ACQUIRE;

  // Count an output in the flush only if its filter output came after the lock
  assign counted = output_event && fresh;

  // Decide the settle outcome of this output
  assign settled = output_event && settle_within && (output_count + 9'd1 >= {1'b0, settle_count});
  assign timed_out = output_event && (settle_timeout != 16'd0) && (settle_outputs + 16'd1 >= settle_timeout);

  assign last_sweep = (sweeps != 16'd0) && (completed_sweeps + 16'd1 == sweeps);

  // Clear the run bit in the cycle the last point ends, so that Idle does not start again
  assign sweep_end = (state == EMIT_BUSY) && emit_done && !hold_mode && (point == last_point) && last_sweep;
  assign run_clear = sweep_end;

  // Report the state, both emit states as one
  always_comb begin
    case (state)
      EMIT_BUSY: state_code = 3'd6;
      default: state_code = state;
    endcase
  end

  // Step through the point
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (run) begin
          state_next = hold ? ACQUIRE : STEP;
        end
      end
      STEP: begin
        if (step_req && step_ack) begin
          state_next = run ? LOCK : IDLE;
        end else if (!run && !step_req) begin
          state_next = IDLE;
        end
      end
      LOCK: begin
        if (!run) begin
          state_next = IDLE;
        end else if (lock) begin
          state_next = FLUSH;
        end
      end
      FLUSH: begin
        if (!run) begin
          state_next = IDLE;
        end else if (counted && (output_count + 9'd1 >= flush_length)) begin
          state_next = SETTLE;
        end
      end
      SETTLE: begin
        if (!run) begin
          state_next = IDLE;
        end else if (settled || timed_out) begin
          state_next = ACQUIRE;
        end
      end
      ACQUIRE: begin
        if (!run) begin
          state_next = IDLE;
        end else if (output_event && (output_count + 9'd1 >= acquire_length)) begin
          state_next = EMIT_WAIT;
        end
      end
      EMIT_WAIT: begin
        if (!run) begin
          state_next = IDLE;
        end else if (queue_space) begin
          state_next = EMIT_BUSY;
        end
      end
      EMIT_BUSY: begin
        if (emit_done) begin
          if (!run || sweep_end) begin
            state_next = IDLE;
          end else if (hold_mode) begin
            state_next = ACQUIRE;
          end else begin
            state_next = STEP;
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Mark filter outputs taken after the lock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else if (filter_event) begin
      fresh <= (state == FLUSH) || (state == SETTLE) || (state == ACQUIRE);
    end
  end

  // Count outputs within the state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= 9'd0;
      settle_outputs <= 16'd0;
    end else if (state_next != state) begin
      output_count <= 9'd0;
      settle_outputs <= 16'd0;
    end else if (output_event) begin
      if (state == SETTLE) begin
        output_count <= settle_within ? output_count + 9'd1 : 9'd0;
        settle_outputs <= settle_outputs + 16'd1;
      end else if ((state == ACQUIRE) || counted) begin
        output_count <= output_count + 9'd1;
      end
    end
  end

  // Run the four-phase step handshake
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_req <= 1'b0;
    end else if (state == STEP) begin
      if (step_req && step_ack) begin
        step_req <= 1'b0;
      end else if (!step_req && !step_ack && run) begin
        step_req <= 1'b1;
      end
    end
  end

  // Start the emit and the acquisition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      emit_start <= 1'b0;
      acquire_start <= 1'b0;
    end else begin
      emit_start <= (state == EMIT_WAIT) && (state_next == EMIT_BUSY);
      acquire_start <= (state != ACQUIRE) && (state_next == ACQUIRE);
    end
  end

  // Keep the point and sweep counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      point <= 9'd0;
      completed_sweeps <= 16'd0;
      hold_mode <= 1'b0;
      first_sweep <= 1'b1;
    end else if ((state == IDLE) && run) begin
      point <= 9'd0;
      completed_sweeps <= 16'd0;
      hold_mode <= hold;
      first_sweep <= 1'b1;
    end else if ((state == EMIT_BUSY) && emit_done) begin
      if (hold_mode) begin
        first_sweep <= 1'b0;
      end else if (point == last_point) begin
        point <= 9'd0;
        completed_sweeps <= completed_sweeps + 16'd1;
        first_sweep <= 1'b0;
      end else begin
        point <= point + 9'd1;
      end
    end
  end

  // Record the settle outcome and count time-outs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_settled <= 1'b0;
      timeouts <= 16'd0;
    end else if (state == SETTLE && run) begin
      if (settled) begin
        last_settled <= 1'b1;
      end else if (timed_out) begin
        last_settled <= 1'b0;
        if (timeouts != 16'hFFFF) begin
          timeouts <= timeouts + 16'd1;
        end
      end
    end
  end

endmodule
