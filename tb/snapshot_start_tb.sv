// Directed CONTROL writes around the start cycle of a queued counter snapshot.
`timescale 1ns/1fs

module snapshot_start_tb;

  // CONSTANTS
  localparam bit [9:0] SYMBOL15_SAMPLE = 10'd120;  // no interference
  localparam bit [25:0] SYMBOL15_DECISION = {1'b0, 1'b1, 4'd15, 5'd15, 5'd15, 5'd9, 5'd9};
  localparam int PAIRS = 4;
  localparam int SYM_PER_FAB = 2;
  localparam int POWERUP_CYCLES = 12;              // fab cycles with both resets asserted
  localparam int SETTLE_CYCLES = 64;               // fab cycles from the release to the first request
  localparam int COMPLETION_LIMIT = 16;            // fab cycles from a lone request to the end of its snapshot
  localparam int MAX_MISMATCHES = 32;
  localparam int WATCHDOG_CYCLES = 20000;          // sym cycles

  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] CONTROL = 12'h00C;
  localparam bit [31:0] PLAIN = 32'h2;
  localparam bit [31:0] CLEARING = 32'h4;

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

  // Both resets start together at power-up, so the held clear bit and the counter copies are defined.
  initial begin
    repeat (POWERUP_CYCLES) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    @(negedge sym_clk);
    sym_rst_n = 1'b1;
  end

  // DESIGN
  // Every slot of every pair is valid and carries symbol 15 from the first cycle after the sym reset.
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

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = 2'b00;
  logic hwrite = 1'b0;
  wire [2:0] hsize = 3'd2;     // single words only
  logic [31:0] hwdata = '0;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // Another slave is taken to hold hready high during the fab reset, which the power-up asks for.
  wire hready = fab_rst_n ? hreadyout : 1'b1;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  sova_top dut (.*);

  // VERDICT
  int mismatches;
  int reads;

  function automatic void finish_bench();
    if (mismatches == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", mismatches);
    $finish;
  endfunction

  function automatic void mismatch(string message);
    mismatches++;
    $error("%s", message);
    if (mismatches == MAX_MISMATCHES)
      finish_bench();
  endfunction

  // DECISIONS
  // The whole stream decides symbol 15 with reliabilities 4, 4, 15 and 15 on bits 0 to 3 and no revised
  // decision (Detector algorithm). Unity scale saturates bits 2 and 3, so every decision is one saturation
  // event, and the model below takes one event per sym cycle on every pair from the first decision on.
  wire [25:0] decisions [PAIRS];
  assign decisions[0] = {dec0_frame, dec0_valid, dec0_hard, dec0_llr};
  assign decisions[1] = {dec1_frame, dec1_valid, dec1_hard, dec1_llr};
  assign decisions[2] = {dec2_frame, dec2_valid, dec2_hard, dec2_llr};
  assign decisions[3] = {dec3_frame, dec3_valid, dec3_hard, dec3_llr};

  int sym_cycle;
  bit judging;
  int first_decision [PAIRS] = '{-1, -1, -1, -1};

  always @(posedge sym_clk)
    if (sym_rst_n === 1'b1)
      judging <= 1'b1;

  always @(negedge sym_clk) begin
    sym_cycle++;
    if (sym_cycle == WATCHDOG_CYCLES) begin
      mismatch("watchdog: the run did not end");
      finish_bench();
    end
    if (judging)
      for (int p = 0; p < PAIRS; p++) begin
        if (decisions[p] === SYMBOL15_DECISION) begin
          if (first_decision[p] < 0)
            first_decision[p] = sym_cycle;
        end else if (first_decision[p] >= 0)
          mismatch($sformatf("pair %0d sym cycle %0d: decision %h after the first, expected %h", p, sym_cycle,
                             decisions[p], SYMBOL15_DECISION));
        else if (decisions[p] !== 26'd0)
          mismatch($sformatf("pair %0d sym cycle %0d: outputs %h before the first decision, expected zero", p,
                             sym_cycle, decisions[p]));
      end
  end

  // REFERENCE MODEL
  // The fab side of the snapshot queue, one step per fab cycle. A request written while none waits can start
  // start_delay cycles after its write, and never before the last busy cycle of the snapshot ahead. A write
  // before that start joins the waiting request with its clear, and a write in the start cycle or later waits
  // behind it with its own clear. A snapshot is busy for handshake_cycles after its start.
  bit calibrated;
  int start_delay;
  int handshake_cycles;
  bit waiting;
  bit waiting_clear;
  int waiting_since;
  int busy_until = -1;
  int snapshot_start = -1;     // start of the last snapshot
  int reading_from = -1;       // start of the clearing snapshot before it
  int clear_start = -1;        // start of the last clearing snapshot
  bit status_busy;
  bit status_busy_before;
  string started;              // kinds of the snapshots started in this case

  // A literal is assigned on its own, since a conditional of two literals pads the shorter one in Verilator.
  function automatic string kind(bit clear);
    string name;
    if (clear)
      name = "clearing";
    else
      name = "plain";
    return name;
  endfunction

  function automatic void model_step(int cycle, bit request, bit clear);
    bit was_waiting;
    was_waiting = waiting;
    if (waiting && cycle >= waiting_since + start_delay && cycle >= busy_until) begin
      snapshot_start = cycle;
      reading_from = clear_start;
      if (waiting_clear)
        clear_start = cycle;
      busy_until = cycle + handshake_cycles;
      if (started != "")
        started = {started, ", "};
      started = {started, kind(waiting_clear)};
      waiting = 1'b0;
      waiting_clear = 1'b0;
    end
    status_busy_before = status_busy;
    status_busy = request || was_waiting || cycle <= busy_until;
    if (request) begin
      if (!waiting)
        waiting_since = cycle;
      waiting = 1'b1;
      waiting_clear |= clear;
    end
  endfunction

  // The counters see one event per sym cycle, so a snapshot reads the sym cycles from the copy cycle of the
  // clearing one before it to its own copy cycle. Both copy cycles lie the same number of sym cycles after
  // their starts.
  function automatic bit [31:0] saturation_reading();
    return 32'(SYM_PER_FAB * (snapshot_start - reading_from));
  endfunction

  // BUS MASTER
  // One call is one fab cycle: the data phase of the previous address phase, the model's step for a CONTROL
  // write landing in this cycle, and the next address phase. STATUS reads see the cycle of their address phase.
  int fab_cycle;
  string case_name;
  bit previous_read;
  bit previous_write;
  bit [11:0] previous_address;
  bit [31:0] previous_data;        // write data, or the expected read data
  bit previous_known;
  string previous_label;
  int trace_cycles [$];            // STATUS reads that the model cannot predict yet
  bit [31:0] trace_values [$];

  task automatic bus_cycle(bit active, bit write, bit [11:0] address, bit [31:0] data, bit known, string label);
    bit request;

    // data phase
    request = previous_write && previous_address == CONTROL && (previous_data[1] || previous_data[2]);
    hwdata = previous_write ? previous_data : 32'd0;
    if ((previous_read || previous_write) && (hreadyout !== 1'b1 || hresp !== 1'b0))
      mismatch($sformatf("%s: %s at %h answered hreadyout %b hresp %b, expected an OKAY without wait", case_name,
                         previous_label, previous_address, hreadyout, hresp));
    if (previous_read && previous_known && hrdata !== previous_data)
      mismatch($sformatf("%s: %s read %h, expected %h", case_name, previous_label, hrdata, previous_data));
    if (previous_read && !previous_known) begin
      trace_cycles.push_back(fab_cycle - 1);
      trace_values.push_back(hrdata);
    end
    if (previous_read)
      reads++;

    // model
    if (calibrated)
      model_step(fab_cycle, request, previous_data[2]);

    // address phase
    hsel = active;
    htrans = active ? 2'b10 : 2'b00;
    hwrite = write;
    haddr = address;
    previous_read = active && !write;
    previous_write = active && write;
    previous_address = address;
    previous_data = data;
    previous_known = known;
    previous_label = label;
    if (previous_read && address == STATUS) begin
      previous_known = calibrated;
      previous_data = {30'd0, status_busy, 1'b0};
    end

    @(negedge fab_clk);
    fab_cycle++;
  endtask

  task automatic idle_cycle();
    bus_cycle(1'b0, 1'b0, 12'h000, 32'd0, 1'b0, "");
  endtask

  task automatic write_control(bit [31:0] value);
    bus_cycle(1'b1, 1'b1, CONTROL, value, 1'b0, $sformatf("CONTROL write %h", value));
  endtask

  task automatic read_status();
    bus_cycle(1'b1, 1'b0, STATUS, 32'd0, 1'b0, "STATUS");
  endtask

  task automatic read_status_until_idle();
    do
      read_status();
    while (status_busy || status_busy_before);
  endtask

  // The idle cycle at the end takes the data phase of the last read, so it is judged within its case.
  task automatic read_counters(string when);
    for (int p = 0; p < PAIRS; p++) begin
      bus_cycle(1'b1, 1'b0, 12'(12'h018 + 16 * p), 32'd0, 1'b1, $sformatf("ERRORS%0d %s", p, when));
      bus_cycle(1'b1, 1'b0, 12'(12'h01C + 16 * p), saturation_reading(), 1'b1,
                $sformatf("SATURATIONS%0d %s", p, when));
    end
    idle_cycle();
  endtask

  // HANDSHAKE TIMING
  // The specification bounds a snapshot's busy time but does not give it, so the first two requests measure it:
  // a lone plain snapshot, and a plain one queued two cycles behind another. Their STATUS reads are held to the
  // specification's rules, and their counts are not read.
  task automatic busy_time(bit queued, output int cycles);
    int first_write;
    int last_busy;
    bit fallen;

    trace_cycles.delete();
    trace_values.delete();
    first_write = fab_cycle + 1;
    write_control(PLAIN);
    read_status();
    if (queued)
      write_control(PLAIN);
    repeat (3 * COMPLETION_LIMIT)
      read_status();
    idle_cycle();

    last_busy = -1;
    fallen = 1'b0;
    foreach (trace_values[i]) begin
      if (trace_values[i] !== 32'h2 && trace_values[i] !== 32'h0)
        mismatch($sformatf("%s: STATUS read %h in cycle %0d, expected 2 or 0", case_name, trace_values[i],
                           trace_cycles[i] - first_write));
      else if (trace_values[i] == 32'h2 && fallen)
        mismatch($sformatf("%s: STATUS[1] high again %0d cycles after the write", case_name,
                           trace_cycles[i] - first_write));
      else if (trace_values[i] == 32'h2)
        last_busy = trace_cycles[i];
      else
        fallen = 1'b1;
    end
    if (trace_values.size() == 0 || trace_values[0] !== 32'h2)
      mismatch($sformatf("%s: STATUS[1] low in the cycle of the write", case_name));
    cycles = last_busy - first_write + 1;
  endtask

  task automatic measure_handshake();
    int lone_cycles;
    int queued_cycles;

    case_name = "lone plain snapshot";
    busy_time(1'b0, lone_cycles);
    if (lone_cycles > COMPLETION_LIMIT)
      mismatch($sformatf("%s: busy for %0d cycles, more than %0d", case_name, lone_cycles, COMPLETION_LIMIT));
    case_name = "plain snapshot queued behind a plain one";
    busy_time(1'b1, queued_cycles);

    // The second snapshot starts in the last busy cycle of the first.
    handshake_cycles = queued_cycles - lone_cycles;
    start_delay = lone_cycles - 1 - handshake_cycles;
    $display("handshake: %0d busy cycles alone, %0d with one queued, so a start %0d cycle(s) after the write %s",
             lone_cycles, queued_cycles, start_delay, $sformatf("and %0d busy cycles after it", handshake_cycles));
    if (start_delay < 1 || start_delay > 2 || handshake_cycles < 4) begin
      mismatch("the busy times fit no start in the last busy cycle of the snapshot ahead");
      finish_bench();
    end
    calibrated = 1'b1;
  endtask

  // CASES
  function automatic string case_title(bit queued_clear, bit late_clear, int offset);
    string place;
    case (offset)
      -1: place = "one cycle before the start";
      0: place = "in the start cycle";
      default: place = "one cycle after the start";
    endcase
    return $sformatf("%s write %s of a queued %s snapshot", kind(late_clear), place, kind(queued_clear));
  endfunction

  // A plain snapshot A is busy, B is queued behind it two cycles after A's write, and the late write lands
  // offset cycles from B's start. A lone clearing snapshot then shows where the last clear was taken.
  task automatic queued_start_case(bit queued_clear, bit late_clear, int offset);
    int first_write;
    int late_write;
    int case_mismatches;
    string case_snapshots;
    string verdict;
    bit [31:0] reading;

    case_name = case_title(queued_clear, late_clear, offset);
    case_mismatches = mismatches;
    started = "";
    first_write = fab_cycle + 1;
    late_write = first_write + start_delay + handshake_cycles + offset;
    while (fab_cycle < late_write) begin
      if (fab_cycle + 1 == first_write)
        write_control(PLAIN);
      else if (fab_cycle + 1 == first_write + 2)
        write_control(queued_clear ? CLEARING : PLAIN);
      else if (fab_cycle + 1 == late_write)
        write_control(late_clear ? CLEARING : PLAIN);
      else
        read_status();
    end
    read_status_until_idle();
    read_counters("after the case");
    case_snapshots = started;
    reading = saturation_reading();

    write_control(CLEARING);
    read_status_until_idle();
    read_counters("after the next clearing snapshot");
    if (mismatches == case_mismatches)
      verdict = "PASS";
    else
      verdict = "FAIL";
    $display("%s %s: model has snapshots %s, saturations %0d, then %0d after a lone clearing snapshot", verdict,
             case_name, case_snapshots, reading, saturation_reading());
  endtask

  // SEQUENCE
  initial begin
    wait (fab_rst_n === 1'b1);
    repeat (SETTLE_CYCLES)
      @(negedge fab_clk);

    measure_handshake();

    // The first clearing snapshot holds the counts from the sym reset, which the model does not follow, so it
    // is not read.
    case_name = "first clearing snapshot";
    for (int p = 0; p < PAIRS; p++)
      if (first_decision[p] < 0)
        mismatch($sformatf("%s: pair %0d has given no decision yet", case_name, p));
    write_control(CLEARING);
    read_status_until_idle();
    case_name = "lone plain snapshot after it";
    started = "";
    write_control(PLAIN);
    read_status_until_idle();
    read_counters("after the case");

    for (int queued_clear = 0; queued_clear < 2; queued_clear++)
      for (int late_clear = 0; late_clear < 2; late_clear++)
        for (int offset = -1; offset <= 1; offset++)
          queued_start_case(1'(queued_clear), 1'(late_clear), offset);

    $display("%0d register reads", reads);
    finish_bench();
  end

endmodule
