// Directed AHB-Lite traffic around the bus error flag, STATUS[3].
`timescale 1ns/1fs

module bus_error_flag_tb;

  // CONSTANTS
  localparam bit [9:0] SYMBOL15_SAMPLE = 10'd120;
  localparam int POWERUP_CYCLES = 12;              // fab cycles with both resets asserted
  localparam int SETTLE_CYCLES = 64;               // fab cycles from the release to the first transfer
  localparam int BUSY_LIMIT = 16;                  // fab cycles from a lone request to the end of its busy time
  localparam int RESET_CYCLES = 4;                 // fab cycles of every reset after power-up
  localparam int MAX_MISMATCHES = 32;
  localparam int WATCHDOG_CYCLES = 6000;           // fab cycles

  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] PARAM = 12'h008;
  localparam bit [11:0] CONTROL = 12'h00C;
  localparam bit [11:0] TAPS0 = 12'h010;
  localparam bit [11:0] SCALE1 = 12'h024;
  localparam bit [11:0] ERRORS2 = 12'h038;
  localparam bit [11:0] SATURATIONS3 = 12'h04C;
  localparam bit [11:0] UNMAPPED = 12'h050;
  localparam bit [31:0] ID_VALUE = 32'h534F_5641;

  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;

  localparam int STAGE_OKAY = 0;
  localparam int STAGE_FIRST = 1;                  // first cycle of an ERROR response
  localparam int STAGE_SECOND = 2;
  localparam int STAGE_WAIT = 3;                   // accepted during a fab reset, or its ERROR cut by one

  // CLOCKS AND RESETS
  real sym_period = 1.25;
  logic sym_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic sym_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", sym_period));
    fork
      forever #(sym_period / 2.0) sym_clk = ~sym_clk;
      #(0.3 * sym_period) forever #(sym_period) fab_clk = ~fab_clk;
    join_none
  end

  // DESIGN
  // The sym domain runs on valid symbols throughout. Its outputs are not judged here.
  wire [9:0] rx0_data = SYMBOL15_SAMPLE;
  wire [9:0] rx1_data = SYMBOL15_SAMPLE;
  wire [9:0] rx2_data = SYMBOL15_SAMPLE;
  wire [9:0] rx3_data = SYMBOL15_SAMPLE;
  wire rx0_valid = 1'b1;
  wire rx1_valid = 1'b1;
  wire rx2_valid = 1'b1;
  wire rx3_valid = 1'b1;
  wire rx0_frame = 1'b0;
  wire rx1_frame = 1'b0;
  wire rx2_frame = 1'b0;
  wire rx3_frame = 1'b0;

  wire [3:0] dec0_hard, dec1_hard, dec2_hard, dec3_hard;
  wire [19:0] dec0_llr, dec1_llr, dec2_llr, dec3_llr;
  wire dec0_valid, dec1_valid, dec2_valid, dec3_valid;
  wire dec0_frame, dec1_frame, dec2_frame, dec3_frame;

  logic hsel = 1'b1;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sova_top dut (.*);

  // VERDICT
  int mismatches;
  int case_count;
  int case_mismatches;
  string case_name;
  string case_first;
  int status_reads;

  function automatic void finish_bench();
    $display("%0d cases, %0d STATUS reads", case_count, status_reads);
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", mismatches);
    $finish;
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    case_mismatches++;
    if (case_first == "")
      case_first = message;
    $display("MISMATCH %s: %s", case_name, message);
    if (mismatches == MAX_MISMATCHES)
      finish_bench();
  endfunction

  // TRANSFERS
  typedef struct {
    int id;
    bit select;        // the DUT, or another slave
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
    int waits;         // wait states of the other slave
    int gap;           // idle cycles before the address phase
    string label;
  } transfer_t;

  transfer_t queue [$];
  int next_id;
  int accept_edge [int];

  function automatic int push(bit select, bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data,
                              int waits, int gap, string label);
    transfer_t t;
    t.id = next_id;
    t.select = select;
    t.write = write;
    t.address = address;
    t.size = size;
    t.data = data;
    t.waits = waits;
    t.gap = gap;
    t.label = label;
    queue.push_back(t);
    next_id++;
    return t.id;
  endfunction

  function automatic int read(bit [11:0] address, string label, int gap = 0);
    return push(1'b1, 1'b0, address, 3'd2, 32'd0, 0, gap, label);
  endfunction

  function automatic int write(bit [11:0] address, bit [31:0] data, string label, int gap = 0);
    return push(1'b1, 1'b1, address, 3'd2, data, 0, gap, label);
  endfunction

  function automatic int other_slave(int waits, string label, int gap = 0);
    return push(1'b0, 1'b1, 12'h800, 3'd2, 32'hFFFF_FFFF, waits, gap, label);
  endfunction

  // The register map and its ERROR causes (Interface, section AHB-Lite slave).
  function automatic bit erroneous(transfer_t t);
    bit mapped;
    bit read_only;
    mapped = t.address < UNMAPPED && t.address[1:0] == 2'd0;
    read_only = t.address == ID || t.address == STATUS || t.address == PARAM || (t.address >= TAPS0 && t.address[3]);
    return !mapped || t.size != 3'd2 || (t.write && read_only);
  endfunction

  // REFERENCE MODEL
  // The flag is set by the first cycle of an ERROR response, cleared by the data phase of a CONTROL write with
  // bit 3 that completes with OKAY, and cleared by a fab reset. The busy bits and STATUS[2] follow the times that
  // the calibration cases measure.
  bit flag;
  bit flag_next;
  int commit_write = -1;           // data phase cycle of the last commit request
  int snapshot_write = -1;
  int commit_cycles;               // STATUS reads with the busy bit high after a lone request
  int snapshot_cycles;
  int sym_start = -1;              // first fab edge after sym_rst_n fell, and after it rose
  int sym_end = -1;
  int sym_delay;                   // fab edges from those to the change of STATUS[2]
  bit [31:0] status_mask = 32'hFFFF_FFFF;
  bit [31:0] status_next;

  function automatic bit in_window(int first, int count, int edge_index);
    return first >= 0 && edge_index >= first && edge_index < first + count;
  endfunction

  function automatic bit [31:0] status_at(int edge_index);
    bit sym_seen;
    sym_seen = sym_start >= 0 && edge_index >= sym_start + sym_delay
               && (sym_end < sym_start || edge_index < sym_end + sym_delay);
    return {28'd0, flag_next, sym_seen, in_window(snapshot_write + 1, snapshot_cycles, edge_index),
            in_window(commit_write + 1, commit_cycles, edge_index)};
  endfunction

  // BUS MASTER AND OTHER SLAVE
  // One step is one fab cycle, taken at the falling edge: what the last edge did, the slave's expected outputs
  // in this cycle, the model's step, and what the next edge samples.
  int fab_cycle;
  int fab_release_edge = -1;
  int fab_reset_left = POWERUP_CYCLES;
  int sym_reset_left = POWERUP_CYCLES + 1;
  bit presenting;
  transfer_t presented;
  int gap_left;
  bit data_valid;
  transfer_t data_phase;
  int owner = OWNER_NONE;
  int stage;
  int other_left;
  bit [31:0] read_expect;
  bit [31:0] read_mask;
  bit cut;                         // a fab reset cut the first cycle of this data phase's ERROR
  int cut_id = -1;                 // transfer whose response a fab reset is aimed at
  int cut_stage;                   // and the response cycle that the reset's first edge ends
  int trace_edges [$];             // STATUS reads of a calibration
  bit [31:0] trace_values [$];

  task automatic step();
    bit edge_reset;
    bit expect_ready;
    bit expect_resp;
    bit [31:0] expect_data;
    bit [31:0] data_mask;
    bit reading;
    bit error_start;
    bit flag_clear;

    @(negedge fab_clk);
    fab_cycle++;
    if (fab_cycle == WATCHDOG_CYCLES) begin
      mismatch("watchdog: the run did not end");
      finish_bench();
    end
    edge_reset = fab_rst_n !== 1'b1;
    if (!edge_reset && fab_release_edge < 0)
      fab_release_edge = fab_cycle;

    // what the last edge did
    if (hready === 1'b1) begin
      data_valid = 1'b0;
      owner = OWNER_DUT;
      if (presenting) begin
        presenting = 1'b0;
        data_valid = 1'b1;
        data_phase = presented;
        accept_edge[presented.id] = fab_cycle;
        cut = 1'b0;
        if (!presented.select) begin
          owner = OWNER_OTHER;
          other_left = presented.waits;
        end else if (edge_reset)
          stage = STAGE_WAIT;
        else if (erroneous(presented))
          stage = STAGE_FIRST;
        else
          stage = STAGE_OKAY;
        read_mask = 32'hFFFF_FFFF;
        if (presented.address == STATUS) begin
          read_expect = status_next;
          read_mask = status_mask;
        end else if (presented.address == ID)
          read_expect = ID_VALUE;
        else
          read_expect = 32'd0;
      end
    end else if (data_valid && owner == OWNER_DUT) begin
      // A reset that cuts the first ERROR cycle leaves the transfer waiting, as one accepted during the reset.
      if (stage == STAGE_FIRST && edge_reset) begin
        stage = STAGE_WAIT;
        cut = 1'b1;
      end else if (stage == STAGE_FIRST)
        stage = STAGE_SECOND;
      else if (stage == STAGE_WAIT && !edge_reset)
        stage = STAGE_FIRST;
    end

    // the slave's outputs in this cycle
    expect_ready = 1'b1;
    expect_resp = 1'b0;
    expect_data = 32'd0;
    data_mask = 32'hFFFF_FFFF;
    reading = 1'b0;
    if (edge_reset)
      expect_ready = 1'b0;
    else if (data_valid && owner == OWNER_DUT)
      case (stage)
        STAGE_FIRST: begin
          expect_ready = 1'b0;
          expect_resp = 1'b1;
        end
        STAGE_SECOND: expect_resp = 1'b1;
        STAGE_OKAY: if (!data_phase.write) begin
          reading = 1'b1;
          expect_data = read_expect;
          data_mask = read_mask;
        end
        default: mismatch($sformatf("%s still waits after the fab reset", data_phase.label));
      endcase
    if (fab_cycle > 1 && !expect_ready && expect_resp && hreadyout === 1'b1 && hresp === 1'b0)
      mismatch($sformatf("cycle %0d: %s completed with OKAY, expected the first cycle of its ERROR%s", fab_cycle,
                         data_phase.label, cut ? " after the fab reset that cut it" : ""));
    else if (fab_cycle > 1 && (hreadyout !== expect_ready || hresp !== expect_resp))
      mismatch($sformatf("cycle %0d: hreadyout %b hresp %b, expected %b and %b (%s)", fab_cycle, hreadyout, hresp,
                         expect_ready, expect_resp, data_valid ? data_phase.label : "no transfer"));
    if (fab_cycle > 1 && (hrdata & data_mask) !== (expect_data & data_mask)) begin
      if (reading)
        mismatch($sformatf("%s read %h at edge %0d, expected %h", data_phase.label, hrdata,
                           accept_edge[data_phase.id], expect_data));
      else
        mismatch($sformatf("cycle %0d: hrdata %h outside a read", fab_cycle, hrdata));
    end
    if (reading && data_phase.address == STATUS) begin
      status_reads++;
      trace_edges.push_back(accept_edge[data_phase.id]);
      trace_values.push_back(hrdata);
    end

    // model
    error_start = !expect_ready && expect_resp;
    flag_clear = data_valid && owner == OWNER_DUT && stage == STAGE_OKAY && data_phase.write
                 && data_phase.address == CONTROL && data_phase.data[3];
    flag_next = error_start || (flag && !flag_clear);
    if (data_valid && owner == OWNER_DUT && stage == STAGE_OKAY && data_phase.write && data_phase.address == CONTROL) begin
      if (data_phase.data[0])
        commit_write = fab_cycle;
      if (data_phase.data[1] || data_phase.data[2])
        snapshot_write = fab_cycle;
    end

    // resets for the next edge
    if (cut_id >= 0 && data_valid && owner == OWNER_DUT && data_phase.id == cut_id && stage == cut_stage
        && !edge_reset) begin
      fab_reset_left = RESET_CYCLES;
      cut_id = -1;
    end
    if (fab_reset_left > 0) begin
      fab_rst_n = 1'b0;
      fab_reset_left--;
      fab_release_edge = -1;
    end else
      fab_rst_n = 1'b1;
    if (sym_reset_left > 0) begin
      if (sym_rst_n === 1'b1)
        sym_start = fab_cycle + 1;
      sym_rst_n = 1'b0;
      sym_reset_left--;
    end else begin
      if (sym_rst_n !== 1'b1)
        sym_end = fab_cycle + 1;
      sym_rst_n = 1'b1;
    end
    flag = flag_next && fab_rst_n;
    status_next = status_at(fab_cycle + 1);

    // hready as the owner of the data phase gives it
    case (owner)
      OWNER_DUT: hready = hreadyout;
      OWNER_OTHER: hready = other_left == 0;
      default: hready = 1'b1;
    endcase
    if (other_left > 0)
      other_left--;

    // address phase for the next edge
    if (!presenting) begin
      if (gap_left > 0)
        gap_left--;
      else if (queue.size() > 0) begin
        if (queue[0].gap > 0) begin
          gap_left = queue[0].gap - 1;
          queue[0].gap = 0;
        end else begin
          presented = queue.pop_front();
          presenting = 1'b1;
        end
      end
    end
    if (presenting) begin
      hsel = presented.select;
      htrans = 2'b10;
      hwrite = presented.write;
      haddr = presented.address;
      hsize = presented.size;
    end else begin
      hsel = 1'b1;
      htrans = 2'b00;
      hwrite = 1'b0;
      haddr = 12'h000;
      hsize = 3'd2;
    end
    hwdata = data_valid && data_phase.write ? data_phase.data : 32'd0;
  endtask

  task automatic run(int cycles);
    repeat (cycles)
      step();
  endtask

  task automatic drain();
    while (queue.size() > 0 || presenting || data_valid || gap_left > 0)
      step();
  endtask

  // CASES
  // Each case first sets or clears the flag with no STATUS read, so a failing case does not carry into the next.
  task automatic begin_case(string name, bit flag_set);
    drain();
    case_name = name;
    case_mismatches = 0;
    case_first = "";
    if (flag_set)
      void'(read(UNMAPPED, "read that sets the flag"));
    else
      void'(write(CONTROL, 32'h8, "write that clears the flag"));
    void'(read(ID, "ID", 1));
    drain();
  endtask

  task automatic end_case(string note = "");
    drain();
    case_count++;
    if (case_mismatches == 0)
      $display("PASS %s%s", case_name, note);
    else
      $display("FAIL %s: %0d mismatch(es), first: %s", case_name, case_mismatches, case_first);
  endtask

  function automatic void expect_accept(int id, int edge_index, string what);
    if (accept_edge[id] != edge_index)
      mismatch($sformatf("%s accepted at edge %0d, expected %0d", what, accept_edge[id], edge_index));
  endfunction

  // A transfer that goes wrong, then STATUS and CONTROL once it has ended.
  task automatic error_cause(bit is_write, bit [11:0] address, bit [2:0] size, bit [31:0] data, string label);
    void'(write(CONTROL, 32'h8, "clearing write"));
    void'(read(STATUS, "STATUS before the ERROR", 1));
    void'(push(1'b1, is_write, address, size, data, 0, 1, label));
    void'(read(STATUS, {"STATUS after ", label}, 1));
    void'(read(CONTROL, "CONTROL"));
    void'(read(STATUS, "STATUS again"));
    drain();
  endtask

  // HANDSHAKE CALIBRATION
  // The specification bounds the busy time of a commit or snapshot but does not give it, so a lone request of
  // each kind measures it, with STATUS read back to back from the data phase of the write. The bit must be high
  // in the first read, stay high and then stay low.
  task automatic busy_time(bit [31:0] value, int which, output int cycles);
    int request_cycle;
    int fallen;
    trace_edges.delete();
    trace_values.delete();
    status_mask = ~32'h3;
    void'(write(CONTROL, value, "lone request"));
    repeat (2 * BUSY_LIMIT)
      void'(read(STATUS, "STATUS behind a lone request"));
    drain();
    status_mask = 32'hFFFF_FFFF;
    request_cycle = which == 0 ? commit_write : snapshot_write;
    cycles = 0;
    fallen = 0;
    foreach (trace_edges[i]) begin
      if (trace_values[i][1 - which] !== 1'b0)
        mismatch($sformatf("STATUS[%0d] high at edge %0d with no request of its kind", 1 - which, trace_edges[i]));
      if (trace_values[i][which] === 1'b1 && !fallen) begin
        if (trace_edges[i] != request_cycle + 1 + cycles)
          mismatch($sformatf("STATUS[%0d] read at edge %0d, not directly behind the request", which, trace_edges[i]));
        cycles++;
      end else if (trace_values[i][which] === 1'b0)
        fallen = 1;
      else
        mismatch($sformatf("STATUS[%0d] reads %b at edge %0d", which, trace_values[i][which], trace_edges[i]));
    end
    if (cycles == 0 || cycles > BUSY_LIMIT || !fallen)
      mismatch($sformatf("STATUS[%0d] high for %0d reads after a lone request, expected 1 to %0d", which, cycles,
                         BUSY_LIMIT));
  endtask

  // The specification gives no delay for STATUS[2] either. A sym reset of RESET_CYCLES fab cycles in the middle
  // of back-to-back reads must show as RESET_CYCLES reads with the bit high, one delay after the reset.
  task automatic sym_reset_time();
    int first;
    int count;
    trace_edges.delete();
    trace_values.delete();
    status_mask = ~32'h4;
    repeat (4 * RESET_CYCLES)
      void'(read(STATUS, "STATUS around a sym reset"));
    run(2);
    sym_reset_left = RESET_CYCLES;
    drain();
    status_mask = 32'hFFFF_FFFF;
    first = -1;
    count = 0;
    foreach (trace_edges[i])
      if (trace_values[i][2] === 1'b1) begin
        if (first < 0)
          first = trace_edges[i];
        else if (trace_edges[i] != first + count)
          mismatch($sformatf("STATUS[2] high again at edge %0d", trace_edges[i]));
        count++;
      end else if (trace_values[i][2] !== 1'b0)
        mismatch($sformatf("STATUS[2] reads %b at edge %0d", trace_values[i][2], trace_edges[i]));
    sym_delay = first - sym_start;
    if (first < 0 || count != RESET_CYCLES || sym_delay < 1 || sym_delay > 4) begin
      mismatch($sformatf("STATUS[2] high for %0d reads from %0d edges after the sym reset, expected %0d reads",
                         count, sym_delay, RESET_CYCLES));
      finish_bench();
    end
  endtask

  // FLAG SEQUENCE
  task automatic flag_cases();
    int id;
    bit [31:0] values [4];

    // calibration
    begin_case("busy time of a lone commit and a lone snapshot", 0);
    busy_time(32'h1, 0, commit_cycles);
    busy_time(32'h2, 1, snapshot_cycles);
    end_case($sformatf(": %0d and %0d STATUS reads busy", commit_cycles, snapshot_cycles));
    begin_case("delay of STATUS[2] after a sym reset", 0);
    sym_reset_time();
    end_case($sformatf(": %0d fab edges", sym_delay));

    // causes
    begin_case("ERROR for an address outside the map", 0);
    error_cause(1'b0, UNMAPPED, 3'd2, 32'h0, "read of 0x050");
    error_cause(1'b1, 12'h100, 3'd2, 32'h8, "write of 0x100");
    error_cause(1'b0, 12'hFFC, 3'd2, 32'h0, "read of 0xFFC");
    end_case();

    begin_case("ERROR for haddr[1:0] not zero", 0);
    error_cause(1'b0, STATUS + 12'd1, 3'd2, 32'h0, "read of 0x005");
    error_cause(1'b1, TAPS0 + 12'd2, 3'd2, 32'h0012_3456, "write of 0x012");
    error_cause(1'b0, CONTROL + 12'd3, 3'd2, 32'h0, "read of 0x00F");
    end_case();

    begin_case("ERROR for hsize not 2", 0);
    for (int size = 0; size < 8; size++)
      if (size != 2)
        error_cause(1'b0, ID, 3'(size), 32'h0, $sformatf("read of ID with hsize %0d", size));
    error_cause(1'b1, SCALE1, 3'd0, 32'h20, "write of SCALE1 with hsize 0");
    error_cause(1'b1, TAPS0, 3'd3, 32'h0001_0203, "write of TAPS0 with hsize 3");
    end_case();

    begin_case("ERROR for a write to a read-only register", 0);
    error_cause(1'b1, ID, 3'd2, 32'hFFFF_FFFF, "write of ID");
    error_cause(1'b1, STATUS, 3'd2, 32'hFFFF_FFFF, "write of STATUS");
    error_cause(1'b1, PARAM, 3'd2, 32'hFFFF_FFFF, "write of PARAM");
    error_cause(1'b1, ERRORS2, 3'd2, 32'hFFFF_FFFF, "write of ERRORS2");
    error_cause(1'b1, SATURATIONS3, 3'd2, 32'hFFFF_FFFF, "write of SATURATIONS3");
    end_case();

    // The first read is presented at the first edge of the reset, where hready is still high, so it is accepted
    // inside the reset. The second waits for the end of its ERROR response.
    begin_case("ERROR for a transfer accepted during a fab reset", 0);
    id = read(STATUS, "STATUS accepted during the fab reset");
    void'(read(STATUS, "STATUS behind it"));
    void'(read(CONTROL, "CONTROL"));
    fab_reset_left = RESET_CYCLES;
    drain();
    if (accept_edge[id] < fab_release_edge - RESET_CYCLES || accept_edge[id] >= fab_release_edge)
      mismatch($sformatf("the first read was accepted at edge %0d, outside the reset that ended at edge %0d",
                         accept_edge[id], fab_release_edge));
    end_case();

    // clear
    begin_case("CONTROL[3] clears the flag", 1);
    void'(read(STATUS, "STATUS with the flag set", 2));
    void'(write(CONTROL, 32'h0, "CONTROL write of zero", 2));
    void'(write(CONTROL, 32'hFFFF_FFF0, "CONTROL write of the reserved bits"));
    void'(read(STATUS, "STATUS after writes without bit 3", 1));
    void'(write(CONTROL, 32'h8, "CONTROL[3]", 3));
    void'(read(STATUS, "STATUS after CONTROL[3]", 3));
    void'(read(CONTROL, "CONTROL after CONTROL[3]"));
    void'(write(CONTROL, 32'h8, "CONTROL[3] with the flag clear", 1));
    void'(read(STATUS, "STATUS after a second CONTROL[3]", 1));
    end_case();

    // meetings
    begin_case("STATUS read accepted in the second cycle of an ERROR response", 0);
    void'(read(UNMAPPED, "unmapped read"));
    id = read(STATUS, "STATUS directly behind it");
    void'(read(STATUS, "STATUS after it"));
    drain();
    expect_accept(id, accept_edge[id - 1] + 2, "STATUS directly behind the ERROR");
    end_case();

    begin_case("STATUS read accepted in the data phase of a clearing write", 1);
    id = write(CONTROL, 32'h8, "clearing write");
    void'(read(STATUS, "STATUS in its data phase"));
    void'(read(CONTROL, "CONTROL behind it"));
    drain();
    expect_accept(id + 1, accept_edge[id] + 1, "STATUS in the data phase");
    end_case();

    begin_case("ERROR right after a clearing write", 1);
    id = write(CONTROL, 32'h8, "clearing write");
    void'(read(UNMAPPED, "unmapped read directly behind it"));
    void'(read(STATUS, "STATUS directly behind the ERROR"));
    void'(read(STATUS, "STATUS after it", 2));
    drain();
    expect_accept(id + 1, accept_edge[id] + 1, "the ERROR read");
    end_case();

    begin_case("clearing write accepted in the second cycle of an ERROR response", 0);
    id = read(UNMAPPED, "unmapped read");
    void'(write(CONTROL, 32'h8, "clearing write directly behind it"));
    void'(read(STATUS, "STATUS in its data phase"));
    void'(read(STATUS, "STATUS after it", 2));
    drain();
    expect_accept(id + 1, accept_edge[id] + 2, "the clearing write");
    end_case();

    // With the flag set, an erroneous CONTROL write with bit 3 must neither clear it in its data phase nor in the
    // second cycle of its ERROR response.
    begin_case("erroneous CONTROL write with bit 3 and hsize 1", 1);
    void'(push(1'b1, 1'b1, CONTROL, 3'd1, 32'h8, 0, 0, "CONTROL write with hsize 1"));
    void'(read(STATUS, "STATUS directly behind it"));
    void'(read(STATUS, "STATUS after it", 2));
    end_case();

    begin_case("misaligned CONTROL write with bit 3", 1);
    void'(push(1'b1, 1'b1, CONTROL + 12'd1, 3'd2, 32'hF, 0, 0, "CONTROL write to 0x00D"));
    void'(read(STATUS, "STATUS directly behind it"));
    void'(read(STATUS, "STATUS after it", 2));
    end_case();

    // Each request bit acts as alone, with the busy times of the calibration, and the flag reads 0 from the
    // write's data phase on.
    begin_case("CONTROL[3] with bits 0, 1 and 2", 1);
    values = '{32'h9, 32'hA, 32'hC, 32'hF};
    foreach (values[i]) begin
      void'(read(UNMAPPED, "read that sets the flag"));
      void'(write(CONTROL, values[i], $sformatf("CONTROL write of %h", values[i]), 1));
      repeat (BUSY_LIMIT)
        void'(read(STATUS, $sformatf("STATUS behind CONTROL write of %h", values[i])));
      void'(read(CONTROL, "CONTROL"));
      void'(read(STATUS, "STATUS", 2));
      drain();
    end
    end_case();

    // resets
    // Another slave holds hready low from before the fab reset to after it, so the read queued behind it is
    // accepted after the reset.
    begin_case("fab reset alone in mid-traffic", 1);
    void'(read(STATUS, "STATUS before the reset"));
    void'(write(TAPS0, 32'h0001_0203, "TAPS0 write"));
    void'(other_slave(RESET_CYCLES + 6, "other slave's write across the reset"));
    id = read(STATUS, "STATUS behind the other slave");
    void'(read(CONTROL, "CONTROL"));
    void'(read(STATUS, "STATUS"));
    run(5);
    fab_reset_left = RESET_CYCLES;
    drain();
    if (accept_edge[id] <= fab_release_edge)
      mismatch("the read behind the other slave was accepted before the fab reset ended");
    end_case();

    // The reset starts with the bus idle, and the read is presented from the second cycle of the reset on.
    begin_case("access in the first cycle after a fab reset", 1);
    fab_reset_left = RESET_CYCLES;
    step();
    id = read(STATUS, "STATUS in the first cycle after the reset");
    void'(read(STATUS, "STATUS behind it"));
    drain();
    expect_accept(id, fab_release_edge + 1, "STATUS in the first cycle after the fab reset");
    end_case();

    begin_case("sym reset alone in mid-traffic", 1);
    repeat (4 * RESET_CYCLES)
      void'(read(STATUS, "STATUS around a sym reset"));
    void'(read(CONTROL, "CONTROL during the sym reset", 0));
    void'(write(TAPS0, 32'h0003_0201, "TAPS0 write during the sym reset"));
    void'(read(STATUS, "STATUS after the TAPS0 write"));
    run(3);
    sym_reset_left = RESET_CYCLES;
    drain();
    end_case();

    // The transfer is presented in the cycle in which sym_rst_n rises, so the next fab edge, the first after the
    // sym edge that ends the reset, accepts it.
    begin_case("access in the first cycle after a sym reset", 1);
    sym_reset_left = RESET_CYCLES;
    run(RESET_CYCLES);
    id = read(STATUS, "STATUS in the first cycle after the sym reset");
    void'(read(STATUS, "STATUS behind it"));
    drain();
    expect_accept(id, sym_end, "STATUS in the first cycle after the sym reset");
    run(8);
    sym_reset_left = RESET_CYCLES;
    run(RESET_CYCLES);
    id = write(CONTROL, 32'h8, "clearing write in the first cycle after the sym reset");
    void'(read(STATUS, "STATUS in its data phase"));
    void'(read(STATUS, "STATUS after it", 1));
    drain();
    expect_accept(id, sym_end, "the clearing write in the first cycle after the sym reset");
    end_case();

    begin_case("hready held low by another slave", 1);
    void'(other_slave(5, "other slave's write with five wait states"));
    id = read(STATUS, "STATUS behind it");
    void'(other_slave(3, "other slave's write with three wait states"));
    void'(write(CONTROL, 32'h8, "clearing write behind it"));
    void'(read(STATUS, "STATUS in its data phase"));
    void'(other_slave(4, "other slave's write with four wait states"));
    void'(read(UNMAPPED, "unmapped read behind it"));
    void'(read(STATUS, "STATUS directly behind the ERROR"));
    drain();
    expect_accept(id, accept_edge[id - 1] + 6, "STATUS behind five wait states");
    end_case();
  endtask

  // CUT RESPONSES
  // The reset's first edge ends the first ERROR cycle, and the STATUS read directly behind waits in its address
  // phase through the reset and the whole ERROR response after it.
  task automatic cut_error(bit is_write, bit [11:0] address, bit [2:0] size, bit [31:0] data, bit [11:0] read_back,
                           string label);
    int id;
    id = push(1'b1, is_write, address, size, data, 0, 0, label);
    cut_id = id;
    cut_stage = STAGE_FIRST;
    void'(read(STATUS, "STATUS directly behind it"));
    void'(read(read_back, $sformatf("read of 0x%h after it", read_back)));
    void'(read(STATUS, "STATUS after it", 1));
    drain();
    if (fab_release_edge != accept_edge[id] + 1 + RESET_CYCLES)
      mismatch($sformatf("the fab reset ended at edge %0d, expected %0d", fab_release_edge,
                         accept_edge[id] + 1 + RESET_CYCLES));
    expect_accept(id + 1, fab_release_edge + 2, "STATUS behind the ERROR after the reset");
  endtask

  // Here the reset's first edge ends the second ERROR cycle, so the transfer has completed. The bus is idle at
  // that edge, and the STATUS read is presented during the reset and accepted in the first cycle after it.
  task automatic late_reset(bit is_write, bit [11:0] address, bit [2:0] size, bit [31:0] data, bit [11:0] read_back,
                            string label);
    int id;
    id = push(1'b1, is_write, address, size, data, 0, 0, label);
    cut_id = id;
    cut_stage = STAGE_SECOND;
    void'(read(STATUS, "STATUS after the reset", 2));
    void'(read(read_back, $sformatf("read of 0x%h after it", read_back)));
    void'(read(STATUS, "STATUS again", 1));
    drain();
    if (fab_release_edge != accept_edge[id] + 2 + RESET_CYCLES)
      mismatch($sformatf("the fab reset ended at edge %0d, expected %0d", fab_release_edge,
                         accept_edge[id] + 2 + RESET_CYCLES));
    expect_accept(id + 1, fab_release_edge + 1, "STATUS in the first cycle after the reset");
  endtask

  // One transfer for each cause of ERROR, cut in its first cycle and then reset at the end of its second.
  task automatic error_reset_cases();
    string causes [4] = '{"unmapped read", "misaligned read", "byte write", "read-only write"};
    bit writes [4] = '{1'b0, 1'b0, 1'b1, 1'b1};
    bit [11:0] addresses [4] = '{12'h604, STATUS + 12'd2, TAPS0, ID};
    bit [2:0] sizes [4] = '{3'd2, 3'd2, 3'd0, 3'd2};
    bit [31:0] values [4] = '{32'h0, 32'h0, 32'h0000_0055, 32'hFFFF_FFFF};
    bit [11:0] read_backs [4] = '{CONTROL, CONTROL, TAPS0, ID};
    string labels [4] = '{"read of 0x604", "read of 0x006", "write of TAPS0 with hsize 0", "write of ID"};
    for (int i = 0; i < 4; i++) begin
      begin_case({causes[i], " cut by a fab reset"}, 0);
      cut_error(writes[i], addresses[i], sizes[i], values[i], read_backs[i], labels[i]);
      end_case();
    end
    for (int i = 0; i < 4; i++) begin
      begin_case({causes[i], " completed at the start of a fab reset"}, 0);
      late_reset(writes[i], addresses[i], sizes[i], values[i], read_backs[i], labels[i]);
      end_case();
    end
  endtask

  // SEQUENCE
  initial begin
    string test;
    if (!$value$plusargs("test=%s", test))
      test = "bus_error_flag";

    case_name = "power-up";
    run(POWERUP_CYCLES + 2 + SETTLE_CYCLES);

    if (test == "bus_error_flag")
      flag_cases();
    else if (test == "error_reset")
      error_reset_cases();
    else
      mismatch($sformatf("no run named %s", test));
    finish_bench();
  end

endmodule
