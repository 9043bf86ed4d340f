// Control and status registers

module regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        host_req,
  input  logic        host_write,
  input  logic [15:0] host_address,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [2:0]  host_status,
  output logic [31:0] host_rdata,
  output logic        run,
  output logic        hold,
  output logic        reverse,
  output logic        level_en,
  output logic        nco_halt,
  output logic [31:0] ftw,
  output logic [3:0]  cic_k,
  output logic [1:0]  coef_set,
  output logic        filter_restart,
  output logic [8:0]  last_point,
  output logic [15:0] sweeps,
  output logic [3:0]  average_m,
  output logic [2:0]  average_s,
  output logic [15:0] settle_threshold,
  output logic [7:0]  settle_count,
  output logic [15:0] settle_timeout,
  output logic [31:0] reference_floor,
  output logic [31:0] level_target,
  output logic [4:0]  level_gain,
  output logic [15:0] level_low,
  output logic [15:0] level_high,
  output logic        trim_load,
  output logic [15:0] trim_value,
  input  logic [15:0] trim_current,
  input  logic        run_clear,
  input  logic        running,
  input  logic        last_settled,
  input  logic        queue_full,
  input  logic [2:0]  sequencer_state,
  input  logic [15:0] timeouts,
  input  logic [8:0]  current_point,
  input  logic [15:0] completed_sweeps,
  output logic        nco_host_req,
  output logic        nco_host_we,
  output logic [8:0]  nco_host_addr,
  output logic [31:0] nco_host_wdata,
  input  logic        nco_host_done,
  input  logic [31:0] nco_host_rdata,
  output logic        coef_host_req,
  output logic        coef_host_we,
  output logic [8:0]  coef_host_addr,
  output logic [31:0] coef_host_wdata,
  input  logic        coef_host_done,
  input  logic [31:0] coef_host_rdata,
  output logic        buffer_host_req,
  output logic        buffer_host_write,
  output logic [1:0]  buffer_host_select,
  output logic [8:0]  buffer_host_point,
  output logic [31:0] buffer_host_wdata,
  input  logic        buffer_host_done,
  input  logic [31:0] buffer_host_rdata
);

  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_REFUSED = 3'd2;
  localparam logic [2:0] STATUS_BAD_ADDRESS = 3'd3;

  localparam logic [31:0] IDENTIFIER = 32'h49464431;

  typedef enum logic [1:0] {
    READY,
    WAIT_NCO,
    WAIT_COEFFICIENT,
    WAIT_BUFFER
  } access_t;

  access_t     access;
  logic        register_space;
  logic        nco_window;
  logic        coefficient_window;
  logic        buffer_window;
  logic        register_write;
  logic        read_only;
  logic        known;
  logic [31:0] register_rdata;
  logic [3:0]  written_k;
  logic [3:0]  written_m;
  logic [7:0]  written_count;
  logic        window_write;
  logic [10:0] window_address;
  logic [31:0] window_wdata;

  // Decode the address
  assign register_space = host_address[15:4] == 12'h000;
  assign nco_window = host_address[15:9] == 7'b0001_000;
  assign coefficient_window = host_address[15:9] == 7'b0010_000;
  assign buffer_window = host_address[15:11] == 5'b00110;
  assign known = register_space && (host_address[3:0] <= 4'hE);
  assign read_only = (host_address[3:0] == 4'h0) || (host_address[3:0] == 4'h2) || (host_address[3:0] == 4'hE);
  assign register_write = host_req && host_write && known && !read_only;

  // Read the registers
  always_comb begin
    case (host_address[3:0])
      4'h0: register_rdata = IDENTIFIER;
      4'h1: register_rdata = {27'd0, nco_halt, level_en, reverse, hold, run};
      4'h2: register_rdata = {timeouts, 9'd0, sequencer_state, 1'b0, queue_full, last_settled, running};
      4'h3: register_rdata = ftw;
      4'h4: register_rdata = {26'd0, coef_set, cic_k};
      4'h5: register_rdata = {sweeps, 7'd0, last_point};
      4'h6: register_rdata = {25'd0, average_s, average_m};
      4'h7: register_rdata = {8'd0, settle_count, settle_threshold};
      4'h8: register_rdata = {16'd0, settle_timeout};
      4'h9: register_rdata = reference_floor;
      4'hA: register_rdata = level_target;
      4'hB: register_rdata = {27'd0, level_gain};
      4'hC: register_rdata = {level_high, level_low};
      4'hD: register_rdata = {16'd0, trim_current};
      4'hE: register_rdata = {completed_sweeps, 7'd0, current_point};
      default: register_rdata = 32'd0;
    endcase
  end

  // Clamp the written fields
  always_comb begin
    if (host_wdata[3:0] < 4'd5) begin
      written_k = 4'd5;
    end else if (host_wdata[3:0] > 4'd12) begin
      written_k = 4'd12;
    end else begin
      written_k = host_wdata[3:0];
    end
  end

  assign written_m = (host_wdata[3:0] > 4'd8) ? 4'd8 : host_wdata[3:0];
  assign written_count = (host_wdata[23:16] == 8'd0) ? 8'd1 : host_wdata[23:16];

  // Write the registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      hold <= 1'b0;
      reverse <= 1'b0;
      level_en <= 1'b0;
      nco_halt <= 1'b1;
      ftw <= 32'd0;
      cic_k <= 4'd5;
      coef_set <= 2'd0;
      last_point <= 9'd0;
      sweeps <= 16'd1;
      average_m <= 4'd0;
      average_s <= 3'd0;
      settle_threshold <= 16'd0;
      settle_count <= 8'd1;
      settle_timeout <= 16'd0;
      reference_floor <= 32'd0;
      level_target <= 32'd0;
      level_gain <= 5'd0;
      level_low <= 16'h0000;
      level_high <= 16'hFFFF;
    end else begin
      if (run_clear) begin
        run <= 1'b0;
      end
      if (register_write) begin
        case (host_address[3:0])
          4'h1: begin
            run <= host_wdata[0];
            hold <= host_wdata[1];
            reverse <= host_wdata[2];
            level_en <= host_wdata[3];
            nco_halt <= host_wdata[4];
          end
          4'h3: begin
            ftw <= host_wdata;
          end
          4'h4: begin
            cic_k <= written_k;
            coef_set <= host_wdata[5:4];
          end
          4'h5: begin
            last_point <= host_wdata[8:0];
            sweeps <= host_wdata[31:16];
          end
          4'h6: begin
            average_m <= written_m;
            average_s <= host_wdata[6:4];
          end
          4'h7: begin
            settle_threshold <= host_wdata[15:0];
            settle_count <= written_count;
          end
          4'h8: begin
            settle_timeout <= host_wdata[15:0];
          end
          4'h9: begin
            reference_floor <= host_wdata;
          end
          4'hA: begin
            level_target <= host_wdata;
          end
          4'hB: begin
            level_gain <= host_wdata[4:0];
          end
          4'hC: begin
            level_low <= host_wdata[15:0];
            level_high <= host_wdata[31:16];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Pulse the filter restart and the trim load with the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_restart <= 1'b0;
      trim_load <= 1'b0;
    end else begin
      filter_restart <= register_write && (host_address[3:0] == 4'h4);
      trim_load <= register_write && (host_address[3:0] == 4'hD);
    end
  end

  always_ff @(posedge clk) begin
    if (register_write && (host_address[3:0] == 4'hD)) begin
      trim_value <= host_wdata[15:0];
    end
  end

  // Hand window accesses to their owners
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= READY;
      host_done <= 1'b0;
      nco_host_req <= 1'b0;
      coef_host_req <= 1'b0;
      buffer_host_req <= 1'b0;
    end else begin
      host_done <= 1'b0;
      nco_host_req <= 1'b0;
      coef_host_req <= 1'b0;
      buffer_host_req <= 1'b0;
      case (access)
        READY: begin
          if (host_req) begin
            if (nco_window && nco_halt) begin
              nco_host_req <= 1'b1;
              access <= WAIT_NCO;
            end else if (coefficient_window && !running) begin
              coef_host_req <= 1'b1;
              access <= WAIT_COEFFICIENT;
            end else if (buffer_window && !(host_write && running)) begin
              buffer_host_req <= 1'b1;
              access <= WAIT_BUFFER;
            end else begin
              host_done <= 1'b1;
            end
          end
        end
        WAIT_NCO: begin
          if (nco_host_done) begin
            host_done <= 1'b1;
            access <= READY;
          end
        end
        WAIT_COEFFICIENT: begin
          if (coef_host_done) begin
            host_done <= 1'b1;
            access <= READY;
          end
        end
        WAIT_BUFFER: begin
          if (buffer_host_done) begin
            host_done <= 1'b1;
            access <= READY;
          end
        end
      endcase
    end
  end

  // Return the status and the read word
  always_ff @(posedge clk) begin
    if (access == READY && host_req) begin
      if (nco_window) begin
        host_status <= nco_halt ? STATUS_OK : STATUS_REFUSED;
      end else if (coefficient_window) begin
        host_status <= running ? STATUS_REFUSED : STATUS_OK;
      end else if (buffer_window) begin
        host_status <= (host_write && running) ? STATUS_REFUSED : STATUS_OK;
      end else if (known && !(host_write && read_only)) begin
        host_status <= STATUS_OK;
      end else begin
        host_status <= STATUS_BAD_ADDRESS;
      end
      host_rdata <= (known && !host_write) ? register_rdata : 32'd0;
    end else if (access == WAIT_NCO && nco_host_done) begin
      host_rdata <= nco_host_rdata;
    end else if (access == WAIT_COEFFICIENT && coef_host_done) begin
      host_rdata <= coef_host_rdata;
    end else if (access == WAIT_BUFFER && buffer_host_done) begin
      host_rdata <= buffer_host_rdata;
    end
  end

  // Hold the window address and data for the owners
  always_ff @(posedge clk) begin
    if (access == READY && host_req) begin
      window_write <= host_write;
      window_address <= host_address[10:0];
      window_wdata <= host_wdata;
    end
  end

  assign nco_host_we = window_write;
  assign nco_host_addr = window_address[8:0];
  assign nco_host_wdata = window_wdata;
  assign coef_host_we = window_write;
  assign coef_host_addr = window_address[8:0];
  assign coef_host_wdata = window_wdata;
  assign buffer_host_write = window_write;
  assign buffer_host_select = window_address[10:9];
  assign buffer_host_point = window_address[8:0];
  assign buffer_host_wdata = window_wdata;

endmodule
