// Testbench of one partition alone, judged at its own pins in every cycle.
`timescale 1ns/1ps

module lane_outputs_tb;

  // LIMITS AND CONSTANTS
  localparam int MAX_EDGES = 8192;
  localparam int MAX_ERRORS = 8;
  localparam int FIRST_OUTPUT_CYCLES = 200;   // from symbol 0 to its decision
  localparam int WATCHDOG_CYCLES = 8000;
  localparam int DRAIN_CYCLES = 160;

  // Kinds of stream, one for each span between resets
  localparam int ZERO_TAPS = 0;               // no taps, gaps; hard bits and LLRs predicted
  localparam int CLEAN = 1;                   // small taps, every slot valid, no noise; hard bits predicted
  localparam int NOISY = 2;                   // strong taps, gaps and noise
  localparam int WILD = 3;                    // taps -128 and 127, any sample

  // CLOCK AND PORTS
  real period;
  logic sym_clk = 1'b0;
  logic rst_n;
  logic [9:0] smp_data;
  logic smp_valid;
  logic smp_frame;
  logic [7:0] cfg_tap1;
  logic [7:0] cfg_tap2;
  logic [7:0] cfg_tap3;
  wire [3:0] det_hard;
  wire [23:0] det_llr;
  wire det_valid;
  wire det_frame;
  wire det_revised;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  sova_lane dut (
    .sym_clk     (sym_clk),
    .rst_n       (rst_n),
    .smp_data    (smp_data),
    .smp_valid   (smp_valid),
    .smp_frame   (smp_frame),
    .cfg_tap1    (cfg_tap1),
    .cfg_tap2    (cfg_tap2),
    .cfg_tap3    (cfg_tap3),
    .det_hard    (det_hard),
    .det_llr     (det_llr),
    .det_valid   (det_valid),
    .det_frame   (det_frame),
    .det_revised (det_revised),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RESULT BOOKKEEPING
  int error_count = 0;
  string first_error = "";
  bit finished = 1'b0;
  int edge_count = 0;

  always @(posedge sym_clk)
    edge_count <= edge_count + 1;

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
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
    $error("edge %0d: %s", edge_count, message);
    if (error_count >= MAX_ERRORS)
      finish_bench();
  endfunction

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a seed gives the same stream in every simulator. Every draw stands in
  // a statement of its own, because simulators differ in how they evaluate calls inside one expression.
  bit [31:0] random_state;

  function automatic bit [31:0] draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    return int'(draw() % limit);
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  // DETECTOR ARITHMETIC
  function automatic int tap_term(int tap, int amplitude);
    return (tap * amplitude) >>> 4;
  endfunction

  function automatic int amplitude(int index);
    return 2 * index - 15;
  endfunction

  // With all taps zero every branch into a state has the same metric, so each state's survivor comes from the
  // best state before it. The best path is then the best state of every slot, and the only merge whose competitor
  // differs from it at slot t is merge t + 1, whose difference comes from the metrics of slot t alone.
  function automatic void zero_tap_symbol(input int sample, output logic [3:0] hard, output logic [23:0] llr);
    int metric[4];
    int point[4];
    int best;
    int runner_up;
    int difference;

    for (int s = 0; s < 4; s++) begin
      int error;
      point[s] = 0;
      for (int j = 0; j < 3; j++)
        if (sample >= 64 * j + 16 * s - 88)
          point[s]++;
      error = sample - (64 * point[s] + 16 * s - 120);
      if (error < 0)
        error = -error;
      if (error > 63)
        error = 63;
      metric[s] = error * error / 32;
    end

    best = 0;
    for (int s = 1; s < 4; s++)
      if (metric[s] < metric[best])
        best = s;
    runner_up = -1;
    for (int s = 0; s < 4; s++)
      if (s != best && (runner_up < 0 || metric[s] < metric[runner_up]))
        runner_up = s;
    difference = (metric[runner_up] - metric[best]) / 2;
    if (difference > 15)
      difference = 15;

    hard = 4'(4 * point[best] + best);
    for (int i = 0; i < 4; i++) begin
      bit disputed;
      int reliability;
      logic [5:0] magnitude;
      disputed = 1'b0;
      for (int q = 0; q < 4; q++)
        if (q != best && ((4 * point[q] + q) >> i) % 2 != hard[i])
          disputed = 1'b1;
      reliability = disputed ? difference : 15;
      magnitude = 6'(2 * reliability + 1);
      llr[6 * i +: 6] = hard[i] ? magnitude : -magnitude;
    end
  endfunction

  // SLOT RECORDS
  // One entry for each rising edge, holding what the partition samples there.
  bit slot_reset[MAX_EDGES];                  // rst_n sampled low
  bit slot_valid[MAX_EDGES];
  bit slot_frame[MAX_EDGES];
  bit slot_hard_known[MAX_EDGES];
  bit slot_llr_known[MAX_EDGES];
  logic [3:0] slot_hard[MAX_EDGES];
  logic [23:0] slot_llr[MAX_EDGES];
  int epoch_start[MAX_EDGES];                 // edge of symbol 0 of the stream in force

  int release_edge = -1;
  int first_slot_edge = -1;
  int latency = -1;
  int resets = 0;

  // STIMULUS
  int kind;
  int taps[3];
  int history[3];                             // amplitudes of the last three symbols
  int gap_left;

  int next_taps[3];

  function automatic void choose_taps(int limit);
    for (int i = 0; i < 3; i++)
      next_taps[i] = between(-limit, limit);
  endfunction

  task automatic drive_taps();
    cfg_tap1 = 8'(taps[0]);
    cfg_tap2 = 8'(taps[1]);
    cfg_tap3 = 8'(taps[2]);
  endtask

  // A reset drives random valid samples, which the partition must drop. The next stream's taps are set in the
  // reset's last cycle, so that symbol 0 is the first symbol to use them.
  task automatic reset_for(int cycles, int next_kind);
    for (int c = 0; c < cycles; c++) begin
      @(negedge sym_clk);
      rst_n = 1'b0;
      smp_valid = below(4) != 0;
      smp_frame = below(8) == 0;
      smp_data = 10'(draw());
      if (c == cycles - 1) begin
        taps = next_taps;
        drive_taps();
      end
      slot_reset[edge_count + 1] = 1'b1;
      slot_valid[edge_count + 1] = 1'b0;
      epoch_start[edge_count + 1] = release_edge;
    end
    resets++;
    kind = next_kind;
    history = '{-15, -15, -15};
    gap_left = 0;
  endtask

  // One slot of the running stream. Symbol 0 of a stream starts a new epoch.
  task automatic send(bit valid, bit frame, int sample);
    int slot_edge;
    @(negedge sym_clk);
    slot_edge = edge_count + 1;
    if (slot_reset[slot_edge - 1] || release_edge < 0)
      release_edge = slot_edge;
    if (first_slot_edge < 0)
      first_slot_edge = slot_edge;
    rst_n = 1'b1;
    drive_taps();
    smp_valid = valid;
    smp_frame = frame;
    smp_data = valid ? 10'(sample) : '0;
    slot_reset[slot_edge] = 1'b0;
    slot_valid[slot_edge] = valid;
    slot_frame[slot_edge] = frame;
    epoch_start[slot_edge] = release_edge;
    slot_hard_known[slot_edge] = 1'b0;
    slot_llr_known[slot_edge] = 1'b0;
    if (valid && kind == ZERO_TAPS) begin
      zero_tap_symbol(sample, slot_hard[slot_edge], slot_llr[slot_edge]);
      slot_hard_known[slot_edge] = 1'b1;
      slot_llr_known[slot_edge] = 1'b1;
    end
  endtask

  function automatic int clamp_sample(int sample);
    if (sample > 511)
      return 511;
    if (sample < -512)
      return -512;
    return sample;
  endfunction

  // The sample of a symbol through the running taps, with noise added, and the symbol put in the history
  function automatic int channel(int index, int noise);
    int sample;
    sample = 8 * amplitude(index) + noise;
    for (int i = 0; i < 3; i++)
      sample += tap_term(taps[i], history[i]);
    history[2] = history[1];
    history[1] = history[0];
    history[0] = amplitude(index);
    return clamp_sample(sample);
  endfunction

  // On a clean stream the sent path keeps a metric of zero, and every other path pays at least one at the first
  // symbol where it leaves the sent one, so the decisions are the sent symbols and none is revised. Taps of at
  // most 24 at symbol 0 keep this true for the paths from start states other than state 0, whose first three
  // residuals are then off by at most 9.
  task automatic stream(int cycles, int gap_percent, int noise_limit);
    for (int c = 0; c < cycles; c++) begin
      bit valid;
      bit frame;
      int gap_draw;
      int gap_length;
      int index;
      int noise;
      int wide;
      bit wide_pick;
      int sample;
      int slot_edge;

      gap_draw = below(100);
      gap_length = below(6);
      if (gap_left > 0) begin
        gap_left--;
        valid = 1'b0;
      end else if (gap_draw < gap_percent) begin
        gap_left = gap_length;
        valid = 1'b0;
      end else
        valid = 1'b1;
      frame = below(16) == 0;

      index = below(16);
      noise = between(-noise_limit, noise_limit);
      wide = between(-512, 511);
      wide_pick = below(4) == 0;
      sample = channel(index, noise);
      if (kind == WILD || (kind == ZERO_TAPS && wide_pick))
        sample = wide;

      send(valid, frame, sample);
      slot_edge = edge_count + 1;
      if (kind == CLEAN) begin
        slot_hard[slot_edge] = 4'(index);
        slot_hard_known[slot_edge] = valid;
      end
    end
  endtask

  // The opening slots of a stream, to hold both readings of the first cycle after a reset.
  task automatic opening(bit first_valid, bit second_valid);
    int index;
    int wide;
    int sample;
    int slot_edge;
    for (int c = 0; c < 2; c++) begin
      index = below(16);
      wide = between(-512, 511);
      sample = channel(index, 0);
      if (kind == WILD)
        sample = wide;
      send(c == 0 ? first_valid : second_valid, 1'b1, sample);
      slot_edge = edge_count + 1;
      if (kind == CLEAN) begin
        slot_hard[slot_edge] = 4'(index);
        slot_hard_known[slot_edge] = slot_valid[slot_edge];
      end
    end
  endtask

  // A reset, new taps and the two opening slots of the next stream
  task automatic restart(int cycles, int next_kind, int tap_limit, bit first_valid, bit second_valid);
    choose_taps(tap_limit);
    if (next_kind == WILD) begin
      next_taps[0] = -128;
      next_taps[1] = 127;
    end
    reset_for(cycles, next_kind);
    opening(first_valid, second_valid);
  endtask

  // OUTPUT CHECKS
  // Outputs are judged on the falling edge after the rising edge that launched them. From the first cycle after
  // a reset the valid flag must follow the slots of the new stream at one fixed latency. While rst_n is low a
  // symbol in flight may still leave or be lost, but a valid output must be the slot due at that latency.
  int judged_cycles = 0;
  int symbols_out = 0;
  int hard_matched = 0;
  int llr_matched = 0;

  function automatic void judge_symbol(int slot_edge);
    symbols_out++;
    if (det_frame !== slot_frame[slot_edge])
      fail($sformatf("det_frame is %b, the slot of edge %0d had %b", det_frame, slot_edge, slot_frame[slot_edge]));
    if (slot_hard_known[slot_edge]) begin
      hard_matched++;
      if (det_hard !== slot_hard[slot_edge])
        fail($sformatf("det_hard is %h for the slot of edge %0d, expected %h", det_hard, slot_edge,
                       slot_hard[slot_edge]));
      if (det_revised !== 1'b0)
        fail($sformatf("det_revised is %b for the slot of edge %0d, whose best path is its tentative one",
                       det_revised, slot_edge));
    end
    if (slot_llr_known[slot_edge]) begin
      llr_matched++;
      if (det_llr !== slot_llr[slot_edge])
        fail($sformatf("det_llr is %h for the slot of edge %0d, expected %h", det_llr, slot_edge,
                       slot_llr[slot_edge]));
    end
  endfunction

  function automatic void judge_cycle(int launch_edge);
    int slot_edge;
    bit expected;

    judged_cycles++;

    // Pin rules
    if (det_valid === 1'b1) begin
      for (int i = 0; i < 4; i++) begin
        if (det_llr[6 * i] !== 1'b1)
          fail($sformatf("LLR %0d is %h, not odd, in a cycle with det_valid high", i, det_llr[6 * i +: 6]));
        if (det_llr[6 * i + 5] !== !det_hard[i])
          fail($sformatf("LLR %0d is %h, of the wrong sign for hard bit %b", i, det_llr[6 * i +: 6], det_hard[i]));
      end
    end else begin
      if (det_valid !== 1'b0)
        fail($sformatf("det_valid is %b", det_valid));
      if (det_hard !== '0)
        fail($sformatf("det_hard is %h in a cycle with det_valid low", det_hard));
      if (det_llr !== '0)
        fail($sformatf("det_llr is %h in a cycle with det_valid low", det_llr));
      if (det_frame !== 1'b0)
        fail($sformatf("det_frame is %b in a cycle with det_valid low", det_frame));
      if (det_revised !== 1'b0)
        fail($sformatf("det_revised is %b in a cycle with det_valid low", det_revised));
    end

    // Latency, from symbol 0 of the first stream, which is valid
    if (latency < 0) begin
      if (det_valid === 1'b1 && !slot_reset[launch_edge]) begin
        latency = launch_edge - first_slot_edge;
        $display("first decided symbol at edge %0d, latency %0d cycles", launch_edge, latency);
      end else if (launch_edge > first_slot_edge + FIRST_OUTPUT_CYCLES) begin
        fail($sformatf("no decided symbol within %0d cycles of symbol 0", FIRST_OUTPUT_CYCLES));
        return;
      end else begin
        if (det_valid === 1'b1)
          fail("det_valid high during a reset before any symbol was decided");
        return;
      end
    end

    // Slot stream
    slot_edge = launch_edge - latency;
    expected = slot_edge >= 0 && slot_edge >= epoch_start[launch_edge] && !slot_reset[slot_edge] &&
               slot_valid[slot_edge];
    if (!slot_reset[launch_edge]) begin
      if (det_valid !== expected)
        fail($sformatf("det_valid is %b, expected %b for the slot of edge %0d at %0d cycles", det_valid, expected,
                       slot_edge, latency));
      else if (expected)
        judge_symbol(slot_edge);
    end else if (det_valid === 1'b1) begin
      if (!expected)
        fail($sformatf("det_valid high during a reset, but the slot of edge %0d was no valid slot", slot_edge));
      else
        judge_symbol(slot_edge);
    end
  endfunction

  always @(negedge sym_clk)
    if (first_slot_edge >= 0 && edge_count >= first_slot_edge && !finished)
      judge_cycle(edge_count);

  // MAIN SEQUENCE
  int seed;

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    void'(draw());

    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    taps = '{0, 0, 0};
    drive_taps();

    fork
      forever begin
        #(period / 2.0);
        sym_clk = ~sym_clk;
      end
      begin
        #(real'(WATCHDOG_CYCLES) * period);
        fail($sformatf("watchdog: still running after %0d cycles", WATCHDOG_CYCLES));
        finish_bench();
      end
    join_none

    // Power-up, then taps zero with gaps
    restart(8, ZERO_TAPS, 0, 1'b1, 1'b1);
    stream(between(600, 700), 20, 10);

    // Small taps on an unbroken stream, with a tap switch in mid-stream
    restart(4, CLEAN, 24, 1'b1, 1'b1);
    stream(between(250, 350), 0, 0);
    choose_taps(40);
    taps = next_taps;
    stream(between(250, 350), 0, 0);

    // Strong taps with gaps and noise, symbol 0 invalid
    restart(5, NOISY, 100, 1'b0, 1'b1);
    stream(between(600, 700), 15, 16);

    // A reset before the stream's first decision
    restart(4, ZERO_TAPS, 0, 1'b1, 1'b0);
    stream(between(30, 50), 10, 10);

    // Extreme taps and any samples
    restart(6, WILD, 127, 1'b1, 1'b1);
    stream(between(500, 600), 15, 0);

    // Small taps again, then taps zero to the end
    restart(4, CLEAN, 24, 1'b1, 1'b1);
    stream(between(300, 400), 0, 0);
    restart(4, ZERO_TAPS, 0, 1'b1, 1'b1);
    stream(between(400, 500), 20, 10);
    stream(DRAIN_CYCLES, 100, 0);

    @(negedge sym_clk);
    $display("lane outputs, seed %0d: %0d cycles judged after %0d resets, %0d symbols out at a latency of %0d cycles, hard bits of %0d and LLRs of %0d as predicted",
             seed, judged_cycles, resets, symbols_out, latency, hard_matched, llr_matched);
    if (symbols_out == 0)
      fail("no valid symbol came out");
    finish_bench();
  end

endmodule
