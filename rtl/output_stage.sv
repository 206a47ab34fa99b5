// Output formatting of the decided symbols, with the ring of slot flags and tentative decisions.
module output_stage #(
  parameter int RING_DEPTH = 64         // at least the cycles from a record to its decided symbol, a multiple of 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        rec_slot,
  input  logic        rec_valid,
  input  logic        rec_frame,
  input  logic [3:0]  rec_tent,

  input  logic        decided_valid,
  input  logic [3:0]  decided_hard,
  input  logic [15:0] decided_rel,

  output logic [3:0]  det_hard,
  output logic [23:0] det_llr,
  output logic        det_valid,
  output logic        det_frame,
  output logic        det_revised
);

  function automatic int index_width(input int depth);
    int width;
    width = 1;
    while ((1 << width) < depth)
      width++;
    return width;
  endfunction

  localparam int GROUPS = RING_DEPTH / 8;
  localparam int INDEX_WIDTH = index_width(RING_DEPTH);

  // RING POINTERS
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;

  always_ff @(posedge clk)
    if (!reset_n)
      write_index <= '0;
    else if (rec_slot)
      write_index <= (write_index == INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : write_index + 1'b1;

  always_ff @(posedge clk)
    if (!reset_n)
      read_index <= '0;
    else if (decided_valid)
      read_index <= (read_index == INDEX_WIDTH'(RING_DEPTH - 1)) ? '0 : read_index + 1'b1;

  // RING
  // Each group of eight entries has its own clock gate, opened for the group being written and during reset.
  logic [RING_DEPTH-1:0]      ring_valid;
  logic [RING_DEPTH-1:0]      ring_frame;
  logic [RING_DEPTH-1:0][3:0] ring_tent;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic group_clk;

    clock_gate u_group_gate (
      .clk         (clk),
      .enable      ((rec_slot && write_index[INDEX_WIDTH-1:3] == (INDEX_WIDTH-3)'(g)) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    logic [7:0]      group_valid;
    logic [7:0]      group_frame;
    logic [7:0][3:0] group_tent;

    for (genvar e = 0; e < 8; e++) begin : g_entry
      always_ff @(posedge group_clk)
        if (!reset_n) begin
          group_valid[e] <= 1'b0;
          group_frame[e] <= 1'b0;
          group_tent[e] <= '0;
        end else if (rec_slot && write_index == INDEX_WIDTH'(8 * g + e)) begin
          group_valid[e] <= rec_valid;
          group_frame[e] <= rec_frame;
          group_tent[e] <= rec_tent;
        end
    end

    assign ring_valid[8 * g +: 8] = group_valid;
    assign ring_frame[8 * g +: 8] = group_frame;
    assign ring_tent[8 * g +: 8] = group_tent;
  end

  // FORMATTING
  logic       valid;
  logic [3:0] tentative;

  assign valid = decided_valid && ring_valid[read_index];
  assign tentative = ring_tent[read_index];

  assign det_valid = valid;
  assign det_hard = valid ? decided_hard : '0;
  assign det_frame = valid && ring_frame[read_index];
  assign det_revised = valid && decided_hard != tentative;

  for (genvar i = 0; i < 4; i++) begin : g_llr
    logic [5:0] magnitude;
    assign magnitude = {1'b0, decided_rel[4 * i +: 4], 1'b1};
    assign det_llr[6 * i +: 6] = !valid ? '0 : decided_hard[i] ? magnitude : -magnitude;
  end

endmodule
