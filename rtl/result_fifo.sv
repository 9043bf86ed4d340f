// Result queue

module result_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [3:0]  push_tag,
  input  logic        res_ready,
  output logic [63:0] res_data,
  output logic [3:0]  res_tag,
  output logic        res_valid,
  output logic        space,
  output logic        full
);

  // The output register is the eighth entry, so the store holds seven.
  localparam int DEPTH = 7;

  logic [DEPTH-1:0][67:0] store;
  logic [2:0]             head;
  logic [2:0]             tail;
  logic [2:0]             count;
  logic                   advance;
  logic                   pop;
  logic [3:0]             occupied;

  // Load the output register whenever it is empty or taken
  assign advance = !res_valid || res_ready;
  assign pop = advance && (count != 3'd0);

  // Count the entries, output register included
  assign occupied = {1'b0, count} + {3'b000, res_valid};
  assign space = occupied <= 4'd6;
  assign full = occupied == 4'd8;

  // Write the store
  always_ff @(posedge clk) begin
    if (push) begin
      store[tail] <= {push_tag, push_data};
    end
  end

  // Move the pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 3'd0;
      tail <= 3'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        tail <= (tail == 3'(DEPTH - 1)) ? 3'd0 : tail + 3'd1;
      end
      if (pop) begin
        head <= (head == 3'(DEPTH - 1)) ? 3'd0 : head + 3'd1;
      end
      count <= count + {2'b00, push} - {2'b00, pop};
    end
  end

  // Drive the north port register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (advance) begin
      res_valid <= count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      res_tag <= store[head][67:64];
      res_data <= store[head][63:0];
    end
  end

endmodule
