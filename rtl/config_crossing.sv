// Commit handshake that moves the staged taps and scales into the sym_clk domain.
module config_crossing (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        sym_reset_seen,    // sym reset, synchronized to fab_clk
  input  logic        commit_strobe,
  input  logic [95:0] staging_taps,
  input  logic [31:0] staging_scales,
  output logic        commit_busy,

  input  logic        sym_clk,
  input  logic        sym_rst_n,
  input  logic        fab_reset_seen,    // fab reset, synchronized to sym_clk
  output logic [95:0] config_taps,
  output logic [31:0] config_scales
);

  localparam logic [31:0] UNITY_SCALES = {4{8'd16}};

  logic        commit_pending;
  logic        request;
  logic        finishing;
  logic        start;
  logic        acknowledge;
  logic        acknowledge_seen;
  logic        request_seen;
  logic [95:0] held_taps;
  logic [31:0] held_scales;

  // FAB SIDE HANDSHAKE
  // A new request waits for the synchronized acknowledge to read low, which
  // also covers an acknowledge still high from before a fab reset.
  assign start = commit_pending && !request && !acknowledge_seen;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      commit_pending <= 1'b0;
      request <= 1'b0;
      finishing <= 1'b0;
    end else begin
      commit_pending <= commit_strobe || (commit_pending && !start);
      if (start)
        request <= 1'b1;
      else if (acknowledge_seen)
        request <= 1'b0;
      if (request && acknowledge_seen)
        finishing <= 1'b1;
      else if (!acknowledge_seen)
        finishing <= 1'b0;
    end
  end

  assign commit_busy = commit_pending || request || finishing;

  // HELD DATA
  // No reset of one domain alone touches the held data. Both resets together
  // load the power-up configuration.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n && sym_reset_seen) begin
      held_taps <= '0;
      held_scales <= UNITY_SCALES;
    end else if (fab_rst_n && start) begin
      held_taps <= staging_taps;
      held_scales <= staging_scales;
    end
  end

  // SYNCHRONIZERS
  sync_2ff request_sync (
    .clk (sym_clk),
    .d   (request),
    .q   (request_seen)
  );

  sync_2ff acknowledge_sync (
    .clk (fab_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // SYM SIDE HANDSHAKE
  // The acknowledge holds its value through a sym reset alone, so a commit
  // that meets a sym reset completes once, after the reset ends.
  always_ff @(posedge sym_clk) begin
    if (!sym_rst_n && fab_reset_seen)
      acknowledge <= 1'b0;
    else if (sym_rst_n)
      acknowledge <= request_seen;
  end

  // COMMITTED CONFIGURATION
  always_ff @(posedge sym_clk) begin
    if (!sym_rst_n && fab_reset_seen) begin
      config_taps <= '0;
      config_scales <= UNITY_SCALES;
    end else if (sym_rst_n && request_seen && !acknowledge) begin
      config_taps <= held_taps;
      config_scales <= held_scales;
    end
  end

endmodule
