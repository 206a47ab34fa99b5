// Counter snapshot handshake that copies all eight counters into the fab_clk domain.
module snapshot_crossing (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         sym_reset_seen,    // sym reset, synchronized to fab_clk
  input  logic         snapshot_strobe,
  output logic         snapshot_busy,
  output logic [127:0] error_copies,
  output logic [127:0] saturation_copies,

  input  logic         sym_clk,
  input  logic         sym_rst_n,
  input  logic         fab_reset_seen,    // fab reset, synchronized to sym_clk
  input  logic [127:0] error_counts,
  input  logic [127:0] saturation_counts
);

  logic         snapshot_pending;
  logic         request;
  logic         finishing;
  logic         start;
  logic         arrival;
  logic         acknowledge;
  logic         acknowledge_seen;
  logic         request_seen;
  logic [127:0] error_holding;
  logic [127:0] saturation_holding;

  // FAB SIDE HANDSHAKE
  assign start = snapshot_pending && !request && !acknowledge_seen;
  assign arrival = request && acknowledge_seen;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      snapshot_pending <= 1'b0;
      request <= 1'b0;
      finishing <= 1'b0;
    end else begin
      snapshot_pending <= snapshot_strobe || (snapshot_pending && !start);
      if (start)
        request <= 1'b1;
      else if (acknowledge_seen)
        request <= 1'b0;
      if (arrival)
        finishing <= 1'b1;
      else if (!acknowledge_seen)
        finishing <= 1'b0;
    end
  end

  assign snapshot_busy = snapshot_pending || request || finishing;

  // FAB COPIES
  // The holding registers are stable from the acknowledge until the request
  // falls, so they are copied in the first cycle that sees the acknowledge.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n && sym_reset_seen) begin
      error_copies <= '0;
      saturation_copies <= '0;
    end else if (fab_rst_n && arrival) begin
      error_copies <= error_holding;
      saturation_copies <= saturation_holding;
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
  // The acknowledge holds its value through a sym reset alone. Cleared, it
  // would let the holding registers reload while the fab side copies them.
  always_ff @(posedge sym_clk) begin
    if (!sym_rst_n && fab_reset_seen)
      acknowledge <= 1'b0;
    else if (sym_rst_n)
      acknowledge <= request_seen;
  end

  // HOLDING REGISTERS
  always_ff @(posedge sym_clk) begin
    if (!sym_rst_n && fab_reset_seen) begin
      error_holding <= '0;
      saturation_holding <= '0;
    end else if (sym_rst_n && request_seen && !acknowledge) begin
      error_holding <= error_counts;
      saturation_holding <= saturation_counts;
    end
  end

endmodule
