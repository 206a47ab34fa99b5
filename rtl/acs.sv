// Add-compare-select of one pair, with the record, best state and tentative decision.
module acs (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             metric_slot,
  input  logic             metric_valid,
  input  logic             metric_frame,
  input  logic [63:0][6:0] metric,          // order as in bmu
  input  logic [63:0][1:0] point,
  output logic [3:0][1:0]  decision,
  output logic [3:0][1:0]  survivor_point,
  output logic             rec_slot,        // four cycles after the symbol's in_slot at bmu
  output logic             rec_valid,
  output logic             rec_frame,
  output logic [31:0]      rec_data,
  output logic [1:0]       rec_best,
  output logic [3:0]       rec_tent
);

  // Modulo 512 order: u is better than v when u - v wraps to 256 or more.
  function automatic logic better(input logic [8:0] u, input logic [8:0] v);
    logic [8:0] difference;
    difference = u - v;
    return difference[8];
  endfunction

  // Best of four, lowest index among equals.
  function automatic logic [1:0] best_of(input logic [3:0][8:0] value);
    logic [3:0][3:0] beats;
    for (int i = 0; i < 4; i++)
      for (int j = 0; j < 4; j++)
        beats[i][j] = better(value[i], value[j]);
    if (!beats[1][0] && !beats[2][0] && !beats[3][0])
      return 2'd0;
    else if (!beats[2][1] && !beats[3][1])
      return 2'd1;
    else if (!beats[3][2])
      return 2'd2;
    else
      return 2'd3;
  endfunction

  // ADD COMPARE SELECT
  logic [3:0][8:0]      path_metric;
  logic [3:0][3:0][8:0] candidate_next;  // [state][predecessor]
  logic [3:0][1:0]      decision_next;
  logic [3:0][8:0]      path_metric_next;
  logic [3:0][1:0]      survivor_point_next;

  for (genvar s = 0; s < 4; s++) begin : g_state
    logic [3:0][1:0] branch_point;
    for (genvar q = 0; q < 4; q++) begin : g_predecessor
      logic [6:0] branch_metric;
      assign branch_metric = metric[{decision[q], 2'(q), 2'(s)}];
      assign branch_point[q] = point[{decision[q], 2'(q), 2'(s)}];
      assign candidate_next[s][q] = path_metric[q] + 9'(branch_metric);
    end
    assign decision_next[s] = best_of(candidate_next[s]);
    assign path_metric_next[s] = candidate_next[s][decision_next[s]];
    assign survivor_point_next[s] = branch_point[decision_next[s]];
  end

  // Path metrics, winners and survivors keep the start state until the first real slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_metric <= '0;
      decision <= '0;
      survivor_point <= '0;
    end else if (metric_slot) begin
      path_metric <= path_metric_next;
      decision <= decision_next;
      survivor_point <= survivor_point_next;
    end
  end

  logic [3:0][3:0][8:0] candidate;

  always_ff @(posedge clk) begin
    candidate <= candidate_next;
  end

  logic acs_slot;
  logic acs_valid;
  logic acs_frame;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acs_slot <= 1'b0;
      acs_valid <= 1'b0;
      acs_frame <= 1'b0;
    end else begin
      acs_slot <= metric_slot;
      acs_valid <= metric_valid;
      acs_frame <= metric_frame;
    end
  end

  // RECORD
  logic [31:0] record_next;
  logic [1:0]  best_next;

  for (genvar s = 0; s < 4; s++) begin : g_record
    logic [3:0][3:0] margin;
    logic [3:0]      nearest;
    for (genvar q = 0; q < 4; q++) begin : g_margin
      logic [8:0] gap;
      assign gap = candidate[s][q] - path_metric[s];
      assign margin[q] = (decision[s] == 2'(q) || gap > 9'd31) ? 4'd15 : gap[4:1];
    end
    always_comb begin
      nearest = margin[0];
      for (int q = 1; q < 4; q++)
        if (margin[q] < nearest)
          nearest = margin[q];
    end
    assign record_next[8 * s +: 8] = {nearest, survivor_point[s], decision[s]};
  end

  assign best_next = best_of(path_metric);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_slot <= 1'b0;
      rec_valid <= 1'b0;
      rec_frame <= 1'b0;
      rec_data <= '0;
      rec_best <= '0;
      rec_tent <= '0;
    end else begin
      rec_slot <= acs_slot;
      rec_valid <= acs_valid;
      rec_frame <= acs_frame;
      if (acs_slot) begin
        rec_data <= record_next;
        rec_best <= best_next;
        rec_tent <= {survivor_point[best_next], best_next};
      end
    end
  end

endmodule
