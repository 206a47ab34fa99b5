// Behavioural model of the 128 x 64 register-file macro with the pin names of its Liberty and LEF views.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] memory [0:127];

  // Masked write
  always @(posedge wclk)
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // Registered read
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= memory[raddr_in];

endmodule
