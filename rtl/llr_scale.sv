// Scales the four LLRs of one pair and saturates them to five bits.
module llr_scale (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  scale,       // 16 is unity
  input  logic [3:0]  det_hard,
  input  logic [23:0] det_llr,
  input  logic        det_valid,
  input  logic        det_frame,
  input  logic        det_revised,
  output logic [3:0]  hard,
  output logic [19:0] llr,
  output logic        valid,
  output logic        frame,
  output logic        revised,
  output logic        saturated
);

  logic [19:0] scaled;
  logic [3:0]  clipped;

  // PER-BIT SCALING
  // The magnitude is taken as the ones' complement plus one more row of the
  // product, so no separate negation sits in front of the multiplier.
  for (genvar i = 0; i < 4; i++) begin : llr_bit
    logic        negative;
    logic [4:0]  folded;
    logic [7:0]  correction;
    logic [12:0] product;
    logic        over;
    logic [3:0]  magnitude;

    assign negative = det_llr[6*i+5];
    assign folded = det_llr[6*i+4:6*i] ^ {5{negative}};
    assign correction = negative ? scale : 8'd0;
    assign product = folded * scale + 13'(correction);
    assign over = |product[12:8];
    assign magnitude = over ? 4'd15 : product[7:4];
    assign scaled[5*i+4:5*i] = negative ? -{1'b0, magnitude} : {1'b0, magnitude};
    assign clipped[i] = over;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || !det_valid) begin
      hard <= '0;
      llr <= '0;
      valid <= 1'b0;
      frame <= 1'b0;
      revised <= 1'b0;
      saturated <= 1'b0;
    end else begin
      hard <= det_hard;
      llr <= scaled;
      valid <= 1'b1;
      frame <= det_frame;
      revised <= det_revised;
      saturated <= |clipped;
    end
  end

endmodule
