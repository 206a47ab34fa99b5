// Top level of Intarsia-SOVA, four lanes around the spine.
module sova_top #(
  parameter int UPDATE_WINDOW = 20    // must equal the default of sova_lane
) (
  input  logic        sym_clk,
  input  logic        fab_clk,
  input  logic        sym_rst_n,
  input  logic        fab_rst_n,

  input  logic [9:0]  rx0_data,
  input  logic        rx0_valid,
  input  logic        rx0_frame,
  input  logic [9:0]  rx1_data,
  input  logic        rx1_valid,
  input  logic        rx1_frame,
  input  logic [9:0]  rx2_data,
  input  logic        rx2_valid,
  input  logic        rx2_frame,
  input  logic [9:0]  rx3_data,
  input  logic        rx3_valid,
  input  logic        rx3_frame,

  output logic [3:0]  dec0_hard,
  output logic [19:0] dec0_llr,
  output logic        dec0_valid,
  output logic        dec0_frame,
  output logic [3:0]  dec1_hard,
  output logic [19:0] dec1_llr,
  output logic        dec1_valid,
  output logic        dec1_frame,
  output logic [3:0]  dec2_hard,
  output logic [19:0] dec2_llr,
  output logic        dec2_valid,
  output logic        dec2_frame,
  output logic [3:0]  dec3_hard,
  output logic [19:0] dec3_llr,
  output logic        dec3_valid,
  output logic        dec3_frame,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [39:0]  rx_data;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_frame;
  logic [39:0]  smp_data;
  logic [3:0]   smp_valid;
  logic [3:0]   smp_frame;
  logic [3:0]   lane_rst_n;
  logic [15:0]  det_hard;
  logic [95:0]  det_llr;
  logic [3:0]   det_valid;
  logic [3:0]   det_frame;
  logic [3:0]   det_revised;
  logic [15:0]  dec_hard;
  logic [79:0]  dec_llr;
  logic [3:0]   dec_valid;
  logic [3:0]   dec_frame;
  logic [15:0]  lane_scan_out;
  logic [95:0]  config_taps;
  logic [31:0]  config_scales;
  logic [127:0] error_counts;
  logic [127:0] saturation_counts;
  logic [95:0]  staging_taps;
  logic [31:0]  staging_scales;
  logic         commit_strobe;
  logic         snapshot_strobe;
  logic         commit_busy;
  logic         snapshot_busy;
  logic [127:0] error_copies;
  logic [127:0] saturation_copies;
  logic         sym_reset_flag;
  logic         fab_reset_flag;
  logic         sym_reset_seen;    // fab_clk domain
  logic         fab_reset_seen;    // sym_clk domain

  // PORT GATHERING
  assign rx_data[9:0] = rx0_data;
  assign rx_valid[0] = rx0_valid;
  assign rx_frame[0] = rx0_frame;
  assign rx_data[19:10] = rx1_data;
  assign rx_valid[1] = rx1_valid;
  assign rx_frame[1] = rx1_frame;
  assign rx_data[29:20] = rx2_data;
  assign rx_valid[2] = rx2_valid;
  assign rx_frame[2] = rx2_frame;
  assign rx_data[39:30] = rx3_data;
  assign rx_valid[3] = rx3_valid;
  assign rx_frame[3] = rx3_frame;

  assign dec0_hard = dec_hard[3:0];
  assign dec0_llr = dec_llr[19:0];
  assign dec0_valid = dec_valid[0];
  assign dec0_frame = dec_frame[0];
  assign dec1_hard = dec_hard[7:4];
  assign dec1_llr = dec_llr[39:20];
  assign dec1_valid = dec_valid[1];
  assign dec1_frame = dec_frame[1];
  assign dec2_hard = dec_hard[11:8];
  assign dec2_llr = dec_llr[59:40];
  assign dec2_valid = dec_valid[2];
  assign dec2_frame = dec_frame[2];
  assign dec3_hard = dec_hard[15:12];
  assign dec3_llr = dec_llr[79:60];
  assign dec3_valid = dec_valid[3];
  assign dec3_frame = dec_frame[3];

  // PER-PAIR SPINE LOGIC
  for (genvar p = 0; p < 4; p++) begin : pair
    logic        delayed_reset_n;
    logic [11:0] slot;
    logic [3:0]  scaled_hard;
    logic [19:0] scaled_llr;
    logic        scaled_valid;
    logic        scaled_frame;
    logic        scaled_revised;
    logic        scaled_saturated;
    logic [25:0] output_slot;

    // input station, the sample of an empty slot forced to zero
    station #(.WIDTH(12)) input_station (
      .clk   (sym_clk),
      .rst_n (sym_rst_n),
      .d     ({rx_frame[p], rx_valid[p], rx_data[10*p+9:10*p] & {10{rx_valid[p]}}}),
      .q     (slot)
    );

    assign smp_frame[p] = slot[11];
    assign smp_valid[p] = slot[10];
    assign smp_data[10*p+9:10*p] = slot[9:0];

    // reset pipeline, one station behind the port reset
    always_ff @(posedge sym_clk) begin
      delayed_reset_n <= sym_rst_n;
    end

    assign lane_rst_n[p] = delayed_reset_n;

    llr_scale scaling (
      .clk         (sym_clk),
      .rst_n       (delayed_reset_n),
      .scale       (config_scales[8*p+7:8*p]),
      .det_hard    (det_hard[4*p+3:4*p]),
      .det_llr     (det_llr[24*p+23:24*p]),
      .det_valid   (det_valid[p]),
      .det_frame   (det_frame[p]),
      .det_revised (det_revised[p]),
      .hard        (scaled_hard),
      .llr         (scaled_llr),
      .valid       (scaled_valid),
      .frame       (scaled_frame),
      .revised     (scaled_revised),
      .saturated   (scaled_saturated)
    );

    station #(.WIDTH(26)) output_station (
      .clk   (sym_clk),
      .rst_n (delayed_reset_n),
      .d     ({scaled_frame, scaled_valid, scaled_llr, scaled_hard}),
      .q     (output_slot)
    );

    assign dec_hard[4*p+3:4*p] = output_slot[3:0];
    assign dec_llr[20*p+19:20*p] = output_slot[23:4];
    assign dec_valid[p] = output_slot[24];
    assign dec_frame[p] = output_slot[25];

    pair_counters counters (
      .clk         (sym_clk),
      .rst_n       (delayed_reset_n),
      .valid       (scaled_valid),
      .revised     (scaled_revised),
      .saturated   (scaled_saturated),
      .errors      (error_counts[32*p+31:32*p]),
      .saturations (saturation_counts[32*p+31:32*p])
    );
  end

  // LANES
  sova_lane u_lane0 (
    .sym_clk     (sym_clk),
    .rst_n       (lane_rst_n[0]),
    .smp_data    (smp_data[9:0]),
    .smp_valid   (smp_valid[0]),
    .smp_frame   (smp_frame[0]),
    .cfg_tap1    (config_taps[7:0]),
    .cfg_tap2    (config_taps[15:8]),
    .cfg_tap3    (config_taps[23:16]),
    .det_hard    (det_hard[3:0]),
    .det_llr     (det_llr[23:0]),
    .det_valid   (det_valid[0]),
    .det_frame   (det_frame[0]),
    .det_revised (det_revised[0]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (lane_scan_out[3:0])
  );

  sova_lane u_lane1 (
    .sym_clk     (sym_clk),
    .rst_n       (lane_rst_n[1]),
    .smp_data    (smp_data[19:10]),
    .smp_valid   (smp_valid[1]),
    .smp_frame   (smp_frame[1]),
    .cfg_tap1    (config_taps[31:24]),
    .cfg_tap2    (config_taps[39:32]),
    .cfg_tap3    (config_taps[47:40]),
    .det_hard    (det_hard[7:4]),
    .det_llr     (det_llr[47:24]),
    .det_valid   (det_valid[1]),
    .det_frame   (det_frame[1]),
    .det_revised (det_revised[1]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (lane_scan_out[7:4])
  );

  sova_lane u_lane2 (
    .sym_clk     (sym_clk),
    .rst_n       (lane_rst_n[2]),
    .smp_data    (smp_data[29:20]),
    .smp_valid   (smp_valid[2]),
    .smp_frame   (smp_frame[2]),
    .cfg_tap1    (config_taps[55:48]),
    .cfg_tap2    (config_taps[63:56]),
    .cfg_tap3    (config_taps[71:64]),
    .det_hard    (det_hard[11:8]),
    .det_llr     (det_llr[71:48]),
    .det_valid   (det_valid[2]),
    .det_frame   (det_frame[2]),
    .det_revised (det_revised[2]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (lane_scan_out[11:8])
  );

  sova_lane u_lane3 (
    .sym_clk     (sym_clk),
    .rst_n       (lane_rst_n[3]),
    .smp_data    (smp_data[39:30]),
    .smp_valid   (smp_valid[3]),
    .smp_frame   (smp_frame[3]),
    .cfg_tap1    (config_taps[79:72]),
    .cfg_tap2    (config_taps[87:80]),
    .cfg_tap3    (config_taps[95:88]),
    .det_hard    (det_hard[15:12]),
    .det_llr     (det_llr[95:72]),
    .det_valid   (det_valid[3]),
    .det_frame   (det_frame[3]),
    .det_revised (det_revised[3]),
    .scan_en     (scan_en),
    .scan_in     (4'd0),
    .scan_out    (lane_scan_out[15:12])
  );

  assign scan_out = 8'd0;

  // RESET INDICATORS
  // Each domain sees the other's reset through a synchronizer, which is how
  // both resets together are told from a reset of one domain alone.
  always_ff @(posedge sym_clk) begin
    sym_reset_flag <= !sym_rst_n;
  end

  always_ff @(posedge fab_clk) begin
    fab_reset_flag <= !fab_rst_n;
  end

  sync_2ff sym_reset_sync (
    .clk (fab_clk),
    .d   (sym_reset_flag),
    .q   (sym_reset_seen)
  );

  sync_2ff fab_reset_sync (
    .clk (sym_clk),
    .d   (fab_reset_flag),
    .q   (fab_reset_seen)
  );

  // REGISTER BLOCK
  ahb_regs #(.UPDATE_WINDOW(UPDATE_WINDOW)) registers (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .hsel              (hsel),
    .haddr             (haddr),
    .htrans            (htrans),
    .hwrite            (hwrite),
    .hsize             (hsize),
    .hwdata            (hwdata),
    .hready            (hready),
    .hrdata            (hrdata),
    .hreadyout         (hreadyout),
    .hresp             (hresp),
    .staging_taps      (staging_taps),
    .staging_scales    (staging_scales),
    .commit_strobe     (commit_strobe),
    .snapshot_strobe   (snapshot_strobe),
    .commit_busy       (commit_busy),
    .snapshot_busy     (snapshot_busy),
    .sym_reset_seen    (sym_reset_seen),
    .error_copies      (error_copies),
    .saturation_copies (saturation_copies)
  );

  // CROSSINGS
  config_crossing commit (
    .fab_clk        (fab_clk),
    .fab_rst_n      (fab_rst_n),
    .sym_reset_seen (sym_reset_seen),
    .commit_strobe  (commit_strobe),
    .staging_taps   (staging_taps),
    .staging_scales (staging_scales),
    .commit_busy    (commit_busy),
    .sym_clk        (sym_clk),
    .sym_rst_n      (sym_rst_n),
    .fab_reset_seen (fab_reset_seen),
    .config_taps    (config_taps),
    .config_scales  (config_scales)
  );

  snapshot_crossing snapshot (
    .fab_clk           (fab_clk),
    .fab_rst_n         (fab_rst_n),
    .sym_reset_seen    (sym_reset_seen),
    .snapshot_strobe   (snapshot_strobe),
    .snapshot_busy     (snapshot_busy),
    .error_copies      (error_copies),
    .saturation_copies (saturation_copies),
    .sym_clk           (sym_clk),
    .sym_rst_n         (sym_rst_n),
    .fab_reset_seen    (fab_reset_seen),
    .error_counts      (error_counts),
    .saturation_counts (saturation_counts)
  );

endmodule
