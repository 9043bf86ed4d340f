// IF detector

module if_detector (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [13:0] adc_a1_data,
  input  logic [13:0] adc_a2_data,
  input  logic [13:0] adc_b1_data,
  input  logic [13:0] adc_b2_data,
  input  logic        adc_a1_ovr,
  input  logic        adc_a2_ovr,
  input  logic        adc_b1_ovr,
  input  logic        adc_b2_ovr,
  output logic [15:0] stim_trim,
  output logic        stim_trim_valid,
  output logic        stim_step_req,
  input  logic        stim_step_ack,
  input  logic        stim_sync,
  input  logic        stim_lock,
  output logic [63:0] res_data,
  output logic [3:0]  res_tag,
  output logic        res_valid,
  input  logic        res_ready,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic              core_reset_n;
  logic              ring_reset_n;

  logic [3:0][13:0]  adc_data;
  logic [3:0]        adc_overrange;
  logic              sync;
  logic              step_ack;
  logic              lock;

  logic              filter_valid;
  logic [3:0][23:0]  filter_i;
  logic [3:0][23:0]  filter_q;
  logic [3:0]        filter_overrange;
  logic [8:0]        taps;

  logic              near_valid;
  logic [23:0]       near_reference_i;
  logic [23:0]       near_reference_q;
  logic [1:0][23:0]  near_test_i;
  logic [1:0][23:0]  near_test_q;
  logic [2:0]        near_overrange;
  logic              far_valid;
  logic [23:0]       far_reference_i;
  logic [23:0]       far_reference_q;
  logic [1:0][23:0]  far_test_i;
  logic [1:0][23:0]  far_test_q;
  logic [2:0]        far_overrange;

  logic              ratio_valid;
  logic [31:0]       ratio0_real;
  logic [31:0]       ratio0_imag;
  logic [31:0]       ratio1_real;
  logic [31:0]       ratio1_imag;
  logic [1:0]        ratio_saturated;
  logic              ratio_weak;
  logic [1:0]        ratio_overrange;

  logic              settle_within;
  logic              settle_valid;
  logic              settle_pending;

  logic              run;
  logic              hold;
  logic              reverse;
  logic              level_en;
  logic              nco_halt;
  logic [31:0]       ftw;
  logic [3:0]        cic_k;
  logic [1:0]        coef_set;
  logic              filter_restart;
  logic [8:0]        last_point;
  logic [15:0]       sweeps;
  logic [3:0]        average_m;
  logic [2:0]        average_s;
  logic [15:0]       settle_threshold;
  logic [7:0]        settle_count;
  logic [15:0]       settle_timeout;
  logic [31:0]       reference_floor;
  logic [31:0]       level_target;
  logic [4:0]        level_gain;
  logic [15:0]       level_low;
  logic [15:0]       level_high;
  logic              trim_load;
  logic [15:0]       trim_value;
  logic [15:0]       trim;

  logic              accumulate;
  logic              acquire_start;
  logic              emit_start;
  logic              emit_done;
  logic              first_sweep;
  logic [8:0]        point;
  logic              run_clear;
  logic              running;
  logic              last_settled;
  logic [2:0]        sequencer_state;
  logic [15:0]       timeouts;
  logic [15:0]       completed_sweeps;

  logic              push;
  logic [63:0]       push_data;
  logic [3:0]        push_tag;
  logic              queue_space;
  logic              queue_full;

  logic              nco_host_req;
  logic              nco_host_we;
  logic [8:0]        nco_host_addr;
  logic [31:0]       nco_host_wdata;
  logic              nco_host_done;
  logic [31:0]       nco_host_rdata;
  logic              coef_host_req;
  logic              coef_host_we;
  logic [8:0]        coef_host_addr;
  logic [31:0]       coef_host_wdata;
  logic              coef_host_done;
  logic [31:0]       coef_host_rdata;
  logic              buffer_host_req;
  logic              buffer_host_write;
  logic [1:0]        buffer_host_select;
  logic [8:0]        buffer_host_point;
  logic [31:0]       buffer_host_wdata;
  logic              buffer_host_done;
  logic [31:0]       buffer_host_rdata;

  logic              host_req;
  logic              host_write;
  logic [15:0]       host_address;
  logic [31:0]       host_wdata;
  logic              host_done;
  logic [2:0]        host_status;
  logic [31:0]       host_rdata;

  logic              access_start;
  logic              access_write;
  logic [15:0]       access_address;
  logic [31:0]       access_wdata;
  logic              access_done;
  logic              access_lost;
  logic [2:0]        access_status;
  logic [31:0]       access_rdata;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Reset synchronizers
  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n)
  );

  // West and east input port registers
  always_ff @(posedge core_clk) begin
    adc_data[0] <= adc_a1_data;
    adc_data[1] <= adc_a2_data;
    adc_data[2] <= adc_b1_data;
    adc_data[3] <= adc_b2_data;
    adc_overrange[0] <= adc_a1_ovr;
    adc_overrange[1] <= adc_a2_ovr;
    adc_overrange[2] <= adc_b1_ovr;
    adc_overrange[3] <= adc_b2_ovr;
    sync <= stim_sync;
    step_ack <= stim_step_ack;
    lock <= stim_lock;
  end

  // Receivers
  front_end #(
    .MACS(1)
  ) u_front_end (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .adc_data(adc_data),
    .adc_ovr(adc_overrange),
    .sync(sync),
    .ftw(ftw),
    .nco_halt(nco_halt),
    .cic_k(cic_k),
    .coef_set(coef_set),
    .filter_restart(filter_restart),
    .nco_host_req(nco_host_req),
    .nco_host_we(nco_host_we),
    .nco_host_addr(nco_host_addr),
    .nco_host_wdata(nco_host_wdata),
    .nco_host_done(nco_host_done),
    .nco_host_rdata(nco_host_rdata),
    .coef_host_req(coef_host_req),
    .coef_host_we(coef_host_we),
    .coef_host_addr(coef_host_addr),
    .coef_host_wdata(coef_host_wdata),
    .coef_host_done(coef_host_done),
    .coef_host_rdata(coef_host_rdata),
    .out_valid(filter_valid),
    .out_i(filter_i),
    .out_q(filter_q),
    .out_ovr(filter_overrange),
    .taps(taps)
  );

  // Carry the filter outputs east in two stages, picking the active reference
  always_ff @(posedge core_clk) begin
    near_reference_i <= reverse ? filter_i[1] : filter_i[0];
    near_reference_q <= reverse ? filter_q[1] : filter_q[0];
    near_test_i[0] <= filter_i[2];
    near_test_q[0] <= filter_q[2];
    near_test_i[1] <= filter_i[3];
    near_test_q[1] <= filter_q[3];
    near_overrange <= {filter_overrange[3], filter_overrange[2], reverse ? filter_overrange[1] : filter_overrange[0]};
    far_reference_i <= near_reference_i;
    far_reference_q <= near_reference_q;
    far_test_i <= near_test_i;
    far_test_q <= near_test_q;
    far_overrange <= near_overrange;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      near_valid <= 1'b0;
      far_valid <= 1'b0;
    end else begin
      near_valid <= filter_valid;
      far_valid <= near_valid;
    end
  end

  // Ratios
  ratio u_ratio (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(far_valid),
    .a_i(far_reference_i),
    .a_q(far_reference_q),
    .b1_i(far_test_i[0]),
    .b1_q(far_test_q[0]),
    .b2_i(far_test_i[1]),
    .b2_q(far_test_q[1]),
    .in_overrange(far_overrange),
    .reference_floor(reference_floor),
    .out_valid(ratio_valid),
    .ratio0_real(ratio0_real),
    .ratio0_imag(ratio0_imag),
    .ratio1_real(ratio1_real),
    .ratio1_imag(ratio1_imag),
    .saturated(ratio_saturated),
    .reference_weak(ratio_weak),
    .overrange(ratio_overrange)
  );

  // Settle detector
  settle u_settle (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(far_valid),
    .in_i(far_reference_i),
    .in_q(far_reference_q),
    .threshold(settle_threshold),
    .in_threshold(settle_within),
    .out_valid(settle_valid)
  );

  // Leveling loop
  level u_level (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .in_valid(far_valid),
    .in_i(far_reference_i),
    .in_q(far_reference_q),
    .level_en(level_en),
    .target(level_target),
    .gain(level_gain),
    .low(level_low),
    .high(level_high),
    .trim_load(trim_load),
    .trim_value(trim_value),
    .trim(trim),
    .stim_trim(stim_trim),
    .stim_trim_valid(stim_trim_valid)
  );

  // Check the leveling latency from the FIR output register to the pins
  level_latency: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    ($past(filter_valid, 7) && $past(level_en, 5)) -> stim_trim_valid);

  // Check that the settle decision of an output is ready when the sequencer takes its ratio
  // The pending flag feeds only the assertion, so synthesis removes it.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      settle_pending <= 1'b0;
    end else if (far_valid) begin
      settle_pending <= 1'b1;
    end else if (settle_valid) begin
      settle_pending <= 1'b0;
    end
  end

  settle_before_ratio: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    ratio_valid |-> (!settle_pending || settle_valid));

  // Point sequencer
  sequencer u_sequencer (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .run(run),
    .hold(hold),
    .last_point(last_point),
    .sweeps(sweeps),
    .average_m(average_m),
    .settle_count(settle_count),
    .settle_timeout(settle_timeout),
    .taps(taps),
    .step_req(stim_step_req),
    .step_ack(step_ack),
    .lock(lock),
    .filter_event(far_valid),
    .output_event(ratio_valid),
    .settle_within(settle_within),
    .queue_space(queue_space),
    .emit_start(emit_start),
    .emit_done(emit_done),
    .accumulate(accumulate),
    .acquire_start(acquire_start),
    .first_sweep(first_sweep),
    .point(point),
    .run_clear(run_clear),
    .running(running),
    .last_settled(last_settled),
    .state_code(sequencer_state),
    .timeouts(timeouts),
    .completed_sweeps(completed_sweeps)
  );

  // Averaging and point buffers
  average u_average (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .test_mode(test_mode),
    .in_valid(ratio_valid),
    .in_ratio0_real(ratio0_real),
    .in_ratio0_imag(ratio0_imag),
    .in_ratio1_real(ratio1_real),
    .in_ratio1_imag(ratio1_imag),
    .in_saturated(ratio_saturated),
    .in_weak(ratio_weak),
    .in_overrange(ratio_overrange),
    .accumulate(accumulate),
    .acquire_start(acquire_start),
    .emit_start(emit_start),
    .emit_done(emit_done),
    .point(point),
    .first_sweep(first_sweep),
    .average_m(average_m),
    .average_s(average_s),
    .push(push),
    .push_data(push_data),
    .push_tag(push_tag),
    .buffer_host_req(buffer_host_req),
    .buffer_host_write(buffer_host_write),
    .buffer_host_select(buffer_host_select),
    .buffer_host_point(buffer_host_point),
    .buffer_host_wdata(buffer_host_wdata),
    .buffer_host_done(buffer_host_done),
    .buffer_host_rdata(buffer_host_rdata)
  );

  // Result queue and north result port
  result_fifo u_result_fifo (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .push(push),
    .push_data(push_data),
    .push_tag(push_tag),
    .res_ready(res_ready),
    .res_data(res_data),
    .res_tag(res_tag),
    .res_valid(res_valid),
    .space(queue_space),
    .full(queue_full)
  );

  // Registers
  regs u_regs (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .host_req(host_req),
    .host_write(host_write),
    .host_address(host_address),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_status(host_status),
    .host_rdata(host_rdata),
    .run(run),
    .hold(hold),
    .reverse(reverse),
    .level_en(level_en),
    .nco_halt(nco_halt),
    .ftw(ftw),
    .cic_k(cic_k),
    .coef_set(coef_set),
    .filter_restart(filter_restart),
    .last_point(last_point),
    .sweeps(sweeps),
    .average_m(average_m),
    .average_s(average_s),
    .settle_threshold(settle_threshold),
    .settle_count(settle_count),
    .settle_timeout(settle_timeout),
    .reference_floor(reference_floor),
    .level_target(level_target),
    .level_gain(level_gain),
    .level_low(level_low),
    .level_high(level_high),
    .trim_load(trim_load),
    .trim_value(trim_value),
    .trim_current(trim),
    .run_clear(run_clear),
    .running(running),
    .last_settled(last_settled),
    .queue_full(queue_full),
    .sequencer_state(sequencer_state),
    .timeouts(timeouts),
    .current_point(point),
    .completed_sweeps(completed_sweeps),
    .nco_host_req(nco_host_req),
    .nco_host_we(nco_host_we),
    .nco_host_addr(nco_host_addr),
    .nco_host_wdata(nco_host_wdata),
    .nco_host_done(nco_host_done),
    .nco_host_rdata(nco_host_rdata),
    .coef_host_req(coef_host_req),
    .coef_host_we(coef_host_we),
    .coef_host_addr(coef_host_addr),
    .coef_host_wdata(coef_host_wdata),
    .coef_host_done(coef_host_done),
    .coef_host_rdata(coef_host_rdata),
    .buffer_host_req(buffer_host_req),
    .buffer_host_write(buffer_host_write),
    .buffer_host_select(buffer_host_select),
    .buffer_host_point(buffer_host_point),
    .buffer_host_wdata(buffer_host_wdata),
    .buffer_host_done(buffer_host_done),
    .buffer_host_rdata(buffer_host_rdata)
  );

  // Ring interface in the ring domain
  ring_if u_ring_if (
    .clk(ring_clk),
    .rst_n(ring_reset_n),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_lost(access_lost),
    .access_status(access_status),
    .access_rdata(access_rdata)
  );

  // Bridge between the ring and core domains
  ring_bridge u_ring_bridge (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .access_start(access_start),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_lost(access_lost),
    .access_status(access_status),
    .access_rdata(access_rdata),
    .host_req(host_req),
    .host_write(host_write),
    .host_address(host_address),
    .host_wdata(host_wdata),
    .host_done(host_done),
    .host_status(host_status),
    .host_rdata(host_rdata)
  );

endmodule
