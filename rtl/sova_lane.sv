// Soft-output detector of one wire pair, the hardened partition.
module sova_lane #(
  parameter int UPDATE_WINDOW = 20
) (
  input  logic        sym_clk,
  input  logic        rst_n,
  input  logic [9:0]  smp_data,
  input  logic        smp_valid,
  input  logic        smp_frame,
  input  logic [7:0]  cfg_tap1,
  input  logic [7:0]  cfg_tap2,
  input  logic [7:0]  cfg_tap3,
  output logic [3:0]  det_hard,
  output logic [23:0] det_llr,
  output logic        det_valid,
  output logic        det_frame,
  output logic        det_revised,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The traceback schedule hands a decided symbol to the output stage this many cycles after its record.
  // The ring holds at least that many entries.
  localparam int DECIDE_DELAY = UPDATE_WINDOW + 43;
  localparam int RING_DEPTH = 8 * ((DECIDE_DELAY + 7) / 8);

  logic clk;

  assign clk = sym_clk;

  // The flow stitches the chains.
  assign scan_out = '0;

  // INPUT REGISTERS
  // The registered reset doubles as the slot flag. Symbol 0 is in the input register in the first cycle after
  // rst_n is released, and every later stage leaves reset in time for it.
  logic       reset_n;
  logic       in_slot;
  logic       in_valid;
  logic       in_frame;
  logic [9:0] in_data;
  logic [7:0] tap1;
  logic [7:0] tap2;
  logic [7:0] tap3;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  assign in_slot = reset_n;

  always_ff @(posedge clk)
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_frame <= 1'b0;
      in_data <= '0;
    end else begin
      in_valid <= smp_valid;
      in_frame <= smp_frame;
      in_data <= smp_data;
    end

  always_ff @(posedge clk) begin
    tap1 <= cfg_tap1;
    tap2 <= cfg_tap2;
    tap3 <= cfg_tap3;
  end

  // BRANCH METRICS AND ADD-COMPARE-SELECT
  logic [3:0][1:0]  acs_decision;
  logic [3:0][1:0]  acs_survivor_point;
  logic             metric_slot;
  logic             metric_valid;
  logic             metric_frame;
  logic [63:0][6:0] metric;
  logic [63:0][1:0] metric_point;
  logic             rec_slot;
  logic             rec_valid;
  logic             rec_frame;
  logic [31:0]      rec_data;
  logic [1:0]       rec_best;
  logic [3:0]       rec_tent;

  bmu u_bmu (
    .clk            (clk),
    .rst_n          (reset_n),
    .in_slot        (in_slot),
    .in_valid       (in_valid),
    .in_frame       (in_frame),
    .in_data        (in_data),
    .tap1           (tap1),
    .tap2           (tap2),
    .tap3           (tap3),
    .decision       (acs_decision),
    .survivor_point (acs_survivor_point),
    .metric_slot    (metric_slot),
    .metric_valid   (metric_valid),
    .metric_frame   (metric_frame),
    .metric         (metric),
    .point          (metric_point)
  );

  acs u_acs (
    .clk            (clk),
    .rst_n          (reset_n),
    .metric_slot    (metric_slot),
    .metric_valid   (metric_valid),
    .metric_frame   (metric_frame),
    .metric         (metric),
    .point          (metric_point),
    .decision       (acs_decision),
    .survivor_point (acs_survivor_point),
    .rec_slot       (rec_slot),
    .rec_valid      (rec_valid),
    .rec_frame      (rec_frame),
    .rec_data       (rec_data),
    .rec_best       (rec_best),
    .rec_tent       (rec_tent)
  );

  // SURVIVOR MEMORY AND TRACEBACK
  logic [9:0]   record_index;
  logic         read_request;
  logic [3:0]   read_macros;
  logic [6:0]   read_row;
  logic [255:0] row_data;
  logic         decided_valid;
  logic [3:0]   decided_hard;
  logic [15:0]  decided_rel;

  survivor_mem u_survivor_mem (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .rec_slot     (rec_slot),
    .rec_data     (rec_data),
    .record_index (record_index),
    .read_request (read_request),
    .read_macros  (read_macros),
    .read_row     (read_row),
    .row_data     (row_data)
  );

  traceback #(
    .UPDATE_WINDOW (UPDATE_WINDOW)
  ) u_traceback (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .rec_slot      (rec_slot),
    .record_index  (record_index),
    .rec_data      (rec_data),
    .rec_best      (rec_best),
    .read_request  (read_request),
    .read_macros   (read_macros),
    .read_row      (read_row),
    .row_data      (row_data),
    .decided_valid (decided_valid),
    .decided_hard  (decided_hard),
    .decided_rel   (decided_rel)
  );

  // OUTPUT STAGE
  logic [3:0]  out_hard;
  logic [23:0] out_llr;
  logic        out_valid;
  logic        out_frame;
  logic        out_revised;

  output_stage #(
    .RING_DEPTH (RING_DEPTH)
  ) u_output_stage (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .rec_slot      (rec_slot),
    .rec_valid     (rec_valid),
    .rec_frame     (rec_frame),
    .rec_tent      (rec_tent),
    .decided_valid (decided_valid),
    .decided_hard  (decided_hard),
    .decided_rel   (decided_rel),
    .det_hard      (out_hard),
    .det_llr       (out_llr),
    .det_valid     (out_valid),
    .det_frame     (out_frame),
    .det_revised   (out_revised)
  );

  // OUTPUT REGISTERS
  // An LLR is odd whenever it is not zero, so its lowest bit is the valid flag. Each of those bits has a register
  // of its own beside det_valid, so that every output pin has its own driver.
  logic [3:0][4:0] llr_upper;
  logic [3:0]      llr_lowest;

  always_ff @(posedge clk)
    if (!reset_n) begin
      det_hard <= '0;
      llr_upper <= '0;
      llr_lowest <= '0;
      det_valid <= 1'b0;
      det_frame <= 1'b0;
      det_revised <= 1'b0;
    end else begin
      det_hard <= out_hard;
      for (int i = 0; i < 4; i++) begin
        llr_upper[i] <= out_llr[6 * i + 1 +: 5];
        llr_lowest[i] <= out_valid;
      end
      det_valid <= out_valid;
      det_frame <= out_frame;
      det_revised <= out_revised;
    end

  for (genvar i = 0; i < 4; i++) begin : g_llr
    assign det_llr[6 * i +: 6] = {llr_upper[i], llr_lowest[i]};
  end

endmodule
