// Four-state check that no output of sova_top is unknown once both resets have been released.
`timescale 1ns/1ps
module xcheck_tb;

  localparam int SYM_CYCLES = 400;                   // well past the detector's latency
  localparam int POWER_UP_FAB_CYCLES = 10;

  logic        sym_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        sym_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [9:0]  rx_data [4];
  logic [3:0]  rx_valid = '0;
  logic [3:0]  rx_frame = '0;
  logic [3:0]  dec_hard [4];
  logic [19:0] dec_llr [4];
  logic [3:0]  dec_valid;
  logic [3:0]  dec_frame;
  logic        hready;
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic        hreadyout;
  logic        hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        running = 1'b0;
  int          unknowns = 0;
  int          checked = 0;

  initial for (int p = 0; p < 4; p++) rx_data[p] = '0;

  // The only slave on the bus; another slave holds hready high while this one is in reset.
  assign hready = fab_rst_n ? hreadyout : 1'b1;

  sova_top dut (
    .sym_clk (sym_clk), .fab_clk (fab_clk), .sym_rst_n (sym_rst_n), .fab_rst_n (fab_rst_n),
    .rx0_data (rx_data[0]), .rx0_valid (rx_valid[0]), .rx0_frame (rx_frame[0]),
    .rx1_data (rx_data[1]), .rx1_valid (rx_valid[1]), .rx1_frame (rx_frame[1]),
    .rx2_data (rx_data[2]), .rx2_valid (rx_valid[2]), .rx2_frame (rx_frame[2]),
    .rx3_data (rx_data[3]), .rx3_valid (rx_valid[3]), .rx3_frame (rx_frame[3]),
    .dec0_hard (dec_hard[0]), .dec0_llr (dec_llr[0]), .dec0_valid (dec_valid[0]), .dec0_frame (dec_frame[0]),
    .dec1_hard (dec_hard[1]), .dec1_llr (dec_llr[1]), .dec1_valid (dec_valid[1]), .dec1_frame (dec_frame[1]),
    .dec2_hard (dec_hard[2]), .dec2_llr (dec_llr[2]), .dec2_valid (dec_valid[2]), .dec2_frame (dec_frame[2]),
    .dec3_hard (dec_hard[3]), .dec3_llr (dec_llr[3]), .dec3_valid (dec_valid[3]), .dec3_frame (dec_frame[3]),
    .hsel (hsel), .haddr (haddr), .htrans (htrans), .hwrite (hwrite), .hsize (hsize), .hwdata (hwdata),
    .hready (hready), .hrdata (hrdata), .hreadyout (hreadyout), .hresp (hresp),
    .scan_en (scan_en), .scan_in (scan_in), .scan_out (scan_out)
  );

  // CLOCKS
  // fab_clk starts 0.4 ns late, so no edges of the two clocks meet.
  always #0.625 sym_clk = ~sym_clk;
  initial begin
    #0.4;
    forever #1.25 fab_clk = ~fab_clk;
  end

  // OUTPUT CHECKS
  task automatic report(string name, logic known);
    checked++;
    if (!known) begin
      unknowns++;
      if (unknowns <= 10)
        $display("FAIL %s unknown at %0t ps", name, $time);
    end
  endtask

  always @(negedge sym_clk) begin
    if (running) begin
      for (int p = 0; p < 4; p++) begin
        report($sformatf("dec%0d_valid", p), !$isunknown(dec_valid[p]));
        report($sformatf("dec%0d_frame", p), !$isunknown(dec_frame[p]));
        report($sformatf("dec%0d_hard", p), !$isunknown(dec_hard[p]));
        report($sformatf("dec%0d_llr", p), !$isunknown(dec_llr[p]));
      end
      report("scan_out", !$isunknown(scan_out));
    end
  end

  always @(negedge fab_clk) begin
    if (running) begin
      report("hreadyout", !$isunknown(hreadyout));
      report("hresp", !$isunknown(hresp));
      report("hrdata", !$isunknown(hrdata));
    end
  end

  // STIMULUS
  // Samples and bus signals change on falling edges.
  task automatic bus(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(negedge fab_clk);
    hsel = 1'b1;
    htrans = 2'b10;
    hwrite = write;
    haddr = address;
    do @(negedge fab_clk); while (!hreadyout);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? data : 32'd0;
    do @(negedge fab_clk); while (!hreadyout);
  endtask

  initial begin
    repeat (POWER_UP_FAB_CYCLES) @(negedge fab_clk);
    @(negedge sym_clk);
    sym_rst_n = 1'b1;
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    running = 1'b1;

    fork
      begin
        for (int cycle = 0; cycle < SYM_CYCLES; cycle++) begin
          @(negedge sym_clk);
          for (int p = 0; p < 4; p++) begin
            rx_valid[p] = cycle % 7 != 3;
            rx_frame[p] = cycle % 64 == 0;
            rx_data[p] = 10'($urandom_range(0, 1023));
          end
        end
        rx_valid = '0;
      end
      begin
        bus(1'b0, 12'h000, 32'd0);
        bus(1'b1, 12'h010, 32'h00f01408);
        bus(1'b1, 12'h014, 32'h00000020);
        bus(1'b1, 12'h00c, 32'h00000001);
        bus(1'b0, 12'h004, 32'd0);
        bus(1'b1, 12'h00c, 32'h00000002);
        bus(1'b0, 12'h018, 32'd0);
        bus(1'b0, 12'h010, 32'd0);
      end
    join

    repeat (20) @(negedge sym_clk);
    if (unknowns == 0 && checked > 0)
      $display("PASS xcheck: %0d output samples after both resets, none unknown", checked);
    else
      $display("FAIL xcheck: %0d of %0d output samples after both resets unknown", unknowns, checked);
    $display("XCHECK DONE");
    $finish;
  end

endmodule
