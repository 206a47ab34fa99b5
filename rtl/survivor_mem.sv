// Circular record buffer of 1,024 symbols in four register-file macros.
module survivor_mem (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         rec_slot,
  input  logic [31:0]  rec_data,
  output logic [9:0]   record_index,  // symbol number of the record at rec_data, modulo 1,024

  input  logic         read_request,
  input  logic [6:0]   read_row,
  output logic [255:0] row_data       // symbol 8 * row + p in [32p+31:32p], two cycles after the request
);

  // RECORD COUNT
  always_ff @(posedge clk)
    if (!reset_n)
      record_index <= '0;
    else if (rec_slot)
      record_index <= record_index + 10'd1;

  // PAIRING
  // The even symbol waits here, and the word is written when the odd symbol arrives.
  logic [31:0] even_record;

  always_ff @(posedge clk)
    if (rec_slot && !record_index[0])
      even_record <= rec_data;

  logic [3:0] write_next;
  logic [6:0] write_row;

  assign write_row = record_index[9:3];

  for (genvar m = 0; m < 4; m++) begin : g_write_select
    assign write_next[m] = rec_slot && record_index[0] && record_index[2:1] == 2'(m);
  end

  // READ COLLISION
  // A macro whose word at the same row is written at the same edge skips the read. That word is never one the
  // traceback needs, since the schedule reads a word at least one cycle after it was written.
  logic [3:0] read_next;

  for (genvar m = 0; m < 4; m++) begin : g_read_select
    assign read_next[m] = read_request && !(write_next[m] && write_row == read_row);
  end

  // CHANNEL REGISTERS AND MACROS
  logic [3:0]       read_pending;
  logic [3:0][63:0] macro_data;
  logic [6:0]       read_address;

  always_ff @(posedge clk)
    if (read_request)
      read_address <= read_row;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic        read_enable;
    logic        write_clk;

    always_ff @(posedge clk)
      if (!reset_n) begin
        write_enable <= 1'b0;
        read_enable <= 1'b0;
      end else begin
        write_enable <= write_next[m];
        read_enable <= read_next[m];
      end

    clock_gate u_write_register_gate (
      .clk         (clk),
      .enable      (write_next[m] | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address <= write_row;
      write_data <= {rec_data, even_record};
    end

    sram_1r1w_128x64 u_sram (
      .clk           (clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (macro_data[m])
    );

    always_ff @(posedge clk)
      if (!reset_n)
        read_pending[m] <= 1'b0;
      else
        read_pending[m] <= read_enable;
  end

  // READ DATA REGISTER
  logic read_clk;

  clock_gate u_read_register_gate (
    .clk         (clk),
    .enable      ((|read_pending) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    row_data <= macro_data;

endmodule
