// Branch-metric unit of one pair, speculative over the two newest decisions.
module bmu (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_slot,
  input  logic             in_valid,
  input  logic             in_frame,
  input  logic [9:0]       in_data,
  input  logic [7:0]       tap1,
  input  logic [7:0]       tap2,
  input  logic [7:0]       tap3,
  input  logic [3:0][1:0]  decision,        // newest registered winners, by state
  input  logic [3:0][1:0]  survivor_point,  // point of the newest survivor symbol, by state
  output logic             metric_slot,
  output logic             metric_valid,
  output logic             metric_frame,
  output logic [63:0][6:0] metric,          // [16 * w + 4 * q + s], branch q to s if w won q
  output logic [63:0][1:0] point            // same order as metric
);

  // Interference of a past symbol n, floor(tap * (2n - 15) / 16).
  function automatic logic signed [7:0] tap_term(input logic signed [7:0] tap, input logic [3:0] symbol);
    logic signed [5:0]  amplitude;
    logic signed [13:0] product;
    amplitude = 6'(2 * symbol) - 6'sd15;
    product = tap * amplitude;
    return product[11:4];
  endfunction

  // Square of a 6-bit error magnitude over 32.
  function automatic logic [6:0] square(input logic [5:0] magnitude);
    logic [11:0] full;
    full = magnitude * magnitude;
    return full[11:5];
  endfunction

  // Point and branch metric of subset state for shifted = residual + 120.
  // Thresholds and levels of every subset fall on multiples of 16 in shifted, so the upper
  // seven bits pick the point and the region, and the lower six bits alone give the error.
  function automatic logic [8:0] slice(input logic signed [10:0] shifted, input logic [1:0] state);
    logic signed [7:0] coarse;
    logic [5:0]        low;
    logic [1:0]        level;
    logic              far;
    logic              negative;
    logic [5:0]        magnitude;
    coarse = {shifted[10], shifted[10:4]} - {6'd0, state};
    low = {shifted[5:4] - state, shifted[3:0]};
    level = 2'(coarse >= 8'sd2) + 2'(coarse >= 8'sd6) + 2'(coarse >= 8'sd10);
    far = coarse <= -8'sd5 || coarse >= 8'sd16;
    negative = coarse <= -8'sd3 || (coarse <= 8'sd13 && low[5]);
    if (far)
      magnitude = 6'd63;
    else if (negative)
      magnitude = (low == 6'd0) ? 6'd63 : 6'(7'd64 - 7'(low));
    else
      magnitude = low;
    return {level, square(magnitude)};
  endfunction

  // TAP TABLES
  logic [15:0][7:0] tap2_table;
  logic [15:0][7:0] tap3_table;
  logic [15:0][8:0] tap1_table_next;

  // The first-tap table carries the 120 that centres the slicer.
  for (genvar n = 0; n < 16; n++) begin : g_table
    assign tap1_table_next[n] = 9'(tap_term(tap1, 4'(n))) - 9'd120;
    assign tap2_table[n] = tap_term(tap2, 4'(n));
    assign tap3_table[n] = tap_term(tap3, 4'(n));
  end

  // PREVIOUS SLICES BY REGISTERED DECISION
  // The two newest decisions are not yet registered when a symbol's metrics are formed, so stage 2
  // forms every metric for each possible winner of its predecessor state, and stage 1 forms the
  // second and third tap terms for each possible winner one symbol further back.
  // prior_point[x][y] is the point of the branch from x into y, picked by the registered winner
  // of x. Stage 1 reads it as the older symbol of a pair, stage 2 as the newer.
  logic [3:0][3:0][1:0] prior_point;

  for (genvar x = 0; x < 4; x++) begin : g_prior_x
    for (genvar y = 0; y < 4; y++) begin : g_prior_y
      assign prior_point[x][y] = point[{decision[x], 2'(x), 2'(y)}];
    end
  end

  // STAGE 1
  logic signed [9:0]            sample;
  logic signed [3:0][3:0][10:0] partial_next;

  assign sample = in_data;

  for (genvar x = 0; x < 4; x++) begin : g_partial_x
    for (genvar y = 0; y < 4; y++) begin : g_partial_y
      logic signed [7:0] second;
      logic signed [7:0] third;
      assign second = tap2_table[{prior_point[x][y], 2'(y)}];
      assign third = tap3_table[{survivor_point[x], 2'(x)}];
      assign partial_next[x][y] = 11'(sample) - 11'(second) - 11'(third);
    end
  end

  logic                       stage1_slot;
  logic                       stage1_valid;
  logic                       stage1_frame;
  logic [3:0][3:0][10:0]      partial;       // [x][y], for the path x, y over the two previous symbols
  logic [15:0][8:0]           tap1_table;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_slot <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_frame <= 1'b0;
    end else begin
      stage1_slot <= in_slot;
      stage1_valid <= in_valid;
      stage1_frame <= in_frame;
    end
  end

  // The first-tap table moves with its symbol, so a new tap set starts on the same symbol in both stages.
  always_ff @(posedge clk) begin
    partial <= partial_next;
    tap1_table <= tap1_table_next;
  end

  // STAGE 2
  logic [63:0][6:0] metric_next;
  logic [63:0][1:0] point_next;

  for (genvar y = 0; y < 4; y++) begin : g_older
    logic signed [10:0] picked;
    assign picked = partial[decision[y]][y];
    for (genvar q = 0; q < 4; q++) begin : g_newer
      logic signed [8:0]  first;
      logic signed [10:0] shifted;
      assign first = tap1_table[{prior_point[y][q], 2'(q)}];
      assign shifted = picked - 11'(first);
      for (genvar s = 0; s < 4; s++) begin : g_state
        assign {point_next[16 * y + 4 * q + s], metric_next[16 * y + 4 * q + s]} = slice(shifted, 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      metric_slot <= 1'b0;
      metric_valid <= 1'b0;
      metric_frame <= 1'b0;
    end else begin
      metric_slot <= stage1_slot;
      metric_valid <= stage1_valid;
      metric_frame <= stage1_frame;
    end
  end

  // Slices hold their reset value of point 0 until the first real slot, as the start state requires.
  always_ff @(posedge clk) begin
    if (!rst_n)
      point <= '0;
    else if (stage1_slot)
      point <= point_next;
  end

  always_ff @(posedge clk) begin
    metric <= metric_next;
  end

endmodule
