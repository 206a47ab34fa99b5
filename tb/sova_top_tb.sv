`timescale 1ns/1ps

module sova_top_tb;

  // LIMITS AND CONSTANTS
  localparam int PAIRS = 4;
  localparam int MAX_SLOTS = 4096;
  localparam int MAX_CANDIDATES = 32;
  localparam int MAX_ERRORS = 8;
  localparam int VECTOR_WINDOW = 20;        // U of every case, from its meta.txt
  localparam int PLANNED_WINDOW = 16;       // U at which the latency bound is set
  localparam int LATENCY_BOUND = 84;        // sym cycles at the planned window
  localparam int POWERUP_FAB_CYCLES = 12;
  localparam int COMMIT_TIMEOUT = 64;       // STATUS reads
  localparam int COMMIT_CYCLES = 16;
  localparam int SNAPSHOT_READS = 24;
  localparam int QUEUED_READS = 48;
  localparam int DRAIN_TIMEOUT = 400;       // sym cycles after the last slot
  localparam int THROUGHPUT_CYCLES = 2048;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int LONG_WATCHDOG_CYCLES = 90000;   // the saturation run, whose second case is 65,928 slots
  localparam bit [31:0] ID_VALUE = 32'h534F_5641;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_PARAM = 12'h008;
  localparam bit [11:0] ADDR_CONTROL = 12'h00C;

  localparam int OWNER_DEFAULT = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;

  function automatic bit [11:0] addr_taps(int p);
    return 12'h010 + 12'(16 * p);
  endfunction

  function automatic bit [11:0] addr_scale(int p);
    return 12'h014 + 12'(16 * p);
  endfunction

  function automatic bit [11:0] addr_errors(int p);
    return 12'h018 + 12'(16 * p);
  endfunction

  function automatic bit [11:0] addr_saturations(int p);
    return 12'h01C + 12'(16 * p);
  endfunction

  // CLOCKS AND RESETS
  real sym_period;
  real fab_period;
  logic sym_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic sym_rst_n;
  logic fab_rst_n;

  // DUT PORTS
  logic [PAIRS-1:0][9:0] rx_data;
  logic [PAIRS-1:0] rx_valid;
  logic [PAIRS-1:0] rx_frame;
  wire [PAIRS-1:0][3:0] dec_hard;
  wire [PAIRS-1:0][19:0] dec_llr;
  wire [PAIRS-1:0] dec_valid;
  wire [PAIRS-1:0] dec_frame;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  sova_top dut (
    .sym_clk    (sym_clk),
    .fab_clk    (fab_clk),
    .sym_rst_n  (sym_rst_n),
    .fab_rst_n  (fab_rst_n),
    .rx0_data   (rx_data[0]),
    .rx0_valid  (rx_valid[0]),
    .rx0_frame  (rx_frame[0]),
    .rx1_data   (rx_data[1]),
    .rx1_valid  (rx_valid[1]),
    .rx1_frame  (rx_frame[1]),
    .rx2_data   (rx_data[2]),
    .rx2_valid  (rx_valid[2]),
    .rx2_frame  (rx_frame[2]),
    .rx3_data   (rx_data[3]),
    .rx3_valid  (rx_valid[3]),
    .rx3_frame  (rx_frame[3]),
    .dec0_hard  (dec_hard[0]),
    .dec0_llr   (dec_llr[0]),
    .dec0_valid (dec_valid[0]),
    .dec0_frame (dec_frame[0]),
    .dec1_hard  (dec_hard[1]),
    .dec1_llr   (dec_llr[1]),
    .dec1_valid (dec_valid[1]),
    .dec1_frame (dec_frame[1]),
    .dec2_hard  (dec_hard[2]),
    .dec2_llr   (dec_llr[2]),
    .dec2_valid (dec_valid[2]),
    .dec2_frame (dec_frame[2]),
    .dec3_hard  (dec_hard[3]),
    .dec3_llr   (dec_llr[3]),
    .dec3_valid (dec_valid[3]),
    .dec3_frame (dec_frame[3]),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hwdata     (hwdata),
    .hready     (hready),
    .hrdata     (hrdata),
    .hreadyout  (hreadyout),
    .hresp      (hresp),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESULT BOOKKEEPING
  string test_name;
  int error_count;
  string first_error;
  bit finished;

  function automatic void finish_bench(string reason);
    if (finished)
      return;
    finished = 1;
    if (error_count == 0 && reason == "")
      $display("BENCH PASS");
    else if (error_count == 0)
      $display("BENCH FAIL: %s", reason);
    else
      $display("BENCH FAIL: %0d error(s), first: %s", error_count, first_error);
    $finish;
  endfunction

  function automatic void fail(string message);
    if (finished)
      return;
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("MISMATCH %0d at %0.3f ns: %s", error_count, $realtime, message);
  endfunction

  always @(posedge sym_clk)
    if (error_count >= MAX_ERRORS)
      finish_bench("");

  // VECTORS
  logic [11:0] stream_in [PAIRS][MAX_SLOTS];
  logic [50:0] expect_out [MAX_CANDIDATES][PAIRS][MAX_SLOTS];
  logic [31:0] expect_counts [MAX_CANDIDATES][2*PAIRS];
  logic [31:0] case_config [2][2*PAIRS];
  logic [63:0] load_buffer [MAX_SLOTS];
  int stream_slots;
  int hold_first;
  int hold_length;
  int hold_repeats;
  int candidate_count;
  int candidate_k [MAX_CANDIDATES];
  int candidate_mismatches [MAX_CANDIDATES];
  string candidate_first [MAX_CANDIDATES];

  // Bit 63 marks a line that the file did not fill, so the count of lines read is known.
  function automatic int load_file(string path);
    int fd;
    int lines;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    $fclose(fd);
    for (int i = 0; i < MAX_SLOTS; i++)
      load_buffer[i] = 64'h8000_0000_0000_0000;
    $readmemh(path, load_buffer);
    lines = 0;
    while (lines < MAX_SLOTS && !load_buffer[lines][63])
      lines++;
    return lines;
  endfunction

  function automatic void load_required(string path, int lines_wanted);
    int lines;
    lines = load_file(path);
    if (lines < 0)
      finish_bench($sformatf("vector file %s is missing", path));
    else if (lines_wanted > 0 && lines != lines_wanted)
      finish_bench($sformatf("vector file %s has %0d lines, expected %0d", path, lines, lines_wanted));
  endfunction

  function automatic void load_config(string path, int which);
    load_required(path, 2 * PAIRS);
    for (int i = 0; i < 2 * PAIRS; i++)
      case_config[which][i] = load_buffer[i][31:0];
  endfunction

  function automatic void load_inputs(string folder);
    int lines;
    for (int p = 0; p < PAIRS; p++) begin
      load_required($sformatf("%s/in_p%0d.mem", folder, p), 0);
      lines = 0;
      while (lines < MAX_SLOTS && !load_buffer[lines][63]) begin
        stream_in[p][lines] = load_buffer[lines][11:0];
        lines++;
      end
      if (p == 0)
        stream_slots = lines;
      else if (lines != stream_slots)
        finish_bench($sformatf("%s: pair %0d has %0d slots, pair 0 has %0d", folder, p, lines, stream_slots));
    end
  endfunction

  function automatic void load_expected(string folder, int candidate);
    for (int p = 0; p < PAIRS; p++) begin
      load_required($sformatf("%s/out_p%0d.mem", folder, p), stream_slots);
      for (int i = 0; i < stream_slots; i++)
        expect_out[candidate][p][i] = load_buffer[i][50:0];
    end
    load_required($sformatf("%s/counts.mem", folder), 2 * PAIRS);
    for (int i = 0; i < 2 * PAIRS; i++)
      expect_counts[candidate][i] = load_buffer[i][31:0];
    candidate_mismatches[candidate] = 0;
    candidate_first[candidate] = "";
  endfunction

  // A held case plays lines hold_first to hold_first + hold_length - 1 hold_repeats more times before it goes on,
  // so stream slots and file lines differ from the end of the first block on.
  function automatic int line_of(int slot);
    if (slot < hold_first + hold_length)
      return slot;
    if (slot < hold_first + hold_length * (hold_repeats + 1))
      return hold_first + (slot - hold_first) % hold_length;
    return slot - hold_length * hold_repeats;
  endfunction

  function automatic void load_hold(string folder);
    int lines;
    hold_first = 0;
    hold_length = 0;
    hold_repeats = 0;
    lines = load_file({folder, "/hold.mem"});
    if (lines < 0)
      return;
    if (lines != 3 || load_buffer[1][31:0] == 0 || load_buffer[0][31:0] + load_buffer[1][31:0] > stream_slots)
      finish_bench($sformatf("%s/hold.mem does not name a block of the stream", folder));
    hold_first = int'(load_buffer[0][31:0]);
    hold_length = int'(load_buffer[1][31:0]);
    hold_repeats = int'(load_buffer[2][31:0]);
    stream_slots += hold_length * hold_repeats;
  endfunction

  function automatic void load_case(string name);
    string folder;
    folder = {"tests/cases/", name};
    load_inputs(folder);
    load_expected(folder, 0);
    load_config({folder, "/config.mem"}, 0);
    load_hold(folder);
    candidate_count = 1;
    candidate_k[0] = -1;
  endfunction

  // Candidate folders are found by probing k<K> for every K that a stream can hold.
  function automatic void load_switch_case(string name);
    string folder;
    folder = {"tests/cases/", name};
    load_inputs(folder);
    hold_repeats = 0;
    load_config({folder, "/config_a.mem"}, 0);
    load_config({folder, "/config_b.mem"}, 1);
    candidate_count = 0;
    for (int k = 0; k < stream_slots && !finished; k++) begin
      if (load_file($sformatf("%s/k%0d/counts.mem", folder, k)) >= 0) begin
        if (candidate_count == MAX_CANDIDATES)
          finish_bench($sformatf("%s has more than %0d candidates", folder, MAX_CANDIDATES));
        else begin
          candidate_k[candidate_count] = k;
          load_expected($sformatf("%s/k%0d", folder, k), candidate_count);
          candidate_count++;
        end
      end
    end
    if (candidate_count == 0)
      finish_bench($sformatf("%s has no candidate folder k<K>", folder));
  endfunction

  // Prefix counts let a snapshot be checked as one instant of the stream.
  int prefix_errors [PAIRS][MAX_SLOTS+1];
  int prefix_saturations [PAIRS][MAX_SLOTS+1];

  function automatic bit llr_saturates(logic [5:0] llr, logic [7:0] scale);
    int magnitude;
    magnitude = llr[5] ? -int'($signed(llr)) : int'(llr);
    return ((magnitude * int'(scale)) / 16) > 15;
  endfunction

  function automatic void build_prefix_counts(int candidate);
    logic [50:0] expected;
    bit saturated;
    if (hold_repeats > 0)
      finish_bench("prefix counts of a held case");
    for (int p = 0; p < PAIRS; p++) begin
      prefix_errors[p][0] = 0;
      prefix_saturations[p][0] = 0;
      for (int i = 0; i < stream_slots; i++) begin
        expected = expect_out[candidate][p][i];
        saturated = 0;
        for (int b = 0; b < 4; b++)
          saturated |= llr_saturates(expected[26+6*b +: 6], case_config[0][2*p+1][7:0]);
        if (&expected)
          saturated = 0;
        prefix_errors[p][i+1] = prefix_errors[p][i] + int'(expected[24] & expected[50] & ~&expected);
        prefix_saturations[p][i+1] = prefix_saturations[p][i] + int'(expected[24] & saturated);
      end
      if (32'(prefix_errors[p][stream_slots]) != expect_counts[candidate][2*p]
          || 32'(prefix_saturations[p][stream_slots]) != expect_counts[candidate][2*p+1])
        finish_bench($sformatf("pair %0d: counts.mem (%0d, %0d) disagrees with out_p%0d.mem (%0d, %0d)",
                               p, expect_counts[candidate][2*p], expect_counts[candidate][2*p+1], p,
                               prefix_errors[p][stream_slots], prefix_saturations[p][stream_slots]));
    end
  endfunction

  // SYMBOL SIDE: DRIVER AND MONITOR
  int sym_cycle;                 // index of the last sym_clk rising edge
  bit sym_reset_hold;
  int sym_reset_left;
  bit stream_armed;
  int stream_slot;
  int stream_start_edge;
  int pending_slot [PAIRS][$];
  int pending_edge [PAIRS][$];
  bit check_outputs;
  bit in_flight_window;
  int dropped_symbols;
  int latency_reference;
  int latency_min;
  int latency_max;
  int pair_latency_max [PAIRS];
  int valid_out_count [PAIRS];
  int first_output_edge;
  int throughput_start;
  int throughput_symbols;

  function automatic void check_pair_output(int p);
    logic [25:0] actual;
    logic [50:0] expected;
    int slot;
    int latency;
    string message;
    actual = {dec_frame[p], dec_valid[p], dec_hard[p], dec_llr[p]};
    if (dec_valid[p] !== 1'b1) begin
      if (actual !== 26'b0)
        fail($sformatf("pair %0d edge %0d: outputs %h while dec_valid is low, expected all zero",
                       p, sym_cycle, actual));
      return;
    end
    if (pending_slot[p].size() == 0) begin
      fail($sformatf("pair %0d edge %0d: valid output %h with no valid slot outstanding", p, sym_cycle, actual));
      return;
    end
    slot = pending_slot[p].pop_front();
    latency = sym_cycle - pending_edge[p].pop_front();
    valid_out_count[p]++;
    if (first_output_edge < 0)
      first_output_edge = sym_cycle;
    if (latency_reference < 0) begin
      latency_reference = latency;
      latency_min = latency;
      latency_max = latency;
    end
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (valid_out_count[p] == 1 || latency > pair_latency_max[p])
      pair_latency_max[p] = latency;
    if (latency != latency_reference)
      fail($sformatf("pair %0d slot %0d: latency %0d cycles, earlier symbols %0d", p, slot, latency, latency_reference));
    for (int c = 0; c < candidate_count; c++) begin
      expected = expect_out[c][p][line_of(slot)];
      if (&expected)
        fail($sformatf("pair %0d slot %0d: the vectors mark this valid slot undecided", p, slot));
      else if (expected[25:0] !== actual || expected[24] !== 1'b1) begin
        message = $sformatf("pair %0d slot %0d edge %0d: dec frame,valid,hard,llr %h, expected %h",
                            p, slot, sym_cycle, actual, expected[25:0]);
        candidate_mismatches[c]++;
        if (candidate_count == 1)
          fail(message);
        else if (candidate_first[c] == "")
          candidate_first[c] = message;
      end
    end
  endfunction

  function automatic void drive_slot();
    logic [11:0] word;
    for (int p = 0; p < PAIRS; p++) begin
      word = stream_in[p][line_of(stream_slot)];
      rx_valid[p] = word[10];
      rx_frame[p] = word[11];
      rx_data[p] = word[10] ? word[9:0] : 10'($urandom);
      if (word[10]) begin
        pending_slot[p].push_back(stream_slot);
        pending_edge[p].push_back(sym_cycle + 1);
      end
    end
  endfunction

  function automatic void drive_idle(bit junk_valid);
    for (int p = 0; p < PAIRS; p++) begin
      rx_valid[p] = junk_valid ? 1'($urandom) : 1'b0;
      rx_frame[p] = 1'($urandom);
      rx_data[p] = 10'($urandom);
    end
  endfunction

  always @(negedge sym_clk) begin
    sym_cycle++;

    // outputs launched by the last edge
    if (check_outputs && !finished) begin
      for (int p = 0; p < PAIRS; p++)
        check_pair_output(p);
      if (sym_cycle >= throughput_start && sym_cycle < throughput_start + THROUGHPUT_CYCLES)
        for (int p = 0; p < PAIRS; p++)
          throughput_symbols += int'(dec_valid[p] === 1'b1);
    end

    // sym reset and slots for the next edge
    if (sym_reset_hold || sym_reset_left > 0) begin
      if (sym_rst_n !== 1'b0)
        in_flight_window = check_outputs;
      sym_rst_n = 0;
      if (sym_reset_left > 0)
        sym_reset_left--;
      stream_slot = -1;
      drive_idle(1);
    end else begin
      if (sym_rst_n !== 1'b1) begin
        sym_rst_n = 1;
        if (in_flight_window)
          for (int p = 0; p < PAIRS; p++) begin
            dropped_symbols += pending_slot[p].size();
            pending_slot[p].delete();
            pending_edge[p].delete();
          end
        in_flight_window = 0;
        if (stream_armed) begin
          stream_armed = 0;
          stream_slot = 0;
          stream_start_edge = sym_cycle + 1;
        end
      end
      if (stream_slot >= 0) begin
        drive_slot();
        stream_slot++;
        if (stream_slot == stream_slots)
          stream_slot = -1;
      end else
        drive_idle(0);
    end
  end

  // Outputs are judged from the first release of sym_rst_n, since before it the state is unknown.
  always @(posedge sym_clk)
    if (sym_rst_n === 1'b1 && !check_outputs)
      check_outputs <= 1;

  // FAB SIDE: AHB-LITE MASTER, DECODER AND SECOND SLAVE
  typedef struct {
    int id;
    bit select;          // 1 for the DUT, 0 for the other slave
    bit [1:0] trans;
    bit write;
    bit [11:0] address;
    bit [2:0] size;
    bit [31:0] data;
    int waits;           // wait states of the other slave
    int gap;             // idle cycles before the address phase
    int reset_after;     // fab reset cycles started once this is accepted
  } transfer_t;

  transfer_t request_queue [$];
  transfer_t address_phase;
  transfer_t data_phase;
  bit address_valid;
  bit data_valid;
  int bus_owner;
  int other_left;
  int gap_left;
  int next_id;
  int fab_cycle;
  int fab_reset_left;
  int fab_release_edge;
  bit error_first_seen;
  int reset_waits;
  bit data_in_reset;

  bit result_done [int];
  bit result_error [int];
  bit [31:0] result_data [int];
  int result_accept [int];
  int result_sym_reset_left [int];
  int result_slot [int];                // slot driven when the transfer completed

  // expected response of each transfer
  bit expect_error [int];
  bit expect_check_data [int];
  bit [31:0] expect_data [int];
  string expect_what [int];

  function automatic string response_name(bit error);
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string transfer_name(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  // Responses are taken as seen in the cycle before the completing edge.
  bit seen_hresp;
  logic [31:0] seen_hrdata;

  function automatic void complete_data_phase();
    int id;
    id = data_phase.id;
    result_done[id] = 1;
    result_slot[id] = stream_slot;
    result_error[id] = data_phase.select && seen_hresp;
    result_data[id] = data_phase.select ? seen_hrdata : 32'b0;
    if (result_error[id] != expect_error[id])
      fail($sformatf("%s: %s to %h got %s, expected %s", expect_what[id], transfer_name(data_phase.write),
                     data_phase.address, response_name(result_error[id]), response_name(expect_error[id])));
    else if (expect_check_data[id] && !result_error[id] && result_data[id] !== expect_data[id])
      fail($sformatf("%s: register %h reads %h, expected %h", expect_what[id], data_phase.address,
                     result_data[id], expect_data[id]));
  endfunction

  function automatic void check_bus_outputs(bit edge_in_reset);
    if (edge_in_reset) begin
      if (hreadyout !== 1'b0 || hresp !== 1'b0 || hrdata !== 32'b0)
        fail($sformatf("fab edge %0d: hreadyout %b hresp %b hrdata %h during fab reset, expected all zero",
                       fab_cycle, hreadyout, hresp, hrdata));
      return;
    end
    if (bus_owner == OWNER_OTHER) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'b0)
        fail($sformatf("fab edge %0d: hreadyout %b hresp %b hrdata %h while another slave owns the data phase",
                       fab_cycle, hreadyout, hresp, hrdata));
      return;
    end
    if (!data_valid) begin
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || hrdata !== 32'b0)
        fail($sformatf("fab edge %0d: hreadyout %b hresp %b hrdata %h with no transfer, expected 1, 0 and zero",
                       fab_cycle, hreadyout, hresp, hrdata));
      return;
    end
    if ((data_phase.write || hreadyout !== 1'b1 || hresp !== 1'b0) && hrdata !== 32'b0)
      fail($sformatf("fab edge %0d: hrdata %h outside a read data phase (address %h)", fab_cycle, hrdata,
                     data_phase.address));
    case ({hreadyout, hresp})
      2'b10: if (error_first_seen)
               fail($sformatf("fab edge %0d: second ERROR cycle without hresp (address %h)", fab_cycle, data_phase.address));
      2'b01: begin
        if (error_first_seen)
          fail($sformatf("fab edge %0d: first ERROR cycle repeated (address %h)", fab_cycle, data_phase.address));
        error_first_seen = 1;
      end
      2'b11: if (!error_first_seen)
               fail($sformatf("fab edge %0d: hresp with hreadyout high but no first ERROR cycle (address %h)",
                              fab_cycle, data_phase.address));
      2'b00: begin
        reset_waits++;
        if (!data_in_reset || reset_waits > 2)
          fail($sformatf("fab edge %0d: wait state on address %h, expected zero wait states", fab_cycle, data_phase.address));
      end
      default:
        fail($sformatf("fab edge %0d: hreadyout %b hresp %b unknown", fab_cycle, hreadyout, hresp));
    endcase
  endfunction

  always @(negedge fab_clk) begin
    bit edge_in_reset;
    bit other_ready;
    fab_cycle++;
    edge_in_reset = (fab_rst_n !== 1'b1);
    if (!edge_in_reset && fab_release_edge < 0)
      fab_release_edge = fab_cycle;

    // what the last edge did, from the hready it sampled
    if (hready === 1'b1) begin
      if (data_valid) begin
        complete_data_phase();
        data_valid = 0;
        error_first_seen = 0;
      end
      if (address_valid) begin
        bus_owner = address_phase.select ? OWNER_DUT : OWNER_OTHER;
        other_left = 0;
        if (address_phase.trans[1]) begin
          data_phase = address_phase;
          data_valid = 1;
          data_in_reset = edge_in_reset;
          reset_waits = 0;
          result_accept[address_phase.id] = fab_cycle;
          result_sym_reset_left[address_phase.id] = sym_reset_left;
          if (!address_phase.select)
            other_left = address_phase.waits;
          if (address_phase.reset_after > 0)
            fab_reset_left = address_phase.reset_after;
        end else
          result_done[address_phase.id] = 1;
        address_valid = 0;
      end else
        bus_owner = OWNER_DUT;
    end

    // fab reset for the next edge
    if (fab_reset_left > 0) begin
      fab_rst_n = 0;
      fab_reset_left--;
      fab_release_edge = -1;
    end else
      fab_rst_n = 1;

    // responses launched by the last edge
    if (!finished && fab_cycle > 1)
      check_bus_outputs(edge_in_reset);
    seen_hresp = (hresp === 1'b1);
    seen_hrdata = hrdata;
    other_ready = (other_left == 0);
    if (other_left > 0)
      other_left--;
    case (bus_owner)
      OWNER_DUT: hready = hreadyout;
      OWNER_OTHER: hready = other_ready;
      default: hready = 1'b1;
    endcase

    // address phase for the next edge
    if (!address_valid) begin
      if (gap_left > 0)
        gap_left--;
      else if (request_queue.size() > 0) begin
        if (request_queue[0].gap > 0) begin
          gap_left = request_queue[0].gap - 1;
          request_queue[0].gap = 0;
        end else begin
          address_phase = request_queue.pop_front();
          address_valid = 1;
        end
      end
    end
    if (address_valid) begin
      hsel = address_phase.select;
      htrans = address_phase.trans;
      hwrite = address_phase.write;
      haddr = address_phase.address;
      hsize = address_phase.size;
    end else begin
      hsel = 1'b1;
      htrans = 2'b00;
      hwrite = 1'($urandom);
      haddr = 12'($urandom);
      hsize = 3'($urandom);
    end
    hwdata = (data_valid && data_phase.write) ? data_phase.data : $urandom;
  end

  // BUS REQUESTS
  // Every transfer carries its expected response, which the master checks when it completes.
  function automatic int bus(bit select, bit [1:0] trans, bit write, bit [11:0] address, bit [2:0] size,
                             bit [31:0] data, bit error, bit check_data, bit [31:0] value, string what,
                             int waits = 0, int gap = 0, int reset_after = 0);
    transfer_t t;
    t.id = next_id;
    next_id++;
    t.select = select;
    t.trans = trans;
    t.write = write;
    t.address = address;
    t.size = size;
    t.data = data;
    t.waits = waits;
    t.gap = gap;
    t.reset_after = reset_after;
    expect_error[t.id] = error;
    expect_check_data[t.id] = check_data;
    expect_data[t.id] = value;
    expect_what[t.id] = what;
    request_queue.push_back(t);
    return t.id;
  endfunction

  function automatic int write_ok(bit [11:0] address, bit [31:0] data, string what, int gap = 0);
    return bus(1, 2'b10, 1, address, 3'd2, data, 0, 0, 0, what, 0, gap);
  endfunction

  function automatic int read_any(bit [11:0] address, string what, int gap = 0);
    return bus(1, 2'b10, 0, address, 3'd2, 0, 0, 0, 0, what, 0, gap);
  endfunction

  function automatic int read_expect(bit [11:0] address, bit [31:0] value, string what, int gap = 0);
    return bus(1, 2'b10, 0, address, 3'd2, 0, 0, 1, value, what, 0, gap);
  endfunction

  function automatic int error_expect(bit write, bit [11:0] address, bit [2:0] size, bit [31:0] data, string what);
    return bus(1, 2'b10, write, address, size, data, 1, 0, 0, what);
  endfunction

  // Waits until every transfer pushed so far has completed.
  task automatic sync_bus();
    int limit;
    limit = 0;
    while (next_id > 0 && !result_done.exists(next_id - 1) && !finished) begin
      @(posedge fab_clk);
      limit++;
      if (limit == 2000)
        finish_bench("AHB transfers never completed");
    end
  endtask

  task automatic fab_wait(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  task automatic sym_wait(int cycles);
    repeat (cycles) @(posedge sym_clk);
  endtask

  task automatic wait_fab_running();
    while ((fab_release_edge < 0 || fab_reset_left > 0) && !finished)
      @(posedge fab_clk);
  endtask

  function automatic void check_accept_step(int first, int second, int step, string what);
    if (!result_accept.exists(first) || !result_accept.exists(second))
      fail($sformatf("%s: transfer never accepted", what));
    else if (result_accept[second] != result_accept[first] + step)
      fail($sformatf("%s: accepted %0d cycles after the one before, expected %0d",
                     what, result_accept[second] - result_accept[first], step));
  endfunction

  // STATUS bit 'which' is read until it falls; 'must_be_high' asks that the first read sees it set.
  task automatic poll_status(int which, string what, bit must_be_high);
    int id;
    int polls;
    id = read_any(ADDR_STATUS, what, 1);
    sync_bus();
    if (must_be_high && !result_data[id][which])
      fail($sformatf("%s: STATUS[%0d] low right after the request", what, which));
    polls = 0;
    while (result_data[id][which] && polls < COMMIT_TIMEOUT && !finished) begin
      id = read_any(ADDR_STATUS, what);
      sync_bus();
      polls++;
    end
    if (result_data[id][which])
      fail($sformatf("%s: STATUS[%0d] still high after %0d reads", what, which, polls));
  endtask

  function automatic void push_config(int which);
    for (int p = 0; p < PAIRS; p++) begin
      void'(write_ok(addr_taps(p), case_config[which][2*p], "staging write"));
      void'(write_ok(addr_scale(p), case_config[which][2*p+1], "staging write"));
    end
  endfunction

  // STATUS is read back to back after the CONTROL write 'request', so the cycle in which bit 'which' falls
  // is known exactly. The bit must read high first and stay low once it has fallen, with no new request.
  // 'cycles' is -1 when it is still high after 'reads' reads.
  task automatic watch_status(int which, int request, int reads, string what, output int cycles);
    int first;
    first = read_any(ADDR_STATUS, what, 1);
    for (int i = 1; i < reads; i++)
      void'(read_any(ADDR_STATUS, what));
    sync_bus();
    if (!result_data[first][which])
      fail($sformatf("%s: STATUS[%0d] low right after the request", what, which));
    cycles = -1;
    for (int i = first; i < first + reads; i++)
      if (!result_data[i][which]) begin
        if (cycles < 0)
          cycles = result_accept[i] - result_accept[request] - 1;
      end else if (cycles >= 0) begin
        fail($sformatf("%s: STATUS[%0d] high again %0d fab cycles after the request, %0d cycles after it fell",
                       what, which, result_accept[i] - result_accept[request] - 1, cycles));
        break;
      end
  endtask

  // With the sym domain running, a commit must be over within twice the eight fab cycles it is specified at.
  task automatic commit(string what);
    int id;
    int cycles;
    id = write_ok(ADDR_CONTROL, 32'h1, what);
    watch_status(0, id, COMMIT_CYCLES + 1, what, cycles);
    if (cycles < 0)
      fail($sformatf("%s: STATUS[0] still high %0d fab cycles after the commit", what, COMMIT_CYCLES));
    else
      $display("%s: STATUS[0] low %0d fab cycles after the commit", what, cycles);
    poll_status(0, what, 0);
  endtask

  task automatic read_counts(output bit [31:0] counts [2*PAIRS]);
    int first;
    first = next_id;
    for (int p = 0; p < PAIRS; p++) begin
      void'(read_any(addr_errors(p), "counter read"));
      void'(read_any(addr_saturations(p), "counter read"));
    end
    sync_bus();
    for (int i = 0; i < 2 * PAIRS; i++)
      counts[i] = result_data[first + i];
  endtask

  task automatic snapshot(output bit [31:0] counts [2*PAIRS]);
    int id;
    int cycles;
    id = write_ok(ADDR_CONTROL, 32'h2, "snapshot");
    watch_status(1, id, SNAPSHOT_READS, "snapshot", cycles);
    if (cycles < 0)
      poll_status(1, "snapshot", 0);
    read_counts(counts);
  endtask

  function automatic string counter_name(int index);
    if (index % 2 == 1)
      return $sformatf("SATURATIONS%0d", index / 2);
    return $sformatf("ERRORS%0d", index / 2);
  endfunction

  function automatic void expect_counts_equal(bit [31:0] counts [2*PAIRS], int candidate, string what);
    for (int i = 0; i < 2 * PAIRS; i++)
      if (counts[i] !== expect_counts[candidate][i])
        fail($sformatf("%s: %s reads %0d, expected %0d", what, counter_name(i),
                       counts[i], expect_counts[candidate][i]));
  endfunction

  function automatic void expect_counts_same(bit [31:0] counts [2*PAIRS], bit [31:0] earlier [2*PAIRS], string what);
    for (int i = 0; i < 2 * PAIRS; i++)
      if (counts[i] !== earlier[i])
        fail($sformatf("%s: %s reads %0d, %0d before", what, counter_name(i),
                       counts[i], earlier[i]));
  endfunction

  function automatic bit counts_all_zero(bit [31:0] counts [2*PAIRS]);
    for (int i = 0; i < 2 * PAIRS; i++)
      if (counts[i] != 0)
        return 0;
    return 1;
  endfunction

  function automatic string counts_text(bit [31:0] counts [2*PAIRS]);
    string text;
    text = "";
    for (int p = 0; p < PAIRS; p++)
      text = {text, $sformatf(" %0d/%0d", counts[2*p], counts[2*p+1])};
    return text;
  endfunction

  // A snapshot must equal the counters after one common slot of every pair.
  function automatic int snapshot_instant(bit [31:0] counts [2*PAIRS]);
    bit match;
    for (int n = 0; n <= stream_slots; n++) begin
      match = 1;
      for (int p = 0; p < PAIRS; p++)
        if (counts[2*p] != 32'(prefix_errors[p][n]) || counts[2*p+1] != 32'(prefix_saturations[p][n]))
          match = 0;
      if (match)
        return n;
    end
    return -1;
  endfunction

  function automatic void push_reset_values(string what);
    void'(read_expect(ADDR_ID, ID_VALUE, what));
    void'(read_expect(ADDR_CONTROL, 32'h0, what));
    for (int p = 0; p < PAIRS; p++) begin
      void'(read_expect(addr_taps(p), 32'h0, what));
      void'(read_expect(addr_scale(p), 32'h10, what));
      void'(read_expect(addr_errors(p), 32'h0, what));
      void'(read_expect(addr_saturations(p), 32'h0, what));
    end
  endfunction

  // STREAM CONTROL
  task automatic sym_reset(int cycles, bit arm);
    @(posedge sym_clk);
    stream_armed = arm;
    sym_reset_left = cycles;
    while ((sym_reset_left > 0 || sym_rst_n !== 1'b1) && !finished)
      @(posedge sym_clk);
  endtask

  task automatic release_sym(bit arm);
    @(posedge sym_clk);
    stream_armed = arm;
    sym_reset_hold = 0;
    while (sym_rst_n !== 1'b1 && !finished)
      @(posedge sym_clk);
  endtask

  task automatic wait_slot(int slot);
    while ((stream_armed || (stream_slot >= 0 && stream_slot < slot)) && !finished)
      @(posedge sym_clk);
  endtask

  task automatic wait_first_output();
    while (first_output_edge < 0 && !finished)
      @(posedge sym_clk);
  endtask

  task automatic wait_stream_done();
    int limit;
    bit empty;
    while ((stream_armed || stream_slot >= 0) && !finished)
      @(posedge sym_clk);
    limit = 0;
    empty = 0;
    while (!empty && limit < DRAIN_TIMEOUT && !finished) begin
      @(posedge sym_clk);
      limit++;
      empty = 1;
      for (int p = 0; p < PAIRS; p++)
        empty &= (pending_slot[p].size() == 0);
    end
    for (int p = 0; p < PAIRS; p++)
      if (pending_slot[p].size() != 0)
        fail($sformatf("pair %0d: %0d valid slots never came out, the first is slot %0d",
                       p, pending_slot[p].size(), pending_slot[p][0]));
    sym_wait(8);
  endtask

  // Exactly one switch point must explain the whole stream of every pair.
  function automatic int pick_candidate(string what);
    int best;
    for (int c = 0; c < candidate_count; c++)
      if (candidate_mismatches[c] == 0) begin
        $display("%s: stream matches candidate K = %0d", what, candidate_k[c]);
        return c;
      end
    best = 0;
    for (int c = 1; c < candidate_count; c++)
      if (candidate_mismatches[c] < candidate_mismatches[best])
        best = c;
    fail($sformatf("%s: no candidate K from %0d to %0d matches; nearest K = %0d with %0d mismatches, first %s",
                   what, candidate_k[0], candidate_k[candidate_count-1], candidate_k[best],
                   candidate_mismatches[best], candidate_first[best]));
    return -1;
  endfunction

  // COMMON START
  bit [31:0] update_window;

  task automatic read_param();
    int id;
    void'(read_expect(ADDR_ID, ID_VALUE, "ID"));
    id = read_any(ADDR_PARAM, "PARAM");
    sync_bus();
    update_window = result_data[id];
    if (update_window[31:8] != 0 || update_window[7:0] < 12 || update_window[7:0] > 24)
      fail($sformatf("PARAM reads %h, expected U from 12 to 24", update_window));
    if (update_window[7:0] != VECTOR_WINDOW)
      finish_bench($sformatf("PARAM gives U = %0d, the vectors are for U = %0d", update_window[7:0], VECTOR_WINDOW));
  endtask

  // The configuration is committed with the sym domain idle, and the stream starts behind a short sym reset,
  // which keeps the committed configuration.
  task automatic start_stream(int config_index);
    wait_fab_running();
    release_sym(0);
    read_param();
    push_config(config_index);
    commit("initial commit");
    sym_wait(4);
    sym_reset(4, 1);
  endtask

  task automatic finish_stream_counts(int candidate, string what);
    bit [31:0] counts [2*PAIRS];
    wait_stream_done();
    snapshot(counts);
    expect_counts_equal(counts, candidate, what);
  endtask

  // The latency moves by one cycle per symbol of U, so a latency is taken back to the planned window.
  function automatic int planned_latency(int latency);
    return latency - int'(update_window[7:0]) + PLANNED_WINDOW;
  endfunction

  // WORKLOAD
  task automatic test_workload();
    real throughput;
    load_case("workload");
    start_stream(0);
    wait_first_output();
    throughput_start = first_output_edge + 64;
    if (throughput_start + THROUGHPUT_CYCLES > stream_start_edge + stream_slots + latency_reference)
      fail("workload stream too short for the throughput window");
    finish_stream_counts(0, "workload counters");
    throughput = real'(throughput_symbols) / (real'(THROUGHPUT_CYCLES) * sym_period);
    $display("FIGURE throughput_gsym_per_s %0.4f", throughput);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE update_window %0d", update_window[7:0]);
    for (int p = 0; p < PAIRS; p++)
      if (valid_out_count[p] > 0)
        $display("FIGURE latency_pair%0d_cycles %0d", p, planned_latency(pair_latency_max[p]));
    if (throughput_symbols != PAIRS * THROUGHPUT_CYCLES)
      fail($sformatf("%0d valid symbols in %0d cycles of the sustained stream, expected one per pair and cycle",
                     throughput_symbols, THROUGHPUT_CYCLES));
    if (planned_latency(latency_max) > LATENCY_BOUND)
      fail($sformatf("latency %0d cycles at U = %0d exceeds %0d at U = %0d", latency_max, update_window[7:0],
                     LATENCY_BOUND, PLANNED_WINDOW));
    for (int p = 0; p < PAIRS; p++)
      if (valid_out_count[p] == 0)
        fail($sformatf("pair %0d: no valid output, so its latency is unknown", p));
      else if (planned_latency(pair_latency_max[p]) > LATENCY_BOUND)
        fail($sformatf("pair %0d: latency %0d cycles at U = %0d, %0d at U = %0d, exceeds %0d", p,
                       pair_latency_max[p], update_window[7:0], planned_latency(pair_latency_max[p]),
                       PLANNED_WINDOW, LATENCY_BOUND));
  endtask

  // GAPS, WINDOW EDGE AND RELIABILITY EDGE
  // A second case restarts behind the commit of its own configuration and a short sym reset.
  task automatic test_plain(string name);
    load_case(name);
    start_stream(0);
    finish_stream_counts(0, {name, " counters"});
  endtask

  // SATURATION
  // Snapshots taken while symbols flow must each equal the counters after one slot, the same for all pairs.
  task automatic test_saturation();
    bit [31:0] counts [2*PAIRS];
    bit [31:0] again [2*PAIRS];
    int instant;
    int previous;
    string instants;
    load_case("saturation");
    build_prefix_counts(0);
    start_stream(0);
    wait_first_output();
    previous = 0;
    instants = "";
    for (int i = 0; i < 6 && stream_slot >= 0 && stream_slot < stream_slots - 60 && !finished; i++) begin
      sym_wait(20 + 11 * i);
      snapshot(counts);
      instant = snapshot_instant(counts);
      if (instant < 0)
        fail($sformatf("snapshot %0d reads%s, which no common slot of the four pairs gives", i, counts_text(counts)));
      else if (instant < previous)
        fail($sformatf("snapshot %0d went back from slot %0d to slot %0d", i, previous, instant));
      else
        previous = instant;
      instants = {instants, $sformatf(" %0d", instant)};
      read_counts(again);
      expect_counts_same(again, counts, "counter registers without a snapshot");
    end
    $display("saturation: snapshots in the stream matched the counts after slots%s", instants);
    finish_stream_counts(0, "saturation counters");

    // every saturation counter carries into its third byte
    load_case("counter_carry");
    start_stream(0);
    finish_stream_counts(0, "counter_carry counters");
  endtask

  // STRESS
  // Uniform samples and extreme taps revise hundreds of decisions per pair, so the error counters carry
  // into their second byte, and scale 8 shows every reliability from 0 to 15 at the outputs.
  task automatic test_stress();
    bit [31:0] counts [2*PAIRS];
    int instant;
    int previous;
    string instants;
    load_case("stress");
    build_prefix_counts(0);
    start_stream(0);
    wait_first_output();
    previous = 0;
    instants = "";
    for (int i = 0; i < 4 && stream_slot >= 0 && !finished; i++) begin
      sym_wait(500);
      snapshot(counts);
      instant = snapshot_instant(counts);
      if (instant < 0)
        fail($sformatf("snapshot %0d reads%s, which no common slot of the four pairs gives", i, counts_text(counts)));
      else if (instant < previous)
        fail($sformatf("snapshot %0d went back from slot %0d to slot %0d", i, previous, instant));
      else
        previous = instant;
      instants = {instants, $sformatf(" %0d", instant)};
    end
    $display("stress: snapshots in the stream matched the counts after slots%s", instants);
    finish_stream_counts(0, "stress counters");
  endtask

  // POWER-UP
  // No commit: the detectors must run on taps 0 and scale 16.
  task automatic test_powerup();
    load_case("defaults");
    wait_fab_running();
    sym_wait(8);
    void'(read_expect(ADDR_STATUS, 32'h4, "STATUS during sym reset"));
    push_reset_values("reset value");
    read_param();
    release_sym(1);
    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after sym reset", 8));
    finish_stream_counts(0, "defaults counters");
    for (int p = 0; p < PAIRS; p++) begin
      void'(read_expect(addr_taps(p), 32'h0, "TAPS after the stream"));
      void'(read_expect(addr_scale(p), 32'h10, "SCALE after the stream"));
    end

    // both resets again after a commit of other values: the defaults return without a commit
    for (int p = 0; p < PAIRS; p++) begin
      void'(write_ok(addr_taps(p), 32'h0018_F00C, "staging write"));
      void'(write_ok(addr_scale(p), 32'h30, "staging write"));
    end
    commit("commit before both resets");
    @(posedge fab_clk);
    fab_reset_left = POWERUP_FAB_CYCLES;
    sym_reset(2 * POWERUP_FAB_CYCLES + 2, 1);
    wait_fab_running();
    push_reset_values("reset value after both resets");
    finish_stream_counts(0, "defaults counters after both resets");
  endtask

  // SYM RESET
  // The stream restarts from slot 0 in the first cycle after a sym reset in mid-traffic, while a commit and a
  // snapshot written during the reset wait for its end.
  task automatic test_sym_reset();
    bit [31:0] counts [2*PAIRS];
    int status_reads [3];
    load_case("restart_sym");
    build_prefix_counts(0);
    if (stream_in[0][0][10] !== 1'b1)
      finish_bench("restart_sym must start with a valid slot");
    start_stream(0);
    wait_slot(stream_slots / 2);

    // reset in mid-traffic with the bus busy
    @(posedge sym_clk);
    sym_reset_left = 80;
    stream_armed = 1;
    for (int i = 0; i < 4; i++) begin
      void'(read_expect(ADDR_ID, ID_VALUE, "ID during sym reset"));
      void'(read_expect(addr_taps(1), case_config[0][2], "TAPS1 during sym reset"));
      void'(read_expect(ADDR_PARAM, update_window, "PARAM during sym reset"));
    end
    sync_bus();
    void'(write_ok(ADDR_CONTROL, 32'h1, "commit during sym reset"));
    void'(write_ok(ADDR_CONTROL, 32'h2, "snapshot during sym reset"));
    for (int i = 0; i < 3; i++)
      status_reads[i] = read_any(ADDR_STATUS, "STATUS during sym reset", 2);
    sync_bus();
    for (int i = 0; i < 3; i++)
      if (result_sym_reset_left[status_reads[i]] > 8 && result_data[status_reads[i]][2:0] !== 3'b111)
        fail($sformatf("STATUS reads %h during sym reset with a commit and a snapshot waiting, expected 7",
                       result_data[status_reads[i]]));
    if (result_sym_reset_left[status_reads[2]] <= 8)
      fail("sym reset too short for the STATUS reads");
    while (sym_rst_n !== 1'b1 && !finished)
      @(posedge sym_clk);
    poll_status(0, "commit after sym reset", 0);
    poll_status(1, "snapshot after sym reset", 0);
    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after sym reset"));
    read_counts(counts);
    if (!counts_all_zero(counts))
      fail($sformatf("snapshot right after a sym reset reads%s, expected cleared counters", counts_text(counts)));
    finish_stream_counts(0, "restart_sym counters");
    $display("sym reset: %0d symbols in flight were dropped", dropped_symbols);

    // sym reset during a snapshot: all counters from before it or all cleared
    for (int delay = 0; delay < 6 && !finished; delay += 2) begin
      void'(write_ok(ADDR_CONTROL, 32'h2, "snapshot before a sym reset"));
      sync_bus();
      sym_wait(delay);
      sym_reset(6, 1);
      poll_status(1, "snapshot across a sym reset", 0);
      read_counts(counts);
      if (counts_all_zero(counts))
        $display("sym reset %0d cycles after a snapshot: the snapshot took the cleared counters", delay + 2);
      else begin
        expect_counts_equal(counts, 0, "snapshot across a sym reset");
        $display("sym reset %0d cycles after a snapshot: the snapshot took the counters before it", delay + 2);
      end
      wait_stream_done();
    end

    // the shortest sym reset in mid-traffic
    sym_reset(4, 1);
    wait_slot(stream_slots / 2);
    sym_reset(4, 1);
    finish_stream_counts(0, "restart_sym counters after a short sym reset");
    sym_reset(4, 0);
    read_counts(counts);
    expect_counts_equal(counts, 0, "counter registers after a sym reset alone");
  endtask

  // FAB RESET
  // The detector runs on through fab resets, the staging registers return to their reset values and the
  // counter registers keep theirs.
  task automatic test_fab_reset();
    bit [31:0] counts [2*PAIRS];
    bit [31:0] kept [2*PAIRS];
    int id_during;
    int id_write;
    int release_edge;
    load_case("gaps");
    build_prefix_counts(0);
    start_stream(0);
    wait_first_output();
    sym_wait(40);
    snapshot(kept);
    if (snapshot_instant(kept) < 0)
      fail($sformatf("snapshot reads%s, which no common slot gives", counts_text(kept)));

    // Resets during a commit of the running configuration, each starting a cycle later, and a transfer that
    // the bus accepts inside each reset. Staging returns to reset values, so it is written again every time.
    for (int offset = 0; offset < 6 && !finished; offset++) begin
      if (offset > 0)
        push_config(0);
      void'(write_ok(ADDR_CONTROL, 32'h1, "commit before fab reset"));
      void'(bus(0, 2'b10, 1, 12'h800, 3'd2, 32'hFFFF_FFFF, 0, 0, 0, "other slave", 3, offset, 5));
      id_during = bus(1, 2'b10, 1, addr_taps(1), 3'd2, 32'h0012_3456, 1, 0, 0, "write accepted during fab reset");
      sync_bus();
      if (!result_accept.exists(id_during) || result_accept[id_during] >= fab_release_edge)
        fail("the transfer meant for inside the fab reset was accepted after it");
      void'(read_expect(addr_taps(1), 32'h0, "TAPS1 after an ERROR write", 2));
      poll_status(0, "commit across a fab reset", 0);
      read_counts(counts);
      expect_counts_same(counts, kept, "counter registers after fab reset");
      for (int p = 0; p < PAIRS; p++) begin
        void'(read_expect(addr_taps(p), 32'h0, "TAPS after fab reset"));
        void'(read_expect(addr_scale(p), 32'h10, "SCALE after fab reset"));
      end
      sync_bus();
    end

    // reset with the bus waiting, then a write and a read in the first cycle after it
    fab_wait(4);
    @(posedge fab_clk);
    fab_reset_left = 4;
    fab_wait(2);
    id_write = write_ok(addr_taps(2), 32'h00A5_5A3C, "write in the first cycle after fab reset");
    void'(read_expect(addr_taps(2), 32'h00A5_5A3C, "read right after it"));
    while ((fab_release_edge < 0 || fab_reset_left > 0) && !finished)
      @(posedge fab_clk);
    release_edge = fab_release_edge;
    sync_bus();
    if (result_accept[id_write] != release_edge + 1)
      fail($sformatf("write accepted at fab edge %0d, the first cycle after reset ends at edge %0d",
                     result_accept[id_write], release_edge + 1));
    read_counts(counts);
    expect_counts_same(counts, kept, "counter registers after the second fab reset");
    finish_stream_counts(0, "gaps counters after fab resets");

    // Fab resets that meet a commit queued behind a busy one, on a restarted stream. The staging registers
    // read their reset values after the reset, so a queued commit that survived it would load taps 0 and
    // scale 16 and break the stream.
    sym_reset(4, 1);
    wait_slot(100);
    for (int offset = 0; offset < 4 && !finished; offset++) begin
      push_config(0);
      void'(write_ok(ADDR_CONTROL, 32'h1, "commit before fab reset"));
      void'(write_ok(ADDR_CONTROL, 32'h1, "commit queued before fab reset"));
      void'(bus(0, 2'b10, 1, 12'h800, 3'd2, 32'hFFFF_FFFF, 0, 0, 0, "other slave", 3, offset, 5));
      sync_bus();
      wait_fab_running();
      poll_status(0, "queued commit across a fab reset", 0);
      fab_wait(16);
    end
    if (stream_slot < 0)
      fail("gaps stream ended before the last fab reset with a queued commit");
    finish_stream_counts(0, "gaps counters after fab resets with a queued commit");
  endtask

  // COMMIT
  // A tap switch as written, and a scale switch behind a queued commit.
  task automatic test_commit();
    int id;
    int id_commit;
    int picked;
    bit [31:0] counts [2*PAIRS];

    // tap switch, with a staging write while the commit is busy
    load_switch_case("tap_switch");
    start_stream(0);
    push_config(1);
    sync_bus();
    wait_slot(candidate_k[0] + 4);
    id_commit = write_ok(ADDR_CONTROL, 32'h1, "tap switch commit");
    void'(write_ok(addr_taps(0), 32'h0077_8899, "staging write behind a commit"));
    id = read_any(ADDR_STATUS, "STATUS behind a commit");
    void'(write_ok(addr_taps(0), case_config[1][0], "staging write"));
    sync_bus();
    $display("tap switch: commit written at slot %0d, STATUS %h after a staging write behind it",
             result_slot[id_commit], result_data[id]);
    poll_status(0, "tap switch commit", 0);
    wait_stream_done();
    picked = pick_candidate("tap switch");
    if (picked >= 0) begin
      snapshot(counts);
      expect_counts_equal(counts, picked, "tap switch counters");
    end

    // scale switch: a commit of the running values, then new scales and a second commit while it is busy
    load_switch_case("scale_switch");
    push_config(0);
    commit("scale switch initial commit");
    sym_reset(4, 1);
    wait_slot(candidate_k[0] + latency_reference - 14);
    id_commit = write_ok(ADDR_CONTROL, 32'h1, "first commit");
    for (int p = 0; p < PAIRS; p++)
      void'(write_ok(addr_scale(p), case_config[1][2*p+1], "staging write behind a commit"));
    void'(write_ok(ADDR_CONTROL, 32'h1, "second commit"));
    id = read_any(ADDR_STATUS, "STATUS behind the second commit");
    sync_bus();
    $display("scale switch: first commit written at slot %0d, STATUS %h after the second, latency %0d",
             result_slot[id_commit], result_data[id], latency_reference);
    poll_status(0, "queued commit", 0);
    wait_stream_done();
    picked = pick_candidate("scale switch");
    if (picked >= 0) begin
      snapshot(counts);
      expect_counts_equal(counts, picked, "scale switch counters");
    end
  endtask

  // AHB
  bit [31:0] staging_taps [PAIRS];
  bit [31:0] staging_scale [PAIRS];

  function automatic void push_staging_check(string what);
    for (int p = 0; p < PAIRS; p++) begin
      void'(read_expect(addr_taps(p), staging_taps[p], what));
      void'(read_expect(addr_scale(p), staging_scale[p], what));
    end
  endfunction

  task automatic test_ahb();
    int id [16];
    int single_cycles;
    int queued_cycles [2];
    bit [31:0] counts [2*PAIRS];
    bit [11:0] unmapped [6];
    unmapped = '{12'h050, 12'h054, 12'h0FC, 12'h100, 12'h400, 12'hFFC};
    wait_fab_running();
    release_sym(0);
    push_reset_values("reset value");
    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS reset value"));
    read_param();

    // read-write registers and their reserved bits
    for (int p = 0; p < PAIRS; p++) begin
      void'(write_ok(addr_taps(p), 32'hFFFF_FFFF, "TAPS write"));
      void'(write_ok(addr_scale(p), 32'hFFFF_FFFF, "SCALE write"));
    end
    for (int p = 0; p < PAIRS; p++) begin
      void'(read_expect(addr_taps(p), 32'h00FF_FFFF, "TAPS reserved bits"));
      void'(read_expect(addr_scale(p), 32'h0000_00FF, "SCALE reserved bits"));
    end
    for (int p = 0; p < PAIRS; p++) begin
      staging_taps[p] = 32'h0011_2233 * (p + 1);
      staging_scale[p] = 32'(p + 3);
      void'(write_ok(addr_taps(p), 32'h5A00_0000 | staging_taps[p], "TAPS write"));
      void'(write_ok(addr_scale(p), 32'h0000_0100 | staging_scale[p], "SCALE write"));
    end
    push_staging_check("staging after writes");
    sync_bus();

    // back-to-back transfers, a read directly after a write
    id[0] = write_ok(addr_taps(0), 32'h0013_5724, "back-to-back write");
    id[1] = read_expect(addr_taps(0), 32'h0013_5724, "read directly after write");
    id[2] = write_ok(addr_scale(2), 32'h0000_0042, "back-to-back write");
    id[3] = write_ok(addr_taps(3), 32'h0080_7F01, "back-to-back write");
    id[4] = read_expect(addr_scale(2), 32'h0000_0042, "back-to-back read");
    id[5] = read_expect(addr_taps(3), 32'h0080_7F01, "back-to-back read");
    id[6] = read_expect(ADDR_ID, ID_VALUE, "back-to-back read");
    sync_bus();
    for (int i = 0; i < 6; i++)
      check_accept_step(id[i], id[i+1], 1, "back-to-back transfer");
    staging_taps[0] = 32'h0013_5724;
    staging_scale[2] = 32'h42;
    staging_taps[3] = 32'h0080_7F01;

    // wait states from another slave hold the next address phase
    id[0] = bus(0, 2'b10, 1, addr_taps(1), 3'd2, 32'h00DE_AD00, 0, 0, 0, "other slave", 4);
    id[1] = write_ok(addr_taps(1), 32'h0000_BEEF, "write behind wait states");
    id[2] = read_expect(addr_taps(1), 32'h0000_BEEF, "read behind wait states");
    id[3] = bus(0, 2'b10, 0, addr_taps(1), 3'd2, 32'h0, 0, 0, 0, "other slave", 2);
    id[4] = read_expect(addr_taps(1), 32'h0000_BEEF, "read behind another slave's read");
    sync_bus();
    check_accept_step(id[0], id[1], 5, "write behind four wait states");
    check_accept_step(id[3], id[4], 3, "read behind two wait states");
    staging_taps[1] = 32'h0000_BEEF;

    // IDLE and BUSY with hsel high, and a write to another slave, change nothing
    void'(bus(1, 2'b00, 1, addr_taps(2), 3'd2, 32'h0, 0, 0, 0, "IDLE"));
    void'(bus(1, 2'b01, 1, addr_scale(2), 3'd2, 32'h0, 0, 0, 0, "BUSY"));
    void'(bus(0, 2'b10, 1, addr_taps(2), 3'd2, 32'h00FF_FFFF, 0, 0, 0, "other slave"));
    void'(bus(1, 2'b00, 1, ADDR_CONTROL, 3'd2, 32'h3, 0, 0, 0, "IDLE to CONTROL"));
    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after an IDLE to CONTROL", 2));
    push_staging_check("staging after IDLE, BUSY and another slave's write");
    sync_bus();

    // ERROR responses
    foreach (unmapped[i]) begin
      void'(error_expect(1, unmapped[i], 3'd2, 32'h1, "write to an unmapped address"));
      void'(error_expect(0, unmapped[i], 3'd2, 32'h0, "read of an unmapped address"));
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(error_expect(1, addr_taps(0) + 12'(offset), 3'd2, 32'h0011_1111, "misaligned write"));
      void'(error_expect(1, ADDR_CONTROL + 12'(offset), 3'd2, 32'h3, "misaligned write to CONTROL"));
      void'(error_expect(0, addr_scale(1) + 12'(offset), 3'd2, 32'h0, "misaligned read"));
    end
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        void'(error_expect(1, addr_scale(3), 3'(size), 32'h77, "write with the wrong hsize"));
        void'(error_expect(1, ADDR_CONTROL, 3'(size), 32'h3, "write to CONTROL with the wrong hsize"));
        void'(error_expect(0, ADDR_ID, 3'(size), 32'h0, "read with the wrong hsize"));
      end
    id[0] = error_expect(1, ADDR_ID, 3'd2, 32'h0, "write to ID");
    id[1] = error_expect(1, ADDR_STATUS, 3'd2, 32'h7, "write to STATUS");
    id[2] = error_expect(1, ADDR_PARAM, 3'd2, 32'h0, "write to PARAM");
    for (int p = 0; p < PAIRS; p++) begin
      id[3 + 2 * p] = error_expect(1, addr_errors(p), 3'd2, 32'h1234, "write to ERRORS");
      id[4 + 2 * p] = error_expect(1, addr_saturations(p), 3'd2, 32'h5678, "write to SATURATIONS");
    end
    id[11] = read_expect(addr_taps(0), staging_taps[0], "read behind an ERROR");
    sync_bus();
    for (int i = 0; i < 11; i++)
      check_accept_step(id[i], id[i+1], 2, "transfer behind an ERROR");

    // nothing changed
    push_staging_check("staging after ERROR writes");
    void'(read_expect(ADDR_ID, ID_VALUE, "ID after a write"));
    void'(read_expect(ADDR_PARAM, update_window, "PARAM after a write"));
    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after ERROR writes to CONTROL"));
    read_counts(counts);
    if (!counts_all_zero(counts))
      fail($sformatf("counter registers read%s after ERROR writes", counts_text(counts)));

    // CONTROL: zeros and reserved bits do nothing, reads return zero
    void'(write_ok(ADDR_CONTROL, 32'h0, "CONTROL write of zero"));
    void'(write_ok(ADDR_CONTROL, 32'hFFFF_FFFC, "CONTROL write of reserved bits"));
    void'(read_expect(ADDR_STATUS, 32'h0, "STATUS after CONTROL writes without request bits", 1));
    void'(write_ok(ADDR_CONTROL, 32'h3, "commit and snapshot"));
    void'(read_expect(ADDR_CONTROL, 32'h0, "CONTROL read while busy"));
    poll_status(0, "commit and snapshot together", 1);
    poll_status(1, "commit and snapshot together", 0);
    read_counts(counts);
    if (!counts_all_zero(counts))
      fail($sformatf("snapshot with no traffic reads%s", counts_text(counts)));
    push_staging_check("staging after commit");
    sync_bus();

    // A commit queued behind a busy one takes a second handshake, and three queued together count as one.
    id[0] = write_ok(ADDR_CONTROL, 32'h1, "single commit");
    watch_status(0, id[0], QUEUED_READS, "single commit", single_cycles);
    id[0] = write_ok(ADDR_CONTROL, 32'h1, "commit with one queued");
    void'(write_ok(ADDR_CONTROL, 32'h1, "queued commit"));
    watch_status(0, id[0], QUEUED_READS, "one queued commit", queued_cycles[0]);
    id[0] = write_ok(ADDR_CONTROL, 32'h1, "commit with three queued");
    for (int i = 0; i < 3; i++)
      void'(write_ok(ADDR_CONTROL, 32'h1, "queued commit"));
    watch_status(0, id[0], QUEUED_READS, "three queued commits", queued_cycles[1]);
    $display("queued commits: STATUS[0] low %0d fab cycles after a commit alone, %0d with one queued, %0d with three",
             single_cycles, queued_cycles[0], queued_cycles[1]);
    if (single_cycles < 0 || queued_cycles[0] < 0 || queued_cycles[1] < 0)
      fail($sformatf("queued commits: STATUS[0] still high %0d reads after the commit", QUEUED_READS));
    else if (queued_cycles[0] <= single_cycles)
      fail($sformatf("a commit with one queued took %0d fab cycles, no more than one alone (%0d)",
                     queued_cycles[0], single_cycles));
    else if (queued_cycles[1] != queued_cycles[0])
      fail($sformatf("a commit with three queued took %0d fab cycles, with one queued %0d", queued_cycles[1],
                     queued_cycles[0]));
  endtask

  // MAIN SEQUENCE
  real watchdog_ns;
  bit started = 1'b0;

  initial begin
    sym_rst_n = 0;
    fab_rst_n = 0;
    rx_data = '0;
    rx_valid = '0;
    rx_frame = '0;
    hsel = 1'b1;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = 32'h0;
    hready = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'h0;
    error_count = 0;
    first_error = "";
    finished = 0;
    sym_cycle = 0;
    sym_reset_hold = 1;
    sym_reset_left = 0;
    stream_armed = 0;
    stream_slot = -1;
    stream_slots = 0;
    hold_first = 0;
    hold_length = 0;
    hold_repeats = 0;
    stream_start_edge = -1;
    check_outputs = 0;
    in_flight_window = 0;
    dropped_symbols = 0;
    latency_reference = -1;
    latency_min = 0;
    latency_max = 0;
    first_output_edge = -1;
    throughput_start = 1 << 30;
    throughput_symbols = 0;
    candidate_count = 0;
    address_valid = 0;
    data_valid = 0;
    bus_owner = OWNER_DEFAULT;
    other_left = 0;
    gap_left = 0;
    next_id = 0;
    fab_cycle = 0;
    fab_reset_left = POWERUP_FAB_CYCLES;
    fab_release_edge = -1;
    error_first_seen = 0;
    reset_waits = 0;
    data_in_reset = 0;
    seen_hresp = 0;
    seen_hrdata = 0;
    update_window = 0;
    for (int p = 0; p < PAIRS; p++) begin
      valid_out_count[p] = 0;
      pair_latency_max[p] = 0;
      staging_taps[p] = 0;
      staging_scale[p] = 0;
    end

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", sym_period))
      sym_period = 1.25;
    fab_period = 2.0 * sym_period;
    watchdog_ns = real'(test_name == "saturation" ? LONG_WATCHDOG_CYCLES : WATCHDOG_CYCLES) * sym_period;

    // fab_clk starts 0.3 sym periods late, so that no edges of the two clocks coincide
    fork
      forever begin
        #(sym_period / 2.0);
        sym_clk = ~sym_clk;
      end
      begin
        #(0.3 * sym_period);
        forever begin
          fab_clk = ~fab_clk;
          #(fab_period / 2.0);
        end
      end
      begin
        #(watchdog_ns);
        finish_bench($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      end
    join_none

    started = 1;
    if (!(test_name inside {"workload", "gaps", "saturation", "powerup", "sym_reset", "fab_reset", "commit", "ahb",
                         "window_edge", "reliability_edge", "stress"}))
      finish_bench($sformatf("unknown test %s", test_name));
  end

  task automatic end_test();
    sync_bus();
    sym_wait(16);
    if (latency_reference >= 0)
      $display("%s: latency %0d cycles, %0d valid symbols out of pair 0, %0d transfers",
               test_name, latency_reference, valid_out_count[0], next_id);
    finish_bench("");
  endtask

  // One process for each test keeps the simulator's generated code in pieces of moderate size.
  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "gaps" || test_name == "window_edge" || test_name == "reliability_edge") begin
      test_plain(test_name);
      if (test_name == "reliability_edge")
        test_plain("lone_merge");
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "saturation") begin
      test_saturation();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stress") begin
      test_stress();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "powerup") begin
      test_powerup();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sym_reset") begin
      test_sym_reset();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fab_reset") begin
      test_fab_reset();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commit") begin
      test_commit();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "ahb") begin
      test_ahb();
      end_test();
    end
  end

endmodule
