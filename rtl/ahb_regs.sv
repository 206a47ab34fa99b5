// AHB-Lite slave and register file of the fab_clk domain.
module ahb_regs #(
  parameter int UPDATE_WINDOW = 20
) (
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,

  output logic [95:0]  staging_taps,
  output logic [31:0]  staging_scales,
  output logic         commit_strobe,
  output logic         snapshot_strobe,
  input  logic         commit_busy,
  input  logic         snapshot_busy,
  input  logic         sym_reset_seen,    // sym reset, synchronized to fab_clk
  input  logic [127:0] error_copies,
  input  logic [127:0] saturation_copies
);

  localparam logic [31:0] IDENTIFIER = 32'h534F5641;
  localparam logic [7:0]  WINDOW = 8'(UPDATE_WINDOW);
  localparam logic [31:0] UNITY_SCALES = {4{8'd16}};

  logic        selected;
  logic [4:0]  index;
  logic        in_map;
  logic        read_only;
  logic        bad;
  logic        write_active;
  logic [4:0]  write_index;
  logic        reset_transfer;
  logic        control_write;
  logic [95:0] taps_next;
  logic [31:0] scales_next;
  logic [31:0] status_value;
  logic [31:0] read_value;

  // ADDRESS PHASE DECODE
  // The register index is haddr[6:2]: four common registers, then four per pair.
  assign selected = hsel && htrans[1] && hready;
  assign index = haddr[6:2];
  assign in_map = (haddr[11:7] == 5'd0) && (haddr[1:0] == 2'd0) && (!index[4] || index[3:2] == 2'd0);
  assign read_only = (index[4:2] == 3'd0) ? (index[1:0] != 2'd3) : index[1];
  assign bad = !in_map || (hsize != 3'd2) || (hwrite && read_only);

  // DATA PHASE WRITES
  assign control_write = write_active && (write_index == 5'd3);
  assign commit_strobe = control_write && hwdata[0];
  assign snapshot_strobe = control_write && hwdata[1];

  for (genvar p = 0; p < 4; p++) begin : pair_staging
    assign taps_next[24*p+23:24*p] = (write_active && write_index == 5'(4 + 4*p)) ? hwdata[23:0] : staging_taps[24*p+23:24*p];
    assign scales_next[8*p+7:8*p] = (write_active && write_index == 5'(5 + 4*p)) ? hwdata[7:0] : staging_scales[8*p+7:8*p];
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      staging_taps <= '0;
      staging_scales <= UNITY_SCALES;
    end else begin
      staging_taps <= taps_next;
      staging_scales <= scales_next;
    end
  end

  // READ MUX
  // Reads see the value being written in the same cycle, including a CONTROL
  // write that sets a busy bit.
  assign status_value = {29'd0, sym_reset_seen, snapshot_busy || snapshot_strobe, commit_busy || commit_strobe};

  always_comb begin
    case (index)
      5'd0:    read_value = IDENTIFIER;
      5'd1:    read_value = status_value;
      5'd2:    read_value = {24'd0, WINDOW};
      5'd4:    read_value = {8'd0, taps_next[23:0]};
      5'd5:    read_value = {24'd0, scales_next[7:0]};
      5'd6:    read_value = error_copies[31:0];
      5'd7:    read_value = saturation_copies[31:0];
      5'd8:    read_value = {8'd0, taps_next[47:24]};
      5'd9:    read_value = {24'd0, scales_next[15:8]};
      5'd10:   read_value = error_copies[63:32];
      5'd11:   read_value = saturation_copies[63:32];
      5'd12:   read_value = {8'd0, taps_next[71:48]};
      5'd13:   read_value = {24'd0, scales_next[23:16]};
      5'd14:   read_value = error_copies[95:64];
      5'd15:   read_value = saturation_copies[95:64];
      5'd16:   read_value = {8'd0, taps_next[95:72]};
      5'd17:   read_value = {24'd0, scales_next[31:24]};
      5'd18:   read_value = error_copies[127:96];
      5'd19:   read_value = saturation_copies[127:96];
      default: read_value = '0;
    endcase
  end

  // TRANSFER ACCEPTED IN RESET
  // This register has no reset, because the transfer that it records waits
  // through the reset and is answered with ERROR after it.
  always_ff @(posedge fab_clk) begin
    if (hready)
      reset_transfer <= hsel && htrans[1] && !fab_rst_n;
  end

  // RESPONSE
  // hreadyout and hresp both low occur only in and just after a fab reset.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      hreadyout <= 1'b0;
      hresp <= 1'b0;
      write_active <= 1'b0;
      write_index <= '0;
      hrdata <= '0;
    end else if (!hreadyout && hresp) begin
      hreadyout <= 1'b1;
      hresp <= 1'b1;
      write_active <= 1'b0;
      hrdata <= '0;
    end else if (!hreadyout && reset_transfer) begin
      hreadyout <= 1'b0;
      hresp <= 1'b1;
      write_active <= 1'b0;
      hrdata <= '0;
    end else if (selected) begin
      hreadyout <= !bad;
      hresp <= bad;
      write_active <= hwrite && !bad;
      write_index <= index;
      hrdata <= (hwrite || bad) ? 32'd0 : read_value;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      write_active <= 1'b0;
      hrdata <= '0;
    end
  end

endmodule
