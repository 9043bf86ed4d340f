// Ring to core bridge

module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_address,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic        access_lost,
  output logic [2:0]  access_status,
  output logic [31:0] access_rdata,
  output logic        host_req,
  output logic        host_write,
  output logic [15:0] host_address,
  output logic [31:0] host_wdata,
  input  logic        host_done,
  input  logic [2:0]  host_status,
  input  logic [31:0] host_rdata
);

  localparam logic [2:0] STATUS_NOT_READY = 3'd1;

  typedef enum logic [1:0] {
    RING_IDLE,
    RING_ARM,
    RING_REQUEST
  } ring_state_t;

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_CAPTURE,
    CORE_BUSY,
    CORE_DRAIN,
    CORE_ACKNOWLEDGE
  } core_state_t;

  ring_state_t ring_state;
  core_state_t core_state;
  logic        request;
  logic        acknowledge;
  logic        request_seen;
  logic        acknowledge_seen;
  logic        core_running_seen;
  logic        ring_running_seen;
  logic        request_low_seen;
  logic [2:0]  held_status;
  logic [31:0] held_rdata;

  // Bring the other side's levels across
  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_acknowledge_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_core_reset_sync (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d(core_rst_n),
    .q(core_running_seen)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_seen)
  );

  sync_bit #(
    .RESET_VALUE(1'b0)
  ) u_ring_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(ring_rst_n),
    .q(ring_running_seen)
  );

  // Ring half, cleared while the core is seen in reset
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      request <= 1'b0;
      access_done <= 1'b0;
      access_lost <= 1'b0;
    end else begin
      access_done <= 1'b0;
      access_lost <= 1'b0;
      if (!core_running_seen) begin
        request <= 1'b0;
        ring_state <= RING_IDLE;
        access_done <= access_start || (ring_state == RING_ARM);
        access_lost <= ring_state == RING_REQUEST;
      end else begin
        case (ring_state)
          RING_IDLE: begin
            if (access_start && !acknowledge_seen) begin
              request <= 1'b1;
              ring_state <= RING_REQUEST;
            end else if (access_start) begin
              ring_state <= RING_ARM;
            end
          end
          RING_ARM: begin
            if (!acknowledge_seen) begin
              request <= 1'b1;
              ring_state <= RING_REQUEST;
            end
          end
          RING_REQUEST: begin
            if (acknowledge_seen) begin
              request <= 1'b0;
              access_done <= 1'b1;
              ring_state <= RING_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Take the held status and read word with the acknowledge
  always_ff @(posedge ring_clk) begin
    if (!core_running_seen) begin
      access_status <= STATUS_NOT_READY;
      access_rdata <= 32'd0;
    end else if (ring_state == RING_REQUEST && acknowledge_seen) begin
      access_status <= held_status;
      access_rdata <= held_rdata;
    end
  end

  // Core half, cleared while the ring is seen in reset
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      request_low_seen <= 1'b0;
      host_req <= 1'b0;
    end else begin
      host_req <= 1'b0;
      if (!ring_running_seen) begin
        acknowledge <= 1'b0;
        request_low_seen <= 1'b0;
        if (core_state == CORE_BUSY && !host_done) begin
          core_state <= CORE_DRAIN;
        end else if (core_state != CORE_DRAIN || host_done) begin
          core_state <= CORE_IDLE;
        end
      end else begin
        case (core_state)
          CORE_IDLE: begin
            if (!request_seen) begin
              request_low_seen <= 1'b1;
            end else if (request_low_seen) begin
              core_state <= CORE_CAPTURE;
            end
          end
          CORE_CAPTURE: begin
            host_req <= 1'b1;
            core_state <= CORE_BUSY;
          end
          CORE_BUSY: begin
            if (host_done) begin
              acknowledge <= 1'b1;
              core_state <= CORE_ACKNOWLEDGE;
            end
          end
          CORE_DRAIN: begin
            if (host_done) begin
              core_state <= CORE_IDLE;
            end
          end
          CORE_ACKNOWLEDGE: begin
            if (!request_seen) begin
              acknowledge <= 1'b0;
              core_state <= CORE_IDLE;
            end
          end
        endcase
      end
    end
  end

  // Capture the payload once the request is seen, and hold the answer
  always_ff @(posedge core_clk) begin
    if (core_state == CORE_IDLE && request_seen && request_low_seen && ring_running_seen) begin
      host_write <= access_write;
      host_address <= access_address;
      host_wdata <= access_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_state == CORE_BUSY && host_done) begin
      held_status <= host_status;
      held_rdata <= host_rdata;
    end
  end

endmodule
