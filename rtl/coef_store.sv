// Coefficient store

module coef_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [8:0]  taps,
  input  logic [1:0]  set,
  input  logic        host_req,
  input  logic        host_we,
  input  logic [8:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_done,
  output logic [31:0] host_rdata,
  output logic [31:0] coefficient
);

  logic        start_local;
  logic [8:0]  taps_local;
  logic [1:0]  set_local;
  logic        reading;
  logic [1:0]  pace;
  logic [6:0]  remaining;
  logic [6:0]  word_index;
  logic [6:0]  top_word;
  logic        issue_read;
  logic        issue_host;
  logic        host_pending;
  logic        host_we_held;
  logic [8:0]  host_addr_held;
  logic [31:0] host_wdata_held;
  logic [1:0]  host_wait;
  logic        table_cs;
  logic        table_we;
  logic [8:0]  table_addr;
  logic [31:0] table_wdata;
  logic [31:0] table_word;

  // Register the schedule beside the store
  // Keep this copy apart from the filters' copies of the same inputs.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_local <= 1'b0;
      taps_local <= 9'd32;
      set_local <= 2'd0;
    end else begin
      start_local <= start;
      taps_local <= taps;
      set_local <= set;
    end
  end

  // Read one word every four cycles, from the oldest tap's pair down to word 0
  assign top_word = 7'(taps_local[8:1] - 8'd1);
  assign issue_read = start_local || (reading && pace == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pace <= 2'd0;
      remaining <= '0;
      word_index <= '0;
    end else begin
      if (start_local) begin
        reading <= 1'b1;
        pace <= 2'd0;
        remaining <= top_word;
        word_index <= top_word - 7'd1;
      end else if (reading) begin
        pace <= pace + 2'd1;
        if (pace == 2'd3) begin
          remaining <= remaining - 7'd1;
          word_index <= word_index - 7'd1;
          reading <= remaining != 7'd1;
        end
      end
    end
  end

  // Hold a host access until a cycle that the filters leave free
  assign issue_host = host_pending && !issue_read;

  always_ff @(posedge clk) begin
    if (host_req) begin
      host_we_held <= host_we;
      host_addr_held <= host_addr;
      host_wdata_held <= host_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_wait <= 2'b00;
      host_done <= 1'b0;
      table_cs <= 1'b0;
      table_we <= 1'b0;
    end else begin
      host_pending <= host_req || (host_pending && !issue_host);
      host_wait <= {host_wait[0], issue_host};
      host_done <= host_wait[1];
      table_cs <= issue_read || issue_host;
      table_we <= issue_host && host_we_held;
    end
  end

  always_ff @(posedge clk) begin
    if (start_local) begin
      table_addr <= {set_local, top_word};
    end else if (issue_read) begin
      table_addr <= {set_local, word_index};
    end else begin
      table_addr <= host_addr_held;
    end
    table_wdata <= host_wdata_held;
  end

  // Four sets of 128 words, h[2i] in the lower half and h[2i + 1] in the upper
  sram_512x32 u_coefficients (
    .clk(clk),
    .cs(table_cs),
    .we(table_we),
    .addr(table_addr),
    .wdata(table_wdata),
    .rdata(table_word),
    .cs1(1'b0),
    .addr1(9'd0),
    .rdata1()
  );

  assign host_rdata = table_word;

  // Register the word at the centre, between the filters
  always_ff @(posedge clk) begin
    coefficient <= table_word;
  end

endmodule
