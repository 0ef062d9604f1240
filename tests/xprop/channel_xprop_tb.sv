// ---------------------------------------------------------------------------
// channel_xprop_tb.sv : four-state reset bench of the partition netlist
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module channel_xprop_tb;

  localparam real CORE_HALF  = 3.90625;
  localparam real SHIFT_HALF = 20.0;
  localparam real WINDOW_NS  = 20000.0;

  // Inputs change this long after a clock edge, as from the top's registers
  localparam real LAUNCH_NS  = 1.0;

  // ---------------------------------------------------------------------------
  // Clocks and resets as the top's generator makes them
  // ---------------------------------------------------------------------------

  // The divided clocks stop high while the core reset pad is asserted, and
  // change only at rising clk_core edges once the counter runs. In test mode
  // all three clocks are the scan clock.
  logic       clk_core   = 1'b0;
  logic       clk_div2   = 1'b1;
  logic       clk_div4   = 1'b1;
  logic       running    = 1'b0;
  logic       test_clock = 1'b0;
  logic       test_mode  = 1'b0;
  logic [1:0] count      = 2'd0;
  logic [1:0] core_phase = 2'd0;
  real        half       = CORE_HALF;

  always begin
    #(half);
    if (test_mode) begin
      clk_core = 1'b1;
      clk_div2 = 1'b1;
      clk_div4 = 1'b1;
    end else begin
      clk_core = 1'b1;
      if (running) begin
        count    = count + 2'd1;
        clk_div2 = !count[0];
        clk_div4 = !count[1];
      end else begin
        count    = 2'd0;
        clk_div2 = 1'b1;
        clk_div4 = 1'b1;
      end
    end
    #(half);
    clk_core = 1'b0;
    if (test_mode) begin
      clk_div2 = 1'b0;
      clk_div4 = 1'b0;
    end
  end

  // The partition registers the phase once, so the port runs one cycle ahead
  always @(posedge clk_core)
    core_phase <= #(LAUNCH_NS) (running && !test_mode) ? count + 2'd1 : 2'd0;

  logic rst_core_n = 1'b0;
  logic rst_div2_n = 1'b0;
  logic rst_div4_n = 1'b0;

  task automatic set_resets(input logic value);
    rst_core_n = value;
    rst_div2_n = value;
    rst_div4_n = value;
  endtask

  // ---------------------------------------------------------------------------
  // Partition
  // ---------------------------------------------------------------------------

  logic        smp_valid = 1'b0;
  logic [9:0]  smp_i     = '0;
  logic [9:0]  smp_q     = '0;
  logic        pre_req   = 1'b0;
  logic [3:0]  pre_slot  = '0;
  logic        cfg_valid = 1'b0;
  logic        cfg_write = 1'b0;
  logic [11:0] cfg_addr  = '0;
  logic [63:0] cfg_wdata = '0;
  logic        scan_en   = 1'b0;
  logic [1:0]  scan_in   = '0;

  wire         slot_valid;
  wire  [3:0]  slot_id;
  wire  [15:0] slot_i;
  wire  [15:0] slot_q;
  wire         pre_valid;
  wire         pre_last;
  wire  [3:0]  pre_id;
  wire  [9:0]  pre_i;
  wire  [9:0]  pre_q;
  wire         cfg_ready;
  wire         cfg_rvalid;
  wire  [63:0] cfg_rdata;
  wire  [1:0]  scan_out;

  antenna_channel u_dut (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n),
    .core_phase (core_phase),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .slot_valid (slot_valid),
    .slot_id    (slot_id),
    .slot_i     (slot_i),
    .slot_q     (slot_q),
    .pre_req    (pre_req),
    .pre_slot   (pre_slot),
    .pre_valid  (pre_valid),
    .pre_last   (pre_last),
    .pre_id     (pre_id),
    .pre_i      (pre_i),
    .pre_q      (pre_q),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ready  (cfg_ready),
    .cfg_rvalid (cfg_rvalid),
    .cfg_rdata  (cfg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Unknown checks
  // ---------------------------------------------------------------------------

  // 0: no check, 1: functional outputs, 2: scan outputs only
  int    checking = 0;
  string phase    = "power-up";
  int    failures = 0;
  int    samples  = 0;
  int    slots    = 0;
  int    replays  = 0;
  int    reads    = 0;
  string unknown_name  [string];
  string unknown_phase [string];
  time   unknown_from  [string];
  time   unknown_to    [string];

  // The first sample of each unknown signal in a phase is reported at once,
  // and the span in which it stayed unknown at the end of the run.
  task automatic check(input string name, input logic [63:0] value);
    string key;
    key = {phase, ":", name};
    if ($isunknown(value)) begin
      if (!unknown_from.exists(key)) begin
        failures++;
        unknown_name[key]  = name;
        unknown_phase[key] = phase;
        unknown_from[key]  = $time;
        $display("FAIL: %s unknown at %0t ps (%s)", name, $time, phase);
      end
      unknown_to[key] = $time;
    end
  endtask

  task automatic report_spans();
    foreach (unknown_from[key])
      $display("Unknown: %s from %0t ps to %0t ps (%s)", unknown_name[key], unknown_from[key],
               unknown_to[key], unknown_phase[key]);
  endtask

  always @(negedge clk_core) begin
    if (checking != 0) begin
      samples++;
      check("scan_out[0]", scan_out[0]);
      check("scan_out[1]", scan_out[1]);
      if (checking == 1) begin
        check("slot_valid", slot_valid);
        check("pre_valid",  pre_valid);
        check("pre_last",   pre_last);
        check("cfg_ready",  cfg_ready);
        check("cfg_rvalid", cfg_rvalid);
        slots   += (slot_valid === 1'b1 && clk_div2 === 1'b1);
        replays += (pre_valid === 1'b1 && clk_div2 === 1'b1);
        reads   += (cfg_rvalid === 1'b1 && clk_div2 === 1'b1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------------

  // One sample every clk_div4 cycle once the domain is out of reset
  always @(posedge clk_div4) begin
    if (!test_mode) begin
      #(LAUNCH_NS);
      smp_valid = rst_div4_n;
      smp_i     = $urandom;
      smp_q     = $urandom;
    end
  end

  task automatic cfg_read(input logic [11:0] address);
    @(posedge clk_div2);
    #(LAUNCH_NS);
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr  = address;
    do
      @(posedge clk_div2);
    while (cfg_ready !== 1'b1);
    #(LAUNCH_NS);
    cfg_valid = 1'b0;
  endtask

  task automatic replay(input logic [3:0] slot);
    @(posedge clk_div2);
    #(LAUNCH_NS);
    pre_req  = 1'b1;
    pre_slot = slot;
    @(posedge clk_div2);
    #(LAUNCH_NS);
    pre_req  = 1'b0;
  endtask

  // Registers with reset values, and replays once the buffer holds samples
  task automatic traffic();
    #1000;
    cfg_read(12'h003);
    cfg_read(12'h000);
    #8000;
    replay(4'd0);
    #2000;
    replay(4'd3);
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // The pad reset lasts 24 clk_core cycles with the divided clocks stopped.
  // The counter then runs, and the three resets are released together 16
  // cycles later, just after a rising edge that all three clocks share.
  task automatic functional_reset();
    set_resets(1'b0);
    running = 1'b0;
    repeat (24) @(posedge clk_core);
    running = 1'b1;
    repeat (16) @(posedge clk_core);
    do
      @(posedge clk_core);
    while (count != 2'd0);
    #(LAUNCH_NS);
    set_resets(1'b1);
  endtask

  task automatic functional_window(input string name);
    phase   = name;
    slots   = 0;
    replays = 0;
    reads   = 0;
    checking = 1;
    fork
      traffic();
      #(WINDOW_NS);
    join
    checking = 0;
    $display("%s: %0d slot outputs, %0d replayed samples, %0d read responses", name, slots, replays, reads);
    if (slots == 0 || replays == 0 || reads != 2) begin
      failures++;
      $display("FAIL: %s: slot outputs, replays and 2 read responses expected", name);
    end
  endtask

  // Every flop of the netlist has a reset, which the bench asserts from
  // time zero, so the start state is checked on a memory word.
  initial begin
    #1;
    if (!$isunknown(u_dut.\u_cal_memory.u_sram.u_macro .i_SRAM_1P_behavioral_bm_bist.memory[0])) begin
      failures++;
      $display("FAIL: memories start known, not unknown");
    end
  end

  initial begin
    functional_reset();
    functional_window("after power-up reset");

    // Shift mode under reset: the resets follow their pads and every clock
    // is the scan clock
    @(negedge clk_core);
    set_resets(1'b0);
    phase = "test_mode rise under reset";
    repeat (2) @(negedge clk_core);
    test_mode = 1'b1;
    scan_en   = 1'b1;
    half      = SHIFT_HALF;
    repeat (4) @(negedge clk_core);
    set_resets(1'b1);
    phase    = "shift";
    checking = 2;
    repeat (200) begin
      @(negedge clk_core);
      scan_in = $urandom;
    end
    checking = 0;

    @(negedge clk_core);
    set_resets(1'b0);
    phase = "test_mode fall under reset";
    repeat (2) @(negedge clk_core);
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
    half      = CORE_HALF;
    functional_reset();
    functional_window("after return to func");

    report_spans();
    $display("Four-state: %0d samples, %0d failures", samples, failures);
    if (failures == 0)
      $display("Four-state: PASS");
    else begin
      $display("Four-state: FAIL");
      $error("%0d failures", failures);
    end
    $finish;
  end

endmodule
