// Point averaging

module average (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [31:0] in_ratio0_real,
  input  logic [31:0] in_ratio0_imag,
  input  logic [31:0] in_ratio1_real,
  input  logic [31:0] in_ratio1_imag,
  input  logic [1:0]  in_saturated,
  input  logic        in_weak,
  input  logic [1:0]  in_overrange,
  input  logic        accumulate,
  input  logic        acquire_start,
  input  logic        emit_start,
  output logic        emit_done,
  input  logic [8:0]  point,
  input  logic        first_sweep,
  input  logic [3:0]  average_m,
  input  logic [2:0]  average_s,
  output logic        push,
  output logic [63:0] push_data,
  output logic [3:0]  push_tag,
  input  logic        buffer_host_req,
  input  logic        buffer_host_write,
  input  logic [1:0]  buffer_host_select,
  input  logic [8:0]  buffer_host_point,
  input  logic [31:0] buffer_host_wdata,
  output logic        buffer_host_done,
  output logic [31:0] buffer_host_rdata
);

  localparam logic [31:0] EMPTY = 32'h8000_0000;

  typedef enum logic [2:0] {
    IDLE,
    EMIT_ADDRESS,
    EMIT_CAPTURE,
    EMIT_UPDATE,
    EMIT_BEAT_0,
    EMIT_BEAT_1,
    HOST_CAPTURE
  } phase_t;

  phase_t             phase;
  logic               emit_pending;
  logic               host_pending;
  logic               host_wait;
  logic               gated_clk;
  logic               sum_enable;
  logic               take;
  logic signed [39:0] sum [4];
  logic        [31:0] sample [4];
  logic               point_saturated [2];
  logic               point_overrange [2];
  logic               point_weak;
  logic        [2:0]  component;
  logic        [1:0]  mean_index;
  logic        [1:0]  difference_index;
  logic        [1:0]  update_index;
  logic signed [31:0] mean;
  logic signed [31:0] mean_delayed;
  logic        [31:0] stored [4];
  logic        [31:0] old_value;
  logic signed [32:0] difference;
  logic        [31:0] updated;
  logic        [3:0]  memory_select;
  logic               memory_write;
  logic        [8:0]  memory_address;
  logic        [31:0] memory_wdata [4];
  logic        [31:0] memory_rdata [4];
  logic        [1:0]  host_select;

  // Open the clock of the sums only when they change
  assign take = in_valid && accumulate;
  assign sum_enable = take || acquire_start;

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  assign sample[0] = in_ratio0_real;
  assign sample[1] = in_ratio0_imag;
  assign sample[2] = in_ratio1_real;
  assign sample[3] = in_ratio1_imag;

  // Sum the outputs of the point, restarting with the acquisition
  always_ff @(posedge gated_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (acquire_start) begin
        sum[c] <= take ? 40'($signed(sample[c])) : 40'sd0;
      end else if (take) begin
        sum[c] <= sum[c] + 40'($signed(sample[c]));
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      point_weak <= 1'b0;
      point_saturated[0] <= 1'b0;
      point_saturated[1] <= 1'b0;
      point_overrange[0] <= 1'b0;
      point_overrange[1] <= 1'b0;
    end else if (acquire_start) begin
      point_weak <= take && in_weak;
      point_saturated[0] <= take && in_saturated[0];
      point_saturated[1] <= take && in_saturated[1];
      point_overrange[0] <= take && in_overrange[0];
      point_overrange[1] <= take && in_overrange[1];
    end else if (take) begin
      point_weak <= point_weak || in_weak;
      point_saturated[0] <= point_saturated[0] || in_saturated[0];
      point_saturated[1] <= point_saturated[1] || in_saturated[1];
      point_overrange[0] <= point_overrange[0] || in_overrange[0];
      point_overrange[1] <= point_overrange[1] || in_overrange[1];
    end
  end

  // Serve the emit first, then a waiting host access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      emit_pending <= 1'b0;
      host_pending <= 1'b0;
      host_wait <= 1'b0;
      buffer_host_done <= 1'b0;
      memory_select <= 4'd0;
      memory_write <= 1'b0;
      component <= 3'd0;
    end else begin
      buffer_host_done <= 1'b0;
      memory_select <= 4'd0;
      memory_write <= 1'b0;
      if (emit_start) begin
        emit_pending <= 1'b1;
      end
      if (buffer_host_req) begin
        host_pending <= 1'b1;
      end
      case (phase)
        IDLE: begin
          if (emit_pending) begin
            emit_pending <= 1'b0;
            memory_select <= 4'b1111;
            phase <= EMIT_ADDRESS;
          end else if (host_pending) begin
            host_pending <= 1'b0;
            memory_select <= 4'b0001 << buffer_host_select;
            memory_write <= buffer_host_write;
            phase <= HOST_CAPTURE;
          end
        end
        EMIT_ADDRESS: begin
          phase <= EMIT_CAPTURE;
        end
        EMIT_CAPTURE: begin
          component <= 3'd0;
          phase <= EMIT_UPDATE;
        end
        EMIT_UPDATE: begin
          component <= component + 3'd1;
          if (component == 3'd5) begin
            memory_select <= 4'b1111;
            memory_write <= 1'b1;
            phase <= EMIT_BEAT_0;
          end
        end
        EMIT_BEAT_0: begin
          phase <= EMIT_BEAT_1;
        end
        EMIT_BEAT_1: begin
          phase <= IDLE;
        end
        HOST_CAPTURE: begin
          if (host_wait) begin
            host_wait <= 1'b0;
            buffer_host_done <= 1'b1;
            phase <= IDLE;
          end else begin
            host_wait <= 1'b1;
          end
        end
      endcase
    end
  end

  // Drive the address and data pins of the buffers from registers
  always_ff @(posedge clk) begin
    if (phase == IDLE && emit_pending) begin
      memory_address <= point;
    end else if (phase == IDLE && host_pending) begin
      memory_address <= buffer_host_point;
      host_select <= buffer_host_select;
      for (int c = 0; c < 4; c++) begin
        memory_wdata[c] <= buffer_host_wdata;
      end
    end else if (phase == EMIT_UPDATE && component >= 3'd2) begin
      memory_wdata[update_index] <= updated;
    end
  end

  // Update the components one after another
  // Each passes three stages, the mean, the weighted difference and the stored value, so one datapath serves all four.
  assign mean_index = component[1:0];
  assign difference_index = 2'(component - 3'd1);
  assign update_index = 2'(component - 3'd2);

  always_ff @(posedge clk) begin
    if (phase == EMIT_UPDATE) begin
      if (component == 3'd0) begin
        for (int c = 0; c < 4; c++) begin
          stored[c] <= memory_rdata[c];
        end
      end
      mean <= 32'(sum[mean_index] >>> average_m);
      mean_delayed <= mean;
      old_value <= stored[difference_index];
      difference <= (33'(mean) - 33'($signed(stored[difference_index]))) >>> average_s;
    end
  end

  // Choose the stored value
  always_comb begin
    if (point_weak) begin
      updated = first_sweep ? EMPTY : old_value;
    end else if (first_sweep || (old_value == EMPTY)) begin
      updated = mean_delayed;
    end else begin
      updated = 32'($signed(old_value) + difference);
    end
  end

  // Queue both beats with the values just stored
  assign push = (phase == EMIT_BEAT_0) || (phase == EMIT_BEAT_1);
  assign emit_done = phase == EMIT_BEAT_1;

  always_comb begin
    if (phase == EMIT_BEAT_1) begin
      push_data = {memory_wdata[2], memory_wdata[3]};
      push_tag = {point_overrange[1], point_weak, point_saturated[1], 1'b1};
    end else begin
      push_data = {memory_wdata[0], memory_wdata[1]};
      push_tag = {point_overrange[0], point_weak, point_saturated[0], 1'b0};
    end
  end

  // Return the word read for the host
  assign buffer_host_rdata = memory_rdata[host_select];

  // Point buffers, one component each
  sram_512x32 u_buffer_0 (
    .clk(clk),
    .cs(memory_select[0]),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_wdata[0]),
    .rdata(memory_rdata[0]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1()
  );

  sram_512x32 u_buffer_1 (
    .clk(clk),
    .cs(memory_select[1]),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_wdata[1]),
    .rdata(memory_rdata[1]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1()
  );

  sram_512x32 u_buffer_2 (
    .clk(clk),
    .cs(memory_select[2]),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_wdata[2]),
    .rdata(memory_rdata[2]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1()
  );

  sram_512x32 u_buffer_3 (
    .clk(clk),
    .cs(memory_select[3]),
    .we(memory_write),
    .addr(memory_address),
    .wdata(memory_wdata[3]),
    .rdata(memory_rdata[3]),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1()
  );

endmodule
