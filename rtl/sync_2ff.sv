// Two-flop synchronizer for one control bit entering the domain of clk.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic capture;
  logic stable;

  always_ff @(posedge clk) begin
    capture <= d;
    stable <= capture;
  end

  assign q = stable;

endmodule
