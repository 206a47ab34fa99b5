// Saturating error and saturation counters of one pair.
module pair_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        valid,
  input  logic        revised,
  input  logic        saturated,
  output logic [31:0] errors,
  output logic [31:0] saturations
);

  logic [1:0]  counted;
  logic [63:0] values;

  assign counted = {valid && saturated, valid && revised};

  // BYTE-SLICED COUNTERS
  // Each count is kept as four bytes with a registered all-ones flag per
  // byte, so no carry runs further than eight bits in one sym_clk cycle.
  for (genvar c = 0; c < 2; c++) begin : counter
    logic [31:0] value;
    logic [3:0]  full;     // byte k of value is 0xFF
    logic        step;

    assign step = counted[c] && !(&full);

    for (genvar k = 0; k < 4; k++) begin : slice
      logic [7:0] count;
      logic       count_full;
      logic       carry_in;

      if (k == 0) begin : first
        assign carry_in = step;
      end else begin : upper
        assign carry_in = step && (&full[k-1:0]);
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          count <= '0;
          count_full <= 1'b0;
        end else if (carry_in) begin
          count <= count + 8'd1;
          count_full <= (count == 8'hFE);
        end
      end

      assign value[8*k+7:8*k] = count;
      assign full[k] = count_full;
    end

    assign values[32*c+31:32*c] = value;
  end

  assign errors = values[31:0];
  assign saturations = values[63:32];

endmodule
