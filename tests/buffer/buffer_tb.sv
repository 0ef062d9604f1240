// ---------------------------------------------------------------------------
// buffer_tb.sv : preamble buffer against the model's cycle trace
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module buffer_tb;
  import bsr_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes and timing
  // ---------------------------------------------------------------------------
  localparam int  MAX_CYCLES     = 131072;
  localparam int  SHOWN          = 20;
  localparam int  RESET_CYCLES   = 4;
  localparam int  WATCHDOG_SLACK = 1000;
  localparam real PERIOD_NS      = 15.625;

  // Written in place of every line before the trace is read. Its valid
  // fields read 15, which no trace line holds.
  localparam logic [67:0] EMPTY = '1;

  // ---------------------------------------------------------------------------
  // Buffer ports
  // ---------------------------------------------------------------------------
  logic        clk_div2;
  logic        rst_div2_n;
  logic        write_valid;
  logic [3:0]  write_slot;
  logic [19:0] write_sample;
  logic        request_valid;
  logic [3:0]  request_slot;
  logic        read_valid;
  logic        read_last;
  logic [3:0]  read_slot;
  logic [19:0] read_sample;

  preamble_buffer dut (
    .clk_div2      (clk_div2),
    .rst_div2_n    (rst_div2_n),
    .test_mode     (1'b0),
    .write_valid   (write_valid),
    .write_slot    (write_slot),
    .write_sample  (write_sample),
    .request_valid (request_valid),
    .request_slot  (request_slot),
    .read_valid    (read_valid),
    .read_last     (read_last),
    .read_slot     (read_slot),
    .read_sample   (read_sample)
  );

  initial begin
    clk_div2 = 1'b0;
    forever #(PERIOD_NS / 2.0) clk_div2 = ~clk_div2;
  end

  // ---------------------------------------------------------------------------
  // Trace
  // ---------------------------------------------------------------------------

  // One line a cycle, a field to a nibble or five: write valid, slot and
  // sample, request valid and slot, then the model's send in that cycle
  // (valid, last, slot, sample)
  logic [67:0] trace [MAX_CYCLES];
  string       trace_file;
  int          cycles;
  bit          loaded;

  function automatic bit well_formed(input logic [67:0] line);
    return !$isunknown(line) && line[67:64] <= 4'd1 && line[39:36] <= 4'd1
        && line[31:28] <= 4'd1 && line[27:24] <= 4'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Comparison
  // ---------------------------------------------------------------------------
  int mismatches;
  int samples;
  int replays;
  int compared;

  function automatic string inputs_text(input int cycle);
    logic [67:0] line;
    line = trace[cycle];
    return $sformatf("write %0d slot %0d sample %05h, request %0d slot %0d",
                     line[64], line[63:60], line[59:40], line[36], line[35:32]);
  endfunction

  function automatic string output_text(input logic valid, input logic last, input logic [3:0] slot,
                                        input logic [19:0] sample);
    return $sformatf("valid %0d last %0d slot %0d sample %05h", valid, last, slot, sample);
  endfunction

  // Slot and sample are compared only where the model sends
  task automatic compare(input int cycle);
    logic [67:0] line;
    logic        expected_valid;
    logic        expected_last;
    logic [3:0]  expected_slot;
    logic [19:0] expected_sample;
    bit          equal;

    line            = trace[cycle];
    expected_valid  = line[28];
    expected_last   = line[24];
    expected_slot   = line[23:20];
    expected_sample = line[19:0];
    equal = (read_valid === expected_valid) && (read_last === expected_last);
    if (expected_valid)
      equal = equal && (read_slot === expected_slot) && (read_sample === expected_sample);

    compared++;
    samples += (read_valid === 1'b1);
    replays += (read_last === 1'b1);
    if (!equal) begin
      mismatches++;
      if (mismatches <= SHOWN)
        $display("MISMATCH cycle %0d: expected %s, got %s (inputs %s)", cycle,
                 output_text(expected_valid, expected_last, expected_slot, expected_sample),
                 output_text(read_valid, read_last, read_slot, read_sample), inputs_text(cycle));
    end
  endtask

  // ---------------------------------------------------------------------------
  // End of run
  // ---------------------------------------------------------------------------
  task automatic finish_bench(input string reason);
    $display("buffer results at SLOTS = %0d", SLOTS);
    $display("  %0d of %0d cycles compared, %0d samples and %0d replay ends seen", compared, cycles,
             samples, replays);
    $display("  %0d mismatches", mismatches);
    if (reason == "" && mismatches == 0 && compared == cycles) begin
      $display("BENCH PASS");
    end else begin
      if (reason != "")
        $display("ERROR %s", reason);
      $display("BENCH FAIL");
      $error("preamble buffer differs from the model trace");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Inputs change on the falling edge, and the outputs of cycle c are read
  // there too, half a period after the edge that ends it.
  initial begin
    rst_div2_n    = 1'b0;
    write_valid   = 1'b0;
    write_slot    = '0;
    write_sample  = '0;
    request_valid = 1'b0;
    request_slot  = '0;

    if (!$value$plusargs("trace=%s", trace_file))
      finish_bench("no +trace file given");
    if (!$value$plusargs("cycles=%d", cycles))
      finish_bench("no +cycles count given");
    if (cycles < 1 || cycles >= MAX_CYCLES)
      finish_bench($sformatf("+cycles=%0d outside 1 to %0d", cycles, MAX_CYCLES - 1));
    foreach (trace[line])
      trace[line] = EMPTY;
    $readmemh(trace_file, trace);
    for (int line = 0; line < cycles; line++)
      if (!well_formed(trace[line]))
        finish_bench($sformatf("line %0d of %s is missing or malformed", line + 1, trace_file));
    if (trace[cycles] !== EMPTY)
      finish_bench($sformatf("%s holds more than %0d lines", trace_file, cycles));
    loaded = 1'b1;

    repeat (RESET_CYCLES) @(negedge clk_div2);
    rst_div2_n = 1'b1;
    repeat (2) @(negedge clk_div2);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge clk_div2);
      if (cycle > 0)
        compare(cycle - 1);
      if (cycle < cycles)
        {write_valid, write_slot, write_sample, request_valid, request_slot} =
          {trace[cycle][64], trace[cycle][63:40], trace[cycle][36:32]};
    end
    finish_bench("");
  end

  // Watchdog
  initial begin
    wait (loaded);
    #((cycles + RESET_CYCLES + WATCHDOG_SLACK) * PERIOD_NS);
    finish_bench($sformatf("watchdog: the bench ran past %0d cycles", cycles + WATCHDOG_SLACK));
  end

endmodule
