// Circular record buffer of 1,024 symbols in four register-file macros, one kind of field in each.
module survivor_mem (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         rec_slot,
  input  logic [31:0]  rec_data,
  output logic [9:0]   record_index,  // symbol number of the record at rec_data, modulo 1,024

  input  logic         read_request,
  input  logic [3:0]   read_macros,   // macros that the request reads
  input  logic [6:0]   read_row,
  output logic [255:0] row_data       // symbol 8 * row + p in [32p+31:32p], two cycles after the request,
                                      // for the fields of the macros read
);

  // RECORD COUNT
  always_ff @(posedge clk)
    if (!reset_n)
      record_index <= '0;
    else if (rec_slot)
      record_index <= record_index + 10'd1;

  // ROW BUFFER
  // The first seven records of a row wait here, each in its own gated slot, and the row is written to all four
  // macros when its last record arrives.
  logic [6:0][31:0] row_buffer;

  for (genvar p = 0; p < 7; p++) begin : g_slot
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((rec_slot && record_index[2:0] == 3'(p)) | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      row_buffer[p] <= rec_data;
  end

  // FIELD LAYOUT
  // A record holds, for state s, the predecessor in [8s+1:8s], the point in [8s+3:8s+2] and the difference in
  // [8s+7:8s+4]. Macro 0 takes the row's predecessors, macro 1 its points, macros 2 and 3 the differences of
  // positions 0 to 3 and 4 to 7, so that a job reads only the fields that a row offset needs.
  logic [7:0][31:0] row_records;
  logic [3:0][63:0] write_word;

  assign row_records = {rec_data, row_buffer};

  always_comb
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 4; s++) begin
        write_word[0][8 * p + 2 * s +: 2] = row_records[p][8 * s +: 2];
        write_word[1][8 * p + 2 * s +: 2] = row_records[p][8 * s + 2 +: 2];
        write_word[2 + p / 4][16 * (p % 4) + 4 * s +: 4] = row_records[p][8 * s + 4 +: 4];
      end

  // WRITE
  // Every row is written whole at the edge after its last record. The traceback's schedule first reads a row at
  // least four edges later, so no read meets a write.
  logic       write_next;
  logic [6:0] write_row;

  assign write_next = rec_slot && record_index[2:0] == 3'd7;
  assign write_row = record_index[9:3];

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
        write_enable <= write_next;
        read_enable <= read_request && read_macros[m];
      end

    clock_gate u_write_register_gate (
      .clk         (clk),
      .enable      (write_next | ~reset_n),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      write_address <= write_row;
      write_data <= write_word[m];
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
  // The fields go back into records. A macro left out of a read keeps its last data, which the traceback does
  // not use at that row offset.
  logic [255:0] row_next;
  logic         read_clk;

  always_comb
    for (int p = 0; p < 8; p++)
      for (int s = 0; s < 4; s++) begin
        row_next[32 * p + 8 * s +: 2] = macro_data[0][8 * p + 2 * s +: 2];
        row_next[32 * p + 8 * s + 2 +: 2] = macro_data[1][8 * p + 2 * s +: 2];
        row_next[32 * p + 8 * s + 4 +: 4] = macro_data[2 + p / 4][16 * (p % 4) + 4 * s +: 4];
      end

  clock_gate u_read_register_gate (
    .clk         (clk),
    .enable      ((|read_pending) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk)
    row_data <= row_next;

endmodule
