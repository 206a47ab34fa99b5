// One survivor-memory macro with its read and write clock gates.
module sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_enable,   // registered
  input  logic [6:0]  write_address,  // registered
  input  logic [63:0] write_data,     // registered
  input  logic        read_enable,    // registered
  input  logic [6:0]  read_address,   // registered
  output logic [63:0] read_data
);

  // CLOCK GATES
  // Both gates also open during reset, when both enables of the macro are low.
  logic write_clk;
  logic read_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // MACRO
  // Words are written whole and the mask is tied high.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (write_clk),
    .rclk      (read_clk)
  );

endmodule
