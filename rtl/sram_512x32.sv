// SRAM of 512 words by 32 bits

module sram_512x32 (
  input  logic        clk,
  input  logic        cs,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  logic [31:0] macro_rdata;
  logic [31:0] macro_rdata1;

  // Write whole words only
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(~cs),
    .web0(~we),
    .wmask0(4'b1111),
    .addr0(addr),
    .din0(wdata),
    .dout0(macro_rdata),
    .clk1(clk),
    .csb1(~cs1),
    .addr1(addr1),
    .dout1(macro_rdata1)
  );

  // Capture the read data at the macro pins
  // Load every cycle with no enable in front, because the data arrives late in the cycle. A read's
  // data is therefore held for one cycle only.
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
    rdata1 <= macro_rdata1;
  end

endmodule
