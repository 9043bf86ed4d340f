// Register ring interface

module ring_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_lost,
  input  logic [2:0]  access_status,
  input  logic [31:0] access_rdata
);

  localparam logic [7:0] COMMAND_READ = 8'h01;
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [2:0] STATUS_OK = 3'd0;
  localparam logic [2:0] STATUS_BAD_FRAME = 3'd4;

  // Stay busy for one cycle after the last byte, so that a frame arriving then is dropped and the output keeps its gap.
  localparam logic [2:0] RESPONSE_GAP = 3'd7;

  typedef enum logic [1:0] {
    FRAME_IDLE,
    FRAME_FORWARD,
    FRAME_TAKE,
    FRAME_DROP
  } frame_t;

  typedef enum logic [1:0] {
    NODE_IDLE,
    NODE_ACCESS,
    NODE_WAIT,
    NODE_SEND
  } node_t;

  frame_t      frame;
  node_t       node;
  logic [7:0]  in_data;
  logic        in_frame;
  logic        listening;
  logic        armed;
  logic        frame_start;
  logic        for_node;
  logic        forward_now;
  logic [3:0]  length;
  logic [7:0]  command;
  logic        frame_end;
  logic        good_read;
  logic        good_write;
  logic [2:0]  response_status;
  logic [31:0] response_data;
  logic [2:0]  response_index;
  logic [2:0]  response_last;
  logic [7:0]  response_byte;
  logic        send_start;

  // Register the north input pins
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    in_frame <= ring_in_frame;
  end

  // Decode nothing after a reset until the strobe has been seen low
  // Look at the strobe only from the second cycle after the release, so that a frame starting in either of
  // the first two cycles is dropped whole, whichever edge the reset synchronizer resolves on.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      listening <= 1'b0;
      armed <= 1'b0;
    end else begin
      listening <= 1'b1;
      if (listening && !in_frame) begin
        armed <= 1'b1;
      end
    end
  end

  // Classify the frame by its first byte
  assign frame_start = armed && in_frame && (frame == FRAME_IDLE);
  assign for_node = !in_data[7] && (in_data[6:0] == 7'd0);
  assign forward_now = in_frame && (((frame == FRAME_IDLE) && frame_start && !for_node && (node != NODE_SEND)) || (frame == FRAME_FORWARD));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= FRAME_IDLE;
    end else if (!in_frame) begin
      frame <= FRAME_IDLE;
    end else if (frame_start) begin
      if (node == NODE_SEND) begin
        frame <= FRAME_DROP;
      end else if (!for_node) begin
        frame <= FRAME_FORWARD;
      end else if (node == NODE_IDLE) begin
        frame <= FRAME_TAKE;
      end else begin
        frame <= FRAME_DROP;
      end
    end
  end

  // Collect the bytes of a request for this node
  always_ff @(posedge clk) begin
    if (frame_start) begin
      length <= 4'd1;
    end else if (frame == FRAME_TAKE && in_frame) begin
      if (length != 4'd15) begin
        length <= length + 4'd1;
      end
      case (length)
        4'd1: command <= in_data;
        4'd2: access_address[15:8] <= in_data;
        4'd3: access_address[7:0] <= in_data;
        4'd4: access_wdata[31:24] <= in_data;
        4'd5: access_wdata[23:16] <= in_data;
        4'd6: access_wdata[15:8] <= in_data;
        4'd7: access_wdata[7:0] <= in_data;
        default: begin
        end
      endcase
    end
  end

  // Check the command against the length at the end of the frame
  assign frame_end = (frame == FRAME_TAKE) && !in_frame;
  assign good_read = (command == COMMAND_READ) && (length == 4'd4);
  assign good_write = (command == COMMAND_WRITE) && (length == 4'd8);
  assign access_write = command == COMMAND_WRITE;

  // Start the response once no forwarded frame is passing and the output has had a gap
  assign send_start = (node == NODE_WAIT) && !forward_now && !ring_out_frame;

  // Track the access and its response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      node <= NODE_IDLE;
      access_start <= 1'b0;
      response_index <= 3'd0;
    end else begin
      access_start <= 1'b0;
      case (node)
        NODE_IDLE: begin
          if (frame_end) begin
            if (good_read || good_write) begin
              access_start <= 1'b1;
              node <= NODE_ACCESS;
            end else begin
              node <= NODE_WAIT;
            end
          end
        end
        NODE_ACCESS: begin
          if (access_lost) begin
            node <= NODE_IDLE;
          end else if (access_done) begin
            node <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (send_start) begin
            response_index <= 3'd1;
            node <= NODE_SEND;
          end
        end
        NODE_SEND: begin
          if (response_index == RESPONSE_GAP) begin
            response_index <= 3'd0;
            node <= NODE_IDLE;
          end else if (response_index == response_last) begin
            response_index <= RESPONSE_GAP;
          end else begin
            response_index <= response_index + 3'd1;
          end
        end
      endcase
    end
  end

  // Hold the response
  always_ff @(posedge clk) begin
    if (node == NODE_IDLE && frame_end) begin
      response_status <= STATUS_BAD_FRAME;
      response_data <= 32'd0;
      response_last <= 3'd1;
    end else if (node == NODE_ACCESS && access_done) begin
      response_status <= access_status;
      response_data <= access_rdata;
      response_last <= (access_status == STATUS_OK && !access_write) ? 3'd5 : 3'd1;
    end
  end

  // Pick the response byte to send next
  always_comb begin
    case (response_index)
      3'd1: response_byte = {5'd0, response_status};
      3'd2: response_byte = response_data[31:24];
      3'd3: response_byte = response_data[23:16];
      3'd4: response_byte = response_data[15:8];
      3'd5: response_byte = response_data[7:0];
      default: response_byte = 8'h80;
    endcase
  end

  // Drive the north output pins, forwarding with the hop count decreased
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_frame <= forward_now || send_start || ((node == NODE_SEND) && (response_index != RESPONSE_GAP));
    end
  end

  always_ff @(posedge clk) begin
    if (forward_now) begin
      if (frame_start && !in_data[7]) begin
        ring_out_data <= {1'b0, in_data[6:0] - 7'd1};
      end else begin
        ring_out_data <= in_data;
      end
    end else if (send_start) begin
      ring_out_data <= 8'h80;
    end else if ((node == NODE_SEND) && (response_index != RESPONSE_GAP)) begin
      ring_out_data <= response_byte;
    end else begin
      ring_out_data <= 8'h00;
    end
  end

endmodule
