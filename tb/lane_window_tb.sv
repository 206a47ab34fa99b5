// Testbench of one partition at a chosen update window, against the reference model's outputs at its pins.
`timescale 1ns/1ps

module lane_window_tb #(
  parameter int UPDATE_WINDOW = 20
);

  // LATENCY
  // The partition takes 64 cycles from its input register to its output register at U = 16 and one more for
  // every further symbol of U, so L0 is 48.
  localparam int BASE_LATENCY = 48;
  localparam int LATENCY = BASE_LATENCY + UPDATE_WINDOW;

  localparam int MAX_CYCLES = 8192;
  localparam int MAX_ERRORS = 8;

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

  sova_lane #(
    .UPDATE_WINDOW (UPDATE_WINDOW)
  ) dut (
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

  // VECTORS
  // Line c of each file belongs to the slot driven in cycle c and sampled at edge c.
  logic [36:0] stimulus[MAX_CYCLES];    // {rst_n, tap3, tap2, tap1, frame, valid, data}
  logic [30:0] expected[MAX_CYCLES];    // {revised, frame, valid, llr, hard} of that slot, zero in reset
  int cycles;

  // RESULT BOOKKEEPING
  int error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= MAX_ERRORS)
      $error("%s", message);
  endfunction

  // OUTPUT CHECK
  int first_release = -1;
  int first_valid_slot = -1;
  int measured_latency = -1;
  int judged_cycles = 0;
  int symbols_compared = 0;
  int revised_compared = 0;
  int soft_compared = 0;
  int resets = 0;

  function automatic void compare(int launch, string name, bit differs, string pin, string model, string due);
    if (differs)
      fail($sformatf("U = %0d, edge %0d: %s is %s, the model gives %s for %s at %0d cycles", UPDATE_WINDOW, launch,
                     name, pin, model, due, LATENCY));
  endfunction

  function automatic void judge(int launch);
    int slot;
    logic [30:0] want;
    string due;

    slot = launch - LATENCY;
    want = slot >= 0 ? expected[slot] : '0;
    judged_cycles++;

    if (measured_latency < 0 && det_valid === 1'b1 && first_valid_slot >= 0)
      measured_latency = launch - first_valid_slot;

    if (want[28]) begin
      symbols_compared++;
      revised_compared += want[30];
      for (int i = 0; i < 4; i++)
        if (want[4 + 6 * i +: 6] != 6'h1f && want[4 + 6 * i +: 6] != 6'h21)
          soft_compared++;
      due = $sformatf("the valid slot of cycle %0d", slot);
    end else if (slot >= 0 && stimulus[slot][36])
      due = $sformatf("the invalid slot of cycle %0d", slot);
    else if (slot >= 0)
      due = $sformatf("reset cycle %0d", slot);
    else
      due = "no slot";

    compare(launch, "det_valid", det_valid !== want[28], $sformatf("%b", det_valid), $sformatf("%b", want[28]), due);
    compare(launch, "det_hard", det_hard !== want[3:0], $sformatf("%h", det_hard), $sformatf("%h", want[3:0]), due);
    compare(launch, "det_llr", det_llr !== want[27:4], $sformatf("%h", det_llr), $sformatf("%h", want[27:4]), due);
    compare(launch, "det_frame", det_frame !== want[29], $sformatf("%b", det_frame), $sformatf("%b", want[29]), due);
    compare(launch, "det_revised", det_revised !== want[30], $sformatf("%b", det_revised), $sformatf("%b", want[30]),
            due);
  endfunction

  // MAIN SEQUENCE
  string vectors;
  int seed;                             // of the vectors, for the report only

  initial begin
    if (!$value$plusargs("period_ns=%f", period))
      period = 1.25;
    if (!$value$plusargs("vectors=%s", vectors))
      vectors = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;

    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_frame = 1'b0;
    smp_data = '0;
    cfg_tap1 = '0;
    cfg_tap2 = '0;
    cfg_tap3 = '0;
    scan_en = 1'b0;
    scan_in = '0;

    if (vectors != "") begin
      $readmemh({vectors, "/stimulus.mem"}, stimulus);
      $readmemh({vectors, "/expected.mem"}, expected);
    end
    cycles = 0;
    while (cycles < MAX_CYCLES && !$isunknown(stimulus[cycles]))
      cycles++;
    if (cycles == 0)
      fail($sformatf("no stimulus read from '%s'", vectors));
    else if ($isunknown(expected[cycles - 1]) || (cycles < MAX_CYCLES && !$isunknown(expected[cycles])))
      fail($sformatf("%s holds another number of lines than the stimulus (%0d)", vectors, cycles));
    for (int c = 0; c < cycles; c++)
      if (first_valid_slot < 0 && expected[c][28])
        first_valid_slot = c;

    fork
      forever begin
        #(period / 2.0);
        sym_clk = ~sym_clk;
      end
    join_none

    // Each pass judges the edge before its falling edge, then drives the slot of cycle c.
    for (int c = 0; c <= cycles && error_count < MAX_ERRORS; c++) begin
      @(negedge sym_clk);
      if (first_release >= 0 && c > first_release)
        judge(c - 1);
      if (c < cycles) begin
        {rst_n, cfg_tap3, cfg_tap2, cfg_tap1, smp_frame, smp_valid, smp_data} = stimulus[c];
        if (first_release < 0 && rst_n)
          first_release = c;
        if (c > 0 && !stimulus[c][36] && stimulus[c - 1][36])
          resets++;
      end
    end

    if (error_count == 0) begin
      $display("lane window U = %0d, seed %0d: %0d cycles judged through %0d resets after power-up, %0d valid symbols equal to the model (%0d revised, %0d LLRs below 31), first valid symbol out at %0d cycles",
               UPDATE_WINDOW, seed, judged_cycles, resets, symbols_compared, revised_compared, soft_compared,
               measured_latency);
      if (symbols_compared == 0)
        fail("no valid symbol was compared");
    end
    if (error_count == 0)
      $display("PASS lane window U = %0d", UPDATE_WINDOW);
    else
      $display("FAIL lane window U = %0d: %0d error(s), first: %s", UPDATE_WINDOW, error_count, first_error);
    $finish;
  end

endmodule
