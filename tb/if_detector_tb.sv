// IF detector bench
`timescale 1ns/1ps

module if_detector_tb;

  // Register addresses
  localparam logic [15:0] A_ID = 16'h0000;
  localparam logic [15:0] A_CTRL = 16'h0001;
  localparam logic [15:0] A_STATUS = 16'h0002;
  localparam logic [15:0] A_FTW = 16'h0003;
  localparam logic [15:0] A_FILTER = 16'h0004;
  localparam logic [15:0] A_SWEEP = 16'h0005;
  localparam logic [15:0] A_AVERAGE = 16'h0006;
  localparam logic [15:0] A_SETTLE = 16'h0007;
  localparam logic [15:0] A_TIMEOUT = 16'h0008;
  localparam logic [15:0] A_FLOOR = 16'h0009;
  localparam logic [15:0] A_TARGET = 16'h000A;
  localparam logic [15:0] A_GAIN = 16'h000B;
  localparam logic [15:0] A_CLAMP = 16'h000C;
  localparam logic [15:0] A_TRIM = 16'h000D;
  localparam logic [15:0] A_POSITION = 16'h000E;
  localparam logic [15:0] A_NCO = 16'h1000;
  localparam logic [15:0] A_COEF = 16'h2000;
  localparam logic [15:0] A_POINT = 16'h3000;
  localparam logic [31:0] ID_VALUE = 32'h49464431;

  localparam logic [31:0] RUN = 32'h1;
  localparam logic [31:0] HOLD = 32'h2;
  localparam logic [31:0] REVERSE = 32'h4;
  localparam logic [31:0] LEVEL = 32'h8;
  localparam logic [31:0] HALT = 32'h10;

  localparam logic [7:0] OK = 8'h00;
  localparam logic [7:0] NOT_READY = 8'h01;
  localparam logic [7:0] REFUSED = 8'h02;
  localparam logic [7:0] BAD_ADDRESS = 8'h03;
  localparam logic [7:0] BAD_FRAME = 8'h04;
  localparam logic [7:0] CMD_READ = 8'h01;
  localparam logic [7:0] CMD_WRITE = 8'h02;

  // Case parameter words, in the order that tests/gen_cases.py writes them
  localparam int P_FILTER = 0;
  localparam int P_SWEEP = 1;
  localparam int P_AVERAGE = 2;
  localparam int P_SETTLE = 3;
  localparam int P_TIMEOUT = 4;
  localparam int P_FLOOR = 5;
  localparam int P_FTW = 6;
  localparam int P_TARGET = 7;
  localparam int P_GAIN = 8;
  localparam int P_CLAMP = 9;
  localparam int P_TRIM = 10;
  localparam int P_CTRL = 11;
  localparam int P_SET = 12;
  localparam int P_WORDS = 13;
  localparam int P_ENTRIES = 14;
  localparam int P_BEATS = 15;
  localparam int P_OUTPUTS = 16;
  localparam int P_TRIMS = 17;
  localparam int P_EXTRA = 18;
  localparam int P_STEADY = 23;

  localparam int FRAME_STRIDE = 40;
  localparam int LOG_SIZE = 8192;

  // Ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [13:0] adc_a1_data = '0;
  logic [13:0] adc_a2_data = '0;
  logic [13:0] adc_b1_data = '0;
  logic [13:0] adc_b2_data = '0;
  logic        adc_a1_ovr = 1'b0;
  logic        adc_a2_ovr = 1'b0;
  logic        adc_b1_ovr = 1'b0;
  logic        adc_b2_ovr = 1'b0;
  wire  [15:0] stim_trim;
  wire         stim_trim_valid;
  wire         stim_step_req;
  logic        stim_step_ack = 1'b0;
  logic        stim_sync = 1'b0;
  logic        stim_lock = 1'b0;
  wire  [63:0] res_data;
  wire  [3:0]  res_tag;
  wire         res_valid;
  logic        res_ready = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  if_detector dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .adc_a1_data     (adc_a1_data),
    .adc_a2_data     (adc_a2_data),
    .adc_b1_data     (adc_b1_data),
    .adc_b2_data     (adc_b2_data),
    .adc_a1_ovr      (adc_a1_ovr),
    .adc_a2_ovr      (adc_a2_ovr),
    .adc_b1_ovr      (adc_b1_ovr),
    .adc_b2_ovr      (adc_b2_ovr),
    .stim_trim       (stim_trim),
    .stim_trim_valid (stim_trim_valid),
    .stim_step_req   (stim_step_req),
    .stim_step_ack   (stim_step_ack),
    .stim_sync       (stim_sync),
    .stim_lock       (stim_lock),
    .res_data        (res_data),
    .res_tag         (res_tag),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_frame   (ring_in_frame),
    .ring_out_data   (ring_out_data),
    .ring_out_frame  (ring_out_frame),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Start both resets high and assert them at time 0, so that a start of all ones is reset at once
  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  // Clocks
  real period_ns = 12.5;
  real ring_ns = 40.0;
  real ring_phase_ns = 7.3;
  real ring_stretch_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // A stretch set during a high phase lengthens the next low phase once, which moves later ring edges
  // against core_clk.
  initial begin
    void'($value$plusargs("ring_ns=%f", ring_ns));
    #(ring_phase_ns);
    forever begin
      #(ring_ns / 2.0 + ring_stretch_ns);
      ring_stretch_ns = 0.0;
      ring_clk = 1'b1;
      #(ring_ns / 2.0);
      ring_clk = 1'b0;
    end
  end

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Checks and random numbers
  string test_name = "workload";
  int unsigned random_state = 32'h2545F491;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  bit stop_forever = 1'b0;

  task automatic fail(input string what);
    $display("BENCH FAIL: %s (core cycle %0d, ring cycle %0d, %0.1f ns)", what, cycle, ring_cycle, $realtime);
    $finish;
    wait (stop_forever);
  endtask

  task automatic check(input bit ok, input string what);
    if (!ok)
      fail(what);
    $display("  ok   %s", what);
  endtask

  task automatic section(input string what);
    $display("[%0.1f ns] %s", $realtime, what);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_ring(input longint count);
    repeat (count) @(posedge ring_clk);
  endtask

  // Watchdog
  real watchdog_ms = 20.0;

  initial begin
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    #(watchdog_ms * 1.0e6);
    fail("watchdog: the run did not finish in time");
  end

  // Vectors
  logic [31:0] nco_words [0:511];
  logic [31:0] coef_words [0:511];
  logic [7:0]  frame_bytes [0:FRAME_STRIDE * 20 - 1];
  logic [31:0] par [0:23];
  logic [15:0] tone_words [0:4095];
  logic [67:0] expected [0:1023];
  logic [15:0] trim_expected [0:1023];
  logic [67:0] candidates [0:64 * 49 - 1];
  string case_name = "";
  int rate = 32;
  int taps = 32;
  bit coef_loaded [0:3];

  task automatic load_case(input string name);
    for (int i = 0; i < 24; i++)
      par[i] = 32'hFFFFFFFF;
    $readmemh({"tests/cases/", name, "_par.hex"}, par);
    $readmemh({"tests/cases/", name, "_tone.hex"}, tone_words);
    $readmemh({"tests/cases/", name, "_exp.hex"}, expected);
    $readmemh({"tests/cases/", name, "_trim.hex"}, trim_expected);
    if (par[P_ENTRIES] == 32'hFFFFFFFF || par[P_ENTRIES] == 0)
      fail({"case vectors missing for ", name});
    case_name = name;
    rate = 1 << par[P_FILTER][3:0];
    taps = rate < 256 ? rate : 256;
    $display("  case %s: R = %0d, T = %0d, %0d entries, %0d beats, %0d trims", name, rate, taps,
             par[P_ENTRIES], expected[0], trim_expected[0]);
  endtask

  // Ring host: drive on the falling edge, the node samples on the rising edge
  typedef logic [7:0] frame_t [0:63];

  logic [7:0] seen_bytes [0:1023][0:63];
  int         seen_length [0:1023];
  longint     seen_start [0:1023];
  int         seen_count = 0;
  bit         seen_inside = 1'b0;
  int         seen_position = 0;
  longint     sent_cycle [0:63];

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0 && ring_out_frame !== 1'b0)
      fail("ring_out_frame is not low while ring_rst_n is asserted");
    if (ring_out_frame === 1'b1) begin
      if (!seen_inside) begin
        seen_inside = 1'b1;
        seen_position = 0;
        seen_start[seen_count % 1024] = ring_cycle;
      end
      if (seen_position < 64)
        seen_bytes[seen_count % 1024][seen_position] = ring_out_data;
      seen_position++;
    end
    else if (seen_inside) begin
      seen_inside = 1'b0;
      seen_length[seen_count % 1024] = seen_position;
      seen_count++;
    end
  end

  task automatic ring_send(input frame_t bytes, input int length);
    for (int i = 0; i < length; i++) begin
      @(negedge ring_clk);
      ring_in_frame = 1'b1;
      ring_in_data = bytes[i];
      if (i < 64)
        sent_cycle[i] = ring_cycle;
    end
    @(negedge ring_clk);
    ring_in_frame = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic frame_from_table(input int index, output frame_t bytes, output int length);
    length = frame_bytes[index * FRAME_STRIDE];
    for (int i = 0; i < 64; i++)
      bytes[i] = i < length ? frame_bytes[index * FRAME_STRIDE + 1 + i] : 8'h00;
  endtask

  task automatic request_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                               output frame_t bytes, output int length);
    for (int i = 0; i < 64; i++)
      bytes[i] = 8'h00;
    bytes[0] = 8'h00;
    bytes[1] = command;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    length = 4;
    if (command == CMD_WRITE) begin
      bytes[4] = data[31:24];
      bytes[5] = data[23:16];
      bytes[6] = data[15:8];
      bytes[7] = data[7:0];
      length = 8;
    end
  endtask

  // Wait for the next frame after `first`; returns its index or -1 after `limit` ring cycles
  task automatic wait_frame(input int first, input int limit, output int index);
    int waited;
    waited = 0;
    while (seen_count <= first && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    #1;
    index = seen_count > first ? first : -1;
  endtask

  // Checks that frame `index` is a well-formed response and returns its status and data
  task automatic take_response(input int index, input bit read, input longint after_cycle, output logic [7:0] status,
                               output logic [31:0] data);
    int slot;
    slot = index % 1024;
    if (seen_bytes[slot][0] != 8'h80)
      fail($sformatf("frame %0d on ring_out is not a response: first byte %02h, length %0d", index,
                     seen_bytes[slot][0], seen_length[slot]));
    if (seen_start[slot] <= after_cycle)
      fail("response started before the request frame ended");
    status = seen_bytes[slot][1];
    data = {seen_bytes[slot][2], seen_bytes[slot][3], seen_bytes[slot][4], seen_bytes[slot][5]};
    if (read && status == OK) begin
      if (seen_length[slot] != 6)
        fail($sformatf("read response with status OK has %0d bytes, expected 6", seen_length[slot]));
    end
    else if (seen_length[slot] != 2) begin
      fail($sformatf("response with status %02h has %0d bytes, expected 2", status, seen_length[slot]));
    end
  endtask

  int ring_accesses = 0;

  // Ring host process: one request at a time, posted by ring_request
  logic [7:0]  host_command = '0;
  logic [15:0] host_address = '0;
  logic [31:0] host_data = '0;
  logic [7:0]  host_status = '0;
  logic [31:0] host_read = '0;
  bit          host_answered = 1'b0;
  bit          host_request = 1'b0;

  initial begin : ring_host
    frame_t bytes;
    int length;
    int first;
    int index;
    longint last_byte;
    forever begin
      wait (host_request);
      request_frame(host_command, host_address, host_data, bytes, length);
      first = seen_count;
      ring_send(bytes, length);
      last_byte = sent_cycle[length - 1];
      wait_frame(first, 1000, index);
      host_answered = index >= 0;
      host_status = 8'hFF;
      host_read = 32'h0;
      if (host_answered) begin
        take_response(index, host_command == CMD_READ, last_byte, host_status, host_read);
        if (seen_count != first + 1)
          fail("more than one frame on ring_out for one request");
      end
      ring_accesses++;
      host_request = 1'b0;
    end
  end

  task automatic ring_request(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                              output logic [7:0] status, output logic [31:0] read_data, output bit answered);
    host_command = command;
    host_address = address;
    host_data = data;
    host_request = 1'b1;
    wait (!host_request);
    status = host_status;
    read_data = host_read;
    answered = host_answered;
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
    logic [7:0] status;
    logic [31:0] unused;
    bit answered;
    ring_request(CMD_WRITE, address, data, status, unused, answered);
    if (!answered || status != OK)
      fail($sformatf("write %04h = %08h: answered %0d status %02h, expected OK", address, data, answered, status));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    bit answered;
    ring_request(CMD_READ, address, 32'h0, status, data, answered);
    if (!answered || status != OK)
      fail($sformatf("read %04h: answered %0d status %02h, expected OK", address, answered, status));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    ring_read(address, data);
    check(data == value, $sformatf("%s: read %04h = %08h, expected %08h", what, address, data, value));
  endtask

  task automatic expect_status(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                               input logic [7:0] expected_status, input string what);
    logic [7:0] status;
    logic [31:0] read_data;
    bit answered;
    ring_request(command, address, data, status, read_data, answered);
    check(answered && status == expected_status,
          $sformatf("%s: %s %04h answered with status %02h, expected %02h", what,
                    command == CMD_READ ? "read" : "write", address, answered ? status : 8'hFF, expected_status));
  endtask

  // Sends a frame and expects nothing on ring_out for `quiet` ring cycles
  task automatic expect_silence(input int first, input int quiet, input string what);
    int index;
    wait_frame(first, quiet, index);
    check(index < 0, $sformatf("%s: nothing on ring_out for %0d ring cycles", what, quiet));
  endtask

  // ADC source: each receiver plays 16 samples of its tone entry, indexed from the last sync sample
  int entry = 0;
  int pending_entry = -1;
  longint switch_cycle = 0;
  int sample_index = 0;
  int sync_left = 0;
  bit closed_loop = 1'b0;
  int sync_count = 0;

  function automatic logic [13:0] tone_sample(input int receiver, input int index);
    logic [15:0] word;
    int value;
    word = tone_words[(entry * 4 + receiver) * 16 + (index & 15)];
    if (receiver == 0 && closed_loop) begin
      value = (int'($signed(word[13:0])) * int'({16'h0, stim_trim}) + 16384) >>> 15;
      if (value > 8191)
        value = 8191;
      if (value < -8192)
        value = -8192;
      return value[13:0];
    end
    return word[13:0];
  endfunction

  always @(negedge core_clk) begin
    int now;
    now = sample_index;
    if (sync_left > 0) begin
      stim_sync = 1'b1;
      sync_left--;
      if (sync_left == 0) begin
        now = 0;
        sync_count++;
      end
    end
    else begin
      stim_sync = 1'b0;
    end
    if (pending_entry >= 0 && (now & 15) == 0) begin
      entry = pending_entry;
      pending_entry = -1;
      switch_cycle = cycle;
    end
    adc_a1_data = tone_sample(0, now);
    adc_a2_data = tone_sample(1, now);
    adc_b1_data = tone_sample(2, now);
    adc_b2_data = tone_sample(3, now);
    sample_index = now + 1;
  end

  task automatic sync_pulse(input int length);
    wait (sync_left == 0);
    @(posedge core_clk);
    sync_left = length;
    wait (sync_left == 0);
    @(posedge core_clk);
  endtask

  task automatic overrange_pulse(input int receiver, input int length);
    @(negedge core_clk);
    case (receiver)
      0: adc_a1_ovr = 1'b1;
      1: adc_a2_ovr = 1'b1;
      2: adc_b1_ovr = 1'b1;
      default: adc_b2_ovr = 1'b1;
    endcase
    repeat (length) @(negedge core_clk);
    adc_a1_ovr = 1'b0;
    adc_a2_ovr = 1'b0;
    adc_b1_ovr = 1'b0;
    adc_b2_ovr = 1'b0;
  endtask

  // Source model: four-phase step handshake, a new tone entry at each step, lock after a delay
  localparam int S_IDLE = 0;
  localparam int S_WAIT = 1;
  localparam int S_ACKED = 2;
  localparam int S_DROP = 3;
  localparam int S_LOCK = 4;
  localparam int S_ALIGN = 5;

  int source_state = S_IDLE;
  int source_count = 0;
  int steps = 0;
  int cancelled = 0;
  bit verbose = 1'b0;
  int ack_min = 1;
  int ack_max = 20;
  int drop_min = 0;
  int drop_max = 20;
  int lock_min = 20;
  int lock_max = 300;
  bit sync_at_step = 1'b0;
  bit late_ack = 1'b0;
  bit align_lock = 1'b0;
  bit source_steps_entries = 1'b1;
  int entry_offset = 0;
  int next_ack_delay = -1;
  int next_drop_delay = -1;
  int next_lock_delay = -1;
  longint lock_cycle [0:255];
  longint ack_cycle [0:255];
  bit trim_pulse_seen = 1'b0;

  function automatic int pick(input int forced, input int low, input int high);
    return forced >= 0 ? forced : random_range(low, high);
  endfunction

  always @(negedge core_clk) begin
    if ((source_state == S_IDLE || source_state == S_LOCK || source_state == S_ALIGN) && stim_step_req === 1'b1
        && !stim_step_ack) begin
      stim_lock = 1'b0;
      source_count = pick(next_ack_delay, ack_min, ack_max);
      next_ack_delay = -1;
      source_state = S_WAIT;
    end
    else begin
      case (source_state)
        S_WAIT: begin
          if (stim_step_req !== 1'b1 && !late_ack) begin
            cancelled++;
            source_state = S_IDLE;
          end
          else if (source_count > 0) begin
            source_count--;
          end
          else begin
            stim_step_ack = 1'b1;
            steps++;
            if (verbose)
              $display("  source: step %0d acknowledged in cycle %0d", steps, cycle);
            if (steps < 256)
              ack_cycle[steps] = cycle;
            if (source_steps_entries)
              entry = entry_offset + steps;
            if (sync_at_step)
              sync_left = random_range(1, 3);
            source_state = S_ACKED;
          end
        end
        S_ACKED: begin
          if (stim_step_req !== 1'b1) begin
            source_count = pick(next_drop_delay, drop_min, drop_max);
            next_drop_delay = -1;
            source_state = S_DROP;
          end
        end
        S_DROP: begin
          if (source_count > 0) begin
            source_count--;
          end
          else begin
            stim_step_ack = 1'b0;
            if (verbose)
              $display("  source: acknowledge of step %0d dropped in cycle %0d", steps, cycle);
            source_count = pick(next_lock_delay, lock_min, lock_max);
            next_lock_delay = -1;
            trim_pulse_seen = 1'b0;
            source_state = align_lock ? S_ALIGN : S_LOCK;
          end
        end
        S_ALIGN: begin
          if (trim_pulse_seen) begin
            source_count = 8;
            source_state = S_LOCK;
          end
        end
        S_LOCK: begin
          if (source_count > 0) begin
            source_count--;
          end
          else begin
            stim_lock = 1'b1;
            if (steps < 256)
              lock_cycle[steps] = cycle;
            source_state = S_IDLE;
          end
        end
        default: source_state = S_IDLE;
      endcase
    end
  end

  task automatic source_defaults();
    ack_min = 1;
    ack_max = 20;
    drop_min = 0;
    drop_max = 20;
    lock_min = 20;
    lock_max = 300;
    sync_at_step = 1'b0;
    late_ack = 1'b0;
    align_lock = 1'b0;
    source_steps_entries = 1'b1;
    next_ack_delay = -1;
    next_drop_delay = -1;
    next_lock_delay = -1;
  endtask

  // Step handshake rules at the port
  bit req_before = 1'b0;
  bit ack_before = 1'b0;
  int req_rises = 0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (stim_step_req !== 1'b0)
        fail("stim_step_req is not low while core_rst_n is asserted");
    end
    else begin
      if (stim_step_req && !req_before) begin
        req_rises++;
        if (ack_before)
          fail("stim_step_req rose while stim_step_ack was high");
      end
      if (!stim_step_req && req_before && !ack_before)
        fail("stim_step_req fell before stim_step_ack rose");
    end
    req_before = stim_step_req === 1'b1;
    ack_before = stim_step_ack;
  end

  // Result port: log every beat, hold rules while res_ready is low
  logic [67:0] beat_log [0:LOG_SIZE - 1];
  longint      beat_cycle [0:LOG_SIZE - 1];
  int          beat_count = 0;
  bit          holding = 1'b0;
  logic [67:0] held = '0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (res_valid !== 1'b0)
        fail("res_valid is not low while core_rst_n is asserted");
      holding = 1'b0;
    end
    else begin
      if (holding) begin
        if (res_valid !== 1'b1)
          fail("res_valid fell while res_ready was low");
        if ({res_tag, res_data} !== held)
          fail($sformatf("result changed while res_ready was low: %h, held %h", {res_tag, res_data}, held));
      end
      if (res_valid === 1'b1 && res_ready) begin
        if (beat_count < LOG_SIZE) begin
          beat_log[beat_count] = {res_tag, res_data};
          beat_cycle[beat_count] = cycle;
        end
        beat_count++;
      end
      holding = res_valid === 1'b1 && !res_ready;
      held = {res_tag, res_data};
    end
  end

  // Trim port: log every pulse, the word changes only with a pulse
  logic [15:0] trim_log [0:LOG_SIZE - 1];
  longint      trim_cycle [0:LOG_SIZE - 1];
  int          trim_count = 0;
  logic [15:0] trim_before = '0;
  bit          trim_watch = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      if (stim_trim_valid !== 1'b0)
        fail("stim_trim_valid is not low while core_rst_n is asserted");
      trim_watch = 1'b0;
    end
    else begin
      if (trim_watch && stim_trim !== trim_before && stim_trim_valid !== 1'b1)
        fail($sformatf("stim_trim changed from %04h to %04h without stim_trim_valid", trim_before, stim_trim));
      if (stim_trim_valid === 1'b1) begin
        if (trim_count < LOG_SIZE) begin
          trim_log[trim_count] = stim_trim;
          trim_cycle[trim_count] = cycle;
        end
        trim_count++;
        trim_pulse_seen = 1'b1;
      end
      trim_watch = 1'b1;
      trim_before = stim_trim;
    end
  end

  // Resets
  task automatic check_core_outputs_low(input string what);
    #1;
    if (res_valid !== 1'b0 || stim_trim_valid !== 1'b0 || stim_step_req !== 1'b0)
      fail($sformatf("%s: res_valid %b, stim_trim_valid %b, stim_step_req %b one ns after core_rst_n fell",
                     what, res_valid, stim_trim_valid, stim_step_req));
  endtask

  logic [31:0] filter_written = 32'hFFFFFFFF;
  longint filter_cycle = 0;

  task automatic core_reset(input real width_ns);
    filter_written = 32'hFFFFFFFF;
    core_rst_n = 1'b0;
    check_core_outputs_low("core reset");
    #(width_ns - 1.0);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input real width_ns);
    ring_rst_n = 1'b0;
    #1;
    if (ring_out_frame !== 1'b0)
      fail("ring_out_frame is not low one ns after ring_rst_n fell");
    #(width_ns - 1.0);
    ring_rst_n = 1'b1;
  endtask

  task automatic start_up();
    section("reset both domains");
    filter_written = 32'hFFFFFFFF;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    res_ready = 1'b0;
    #(400.0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    #(3.3);
    core_rst_n = 1'b1;
    wait_ring(10);
    for (int i = 0; i < 4; i++)
      coef_loaded[i] = 1'b0;
    expect_read(A_ID, ID_VALUE, "ID after reset");
  endtask

  // Loading
  task automatic load_nco_table(input bit read_back);
    section("load the standard NCO table over the ring, 512 words");
    for (int i = 0; i < 512; i++)
      ring_write(A_NCO + 16'(i), nco_words[i]);
    $display("  wrote 512 table words, each answered OK");
    if (read_back) begin
      logic [31:0] data;
      for (int i = 0; i < 512; i++) begin
        ring_read(A_NCO + 16'(i), data);
        if (data != nco_words[i])
          fail($sformatf("NCO table word %0d reads %08h, expected %08h", i, data, nco_words[i]));
      end
      check(1'b1, "NCO table read back while halted, 512 words equal");
    end
  endtask

  task automatic load_coefficients(input int set, input int count);
    if (coef_loaded[set])
      return;
    section($sformatf("load coefficient set %0d over the ring, %0d words", set, count));
    for (int i = 0; i < count; i++)
      ring_write(A_COEF + 16'(128 * set + i), coef_words[128 * set + i]);
    coef_loaded[set] = 1'b1;
  endtask

  // Writes the case's registers with the sequencer stopped and the NCO running, then syncs
  task automatic configure_registers(input bit level_now);
    ring_write(A_CTRL, 32'h0);
    if (par[P_FILTER] != filter_written) begin
      ring_write(A_FILTER, par[P_FILTER]);
      filter_written = par[P_FILTER];
      filter_cycle = cycle;
    end
    ring_write(A_SWEEP, par[P_SWEEP]);
    ring_write(A_AVERAGE, par[P_AVERAGE]);
    ring_write(A_SETTLE, par[P_SETTLE]);
    ring_write(A_TIMEOUT, par[P_TIMEOUT]);
    ring_write(A_FLOOR, par[P_FLOOR]);
    ring_write(A_TARGET, par[P_TARGET]);
    ring_write(A_GAIN, par[P_GAIN]);
    ring_write(A_CLAMP, par[P_CLAMP]);
    ring_write(A_TRIM, par[P_TRIM]);
    ring_write(A_FTW, par[P_FTW]);
    ring_write(A_CTRL, level_now ? (par[P_CTRL] & ~(RUN | HOLD)) : 32'h0);
    sync_pulse(random_range(1, 3));
  endtask

  // Waits for a full filter window, after which the outputs hold only samples after the set-up
  // The first output after a FILTER write comes (T + 3)R cycles after it, so T + 4 windows suffice there.
  task automatic wait_steady();
    longint deadline;
    deadline = cycle + longint'(par[P_STEADY]);
    if (deadline < filter_cycle + longint'(taps + 4) * rate)
      deadline = filter_cycle + longint'(taps + 4) * rate;
    while (cycle < deadline)
      @(posedge core_clk);
  endtask

  task automatic wait_outputs(input int count);
    wait_cycles(longint'(count) * 2 * rate);
  endtask

  // Case set-up process, so that its long sequence of accesses exists once
  string prepare_name = "";
  bit    prepare_level = 1'b0;
  bit    prepare_request = 1'b0;

  initial begin : case_host
    forever begin
      wait (prepare_request);
      if (prepare_name != "") begin
        load_case(prepare_name);
        load_coefficients(par[P_SET], par[P_WORDS]);
        entry = 0;
      end
      configure_registers(prepare_level);
      prepare_request = 1'b0;
    end
  end

  task automatic prepare(input string name, input bit level_now);
    prepare_name = name;
    prepare_level = level_now;
    prepare_request = 1'b1;
    wait (!prepare_request);
  endtask

  task automatic configure(input bit level_now);
    prepare("", level_now);
  endtask

  // Results
  task automatic wait_beats(input int count, input longint limit, input string what);
    longint start;
    start = cycle;
    while (beat_count < count) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        fail($sformatf("%s: %0d beats after %0d cycles, expected %0d", what, beat_count, limit, count));
    end
  endtask

  function automatic string beat_text(input logic [67:0] beat);
    return $sformatf("re %08h im %08h tag %1h", beat[63:32], beat[31:0], beat[67:64]);
  endfunction

  task automatic compare_beat(input int index, input logic [67:0] value, input string what);
    logic [67:0] got;
    got = beat_log[index];
    if (got !== value)
      fail($sformatf("%s: beat %0d is %s, expected %s", what, index, beat_text(got), beat_text(value)));
    $display("  ok   %s: beat %0d %s", what, index, beat_text(got));
  endtask

  task automatic expect_stream(input int first_beat, input int first_expected, input int count,
                               input longint limit, input string what);
    for (int i = 0; i < count; i++) begin
      wait_beats(first_beat + i + 1, limit, what);
      compare_beat(first_beat + i, expected[1 + first_expected + i], what);
    end
  endtask

  task automatic expect_no_beats(input int count_now, input longint span, input string what);
    wait_cycles(span);
    check(beat_count == count_now, $sformatf("%s: no result beat in %0d cycles (%0d beats seen)", what, span,
                                             beat_count - count_now));
  endtask

  task automatic stop_sequencer();
    logic [31:0] data;
    ring_write(A_CTRL, 32'h0);
    for (int i = 0; i < 200; i++) begin
      ring_read(A_STATUS, data);
      if (data[0] == 1'b0)
        break;
    end
    check(data[0] == 1'b0 && data[6:4] == 3'd0, $sformatf("sequencer stopped: STATUS %08h", data));
  endtask

  task automatic wait_idle(input longint limit, output logic [31:0] status);
    longint start;
    start = cycle;
    ring_read(A_STATUS, status);
    while (status[0]) begin
      if (cycle - start > limit)
        fail("the sequencer did not return to idle");
      wait_cycles(200);
      ring_read(A_STATUS, status);
    end
  endtask

  // Counts filter outputs between the lock of a step and the first beat of its point
  task automatic check_output_counts(input int first_step, input int first_beat, input int points, input int nominal,
                                     input string what);
    for (int p = 0; p < points; p++) begin
      longint lock_at;
      longint result_at;
      int outputs;
      lock_at = lock_cycle[first_step + p];
      result_at = beat_cycle[first_beat + 2 * p];
      outputs = 0;
      for (int i = 0; i < trim_count && i < LOG_SIZE; i++)
        if (trim_cycle[i] > lock_at && trim_cycle[i] <= result_at)
          outputs++;
      // Every output that the sequencer counts has its trim pulse after the lock and before the result, so the
      // count is never below the nominal. The result leaves within 2R of its last output from R = 256 on, so the
      // count can't exceed the nominal there.
      check(outputs >= nominal && outputs <= nominal + (rate >= 256 ? 0 : 1),
            $sformatf("%s: point %0d has %0d filter outputs from lock to result, T/2 + 2 + Settle + 2^m = %0d", what,
                      p, outputs, nominal));
    end
  endtask

  // Runs a stepped sweep of the loaded case and checks every beat and the step count
  task automatic run_sweep(input string what, input int points);
    int first_beat;
    int first_step;
    logic [31:0] status;
    first_beat = beat_count;
    first_step = steps + 1;
    entry_offset = 0 - steps;
    res_ready = 1'b1;
    ring_write(A_CTRL, (par[P_CTRL] & ~HOLD) | RUN);
    expect_stream(first_beat, 0, par[P_BEATS], longint'(points) * 4 * rate * (taps + 40) + 40000, what);
    wait_idle(400000, status);
    check(steps - first_step + 1 == points, $sformatf("%s: the source made %0d steps for %0d points", what,
                                                      steps - first_step + 1, points));
    check_output_counts(first_step, first_beat, points, par[P_OUTPUTS], what);
  endtask

  // Tests
  task automatic test_workload();
    longint first;
    longint last;
    int ratio0;
    int first_trim;
    int first_beat;
    section("workload: R = 32, hold, m = 0, res_ready high");
    start_up();
    load_nco_table(1'b0);
    prepare("workload", 1'b0);
    wait_steady();
    first_trim = trim_count;
    ring_write(A_TRIM, par[P_TRIM]);
    wait_cycles(40);
    check(trim_count == first_trim + 1 && trim_log[first_trim] == par[P_TRIM][15:0],
          $sformatf("TRIM write gives one stim_trim_valid pulse with %04h", par[P_TRIM][15:0]));
    first_trim = trim_count;
    first_beat = beat_count;
    res_ready = 1'b1;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    expect_stream(first_beat, 0, par[P_BEATS], 20000, "workload result");
    ratio0 = 0;
    first = 0;
    last = 0;
    for (int i = first_beat; i < first_beat + par[P_BEATS]; i++)
      if (beat_log[i][64] == 1'b0) begin
        if (ratio0 == 0)
          first = beat_cycle[i];
        last = beat_cycle[i];
        ratio0++;
      end
    if ((last - first) % (ratio0 - 1) == 0)
      $display("FIGURE output_cycles %0d", (last - first) / (ratio0 - 1));
    else
      $display("FIGURE output_cycles %0.3f", real'(last - first) / real'(ratio0 - 1));
    check((last - first) == 64 * (ratio0 - 1),
          $sformatf("mean interval of ratio 0 results over %0d results is %0.3f cycles, 2R = 64", ratio0,
                    real'(last - first) / real'(ratio0 - 1)));
    for (int i = first_beat + 1; i < first_beat + par[P_BEATS]; i++)
      if (beat_log[i][64] == beat_log[i - 1][64])
        fail("ratio 0 and ratio 1 beats do not alternate");
    check(1'b1, "beats alternate ratio 0, ratio 1");
    check_trims(first_trim, trim_expected[0] < 100 ? trim_expected[0] : 100, 64, "workload leveling");
    stop_sequencer();
  endtask

  task automatic check_trims(input int first, input int count, input int interval, input string what);
    longint start;
    start = cycle;
    while (trim_count < first + count) begin
      @(posedge core_clk);
      if (cycle - start > longint'(count + 4) * interval + 2000)
        fail($sformatf("%s: %0d stim_trim_valid pulses, expected %0d", what, trim_count - first, count));
    end
    for (int i = 0; i < count; i++) begin
      if (trim_log[first + i] !== trim_expected[1 + i])
        fail($sformatf("%s: trim %0d is %04h, expected %04h", what, i, trim_log[first + i], trim_expected[1 + i]));
      if (i > 0 && trim_cycle[first + i] - trim_cycle[first + i - 1] != interval)
        fail($sformatf("%s: pulses %0d and %0d are %0d cycles apart, expected 2R = %0d", what, i - 1, i,
                       trim_cycle[first + i] - trim_cycle[first + i - 1], interval));
    end
    check(1'b1, $sformatf("%s: %0d trims %04h .. %04h equal the model, one pulse every %0d cycles", what, count,
                          trim_expected[1], trim_expected[count], interval));
  endtask

  task automatic test_load();
    logic [31:0] data;
    frame_t bytes;
    int length;
    int first;
    int first_beat;
    int first_trim;
    section("load: registers, ring frames, NCO table, coefficients, point buffers, DR3");
    start_up();
    load_case("load");

    section("reset values");
    begin
      logic [31:0] reset_value [0:14];
      reset_value = '{ID_VALUE, 32'h00000010, 32'h0, 32'h0, 32'h00000005, 32'h00010000, 32'h0, 32'h00010000,
                      32'h0, 32'h0, 32'h0, 32'h0, 32'hFFFF0000, 32'h0, 32'h0};
      for (int i = 0; i < 15; i++)
        expect_read(16'(i), reset_value[i], $sformatf("register %0d reset value", i));
    end
    check(stim_trim == 16'h0000, "stim_trim is 0 after reset");

    section("register fields, unused bits and clamped fields");
    begin
      logic [15:0] address [0:20];
      logic [31:0] written [0:20];
      logic [31:0] reads [0:20];
      address = '{A_CTRL, A_CTRL, A_CTRL, A_FTW, A_FILTER, A_FILTER, A_FILTER, A_FILTER, A_FILTER, A_SWEEP,
                  A_AVERAGE, A_AVERAGE, A_AVERAGE, A_SETTLE, A_SETTLE, A_TIMEOUT, A_FLOOR, A_TARGET, A_GAIN,
                  A_CLAMP, A_FILTER};
      written = '{32'hFFFFFFF0, 32'h00000016, 32'h00000010, 32'hA5C30F69, 32'h00000000, 32'h00000004,
                  32'h0000000D, 32'hFFFFFFFF, 32'h00000027, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'h00000009,
                  32'h00000053, 32'hFFFFFFFF, 32'h0000BEEF, 32'hFFFFFFFF, 32'hDEADBEEF, 32'h8BADF00D,
                  32'hFFFFFFFF, 32'h1234ABCD, 32'h00000005};
      reads = '{32'h00000010, 32'h00000016, 32'h00000010, 32'hA5C30F69, 32'h00000005, 32'h00000005,
                32'h0000000C, 32'h0000003C, 32'h00000027, 32'hFFFF01FF, 32'h00000078, 32'h00000008,
                32'h00000053, 32'h00FFFFFF, 32'h0001BEEF, 32'h0000FFFF, 32'hDEADBEEF, 32'h8BADF00D,
                32'h0000001F, 32'h1234ABCD, 32'h00000005};
      for (int i = 0; i < 21; i++)
        write_read(address[i], written[i], reads[i], $sformatf("register %0d written %08h", address[i], written[i]));
    end
    first_trim = trim_count;
    write_read(A_TRIM, 32'hFFFF5AA5, 32'h00005AA5, "TRIM field");
    wait_cycles(20);
    check(trim_count == first_trim + 1 && stim_trim == 16'h5AA5,
          "TRIM write pulses stim_trim_valid once and drives stim_trim = 5AA5");

    section("read-only registers and addresses without a register");
    expect_status(CMD_WRITE, A_ID, 32'h0, BAD_ADDRESS, "write to ID");
    expect_status(CMD_WRITE, A_STATUS, 32'hFFFFFFFF, BAD_ADDRESS, "write to STATUS");
    expect_status(CMD_WRITE, A_POSITION, 32'hFFFFFFFF, BAD_ADDRESS, "write to POSITION");
    expect_read(A_ID, ID_VALUE, "ID unchanged");
    expect_read(A_STATUS, 32'h0, "STATUS unchanged");
    expect_read(A_POSITION, 32'h0, "POSITION unchanged");
    foreach_bad_address();

    section("bad frames");
    first_trim = trim_count;
    for (int f = 6; f <= 13; f++) begin
      first = seen_count;
      frame_from_table(f, bytes, length);
      ring_send(bytes, length);
      expect_response(first, sent_cycle[length - 1], BAD_FRAME, $sformatf("frame of %0d bytes, command %02h", length,
                                                                           length > 1 ? bytes[1] : 8'h00));
    end
    wait_cycles(20);
    check(trim_count == first_trim, "bad frames wrote nothing (no stim_trim_valid)");
    expect_read(A_TRIM, 32'h00005AA5, "TRIM unchanged after bad frames");
    overlong_writes();

    section("forwarding: hop count decreased, responses unchanged, two ring cycles, byte for byte");
    for (int f = 1; f <= 5; f++)
      forward_check(f, 14 + f);

    section("a frame that arrives while a response is sent is dropped whole");
    begin
      frame_t request;
      frame_t other;
      int other_length;
      int index;
      request_frame(CMD_READ, A_ID, 32'h0, request, length);
      first = seen_count;
      ring_send(request, length);
      while (ring_out_frame !== 1'b1)
        @(posedge ring_clk);
      frame_from_table(2, other, other_length);
      ring_send(other, other_length);
      wait_frame(first, 100, index);
      check(index == first && seen_bytes[first % 1024][0] == 8'h80 && seen_length[first % 1024] == 6 &&
            {seen_bytes[first % 1024][2], seen_bytes[first % 1024][3], seen_bytes[first % 1024][4],
             seen_bytes[first % 1024][5]} == ID_VALUE, "response to the read of ID complete");
      expect_silence(first + 1, 200, "frame arriving during the response dropped");
    end

    section("a response waits for the end of a frame that is being forwarded");
    begin
      frame_t request;
      frame_t other;
      frame_t forwarded;
      int other_length;
      int forwarded_length;
      int index;
      request_frame(CMD_READ, A_ID, 32'h0, request, length);
      frame_from_table(5, other, other_length);
      frame_from_table(19, forwarded, forwarded_length);
      first = seen_count;
      ring_send(request, length);
      ring_send(other, other_length);
      wait_frame(first, 100, index);
      compare_frame(first, forwarded, forwarded_length, sent_cycle[0] + 2, "forwarded frame first");
      wait_frame(first + 1, 100, index);
      check(index == first + 1 && seen_bytes[index % 1024][0] == 8'h80 && seen_length[index % 1024] == 6 &&
            {seen_bytes[index % 1024][2], seen_bytes[index % 1024][3], seen_bytes[index % 1024][4],
             seen_bytes[index % 1024][5]} == ID_VALUE, "then the whole response to the read of ID");
      check(seen_start[(first + 1) % 1024] > seen_start[first % 1024] + forwarded_length,
            "response starts after the forwarded frame has ended");
    end

    section("NCO table: performed while halted");
    load_nco_table(1'b1);

    section("coefficients and point buffers: performed while the sequencer is stopped");
    load_coefficients(par[P_SET], par[P_WORDS]);
    for (int set = 1; set < 4; set++) begin
      write_read(A_COEF + 16'(128 * set), 32'h0001_0000 * set + 32'h1111, 32'h0001_0000 * set + 32'h1111,
                 $sformatf("coefficient set %0d word 0", set));
      write_read(A_COEF + 16'(128 * set + 127), 32'hF00D_0000 + set, 32'hF00D_0000 + set,
                 $sformatf("coefficient set %0d word 127", set));
    end
    for (int i = 0; i < par[P_WORDS]; i++)
      expect_read(A_COEF + 16'(i), coef_words[i], $sformatf("coefficient set 0 word %0d", i));
    for (int n = 0; n < 4; n++) begin
      write_read(A_POINT + 16'(512 * n), 32'h1357_0000 + n, 32'h1357_0000 + n, $sformatf("point buffer %0d point 0", n));
      write_read(A_POINT + 16'(512 * n + 511), 32'h2468_0000 + n, 32'h2468_0000 + n,
                 $sformatf("point buffer %0d point 511", n));
    end

    section("DR3: shared resources while the NCO and the sequencer run, results undisturbed");
    configure(1'b0);
    wait_steady();
    first_beat = beat_count;
    res_ready = 1'b1;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    wait_beats(first_beat + 4, 4000, "first results");
    expect_status(CMD_READ, A_NCO + 16'd7, 32'h0, REFUSED, "DR3: NCO table read while the NCO runs");
    expect_status(CMD_WRITE, A_NCO + 16'd7, 32'h0, REFUSED, "DR3: NCO table write while the NCO runs");
    expect_status(CMD_WRITE, A_NCO + 16'd300, 32'hFFFFFFFF, REFUSED, "DR3: NCO table write while the NCO runs");
    expect_status(CMD_READ, A_NCO + 16'd511, 32'h0, REFUSED, "DR3: NCO table read while the NCO runs");
    expect_status(CMD_READ, A_COEF + 16'd3, 32'h0, REFUSED, "coefficient read while the sequencer runs");
    expect_status(CMD_WRITE, A_COEF + 16'd3, 32'h0, REFUSED, "coefficient write while the sequencer runs");
    expect_status(CMD_WRITE, A_COEF + 16'd300, 32'h0, REFUSED, "coefficient write while the sequencer runs");
    expect_status(CMD_WRITE, A_POINT, 32'h0, REFUSED, "point buffer write while the sequencer runs");
    expect_status(CMD_WRITE, A_POINT + 16'd1536, 32'h0, REFUSED, "point buffer write while the sequencer runs");
    expect_read(A_POINT + 16'd0, expected[1][63:32], "point buffer 0 read while running, ratio 0 real");
    expect_read(A_POINT + 16'd512, expected[1][31:0], "point buffer 1 read while running, ratio 0 imaginary");
    expect_read(A_POINT + 16'd1024, expected[2][63:32], "point buffer 2 read while running, ratio 1 real");
    expect_read(A_POINT + 16'd1536, expected[2][31:0], "point buffer 3 read while running, ratio 1 imaginary");
    expect_status(CMD_READ, A_NCO + 16'd100, 32'h0, REFUSED, "DR3: NCO table read while the NCO runs");
    expect_status(CMD_WRITE, A_NCO + 16'd100, 32'h0, REFUSED, "DR3: NCO table write while the NCO runs");
    expect_stream(first_beat, 0, par[P_BEATS], 40000, "DR3: results while the table is accessed");
    stop_sequencer();
    expect_read(A_COEF + 16'd3, coef_words[3], "refused coefficient write not performed");
    expect_read(A_POINT, expected[1][63:32], "refused point buffer write not performed");
    expect_read(A_POINT + 16'd511, 32'h2468_0000, "point buffer 0 point 511 unchanged by the run");
    expect_status(CMD_READ, A_NCO + 16'd7, 32'h0, REFUSED, "DR3: NCO table read while the NCO runs and the sequencer stops");
    ring_write(A_CTRL, HALT);
    expect_read(A_NCO + 16'd7, nco_words[7], "DR3: refused table write not performed, read while halted");
    expect_read(A_NCO + 16'd300, nco_words[300], "DR3: refused table write not performed, read while halted");
    expect_read(A_NCO + 16'd100, nco_words[100], "DR3: refused table write not performed, read while halted");
    write_read(A_NCO + 16'd7, 32'h1234_5678, 32'h1234_5678, "DR3: table write while halted is performed");
    write_read(A_NCO + 16'd7, nco_words[7], nco_words[7], "DR3: table word restored");

    section("NCO magnitude clipped to 0 and to 32767 by two changed table words");
    load_case("nco_clip");
    write_read(A_NCO + 16'd255, par[P_EXTRA], par[P_EXTRA], "table word 255 with S = 100, D = -1000");
    write_read(A_NCO + 16'd511, par[P_EXTRA + 1], par[P_EXTRA + 1], "table word 511 with S = 32767, D = 1000");
    configure(1'b0);
    wait_steady();
    first_beat = beat_count;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    expect_stream(first_beat, 0, par[P_BEATS], 20000, "NCO clip result");
    stop_sequencer();
    ring_write(A_CTRL, HALT);
    write_read(A_NCO + 16'd255, nco_words[255], nco_words[255], "table word 255 restored");
    write_read(A_NCO + 16'd511, nco_words[511], nco_words[511], "table word 511 restored");
  endtask

  task automatic write_read(input logic [15:0] address, input logic [31:0] value, input logic [31:0] reads,
                            input string what);
    ring_write(address, value);
    expect_read(address, reads, what);
  endtask

  task automatic foreach_bad_address();
    logic [15:0] addresses [0:7];
    addresses[0] = 16'h000F;
    addresses[1] = 16'h0010;
    addresses[2] = 16'h0FFF;
    addresses[3] = 16'h1200;
    addresses[4] = 16'h2200;
    addresses[5] = 16'h3800;
    addresses[6] = 16'h8000;
    addresses[7] = 16'hFFFF;
    for (int i = 0; i < 8; i++) begin
      expect_status(CMD_READ, addresses[i], 32'h0, BAD_ADDRESS, "read of an address without a register");
      expect_status(CMD_WRITE, addresses[i], 32'h0, BAD_ADDRESS, "write to an address without a register");
    end
  endtask

  // Write frames longer than eight bytes, then a whole write of the same register
  task automatic overlong_writes();
    frame_t bytes;
    int length;
    int first;
    int lengths [0:3];
    logic [15:0] address;
    lengths = '{9, 12, 16, 40};
    section("over-long write frames: BAD_FRAME, register unchanged, next write whole");
    for (int i = 0; i < 4; i++) begin
      int first_trim;
      address = i % 2 == 0 ? A_FLOOR : A_TRIM;
      ring_write(address, 32'h0000_1234 + i);
      first_trim = trim_count;

      // Fill the tail with bytes unlike the data, so that a word taken from it would show
      request_frame(CMD_WRITE, address, 32'hC3A5_0F96 + i, bytes, length);
      for (int j = 8; j < lengths[i]; j++)
        bytes[j] = bytes[j - 4] ^ 8'(j);
      first = seen_count;
      ring_send(bytes, lengths[i]);
      expect_response(first, sent_cycle[lengths[i] - 1], BAD_FRAME,
                      $sformatf("write frame of %0d bytes to %04h", lengths[i], address));
      wait_cycles(20);
      check(trim_count == first_trim, $sformatf("write frame of %0d bytes: no stim_trim_valid", lengths[i]));
      expect_read(address, 32'h0000_1234 + i, $sformatf("write frame of %0d bytes: register unchanged", lengths[i]));
      write_read(address, 32'h0000_5678 + i, 32'h0000_5678 + i,
                 $sformatf("whole write after the frame of %0d bytes", lengths[i]));
    end
  endtask

  task automatic expect_response(input int first, input longint after_cycle, input logic [7:0] status_wanted,
                                 input string what);
    int index;
    logic [7:0] status;
    logic [31:0] data;
    wait_frame(first, 1000, index);
    if (index < 0)
      fail({what, ": no response"});
    take_response(index, 1'b0, after_cycle, status, data);
    check(status == status_wanted, $sformatf("%s: status %02h, expected %02h", what, status, status_wanted));
  endtask

  task automatic compare_frame(input int index, input frame_t bytes, input int length, input longint start,
                               input string what);
    int slot;
    if (index < 0 || seen_count <= index)
      fail({what, ": no frame on ring_out"});
    slot = index % 1024;
    if (seen_length[slot] != length)
      fail($sformatf("%s: %0d bytes on ring_out, expected %0d", what, seen_length[slot], length));
    for (int i = 0; i < length; i++)
      if (seen_bytes[slot][i] != bytes[i])
        fail($sformatf("%s: byte %0d is %02h, expected %02h", what, i, seen_bytes[slot][i], bytes[i]));
    if (seen_start[slot] != start)
      fail($sformatf("%s: starts in ring cycle %0d, expected %0d", what, seen_start[slot], start));
    $display("  ok   %s: %0d bytes, two ring cycles after the input", what, length);
  endtask

  task automatic forward_check(input int frame, input int expected_frame);
    frame_t bytes;
    frame_t forwarded;
    int length;
    int forwarded_length;
    int first;
    int index;
    frame_from_table(frame, bytes, length);
    frame_from_table(expected_frame, forwarded, forwarded_length);
    first = seen_count;
    ring_send(bytes, length);
    wait_frame(first, 100, index);
    compare_frame(index, forwarded, forwarded_length, sent_cycle[0] + 2,
                  $sformatf("forward of a frame with first byte %02h", bytes[0]));
    expect_silence(first + 1, 20, "nothing else forwarded");
  endtask

  task automatic test_sweep();
    logic [31:0] data;
    int first_beat;
    section("sweep: steps, lock, flush, settle, averaging over sweeps, weak reference (DR12)");
    start_up();
    load_nco_table(1'b0);
    prepare("sweep_avg", 1'b1);
    source_defaults();
    sync_at_step = 1'b1;
    res_ready = 1'b1;

    section("four points, three sweeps, m = 2, s = 1, K = 2, FLOOR 100000");
    fork
      run_sweep("sweep result", 12);
      begin
        wait (steps == 5 && stim_lock == 1'b1);
        next_lock_delay = 3000;
        wait (steps == 6 && stim_step_ack == 1'b0 && stim_lock == 1'b0);
        wait_cycles(300);
        expect_read(A_POSITION, 32'h0001_0001, "POSITION while waiting for lock in sweep 1, point 1");
        ring_read(A_STATUS, data);
        check(data[0] == 1'b1 && data[6:4] == 3'd2, $sformatf("STATUS while waiting for lock: %08h, state 2", data));
        wait (steps == 7 && stim_lock == 1'b1);
        next_ack_delay = 2500;
        wait (stim_step_req == 1'b1);
        wait_cycles(300);
        ring_read(A_STATUS, data);
        check(data[0] == 1'b1 && data[6:4] == 3'd1, $sformatf("STATUS during the step: %08h, state 1", data));
        expect_read(A_POSITION, 32'h0001_0003, "POSITION during the step to sweep 1, point 3");
      end
    join
    ring_read(A_STATUS, data);
    check(data == 32'h0000_0002, $sformatf("STATUS after three sweeps: %08h, settled, idle, no time-out", data));
    ring_read(A_POSITION, data);
    check(data[31:16] == 16'd3, $sformatf("POSITION %08h after three sweeps: three completed", data));
    ring_read(A_CTRL, data);
    check(data[0] == 1'b0, "CTRL.run cleared after the last sweep");
    check(cancelled == 0, "no step request cancelled");
    $display("  DR12: point 2 was weak in sweep 0 (empty marker, weak tag), valid in sweeps 1 and 2");
    $display("  DR12: point 1 was weak in sweep 1 (value of sweep 0 kept, weak tag), point 3 weak always");

    section("settle time-out: K = 255, TIMEOUT = 3");
    prepare("sweep_timeout", 1'b1);
    run_sweep("time-out result", 2);
    ring_read(A_STATUS, data);
    check(data == 32'h0002_0000, $sformatf("STATUS after two time-outs: %08h, count 2, last point not settled", data));

    section("stop during a point: flush, settle, acquire and step states");
    source_steps_entries = 1'b0;
    entry = 1;
    ring_write(A_SETTLE, 32'h00FF_0200);
    ring_write(A_TIMEOUT, 32'h0);
    ring_write(A_SWEEP, 32'h0000_0000);
    first_beat = beat_count;
    ring_write(A_CTRL, LEVEL | RUN);
    wait (stim_lock == 1'b0);
    wait (stim_lock == 1'b1);
    wait_outputs(5);
    ring_read(A_STATUS, data);
    check(data[0] == 1'b1 && data[6:4] == 3'd3, $sformatf("STATUS during the flush: %08h, state 3", data));
    expect_read(A_POSITION, 32'h0000_0000, "POSITION restarts at point 0 of sweep 0");
    wait_steady();
    ring_read(A_STATUS, data);
    check(data[0] == 1'b1 && data[6:4] == 3'd4, $sformatf("STATUS while settling with K = 255: %08h, state 4", data));
    stop_sequencer();
    expect_no_beats(first_beat, 3000, "stopped point gives no result");

    ring_write(A_CTRL, LEVEL | RUN);
    wait (stim_lock == 1'b0);
    wait (stim_lock == 1'b1);
    wait_outputs(3);
    ring_read(A_STATUS, data);
    check(data[0] == 1'b1 && data[6:4] == 3'd3, $sformatf("STATUS during the flush: %08h, state 3", data));
    stop_sequencer();
    expect_no_beats(first_beat, 3000, "point stopped in the flush gives no result");

    ring_write(A_SETTLE, 32'h0001_0200);
    ring_write(A_AVERAGE, 32'h0000_0006);
    ring_write(A_CTRL, LEVEL | RUN);
    wait (stim_lock == 1'b0);
    wait (stim_lock == 1'b1);
    wait_outputs(taps / 2 + 2 + 1 + 8);
    ring_read(A_STATUS, data);
    check(data[0] == 1'b1 && data[6:4] == 3'd5, $sformatf("STATUS while acquiring 64 outputs: %08h, state 5", data));
    stop_sequencer();
    expect_no_beats(first_beat, 3000, "stopped point gives no result");

    begin
      int steps_before;
      int rises_before;
      steps_before = steps;
      next_ack_delay = 1500;
      ring_write(A_CTRL, LEVEL | RUN);
      wait (stim_step_req == 1'b1);
      rises_before = req_rises;
      ring_write(A_CTRL, 32'h0);
      check(stim_step_req == 1'b1 && stim_step_ack == 1'b0, "stop during the step: request still high");
      wait (stim_step_ack == 1'b1);
      wait (stim_step_req == 1'b0);
      wait_cycles(2000);
      ring_read(A_STATUS, data);
      check(data[0] == 1'b0 && data[6:4] == 3'd0, $sformatf("stop during the step: handshake finished, STATUS %08h", data));
      check(steps == steps_before + 1 && req_rises == rises_before, "stop during the step: one step, no new request");
      expect_no_beats(first_beat, 100, "stopped point gives no result");
    end
  endtask

  task automatic test_reverse();
    logic [31:0] data;
    section("reverse: a2 is the reference, R = 64, coefficient set 3, LO at 3/16 of the sample rate");
    start_up();
    load_nco_table(1'b0);
    prepare("reverse", 1'b1);
    source_defaults();
    res_ready = 1'b1;
    run_sweep("reverse result", 6);
    ring_read(A_STATUS, data);
    check(data == 32'h0000_0002, $sformatf("STATUS after two sweeps: %08h", data));
    ring_read(A_POSITION, data);
    check(data[31:16] == 16'd2, $sformatf("POSITION %08h after two sweeps: two completed", data));
  endtask

  task automatic test_backpressure();
    logic [31:0] data;
    int first_beat;
    int taken;
    section("backpressure: DR4, result port with res_ready held, toggled and random");
    start_up();
    load_nco_table(1'b0);
    prepare("backpressure", 1'b1);
    source_defaults();
    ack_max = 4;
    drop_max = 4;
    lock_max = 40;
    res_ready = 1'b0;
    first_beat = beat_count;
    ring_write(A_CTRL, (par[P_CTRL] & ~HOLD) | RUN);

    section("res_ready held low until the queue is full and the sequencer waits");
    data = 0;
    while (!(data[2] && data[6:4] == 3'd6)) begin
      wait_cycles(500);
      ring_read(A_STATUS, data);
      if (cycle > 3000000)
        fail("queue never full");
    end
    check(1'b1, $sformatf("STATUS %08h: queue full, sequencer waits in emit", data));
    wait_cycles(3000);
    ring_read(A_STATUS, data);
    check(data[2] && data[6:4] == 3'd6 && beat_count == first_beat,
          $sformatf("still full and waiting 3000 cycles later, no beat taken: STATUS %08h", data));
    check(res_valid === 1'b1, "res_valid high with a full queue");

    section("res_ready toggled every cycle");
    fork
      begin
        while (beat_count < first_beat + 12) begin
          @(negedge core_clk);
          res_ready = ~res_ready;
        end
      end
      expect_stream(first_beat, 0, 12, 100000, "DR4 toggled ready");
    join
    section("res_ready random");
    fork
      begin
        while (beat_count < first_beat + par[P_BEATS]) begin
          @(negedge core_clk);
          res_ready = random_range(0, 99) < 30;
        end
        res_ready = 1'b1;
      end
      expect_stream(first_beat + 12, 12, par[P_BEATS] - 12, 400000, "DR4 random ready");
    join
    expect_no_beats(beat_count, 2000, "each beat taken exactly once");
    wait_idle(100000, data);
    check(data[2] == 1'b0, "queue not full after draining");

    section("hold mode: res_ready held high, then random, then toggled");
    prepare("bp_hold", 1'b0);
    wait_steady();
    first_beat = beat_count;
    res_ready = 1'b1;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    fork
      begin
        wait (beat_count >= first_beat + 40);
        while (beat_count < first_beat + 80) begin
          @(negedge core_clk);
          res_ready = random_range(0, 1);
        end
        while (beat_count < first_beat + par[P_BEATS]) begin
          @(negedge core_clk);
          res_ready = ~res_ready;
        end
        res_ready = 1'b0;
      end
      expect_stream(first_beat, 0, par[P_BEATS], 100000, "DR4 hold mode");
    join
    data = 0;
    while (!(data[2] && data[6:4] == 3'd6)) begin
      wait_cycles(200);
      ring_read(A_STATUS, data);
    end
    taken = beat_count - first_beat;
    stop_sequencer();
    res_ready = 1'b1;
    wait_cycles(200);
    check(beat_count - first_beat == taken + 8,
          $sformatf("stop while waiting to emit: the 8 queued beats come out, the waiting point gives none (%0d)",
                    beat_count - first_beat - taken));
    taken = beat_count - first_beat;
    check(taken >= par[P_BEATS] && taken % 2 == 0, $sformatf("hold mode: %0d beats, whole points", taken));
    for (int i = first_beat + par[P_BEATS]; i < beat_count; i++)
      compare_beat(i, expected[1 + (i - first_beat) % 2], "queued beat after stop");
  endtask

  task automatic level_case(input string name);
    int first_trim;
    int count;
    logic [31:0] data;
    section($sformatf("leveling %s", name));
    prepare(name, 1'b0);
    wait_steady();
    first_trim = trim_count;
    ring_write(A_TRIM, par[P_TRIM]);
    wait_cycles(4 * rate);
    check(trim_count == first_trim + 1 && trim_log[first_trim] == par[P_TRIM][15:0],
          $sformatf("TRIM write of %04h gives one pulse with leveling off", par[P_TRIM][15:0]));
    first_trim = trim_count;
    count = int'(trim_expected[0]);
    ring_write(A_CTRL, par[P_CTRL] & ~HOLD);
    check_trims(first_trim, count, 2 * rate, name);
    ring_write(A_CTRL, 32'h0);
    wait_cycles(20);
    first_trim = trim_count;
    ring_read(A_TRIM, data);
    check(data[15:0] == stim_trim, $sformatf("TRIM reads the current word %04h", stim_trim));
    wait_cycles(6 * rate);
    check(trim_count == first_trim, "no pulse with leveling off");
  endtask

  // Leveling updates against aimed writes
  localparam logic [31:0] CLAMP_OPEN = 32'hFFFF0000;
  localparam logic [31:0] CLAMP_FLOOR = 32'hFFFF7530;
  localparam logic [31:0] CLAMP_CEILING = 32'h733C0000;
  localparam logic [15:0] TRIM_MARK = 16'd17024;
  localparam int AIM_FIRST = -8;
  localparam int AIM_LAST = 3;
  localparam int AIMS = AIM_LAST - AIM_FIRST + 1;

  longint write_latency = 0;
  longint update_grid = 0;

  function automatic logic [15:0] clamped(input int value, input logic [31:0] clamp);
    if (value < int'(clamp[15:0]))
      return clamp[15:0];
    if (value > int'(clamp[31:16]))
      return clamp[31:16];
    return value[15:0];
  endfunction

  function automatic string offset_text(input longint offset);
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  // Sends a write whose TRIM pulse would come in core cycle `landing`
  // One stretched ring low phase puts the first byte 3 ns after a core_clk edge. Every aimed frame then meets
  // core_clk at the same phase, so the latency measured once holds for all of them.
  task automatic aim_write(input logic [15:0] address, input logic [31:0] data, input longint landing);
    real send_ns;
    real stretch_ns;
    send_ns = period_ns * (real'(landing - write_latency) + 0.5) + 3.0;
    @(posedge ring_clk);
    while (send_ns - $realtime >= 2.5 * ring_ns)
      @(posedge ring_clk);
    stretch_ns = send_ns - $realtime - 1.5 * ring_ns;
    if (stretch_ns < 0.0)
      fail($sformatf("write of %04h aimed at cycle %0d comes too late to send", address, landing));
    ring_stretch_ns = stretch_ns;
    @(negedge ring_clk);
    #1;
    ring_write(address, data);
  endtask

  // Waits for the next stim_trim_valid pulse, which must be an update on the grid
  task automatic next_update(output int index);
    int first;
    first = trim_count;
    while (trim_count == first)
      @(posedge core_clk);
    index = first;
    if ((trim_cycle[index] - update_grid) % longint'(2 * rate) != 0)
      fail($sformatf("pulse in cycle %0d is off the update grid, cycle %0d plus multiples of %0d", trim_cycle[index],
                     update_grid, 2 * rate));
  endtask

  // Aims one write at an update after pulse `start` and checks every pulse up to the update after that one.
  // Returns the landing reached (TRIM) or the clamps the met update took, 0 old and 1 new (LEVEL_CLAMP).
  task automatic write_trial(input logic [15:0] address, input logic [31:0] value, input int offset,
                             input logic [31:0] clamp_before, inout int start, output int outcome,
                             output string miss);
    longint period;
    longint meet;
    longint last;
    longint next;
    longint at;
    logic [15:0] word;
    logic [15:0] word_before;
    logic [15:0] word_after;
    logic [31:0] clamp_after;
    longint pulse_offset;
    int last_update;
    bit written;
    string name;
    string trace;
    period = 2 * rate;
    clamp_after = address == A_CLAMP ? value : clamp_before;
    name = address == A_TRIM ? $sformatf("TRIM write of %0d", value[15:0]) :
           $sformatf("LEVEL_CLAMP write of %08h", value);
    pulse_offset = offset == 0 ? 1 : offset;
    outcome = -1;
    miss = "";

    // Aim at the first update that leaves time to send the frame
    meet = trim_cycle[start] + period;
    while (meet + offset - write_latency < cycle + 9)
      meet += period;
    last = meet + period;
    aim_write(address, value, meet + offset);
    while (cycle < last + 2)
      @(posedge core_clk);

    // Walk the pulses from the start
    word = trim_log[start];
    next = trim_cycle[start] + period;
    written = address != A_TRIM;
    last_update = -1;
    trace = "";
    for (int i = start + 1; i < trim_count && trim_cycle[i] <= last && miss == ""; i++) begin
      at = trim_cycle[i];
      trace = {trace, $sformatf(" %0d@%s", trim_log[i], offset_text(at - meet))};
      if (at > next) begin
        miss = $sformatf("no update pulse in cycle %s of the met update, next pulse in cycle %s",
                         offset_text(next - meet), offset_text(at - meet));
      end
      else if (at == next) begin
        // Allow either clamps at the met update only
        word_before = clamped(int'(word) - 1, next > meet ? clamp_after : clamp_before);
        word_after = clamped(int'(word) - 1, next < meet ? clamp_before : clamp_after);
        if (trim_log[i] !== word_before && trim_log[i] !== word_after)
          miss = $sformatf("update in cycle %s gives %0d, expected %0d%s", offset_text(at - meet), trim_log[i],
                           word_before, word_after == word_before ? "" : $sformatf(" or %0d", word_after));
        else if (at == meet && word_before != word_after)
          outcome = trim_log[i] === word_after;
        word = trim_log[i];
        next += period;
        last_update = i;
      end
      else if (!written) begin
        written = 1'b1;
        if (trim_log[i] !== value[15:0])
          miss = $sformatf("the write's pulse in cycle %s carries %0d", offset_text(at - meet), trim_log[i]);
        else if (at - meet != pulse_offset)
          miss = $sformatf("the write's pulse comes in cycle %s, expected %s", offset_text(at - meet),
                           offset_text(pulse_offset));
        if (at - meet == pulse_offset)
          outcome = offset;
        word = trim_log[i];
      end
      else begin
        miss = $sformatf("extra pulse with %0d in cycle %s", trim_log[i], offset_text(at - meet));
      end
    end
    if (miss == "" && next <= last)
      miss = $sformatf("no update pulse in cycle %s of the met update", offset_text(next - meet));
    if (miss == "" && !written)
      miss = "no pulse for the written word";

    // Report, and start the next trial from the last update unless this one missed
    if (miss == "") begin
      check(1'b1, $sformatf("%s landing at %s: pulses%s", name, offset_text(offset), trace));
      start = last_update;
    end
    else begin
      miss = $sformatf("%s landing at %s: %s (pulses%s)", name, offset_text(offset), miss, trace);
      $display("  miss %s", miss);
      start = -1;
    end
  endtask

  // Sweeps TRIM and LEVEL_CLAMP writes over every landing from 8 cycles before an update's pulse to 3 after
  task automatic level_write_sweep();
    int start;
    int first_trim;
    int outcome;
    int misses;
    int trials;
    int trim_reached;
    int clamp_reached;
    int new_count [0:1];
    bit ordered [0:1];
    bit reached [0:AIMS - 1];
    int clamps_taken [0:1][0:AIMS - 1];
    longint landing;
    string miss;
    string missed;
    section("leveling against TRIM and LEVEL_CLAMP writes that land 8 cycles before to 3 after an update's pulse");
    prepare("lv_g31", 1'b0);
    wait_steady();

    // Set a target of 0 and g = 31, so that e = -p with 0 < p <= 2^31 and every step is -1
    ring_write(A_TARGET, 32'h0);
    ring_write(A_GAIN, 32'd31);
    ring_write(A_CLAMP, CLAMP_OPEN);

    // Measure the write latency with leveling off
    write_latency = 0;
    first_trim = trim_count;
    landing = cycle + 20;
    aim_write(A_TRIM, 32'd20000, landing);
    wait_cycles(4);
    check(trim_count == first_trim + 1 && trim_log[first_trim] == 16'd20000,
          "aimed TRIM write of 20000 gives one pulse with leveling off");
    write_latency = trim_cycle[first_trim] - landing;
    $display("  a TRIM write pulses %0d core cycles after the core_clk edge that its first byte follows",
             write_latency);

    // Find the update grid
    first_trim = trim_count;
    ring_write(A_CTRL, LEVEL);
    wait (trim_count >= first_trim + 2);
    check(trim_cycle[first_trim + 1] - trim_cycle[first_trim] == 2 * rate,
          $sformatf("updates %0d cycles apart after level_en, 2R = %0d", trim_cycle[first_trim + 1] -
                    trim_cycle[first_trim], 2 * rate));
    update_grid = trim_cycle[first_trim + 1];
    start = first_trim + 1;
    misses = 0;
    trials = 0;
    missed = "";

    section("TRIM writes of 17024 with open clamps, each update one below the pulse before it");
    for (int i = 0; i < AIMS; i++)
      reached[i] = 1'b0;

    // Aim a write at every landing
    for (int offset = AIM_FIRST; offset <= AIM_LAST; offset++) begin
      if (start < 0)
        next_update(start);
      write_trial(A_TRIM, 32'(TRIM_MARK), offset, CLAMP_OPEN, start, outcome, miss);
      if (outcome >= AIM_FIRST && outcome <= AIM_LAST)
        reached[outcome - AIM_FIRST] = 1'b1;
      trials++;
      if (miss != "") begin
        misses++;
        missed = {missed, "; ", miss};
      end
    end
    trim_reached = 0;
    for (int i = 0; i < AIMS; i++)
      trim_reached += reached[i];

    section("LEVEL_CLAMP writes switching between 30000 to 65535 and 0 to 29500, the trim held at either bound");

    // Hold the trim at the floor of 30000
    ring_write(A_CLAMP, CLAMP_FLOOR);
    next_update(start);

    // Aim each write, then its reverse, at every landing
    for (int offset = AIM_FIRST; offset <= AIM_LAST; offset++) begin
      for (int side = 0; side < 2; side++) begin
        if (start < 0)
          next_update(start);
        write_trial(A_CLAMP, side == 0 ? CLAMP_CEILING : CLAMP_FLOOR, offset, side == 0 ? CLAMP_FLOOR : CLAMP_CEILING,
                    start, outcome, miss);
        clamps_taken[side][offset - AIM_FIRST] = outcome;
        trials++;
        if (miss != "") begin
          misses++;
          missed = {missed, "; ", miss};
        end
      end
    end

    // Count the landings reached
    clamp_reached = 0;
    for (int i = 0; i < AIMS; i++)
      clamp_reached += clamps_taken[0][i] >= 0 && clamps_taken[1][i] >= 0;
    for (int side = 0; side < 2; side++) begin
      new_count[side] = 0;
      while (new_count[side] < AIMS && clamps_taken[side][new_count[side]] == 1)
        new_count[side]++;
      ordered[side] = 1'b1;
      for (int i = new_count[side]; i < AIMS; i++)
        ordered[side] &= clamps_taken[side][i] == 0;
    end
    $display("  landings reached from %0d to +%0d: TRIM %0d of %0d, LEVEL_CLAMP %0d of %0d", AIM_FIRST, AIM_LAST,
             trim_reached, AIMS, clamp_reached, AIMS);

    // Judge the sweep
    check(misses == 0, $sformatf("leveling against writes: %0d of %0d trials missed%s", misses, trials, missed));
    check(trim_reached == AIMS, $sformatf("TRIM: %0d of %0d landings from %0d to +%0d reached", trim_reached, AIMS,
                                          AIM_FIRST, AIM_LAST));
    check(clamp_reached == AIMS, $sformatf("LEVEL_CLAMP: %0d of %0d landings from %0d to +%0d reached both ways",
                                           clamp_reached, AIMS, AIM_FIRST, AIM_LAST));
    check(ordered[0] && ordered[1] && new_count[0] == new_count[1] && new_count[0] > 0 && new_count[0] < AIMS,
          $sformatf("LEVEL_CLAMP: the met update takes the new clamps up to landing %s, the old ones after (%0d, %0d)",
                    offset_text(AIM_FIRST + new_count[0] - 1), new_count[0], new_count[1]));
    ring_write(A_CTRL, 32'h0);
  endtask

  task automatic test_level();
    int first_trim;
    section("level: TRIM writes, gain, clamps, floor rounding, reverse, R = 64, closed loop, writes against updates");
    start_up();
    load_nco_table(1'b0);
    begin
      string names [0:7];
      names[0] = "lv_up";
      names[1] = "lv_down";
      names[2] = "lv_g31";
      names[3] = "lv_still";
      names[4] = "lv_high";
      names[5] = "lv_low";
      names[6] = "lv_rev";
      names[7] = "lv_r64";
      for (int i = 0; i < 8; i++)
        level_case(names[i]);
    end

    section("closed loop: the source scales a1 by stim_trim");
    prepare("lv_loop", 1'b0);
    closed_loop = 1'b1;
    wait_outputs(8);
    first_trim = trim_count;
    ring_write(A_CTRL, par[P_CTRL] & ~HOLD);
    wait (trim_count >= first_trim + 300);
    for (int i = first_trim + 270; i < first_trim + 300; i++) begin
      if (trim_log[i] != trim_log[first_trim + 299] || trim_log[i] > par[P_EXTRA] || trim_log[i] < par[P_EXTRA + 1])
        fail($sformatf("closed loop: trim %0d is %0d, the model's rest band is %0d to %0d", i - first_trim,
                       trim_log[i], par[P_EXTRA + 1], par[P_EXTRA]));
    end
    check(1'b1, $sformatf("closed loop: trims 270 to 299 rest at %0d, in the model's band %0d to %0d",
                          trim_log[first_trim + 299], par[P_EXTRA + 1], par[P_EXTRA]));
    ring_write(A_CTRL, 32'h0);
    closed_loop = 1'b0;

    level_write_sweep();
  endtask

  task automatic test_scaling();
    string names [0:4];
    section("scaling: DR9, full-scale tones and square waves at R = 4096 and R = 32, I and Q of every receiver");
    start_up();
    load_nco_table(1'b0);
    load_coefficients(2, 128);
    names = '{"scale4096", "dc4096", "scale32", "dc32", "firsat"};
    for (int i = 0; i < 5; i++)
      scale_case(names[i], i < 2 ? 2 : 4);
  endtask

  // Checks b1/a1 and the power of a1 in a forward run, then the power of a2 and b1/a2, b2/a2 in reverse
  task automatic scale_case(input string name, input int points);
    int first_beat;
    int first_trim;
    section($sformatf("DR9 %s", name));
    prepare(name, 1'b0);
    wait_steady();
    first_trim = trim_count;
    ring_write(A_TRIM, par[P_TRIM]);
    wait_cycles(40);
    first_trim = trim_count;
    first_beat = beat_count;
    res_ready = 1'b1;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    expect_stream(first_beat, 0, 2 * points, longint'(points + 3) * 2 * rate + 2000, "DR9 ratio over a1");
    check_trims(first_trim, points, 2 * rate, "DR9 abs(a)^2 of a1 through the trim step");
    stop_sequencer();
    ring_write(A_TARGET, par[P_EXTRA]);
    ring_write(A_TRIM, par[P_TRIM]);
    wait_cycles(40);
    first_trim = trim_count;
    ring_write(A_CTRL, (par[P_CTRL] | REVERSE) & ~HOLD);
    check_trims(first_trim, points, 2 * rate, "DR9 abs(a)^2 of a2 through the trim step");
    first_beat = beat_count;
    ring_write(A_CTRL, par[P_CTRL] | REVERSE | RUN);
    expect_stream(first_beat, par[P_EXTRA + 1], 2 * points, longint'(points + 3) * 2 * rate + 2000,
                  "DR9 ratio over a2");
    stop_sequencer();
  endtask

  task automatic test_saturation();
    section("saturation: DR5, zero reference, overrange marks (DR13)");
    start_up();
    load_nco_table(1'b0);
    for (int i = 0; i < 3; i++)
      hold_case(i == 0 ? "sat_pos" : i == 1 ? "sat_neg" : "sat_zero",
                i == 0 ? "DR5: b1 at -6 dBFS over a1 at -50 dBFS saturates, b2 does not" :
                i == 1 ? "DR5: negative saturation of ratio 1" : "zero reference: weak, empty marker");
    overrange_case();
    ratio_span();
    hold_case("floor_at", "FLOOR equal to bits [47:16] of abs(a1)^2: not weak");
    hold_case("floor_over", "FLOOR one above bits [47:16] of abs(a1)^2: weak, empty marker");
  endtask

  // Ratios exact for references whose den has its top bit at every position, then saturation of each component
  task automatic ratio_span();
    int points;
    load_case("ratio_span");
    points = int'(par[P_SWEEP][8:0]) + 1;
    section($sformatf("ratio range: %0d points, den with its top bit at %0d to %0d, %0d that saturate one component each",
                      points, par[P_EXTRA], par[P_EXTRA + 1], par[P_EXTRA + 2]));
    prepare("ratio_span", 1'b1);
    source_defaults();
    ack_max = 4;
    drop_max = 4;
    lock_max = 40;
    res_ready = 1'b1;
    run_sweep("ratio over the range of den", points);
    for (int i = 0; i < 4; i++) begin
      int beat;
      beat = 2 * (points - 4 + i);
      check(expected[1 + beat][65] == (i < 2) && expected[2 + beat][65] == (i >= 2),
            $sformatf("DR5: point %0d saturates ratio %0d %s alone, tags %1h and %1h exact", points - 4 + i, i / 2,
                      i % 2 == 0 ? "real" : "imaginary", expected[1 + beat][67:64], expected[2 + beat][67:64]));
    end
  endtask

  task automatic hold_case(input string name, input string what);
    int first_beat;
    section(what);
    prepare(name, 1'b0);
    wait_steady();
    first_beat = beat_count;
    res_ready = 1'b1;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    expect_stream(first_beat, 0, par[P_BEATS], 20000, what);
    stop_sequencer();
    wait_cycles(300);
  endtask

  // Watches the ratio tags in hold mode around one overrange pulse
  task automatic overrange_mark(input int receiver, input int length, input bit mark0, input bit mark1,
                                input string what);
    int first_beat;
    int marked [0:1];
    int first_marked [0:1];
    int last_marked [0:1];
    int window;
    wait_beats(beat_count + 6, 2000, what);
    first_beat = beat_count;
    overrange_pulse(receiver, length);
    window = ((taps + 3) * rate + length - 1) / (2 * rate);
    wait_beats(first_beat + 2 * (window + 14), 40000, what);
    for (int r = 0; r < 2; r++) begin
      marked[r] = 0;
      first_marked[r] = -1;
      last_marked[r] = -1;
    end
    for (int i = first_beat; i < first_beat + 2 * (window + 14); i++) begin
      int r;
      r = int'(beat_log[i][64]);
      if (beat_log[i][63:0] !== expected[1 + r][63:0] || beat_log[i][66:64] !== expected[1 + r][66:64])
        fail($sformatf("%s: beat %0d is %s, expected %s apart from the overrange mark", what, i,
                       beat_text(beat_log[i]), beat_text(expected[1 + r])));
      if (beat_log[i][67]) begin
        if (first_marked[r] < 0)
          first_marked[r] = i;
        last_marked[r] = i;
        marked[r]++;
      end
    end
    for (int r = 0; r < 2; r++) begin
      bit want;
      want = r == 0 ? mark0 : mark1;
      if (want) begin
        check(marked[r] == (last_marked[r] - first_marked[r]) / 2 + 1 &&
              (marked[r] == window || marked[r] == window + 1),
              $sformatf("%s: ratio %0d marked in %0d points in a row, (T + 3)R + %0d cycles cover %0d or %0d outputs",
                        what, r, marked[r], length - 1, window, window + 1));
      end
      else begin
        check(marked[r] == 0, $sformatf("%s: ratio %0d not marked", what, r));
      end
    end
  endtask

  task automatic overrange_case();
    int receiver [0:6];
    int length [0:6];
    bit mark0 [0:6];
    bit mark1 [0:6];
    string what [0:6];
    section("overrange: DR13");
    receiver = '{2, 3, 0, 1, 2, 1, 0};
    length = '{1, 1, 1, 1, 40, 1, 1};
    mark0 = '{1, 0, 1, 0, 1, 1, 0};
    mark1 = '{0, 1, 1, 0, 0, 1, 0};
    what[0] = "DR13: b1 overrange marks ratio 0";
    what[1] = "DR13: b2 overrange marks ratio 1";
    what[2] = "DR13: a1 overrange marks both ratios";
    what[3] = "DR13: a2 overrange marks nothing in a forward sweep";
    what[4] = "DR13: b1 overrange held 40 cycles";
    what[5] = "DR13: a2 overrange marks both ratios in reverse";
    what[6] = "DR13: a1 overrange marks nothing in reverse";
    for (int i = 0; i < 7; i++) begin
      if (i == 0 || i == 5) begin
        if (i == 5)
          stop_sequencer();
        prepare(i == 0 ? "ovr" : "ovr_rev", 1'b0);
        wait_steady();
        res_ready = 1'b1;
        ring_write(A_CTRL, par[P_CTRL] | RUN);
      end
      overrange_mark(receiver[i], length[i], mark0[i], mark1[i], what[i]);
    end
    stop_sequencer();
  endtask

  task automatic test_settle();
    section("settle: DR10, R = 256, T = 256, lock within one output period");
    start_up();
    load_nco_table(1'b0);
    prepare("settle", 1'b1);
    source_defaults();
    ack_max = 3;
    drop_max = 3;
    align_lock = 1'b1;
    res_ready = 1'b1;
    run_sweep("DR10: the new point's value", 2);
    check(expected[3] != expected[1], "DR10: the two points differ, point 1 compared exactly");
    slope_case("slope_in", "settled after K outputs");
    slope_case("slope_out", "time-out on every point");
  endtask

  // Runs a sweep whose LO is off the tone, so that the phase of every receiver turns at a steady slope
  task automatic slope_case(input string name, input string outcome);
    int first_beat;
    int first_step;
    int points;
    logic [31:0] status_before;
    logic [31:0] status;
    string what;
    load_case(name);
    what = $sformatf("settle on a reference turning by %0d units per output, threshold %0d, %s", par[P_EXTRA + 2],
                     par[P_SETTLE][15:0], outcome);
    section(what);
    prepare(name, 1'b1);
    source_defaults();
    ack_max = 3;
    drop_max = 3;
    lock_max = 40;
    res_ready = 1'b1;
    ring_read(A_STATUS, status_before);
    points = int'(par[P_SWEEP][8:0]) + 1;
    first_beat = beat_count;
    first_step = steps + 1;
    entry_offset = 0 - steps;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    for (int i = 0; i < 2 * points; i++) begin
      wait_beats(first_beat + i + 1, longint'(points) * 4 * rate * (taps + 60) + 40000, what);
      compare_near(first_beat + i, expected[1 + i], what);
    end
    wait_idle(400000, status);
    check(status[31:16] == status_before[31:16] + par[P_EXTRA + 1][15:0] && status[1] == par[P_EXTRA][0],
          $sformatf("%s: STATUS %08h, %0d more time-outs, last point %s", what, status, par[P_EXTRA + 1],
                    par[P_EXTRA][0] ? "settled" : "not settled"));
    check(steps - first_step + 1 == points, $sformatf("%s: the source made %0d steps for %0d points", what,
                                                      steps - first_step + 1, points));
    check_output_counts(first_step, first_beat, points, par[P_OUTPUTS], what);
  endtask

  // Compares the tag exactly and each component within 1/64 of the expected magnitude
  // The ratio of two receivers that turn together is the steady one, apart from rounding that moves with the phase.
  task automatic compare_near(input int index, input logic [67:0] value, input string what);
    logic [67:0] got;
    longint tolerance;
    longint error_real;
    longint error_imag;
    got = beat_log[index];
    tolerance = (abs_value(value[63:32]) + abs_value(value[31:0])) >> 6;
    error_real = abs_difference(got[63:32], value[63:32]);
    error_imag = abs_difference(got[31:0], value[31:0]);
    if (got[67:64] !== value[67:64] || error_real > tolerance || error_imag > tolerance)
      fail($sformatf("%s: beat %0d is %s, expected %s within %0d", what, index, beat_text(got), beat_text(value),
                     tolerance));
    $display("  ok   %s: beat %0d %s, off by %0d and %0d of %0d allowed, tag exact", what, index, beat_text(got),
             error_real, error_imag, tolerance);
  endtask

  function automatic longint abs_value(input logic [31:0] word);
    return $signed(word) < 0 ? -longint'($signed(word)) : longint'($signed(word));
  endfunction

  function automatic longint abs_difference(input logic [31:0] first, input logic [31:0] second);
    longint difference;
    difference = longint'($signed(first)) - longint'($signed(second));
    return difference < 0 ? -difference : difference;
  endfunction

  task automatic test_transient();
    int first_beat;
    int changed;
    int phase;
    int count;
    int stride;
    section("transient: b1 and b2 step in hold mode, matched against every decimation phase");
    start_up();
    load_nco_table(1'b0);
    prepare("transient", 1'b0);
    $readmemh("tests/cases/transient_cand.hex", candidates);
    count = par[P_EXTRA];
    stride = par[P_EXTRA + 1];
    wait_steady();
    first_beat = beat_count;
    res_ready = 1'b1;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    expect_stream(first_beat, 0, 2, 4000, "steady value before the step");
    wait_beats(first_beat + 20, 4000, "steady value before the step");
    pending_entry = 1;
    wait (pending_entry < 0);
    wait_beats(beat_count + 2 * (taps / 2 + 16), 20000, "step response");
    changed = -1;
    for (int i = first_beat; i < beat_count; i += 2)
      if (beat_log[i] !== expected[1] || beat_log[i + 1] !== expected[2]) begin
        changed = i;
        break;
      end
    check(changed > first_beat, "results change after the step");
    check(beat_cycle[changed] > switch_cycle, "the first changed result follows the step");
    for (int i = first_beat; i < changed; i++)
      compare_beat(i, expected[1 + (i - first_beat) % 2], "steady value before the step");
    phase = -1;
    for (int p = 0; p < count; p++) begin
      int length;
      bit same;
      length = int'(candidates[p * stride]);
      same = 1'b1;
      for (int j = 0; j < 2 * length; j++)
        if (beat_log[changed + j] !== candidates[p * stride + 1 + j])
          same = 1'b0;
      for (int j = changed + 2 * length; j < changed + 2 * length + 8; j++)
        if (beat_log[j] !== expected[3 + (j - changed) % 2])
          same = 1'b0;
      if (same) begin
        phase = p;
        break;
      end
    end
    if (phase < 0) begin
      for (int j = changed; j < changed + 32; j++)
        $display("  seen beat %0d: %s", j - changed, beat_text(beat_log[j]));
      fail("step response matches the model at no decimation phase");
    end
    check(1'b1, $sformatf("step response of %0d points equals the model at decimation phase %0d",
                          int'(candidates[phase * stride]), phase));
    stop_sequencer();
  endtask

  // Resets of the ring and the core, DR1, DR6 and DR11
  task automatic test_resets();
    logic [31:0] data;
    int first_trim;
    section("resets: DR1, DR6, DR11");
    start_up();

    section("DR1: core reset alone after odd and even access counts");
    for (int count = 1; count <= 4; count++) begin
      for (int i = 1; i < count; i++)
        expect_read(A_ID, ID_VALUE, "access before the reset");
      case (count)
        1: ring_write(A_FLOOR, 32'hA5A5_0001);
        2: ring_write(A_TRIM, 32'h0000_5A5A);
        3: ring_write(A_CTRL, HOLD | RUN | HALT);
        default: ring_write(A_FLOOR, 32'hA5A5_0004);
      endcase
      wait_ring(5);
      first_trim = trim_count;
      core_reset(160.0);
      wait_ring(12);
      check_after_core_reset($sformatf("DR1 core reset after %0d accesses", count), first_trim);
    end

    section("DR1: ring reset alone after odd and even access counts");
    for (int count = 1; count <= 4; count++) begin
      ring_write(A_FLOOR, 32'h0BAD_0000 + count);
      for (int i = 1; i < count; i++)
        expect_read(A_FLOOR, 32'h0BAD_0000 + count, "access before the reset");
      wait_ring(3);
      ring_reset(160.0);
      wait_ring(4);
      ring_write(A_TARGET, 32'h7777_0000 + count);
      expect_read(A_TARGET, 32'h7777_0000 + count, $sformatf("DR1 ring reset after %0d accesses: next write performed",
                                                              count));
      expect_read(A_ID, ID_VALUE, "DR1: read after the ring reset returns fresh data");
      expect_read(A_FLOOR, 32'h0BAD_0000 + count, "DR1: core registers kept through the ring reset");
    end

    section("DR1: access in the first ring cycle after each reset");
    for (int kind = 0; kind < 2; kind++)
      for (int read = 0; read < 2; read++)
        first_cycle_access(kind, read);

    section("DR1 and DR11: reset in each ring cycle of an access in flight");
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 26; offset++)
        in_flight_trial(kind, offset, real'((offset * 7 + kind * 13) % 40) + 0.3, offset % 2 == 1);

    section("DR1: both resets together from random starts");
    for (int trial = 0; trial < 10; trial++)
      in_flight_trial(3, random_range(0, 30), real'(random_range(0, 399)) / 10.0, random_range(0, 1) == 1);

    section("DR1: both resets with a long skew between them");
    for (int trial = 0; trial < 8; trial++)
      in_flight_trial(4 + trial % 2, random_range(4, 16), real'(random_range(0, 399)) / 10.0, trial % 4 < 2);

    section("DR6: frames starting 0 to 3 ring cycles after the ring reset release");
    for (int trial = 0; trial < 10; trial++)
      release_frame(trial < 8 ? trial / 2 : -2, trial % 2);
  endtask

  task automatic check_after_core_reset(input string what, input int first_trim);
    logic [31:0] data;
    expect_read(A_FLOOR, 32'h0, {what, ": FLOOR at its reset value, no write repeated"});
    expect_read(A_TRIM, 32'h0, {what, ": TRIM at its reset value"});
    expect_read(A_CTRL, 32'h10, {what, ": CTRL at its reset value"});
    ring_read(A_STATUS, data);
    check(data[0] == 1'b0, $sformatf("%s: sequencer idle, STATUS %08h", what, data));
    check(stim_trim == 16'h0 && trim_count == first_trim, {what, ": stim_trim 0, no pulse"});
  endtask

  // Sends a request so that its first byte is sampled in the first ring cycle after a reset is released
  task automatic first_cycle_access(input int kind, input int read);
    frame_t bytes;
    int length;
    int first;
    int index;
    logic [7:0] status;
    logic [31:0] data;
    logic [15:0] address;
    string what;
    address = A_POINT + 16'(700 + 2 * kind + read);
    what = $sformatf("DR1: %s in the first ring cycle after a %s reset", read ? "read" : "write",
                     kind == 0 ? "core" : "ring");
    ring_write(address, 32'h5555_0000);
    request_frame(read ? CMD_READ : CMD_WRITE, address, 32'h6666_0000, bytes, length);
    @(negedge ring_clk);
    if (kind == 0)
      core_rst_n = 1'b0;
    else
      ring_rst_n = 1'b0;
    #(165.0);
    @(posedge ring_clk);
    #(5.0);
    if (kind == 0)
      core_rst_n = 1'b1;
    else
      ring_rst_n = 1'b1;
    first = seen_count;
    ring_send(bytes, length);
    wait_frame(first, kind == 0 ? 1000 : 100, index);
    if (kind == 0) begin
      check(index >= 0, {what, ": answered"});
      take_response(index, read == 1, sent_cycle[length - 1], status, data);
      check(status == OK || status == NOT_READY, $sformatf("%s: status %02h, OK or NOT_READY", what, status));
      wait_ring(10);
      if (read == 1)
        check(status != OK || data == 32'h5555_0000, $sformatf("%s: data %08h", what, data));
      else
        expect_read(address, status == OK ? 32'h6666_0000 : 32'h5555_0000,
                    {what, status == OK ? ": performed" : ": not performed later"});
    end
    else begin
      check(index < 0, {what, ": dropped whole, as it starts in the first two ring cycles"});
      wait_ring(1000);
      expect_read(address, 32'h5555_0000, {what, ": not performed"});
    end
  endtask

  function automatic logic [31:0] below_value(input bit register, input int offset);
    return register ? 32'h0000_4B00 + offset : 32'h4B4B_0000 + offset;
  endfunction

  // One access with a reset in flight: kind 0 core, 1 ring, 2 ring during a register write, 3 both
  task automatic in_flight_trial(input int kind, input int offset, input real fraction, input bit read);
    frame_t bytes;
    int length;
    int first;
    logic [7:0] status;
    logic [31:0] data;
    logic [15:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    string what;
    bit register;
    bit ring_side;
    register = kind == 2;
    ring_side = kind != 0;
    address = register ? A_FLOOR : A_POINT + 16'(16 + 3 * (offset % 8));
    old_value = 32'h0101_0000 + offset * 16 + kind;
    new_value = 32'hFEFE_0000 + offset * 16 + kind;
    what = $sformatf("%s reset at ring cycle %0d + %0.1f ns of a %s of %04h",
                     kind == 0 ? "core" : kind == 3 ? "both" : kind == 4 ? "core, then ring," :
                     kind == 5 ? "ring, then core," : "ring", offset, fraction,
                     read ? "read" : "write", address);
    ring_write(address - 16'd1, below_value(register, offset));
    ring_write(address, old_value);
    ring_write(address + 16'd1, 32'h3C3C_0000 + offset);
    request_frame(read ? CMD_READ : CMD_WRITE, address, new_value, bytes, length);
    first = seen_count;
    fork
      ring_send(bytes, length);
      begin
        wait_ring(offset);
        #(fraction);
        if (kind == 4) begin
          core_rst_n = 1'b0;
          #(real'(random_range(20, 200)));
          ring_rst_n = 1'b0;
          #(160.0);
          core_rst_n = 1'b1;
          #(real'(random_range(100, 600)));
          ring_rst_n = 1'b1;
        end
        else if (kind == 5) begin
          ring_rst_n = 1'b0;
          #(real'(random_range(20, 200)));
          core_rst_n = 1'b0;
          #(160.0);
          ring_rst_n = 1'b1;
          #(real'(random_range(100, 600)));
          core_rst_n = 1'b1;
        end
        else if (kind == 3) begin
          ring_rst_n = 1'b0;
          #(real'(random_range(0, 39)));
          core_rst_n = 1'b0;
          #(160.0);
          ring_rst_n = 1'b1;
          #(real'(random_range(0, 39)));
          core_rst_n = 1'b1;
        end
        else if (kind == 0) begin
          core_reset(160.0);
        end
        else begin
          ring_reset(160.0);
        end
      end
    join
    wait_ring(80);

    // Judge the response, if one came
    status = 8'hFF;
    check(seen_count <= first + 1, {what, ": at most one frame on ring_out"});
    if (seen_count > first) begin
      int slot;
      int whole;
      slot = first % 1024;
      status = seen_bytes[slot][1];
      data = {seen_bytes[slot][2], seen_bytes[slot][3], seen_bytes[slot][4], seen_bytes[slot][5]};
      whole = status == OK && read ? 6 : 2;
      check(seen_bytes[slot][0] == 8'h80, $sformatf("%s: the frame on ring_out is a response", what));
      if (seen_length[slot] < whole || seen_length[slot] < 2) begin
        check(ring_side, $sformatf("%s: response of %0d bytes cut, only a ring reset may cut it", what,
                                   seen_length[slot]));
        status = 8'hFF;
      end
      else begin
        check(seen_length[slot] == whole, $sformatf("%s: response of %0d bytes", what, seen_length[slot]));
        check(status == OK || status == NOT_READY, $sformatf("%s: status %02h, OK or NOT_READY", what, status));
        if (status == OK && read)
          check(data == old_value, $sformatf("%s: read data %08h, expected %08h", what, data, old_value));
      end
    end
    else begin
      $display("  ok   %s: response lost", what);
    end

    // Check that the access was performed whole or not at all, and nowhere else
    ring_read(address, data);
    if (read || status == NOT_READY)
      check(data == old_value, $sformatf("%s: word %08h unchanged", what, data));
    else if (status == OK)
      check(data == new_value, $sformatf("%s: answered OK, word %08h written", what, data));
    else
      check(data == old_value || data == new_value, $sformatf("%s: word %08h is the old or the new one", what, data));
    expect_read(address - 16'd1, below_value(register, offset), {what, ": word below untouched"});
    expect_read(address + 16'd1, 32'h3C3C_0000 + offset, {what, ": word above untouched"});
    if (register)
      expect_read(A_SETTLE, 32'h0001_0000, {what, ": SETTLE untouched"});
  endtask

  // DR6: a frame whose first byte is sampled `offset` ring cycles after the release; -2 starts it in reset
  task automatic release_frame(input int offset, input int kind);
    frame_t bytes;
    frame_t forwarded;
    int length;
    int forwarded_length;
    int first;
    int index;
    string what;
    frame_from_table(kind == 0 ? 0 : 1, bytes, length);
    frame_from_table(kind == 0 ? 0 : 15, forwarded, forwarded_length);
    what = $sformatf("DR6: %s starting %0d ring cycles after the ring reset release",
                     kind == 0 ? "write of FLOOR" : "frame to forward", offset);
    if (offset < 0)
      what = $sformatf("DR6: %s in progress at the ring reset release", kind == 0 ? "write of FLOOR" : "frame to forward");
    ring_write(A_FLOOR, 32'h0000_6000 + offset + 8);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(5);
    first = seen_count;
    if (offset < 0) begin
      fork
        ring_send(bytes, length);
        begin
          wait_ring(2);
          #(10.0);
          ring_rst_n = 1'b1;
        end
      join
    end
    else begin
      @(posedge ring_clk);
      #(10.0);
      ring_rst_n = 1'b1;
      repeat (offset) @(posedge ring_clk);
      ring_send(bytes, length);
    end
    wait_frame(first, 100, index);
    if (offset < 2) begin
      check(index < 0, {what, ": dropped whole, nothing on ring_out"});
      expect_read(A_FLOOR, 32'h0000_6000 + offset + 8, {what, ": not performed"});
    end
    else if (index < 0) begin
      expect_read(A_FLOOR, 32'h0000_6000 + offset + 8, {what, ": dropped whole, not performed"});
    end
    else if (kind == 0) begin
      logic [7:0] status;
      logic [31:0] data;
      take_response(index, 1'b0, sent_cycle[length - 1], status, data);
      check(status == OK, {what, ": taken whole, answered OK"});
      expect_read(A_FLOOR, 32'h0001_000D, {what, ": performed whole"});
    end
    else begin
      compare_frame(index, forwarded, forwarded_length, sent_cycle[0] + 2, {what, ": forwarded whole"});
    end
    expect_silence(seen_count, 40, {what, ": nothing else on ring_out"});
    ring_write(A_FLOOR, 32'hCAFE_0000 + offset + 8);
    expect_read(A_FLOOR, 32'hCAFE_0000 + offset + 8, {what, ": the next whole frame is performed"});
    if (kind == 1)
      forward_check(1, 15);
  endtask

  // Resets around running traffic and the step handshake, DR14
  task automatic test_handshake();
    logic [31:0] data;
    int first_beat;
    int base;
    frame_t bytes;
    int length;
    int first;
    section("handshake: resets in mid-traffic, step handshake around a core reset (DR14)");
    start_up();
    load_nco_table(1'b0);
    prepare("handshake", 1'b1);
    source_defaults();

    section("ring reset alone while results stream: the core keeps measuring");
    wait_steady();
    ring_write(A_CTRL, par[P_CTRL] | HOLD | RUN);
    res_ready = 1'b1;
    first_beat = beat_count;
    wait_beats(first_beat + 10, 4000, "results before the ring reset");
    fork
      begin
        logic [7:0] status;
        logic [31:0] unused;
        bit answered;
        ring_request(CMD_READ, A_FILTER, 32'h0, status, unused, answered);
      end
      begin
        wait_ring(3);
        ring_reset(160.0);
      end
    join
    wait_ring(4);
    wait_beats(first_beat + 60, 8000, "results after the ring reset");
    for (int i = first_beat; i < first_beat + 60; i++) begin
      if (beat_log[i] !== expected[1 + (i - first_beat) % 2])
        fail($sformatf("ring reset: beat %0d is %s, expected %s", i, beat_text(beat_log[i]),
                       beat_text(expected[1 + (i - first_beat) % 2])));
      if (i >= first_beat + 2 && beat_log[i][64] == 1'b0 && beat_cycle[i] - beat_cycle[i - 2] != 2 * rate)
        fail($sformatf("ring reset: ratio 0 results %0d cycles apart, expected %0d", beat_cycle[i] - beat_cycle[i - 2],
                       2 * rate));
    end
    check(1'b1, "ring reset: 30 points in a row, one every 2R, values exact");
    expect_read(A_FILTER, par[P_FILTER], "ring reset: FILTER kept");
    expect_read(A_FTW, par[P_FTW], "ring reset: NCO_FTW kept");
    expect_read(A_CTRL, par[P_CTRL] | HOLD | RUN, "ring reset: CTRL kept");

    section("core reset alone with a full result queue");
    res_ready = 1'b0;
    wait_cycles(20 * rate);
    check(res_valid === 1'b1, "results waiting in the queue");
    core_rst_n = 1'b0;
    check_core_outputs_low("core reset with a full queue");
    wait_ring(10);
    expect_status(CMD_READ, A_ID, 32'h0, NOT_READY, "read while the core is in reset");
    expect_status(CMD_WRITE, A_FLOOR, 32'h1234_5678, NOT_READY, "write while the core is in reset");
    forward_check(3, 17);
    forward_check(1, 15);
    wait_ring(2);
    core_rst_n = 1'b1;
    wait_ring(8);
    expect_read(A_FLOOR, 32'h0, "write answered NOT_READY is never performed");
    expect_read(A_CTRL, 32'h10, "CTRL at its reset value");
    check(stim_trim == 16'h0, "stim_trim 0 after the core reset");
    first_beat = beat_count;
    res_ready = 1'b1;
    expect_no_beats(first_beat, 2000, "result queue emptied by the core reset");
    sweep_from_reset();

    for (int variant = 0; variant < 3; variant++) begin
      configure(1'b1);
      if (variant == 0) begin
        section("DR14 (a): acknowledge still high at the core reset");
        ack_min = 2;
        ack_max = 2;
        next_drop_delay = 4000;
      end
      else if (variant == 1) begin
        section("DR14 (b): request dropped by the core reset before the acknowledge");
        next_ack_delay = 100000;
      end
      else begin
        section("DR14 (c): late acknowledge of a request dropped by the core reset");
        late_ack = 1'b1;
        next_ack_delay = 10;
        next_drop_delay = 1500;
      end
      restart_sweep(variant == 0 ? "case 5 (a)" : variant == 1 ? "case 5 (b)" : "case 5 (c)", variant == 0);
    end
    stop_before_request();
  endtask

  // Starts a sweep with CTRL at its reset value apart from run, after a core reset that ended a hold run
  task automatic sweep_from_reset();
    logic [31:0] data;
    int first_beat;
    int rises;
    int steps_before;
    section("sweep from the reset value of CTRL: hold is 0, so one stepped point of one sweep");

    // Open the settle threshold fully, because the NCO is halted and the phase of a may keep turning
    ring_write(A_SETTLE, 32'h0001_FFFF);
    first_beat = beat_count;
    rises = req_rises;
    steps_before = steps;
    ring_write(A_CTRL, 32'h10 | RUN);
    wait_beats(first_beat + 2, 20000, "point of the sweep from reset");
    check(beat_log[first_beat][64] == 1'b0 && beat_log[first_beat + 1][64] == 1'b1,
          "reset sweep: ratio 0, then ratio 1");
    wait_idle(20000, data);
    check(data == 32'h0000_0002, $sformatf("reset sweep: STATUS %08h, settled and idle", data));
    check(req_rises == rises + 1 && steps == steps_before + 1,
          $sformatf("reset sweep: %0d step requests and %0d steps, expected one each", req_rises - rises,
                    steps - steps_before));
    expect_read(A_CTRL, 32'h10, "reset sweep: run cleared at the end of the sweep");
    expect_read(A_POSITION, 32'h0001_0000, "reset sweep: one sweep completed");
    expect_no_beats(first_beat + 2, 2000, "reset sweep: one point only");
  endtask

  // Stops the sequencer while its step waits for an old acknowledge to fall
  task automatic stop_before_request();
    int rises;
    int steps_before;
    logic [31:0] data;
    section("stop while the step waits for stim_step_ack low after a core reset");
    configure(1'b1);
    steps_before = steps;
    next_drop_delay = 3000;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    wait (steps > steps_before && stim_step_req == 1'b0);
    wait_cycles(10);
    core_reset(160.0);
    wait_ring(8);
    configure(1'b1);
    rises = req_rises;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    wait_cycles(100);
    ring_read(A_STATUS, data);
    check(stim_step_ack == 1'b1 && data[0] == 1'b1 && data[6:4] == 3'd1 && req_rises == rises,
          $sformatf("waiting in step for the old acknowledge to fall, no request: STATUS %08h", data));
    ring_write(A_CTRL, 32'h0);
    wait (stim_step_ack == 1'b0);
    wait_cycles(500);
    ring_read(A_STATUS, data);
    check(data[0] == 1'b0 && req_rises == rises, $sformatf("stopped without a request: STATUS %08h", data));
  endtask

  // Starts a sweep, resets the core during the first step, restarts and checks the next three points
  task automatic restart_sweep(input string what, input bit after_ack);
    int first_beat;
    int base;
    int cancelled_before;
    int steps_before;
    logic [31:0] data;
    cancelled_before = cancelled;
    steps_before = steps;
    begin
      int rises;
      logic [7:0] status;
      logic [31:0] unused;
      bit answered;
      rises = req_rises;
      fork
        begin
          wait (req_rises > rises);
          if (after_ack)
            wait (steps > steps_before);
          wait_cycles(3);
          @(negedge core_clk);
          core_reset(160.0);
        end
        begin
          // The reset may come before the response leaves, which then is lost
          ring_request(CMD_WRITE, A_CTRL, par[P_CTRL] | RUN, status, unused, answered);
          check(!answered || status == OK, $sformatf("DR14 %s: run written, status %02h", what, status));
        end
      join
    end
    late_ack = 1'b0;
    wait_ring(8);
    if (after_ack)
      check(steps == steps_before + 1 && stim_step_ack == 1'b1,
            $sformatf("DR14 %s: step made (%0d steps), acknowledge still high (%b)", what, steps - steps_before,
                      stim_step_ack));
    else if (what == "case 5 (b)")
      check(steps == steps_before && cancelled == cancelled_before + 1,
            {"DR14 ", what, ": request cancelled, no step"});
    else
      check(steps == steps_before + 1 && stim_step_ack == 1'b1,
            {"DR14 ", what, ": late acknowledge, step made"});
    next_ack_delay = -1;
    configure(1'b1);
    base = steps;
    entry_offset = 0 - base;
    entry = 0;
    first_beat = beat_count;
    ring_write(A_CTRL, par[P_CTRL] | RUN);
    wait_beats(first_beat + 6, 100000, what);
    for (int i = 0; i < 6; i++) begin
      compare_beat(first_beat + i, expected[3 + i], {"DR14 ", what, ": point after the restart"});
    end
    check(steps == base + 3 || steps == base + 4,
          $sformatf("DR14 %s: %0d steps for 3 points after the restart", what, steps - base));
    ring_write(A_CTRL, 32'h0);
    wait (stim_step_req == 1'b0);
    wait (stim_step_ack == 1'b0);
    wait_cycles(400);
    ring_read(A_STATUS, data);
    check(data[0] == 1'b0, {"DR14 ", what, ": stopped"});
    res_ready = 1'b1;
  endtask

  // Main
  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    begin
      int seed;
      if ($value$plusargs("seed=%d", seed))
        random_state = 32'h2545F491 ^ seed;
    end
    $readmemh("tests/cases/nco_table.hex", nco_words);
    $readmemh("tests/cases/coef.hex", coef_words);
    $readmemh("tests/cases/ring_frames.hex", frame_bytes);
    $display("if_detector bench, test %s, core clock %0.3f ns, ring clock %0.3f ns", test_name, period_ns, ring_ns);
    case (test_name)
      "workload": test_workload();
      "load": test_load();
      "sweep": test_sweep();
      "reverse": test_reverse();
      "backpressure": test_backpressure();
      "level": test_level();
      "resets": test_resets();
      "handshake": test_handshake();
      "scaling": test_scaling();
      "saturation": test_saturation();
      "settle": test_settle();
      "transient": test_transient();
      default: fail({"unknown test ", test_name});
    endcase
    $display("test %s finished after %0d core cycles and %0d ring accesses", test_name, cycle, ring_accesses);
    $display("BENCH PASS");
    $finish;
  end

endmodule
