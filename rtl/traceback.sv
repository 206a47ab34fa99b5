// Traceback and reliability update, one job per row of eight symbols.
module traceback #(
  parameter int UPDATE_WINDOW = 20
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         rec_slot,
  input  logic [9:0]   record_index,
  input  logic [31:0]  rec_data,
  input  logic [1:0]   rec_best,

  output logic         read_request,
  output logic [3:0]   read_macros,
  output logic [6:0]   read_row,
  input  logic [255:0] row_data,

  output logic         decided_valid,
  output logic [3:0]   decided_hard,
  output logic [15:0]  decided_rel    // reliability of bit i in [4i+3:4i]
);

  // SCHEDULE
  // A job for row R starts its best path at S = 8R + 31 + U. The records of S and, for an even U, of S - 1
  // are taken from the record stream. The path read from memory then starts at the odd symbol 8R + ENTRY,
  // whose word is complete as soon as its record arrives.
  localparam int U = UPDATE_WINDOW;
  localparam int STEP_BACK = (U % 2 == 0) ? 2 : 1;
  localparam int ENTRY = 31 + U - STEP_BACK;
  localparam int NEWEST = ENTRY / 8;                  // row offset of the first row read
  localparam int ENTRY_POSITION = ENTRY % 8;
  localparam int BEST_POSITION = (31 + U) % 8;
  localparam int UPPER_FIRST = U;                     // merges 8R + U + 1 and above reach only the upper symbols

  // Row R is read U + READ_DELAY cycles after the record of symbol 8R. The delay is the smallest that lets
  // every U from 12 to 24 read its first row one cycle after the word of 8R + ENTRY was written. The latency
  // is then the same constant plus U for all of them.
  function automatic int read_delay();
    int delay;
    int entry;
    delay = 0;
    for (int window = 12; window <= 24; window++) begin
      entry = 31 + window - ((window % 2 == 0) ? 2 : 1);
      if (entry + 2 + entry / 8 - window > delay)
        delay = entry + 2 + entry / 8 - window;
    end
    return delay;
  endfunction

  localparam int READ_DELAY = read_delay();
  localparam int LAUNCH = U + READ_DELAY - NEWEST - 2;

  // Triangle index of the intra-row disputes: start position tau, lower position t < tau.
  function automatic int triangle(input int tau, input int t);
    return tau * (tau - 1) / 2 + t;
  endfunction

  function automatic logic [14:0] at_most(input logic [3:0] value);
    for (int bound = 0; bound < 15; bound++)
      at_most[bound] = value <= 4'(bound);
  endfunction

  // ENTRY STATE
  logic [3:0][1:0] previous_pred;
  logic [1:0]      entry_state;
  logic [1:0]      best_pred;

  assign best_pred = rec_data[8 * rec_best +: 2];

  always_ff @(posedge clk)
    if (rec_slot && record_index[2:0] == 3'((BEST_POSITION + 7) % 8))
      for (int s = 0; s < 4; s++)
        previous_pred[s] <= rec_data[8 * s +: 2];

  always_ff @(posedge clk)
    if (rec_slot && record_index[2:0] == 3'(BEST_POSITION))
      entry_state <= (STEP_BACK == 2) ? previous_pred[best_pred] : best_pred;

  // JOB SEQUENCER
  logic       primed;
  logic       launch;
  logic       job_active;
  logic [2:0] job_step;
  logic [9:0] launch_distance;

  assign launch_distance = record_index - 10'(LAUNCH);
  assign launch = rec_slot && launch_distance[2:0] == 3'd0 && (primed || record_index == 10'(LAUNCH));

  always_ff @(posedge clk)
    if (!reset_n) begin
      primed <= 1'b0;
      job_active <= 1'b0;
      job_step <= '0;
      read_row <= '0;
    end else if (launch) begin
      primed <= 1'b1;
      job_active <= 1'b1;
      job_step <= '0;
      read_row <= launch_distance[9:3] + 7'(NEWEST);
    end else if (job_active) begin
      job_active <= job_step != 3'(NEWEST);
      job_step <= job_step + 3'd1;
      read_row <= read_row - 7'd1;
    end

  assign read_request = job_active;

  // Fields read by row offset. Macro 0 holds the predecessors, macro 1 the points and macros 2 and 3 the
  // differences. The decided row needs all of them, rows with merges (offsets 1 to MERGE_TOP) the predecessors
  // and differences, the rows above only the predecessors. The newest row is not read: its predecessors up to
  // the entry symbol come from the record stream.
  localparam int MERGE_TOP = (U + 7) / 8;

  always_comb
    if (job_step == 3'd0)
      read_macros = 4'b0000;
    else if (job_step == 3'(NEWEST))
      read_macros = 4'b1111;
    else if (job_step >= 3'(NEWEST - MERGE_TOP))
      read_macros = 4'b1101;
    else
      read_macros = 4'b0001;

  // Read tags
  logic [3:0]      tag_valid;
  logic [3:0]      tag_newest;
  logic [3:0][2:0] tag_offset;

  always_ff @(posedge clk)
    if (!reset_n)
      tag_valid <= '0;
    else
      tag_valid <= {tag_valid[2:0], job_active};

  always_ff @(posedge clk) begin
    tag_newest <= {tag_newest[2:0], job_step == 3'd0};
    tag_offset <= {tag_offset[2:0], 3'(NEWEST) - job_step};
  end

  logic       row_valid;
  logic       row_newest;
  logic       chain_valid;
  logic [2:0] chain_offset;
  logic       chain_newest;
  logic       chain_decided;

  assign row_valid = tag_valid[2];
  assign row_newest = tag_newest[2];
  assign chain_valid = tag_valid[3];
  assign chain_offset = tag_offset[3];
  assign chain_newest = tag_newest[3];
  assign chain_decided = chain_offset == 3'd0;

  // ROW PATHS
  logic [7:0][3:0][1:0] pred;           // [position][state]
  logic [7:0][3:0][1:0] point;
  logic [7:0][3:0][3:0] diff;

  // NEWEST ROW
  // The launch comes with the record of symbol 8R + LAUNCH, and the newest row is used four cycles later, so
  // the record at position p of that row sits at index RECENT_LAST - p of the recent predecessors.
  localparam int RECENT_LAST = LAUNCH - 8 * NEWEST + 3;

  // SCHEDULE CHECKS
  // The delay line must reach the entry symbol, a row must be written before its first read (RECENT_LAST
  // edges after its write), and the newest row must lie above every merge, whose fields it does not carry.
  if (RECENT_LAST < ENTRY_POSITION || RECENT_LAST < 1) begin : g_line_check
    $error("the newest row's delay line is too short for the schedule");
  end

  if (NEWEST <= MERGE_TOP) begin : g_merge_check
    $error("the newest row holds a merge");
  end

  logic [RECENT_LAST:0][3:0][1:0] recent_pred;   // [age - 1][state]

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++)
      recent_pred[0][s] <= rec_data[8 * s +: 2];
    for (int age = 1; age <= RECENT_LAST; age++)
      recent_pred[age] <= recent_pred[age - 1];
  end

  for (genvar p = 0; p < 8; p++) begin : g_field
    for (genvar s = 0; s < 4; s++) begin : g_state
      // Above the entry symbol the newest row holds records not yet written, which become a straight path.
      if (p > ENTRY_POSITION) begin : g_above_entry
        assign pred[p][s] = row_newest ? 2'(s) : row_data[32 * p + 8 * s +: 2];
      end else begin : g_below_entry
        assign pred[p][s] = row_newest ? recent_pred[RECENT_LAST - p][s] : row_data[32 * p + 8 * s +: 2];
      end
      assign point[p][s] = row_data[32 * p + 8 * s + 2 +: 2];
      assign diff[p][s] = row_data[32 * p + 8 * s + 4 +: 4];
    end
  end

  // Paths from every state at every position down the row. Node n is position n - 1, and node 0 is the state
  // below the row. A path of more than one step is composed of two shorter ones split at a power of two,
  // which keeps the chain of selects to four.
  function automatic int midpoint(input int lower, input int upper);
    int span;
    span = 1;
    while (2 * span < upper - lower)
      span = 2 * span;
    return lower + span;
  endfunction

  logic [8:0][8:0][3:0][1:0] reach;     // [from node][to node][state], state at the lower node

  for (genvar from = 0; from < 9; from++) begin : g_reach_from
    for (genvar to = 0; to < 9; to++) begin : g_reach_to
      for (genvar q = 0; q < 4; q++) begin : g_reach_state
        if (to > from) begin : g_none
          assign reach[from][to][q] = '0;
        end else if (to == from) begin : g_start
          assign reach[from][to][q] = 2'(q);
        end else if (to + 1 == from) begin : g_step
          assign reach[from][to][q] = pred[to][q];
        end else begin : g_compose
          localparam int MIDDLE = midpoint(to, from);
          assign reach[from][to][q] = reach[MIDDLE][to][reach[from][MIDDLE][q]];
        end
      end
    end
  end

  // Paths from each state at the top of the row
  logic [6:0][3:0][1:0] forward;        // [position][top state]
  logic [3:0][1:0]      exit_state;
  logic [6:0][3:0][3:0] symbol;         // [position][top state]

  always_comb
    for (int e = 0; e < 4; e++) begin
      exit_state[e] = reach[8][0][e];
      for (int p = 0; p < 7; p++) begin
        forward[p][e] = reach[8][p + 1][e];
        symbol[p][e] = {point[p][forward[p][e]], forward[p][e]};
      end
    end

  // Images below the row of a merge's three losers
  logic [6:0][3:0][3:0] start_image;    // [start position][excluded state]

  always_comb
    for (int tau = 0; tau < 7; tau++)
      for (int b = 0; b < 4; b++) begin
        start_image[tau][b] = '0;
        for (int q = 0; q < 4; q++)
          if (q != b)
            start_image[tau][b][reach[tau + 1][0][q]] = 1'b1;
      end

  // Disputed bits of merges inside the row. The three losers and the best path together are the four paths
  // from the merge's lower symbol. A bit is disputed exactly when those four do not all agree on it, which does
  // not depend on the best state. At the merge's own lower symbol both subset bits are always disputed, and only
  // the point bits are kept.
  logic [20:0][3:0] intra_dispute;      // [triangle(tau, t)][bit]
  logic [6:0][1:0]  intra_point_dispute;  // [tau][bit - 2] at t = tau

  for (genvar tau = 0; tau < 7; tau++) begin : g_intra_point
    assign intra_point_dispute[tau] =
      (point[tau][1] ^ point[tau][0]) | (point[tau][2] ^ point[tau][0]) | (point[tau][3] ^ point[tau][0]);
  end

  for (genvar tau = 1; tau < 7; tau++) begin : g_intra_start
    for (genvar t = 0; t < tau; t++) begin : g_intra_time
      logic [3:0][3:0] path_symbol;
      for (genvar q = 0; q < 4; q++) begin : g_path
        assign path_symbol[q] = {point[t][reach[tau + 1][t + 1][q]], reach[tau + 1][t + 1][q]};
      end
      assign intra_dispute[triangle(tau, t)] =
        (path_symbol[1] ^ path_symbol[0]) | (path_symbol[2] ^ path_symbol[0]) | (path_symbol[3] ^ path_symbol[0]);
    end
  end

  logic                  row_clk;
  logic [3:0][1:0]       row_exit_state;
  logic [6:0][3:0][3:0]  row_symbol;      // positions 0 to 6; the low bits are the forward states
  logic [3:0][1:0]       row_top_point;
  logic [6:0][3:0][3:0]  row_start_image;
  logic [7:0][3:0][3:0]  row_diff;
  logic [20:0][3:0]      row_intra_dispute;
  logic [6:0][1:0]       row_intra_point_dispute;

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_exit_state <= exit_state;
    row_symbol <= symbol;
    for (int e = 0; e < 4; e++)
      row_top_point[e] <= point[7][e];
    row_start_image <= start_image;
    row_diff <= diff;
    row_intra_dispute <= intra_dispute;
    row_intra_point_dispute <= intra_point_dispute;
  end

  // PATH ACROSS ROWS
  logic [1:0]      chain_state;
  logic [1:0]      top_state;
  logic [7:0][1:0] best;                // best path in the row, by position
  logic [1:0]      best_exit;

  assign top_state = chain_newest ? entry_state : chain_state;
  assign best_exit = row_exit_state[top_state];

  always_comb begin
    best[7] = top_state;
    for (int p = 0; p < 7; p++)
      best[p] = row_symbol[p][top_state][1:0];
  end

  // Merges above the decided row (slot j for merge 8R + 1 + j)
  logic chain_clk;
  logic [U + 6:7][3:0] merge_set;
  logic [U + 6:7][3:0] merge_diff;

  clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (chain_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  always_ff @(posedge chain_clk)
    chain_state <= best_exit;

  for (genvar j = 7; j <= U + 6; j++) begin : g_merge
    localparam int OFFSET = (j + 1) / 8;
    localparam int POSITION = (j + 1) % 8;
    logic [3:0] start_set;
    logic [3:0] image;

    if (POSITION == 0) begin : g_row_bottom
      assign start_set = ~(4'b0001 << best_exit);
    end else begin : g_in_row
      assign start_set = row_start_image[POSITION - 1][best[POSITION - 1]];
    end

    always_comb begin
      image = '0;
      for (int q = 0; q < 4; q++)
        if (merge_set[j][q])
          image[row_exit_state[q]] = 1'b1;
    end

    always_ff @(posedge chain_clk)
      if (chain_offset == 3'(OFFSET)) begin
        merge_set[j] <= start_set;
        merge_diff[j] <= row_diff[POSITION][best[POSITION]];
      end else if (chain_offset != 3'd0 && chain_offset < 3'(OFFSET)) begin
        merge_set[j] <= image;
      end
  end

  // DECIDED ROW
  logic bank_load;
  logic bank_clk;

  assign bank_load = chain_valid && chain_decided;

  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  logic [7:0][3:0]       bank_hard;
  logic [6:0][3:0][3:0]  bank_dispute;        // [position][top state][bit]
  logic [3:0][1:0]       bank_top_dispute;    // [top state][bit - 2] at position 7
  logic [3:0][14:0]      bank_weight;         // [top state], least merge difference as a thermometer
  logic [7:1][3:0]       bank_upper_set;
  logic [7:1][3:0]       bank_upper_diff;
  logic [6:0][3:0]       bank_intra_diff;
  logic [20:0][3:0]      bank_intra_dispute;  // [triangle(tau, t)][bit]
  logic [6:0][1:0]       bank_intra_point_dispute;

  logic [3:0][14:0] weight;

  // Merges 8R + 8 to 8R + U reach every symbol of the row. Only their least difference per state counts.
  always_comb
    for (int q = 0; q < 4; q++) begin
      weight[q] = '0;
      for (int j = 7; j < UPPER_FIRST; j++)
        if (merge_set[j][q])
          weight[q] |= at_most(merge_diff[j]);
    end

  always_ff @(posedge bank_clk) begin
    for (int p = 0; p < 7; p++) begin
      bank_hard[p] <= row_symbol[p][top_state];
      for (int q = 0; q < 4; q++)
        bank_dispute[p][q] <= row_symbol[p][q] ^ row_symbol[p][top_state];
    end
    bank_hard[7] <= {row_top_point[top_state], top_state};
    for (int q = 0; q < 4; q++)
      bank_top_dispute[q] <= row_top_point[q] ^ row_top_point[top_state];
    bank_weight <= weight;
    for (int u = 1; u < 8; u++) begin
      bank_upper_set[u] <= merge_set[UPPER_FIRST + u - 1];
      bank_upper_diff[u] <= merge_diff[UPPER_FIRST + u - 1];
    end
    for (int tau = 0; tau < 7; tau++)
      bank_intra_diff[tau] <= row_diff[tau + 1][best[tau + 1]];
    bank_intra_point_dispute <= row_intra_point_dispute;
    bank_intra_dispute <= row_intra_dispute;
  end

  // SERIAL RELIABILITY
  logic       bank_active;
  logic [2:0] position;

  always_ff @(posedge clk)
    if (!reset_n) begin
      bank_active <= 1'b0;
      position <= '0;
    end else if (bank_load) begin
      bank_active <= 1'b1;
      position <= '0;
    end else if (bank_active) begin
      bank_active <= position != 3'd7;
      position <= position + 3'd1;
    end

  logic [3:0][3:0]  dispute;              // [top state][bit] at this position
  logic [3:0][14:0] reached;              // [bit], least difference as a thermometer
  logic [3:0][3:0]  reliability;

  always_comb begin
    for (int q = 0; q < 4; q++)
      dispute[q] = {bank_top_dispute[q], 2'(q) ^ bank_hard[7][1:0]};
    for (int p = 0; p < 7; p++)
      if (position == 3'(p))
        dispute = bank_dispute[p];
  end

  always_comb
    for (int i = 0; i < 4; i++) begin
      reached[i] = '0;
      for (int q = 0; q < 4; q++)
        if (dispute[q][i])
          reached[i] |= bank_weight[q];
      for (int u = 1; u < 8; u++)
        if (position >= 3'(u) && |(bank_upper_set[u] & {dispute[3][i], dispute[2][i], dispute[1][i], dispute[0][i]}))
          reached[i] |= at_most(bank_upper_diff[u]);
      for (int tau = 0; tau < 7; tau++) begin
        for (int t = 0; t < tau; t++)
          if (position == 3'(t) && bank_intra_dispute[triangle(tau, t)][i])
            reached[i] |= at_most(bank_intra_diff[tau]);
        if (position == 3'(tau) && (i < 2 || bank_intra_point_dispute[tau][i % 2]))
          reached[i] |= at_most(bank_intra_diff[tau]);
      end
    end

  // Thermometer to number, by halving
  logic [3:0][15:0] level;

  always_comb
    for (int i = 0; i < 4; i++) begin
      level[i] = {1'b1, reached[i]};
      reliability[i][3] = !level[i][7];
      reliability[i][2] = !level[i][{reliability[i][3], 3'd3}];
      reliability[i][1] = !level[i][{reliability[i][3], reliability[i][2], 2'd1}];
      reliability[i][0] = !level[i][{reliability[i][3], reliability[i][2], reliability[i][1], 1'b0}];
    end

  // OUTPUT REGISTER
  logic out_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (bank_active | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge clk)
    if (!reset_n)
      decided_valid <= 1'b0;
    else
      decided_valid <= bank_active;

  always_ff @(posedge out_clk) begin
    decided_hard <= bank_hard[position];
    decided_rel <= reliability;
  end

endmodule
