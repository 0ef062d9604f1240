// ---------------------------------------------------------------------------
// clock_gen_tb.sv : clock generator phases around resets and mode changes
// ---------------------------------------------------------------------------

`timescale 1ns / 10fs

module clock_gen_tb;

  // ---------------------------------------------------------------------------
  // Timing and stimulus constants
  // ---------------------------------------------------------------------------

  localparam real PERIOD    = 7.8125;
  localparam real TOLERANCE = 0.1;
  localparam real ROUNDING  = 1.0e-6;
  localparam real NEVER     = 1.0e12;

  // Pad assertions in ref_clk cycles
  localparam int  MIN_RESET  = 24;
  localparam int  LONG_RESET = 400;

  // The divided clocks must have stopped this many cycles into a core reset,
  // and the domain resets must be released this many after the pad
  localparam int  STOP_CYCLES    = 12;
  localparam int  RELEASE_CYCLES = 64;
  localparam int  RUN_CYCLES     = 32;

  localparam int  MIN_EDGES_IN_RESET = 4;

  // Each partition registers core_phase once more on clk_core and must see 0
  // in the clk_core cycle that starts at a clk_div4 rising edge. The
  // generator's output therefore already holds 1 in that cycle.
  localparam int  PHASE_AHEAD = 1;

  localparam real OFFSETS [4] = '{0.5, 2.0, 4.0, 7.0};

  localparam int  RANDOM_PULSES = 6;
  localparam int  RANDOM_SEED   = 11;

  // Mode runs: test_mode changes this many ref_clk rising edges after the
  // pad falls, at the same offset after the edge as the pad
  localparam int  MODE_RUNS = 4;
  localparam int  MODE_WAITS   [MODE_RUNS] = '{12, 12, 10, 10};
  localparam real MODE_OFFSETS [MODE_RUNS] = '{0.5, 7.0, 0.5, 7.0};
  localparam int  MODE_CHANGES = 2 * MODE_RUNS;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  SHIFT_CYCLES = 300;
  localparam int  SETTLE_EDGES = 4;

  // Shortest phase allowed around a mode change, the shorter ref_clk half
  // period
  localparam real MIN_MODE_PHASE = ((PERIOD < SHIFT_PERIOD) ? PERIOD : SHIFT_PERIOD) / 2.0;

  localparam real TIMEOUT_NS    = 200000.0;
  localparam int  PRINT_LIMIT   = 400;

  // ---------------------------------------------------------------------------
  // Generator and its reset synchronizer
  // ---------------------------------------------------------------------------

  logic       ref_clk    = 1'b0;
  real        ref_half   = PERIOD / 2.0;
  logic       core_rst_n = 1'b0;
  logic       test_mode  = 1'b0;
  logic       rst_core_sync_n;
  logic       clk_core;
  logic       clk_div2;
  logic       clk_div4;
  logic       tx_clk;
  logic [1:0] core_phase;
  logic       rst_core_n;
  logic       rst_div2_n;
  logic       rst_div4_n;

  always #(ref_half) ref_clk = !ref_clk;

  reset_sync u_reset_core (
    .clk       (clk_core),
    .test_mode (test_mode),
    .rst_in_n  (core_rst_n),
    .rst_n     (rst_core_sync_n)
  );

  clock_gen u_clock_gen (
    .ref_clk    (ref_clk),
    .test_mode  (test_mode),
    .rst_pad_n  (core_rst_n),
    .rst_sync_n (rst_core_sync_n),
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .clk_div4   (clk_div4),
    .tx_clk     (tx_clk),
    .core_phase (core_phase),
    .rst_core_n (rst_core_n),
    .rst_div2_n (rst_div2_n),
    .rst_div4_n (rst_div4_n)
  );

  logic [2:0] clocks;
  logic [2:0] resets;

  assign clocks = {tx_clk, clk_div4, clk_div2};
  assign resets = {rst_div4_n, rst_div2_n, rst_core_n};

  // ---------------------------------------------------------------------------
  // Measurements
  // ---------------------------------------------------------------------------

  // The pad is low from time 0, which counts as the first assertion
  int  pulse       = 1;
  real pad_fell_at = 0.0;
  real pad_rose_at = -1.0;
  real stop_from   = STOP_CYCLES * PERIOD;
  real known_from  = STOP_CYCLES * PERIOD;
  int  stops_checked = 0;

  string clock_name    [3] = '{"clk_div2", "clk_div4", "tx_clk"};
  real   nominal       [3] = '{PERIOD, 2.0 * PERIOD, 2.0 * PERIOD};
  logic  clock_level   [3] = '{1'bx, 1'bx, 1'bx};
  real   changed_at    [3] = '{-1.0, -1.0, -1.0};
  real   rose_at       [3] = '{-1.0, -1.0, -1.0};
  real   shortest_high [3] = '{NEVER, NEVER, NEVER};
  real   shortest_low  [3] = '{NEVER, NEVER, NEVER};
  int    short_phases  [3];
  int    stopped_edges [3];

  string reset_name     [3] = '{"rst_core_n", "rst_div2_n", "rst_div4_n"};
  logic  reset_level    [3] = '{1'bx, 1'bx, 1'bx};
  real   fell_at        [3] = '{-1.0, -1.0, -1.0};
  real   released_at    [3] = '{-1.0, -1.0, -1.0};
  bit    rise_pending   [3][3];
  real   gap_before     [3][3] = '{default: NEVER};
  real   gap_after      [3][3] = '{default: NEVER};
  int    falls          [3];
  int    releases       [3];
  int    edges_in_reset [3];
  int    fewest_edges   [3] = '{-1, -1, -1};
  real   release_group_at = -NEVER;
  real   release_latency_min = NEVER;
  real   release_latency_max = 0.0;

  int    phase_seen    [4][4];
  int    phase_powerup [4][4];
  real   last_latency = -1.0;
  int    last_edges   [3];

  // Mode changes
  bit    mode_run         = 1'b0;
  int    mode_change      = -1;
  real   mode_changed_at  = -NEVER;
  logic  ref_at_change;
  bit    held             [3];
  real   asserted_at      [3] = '{-1.0, -1.0, -1.0};
  real   change_after_pad [MODE_CHANGES];
  real   change_asserted  [MODE_CHANGES];
  logic  change_ref       [MODE_CHANGES];
  int    change_edges     [MODE_CHANGES];
  real   change_piece     [MODE_CHANGES] = '{default: NEVER};
  int    test_samples     = 0;

  string out_name         [4] = '{"clk_core", "clk_div2", "clk_div4", "tx_clk"};
  logic  out_level        [4] = '{1'bx, 1'bx, 1'bx, 1'bx};
  real   out_changed_at   [4] = '{-1.0, -1.0, -1.0, -1.0};
  bit    out_touched      [4];
  int    out_switch_edges [4];
  real   mode_high        [4] = '{NEVER, NEVER, NEVER, NEVER};
  real   mode_low         [4] = '{NEVER, NEVER, NEVER, NEVER};
  int    pieces           [4];
  real   shortest_piece   [4] = '{NEVER, NEVER, NEVER, NEVER};
  int    mode_short       [4];

  // ---------------------------------------------------------------------------
  // Failures
  // ---------------------------------------------------------------------------

  typedef enum int {
    PHASE, STOP, FALL, RELEASE, EDGES, CORE_PHASE, UNKNOWN, ASSERTED, SEQUENCE,
    HELD, MODE, TEST_MODE, MODE_PHASE, WATCHDOG, KINDS
  } kind_t;

  string kind_name [KINDS] = '{"clock phase", "stopped high", "reset fall", "release",
                               "edges in reset", "core_phase", "known outputs",
                               "asserted at release", "sequence", "held in reset",
                               "mode change", "test mode", "mode phase", "watchdog"};
  int    failures  [KINDS];
  int    printed = 0;

  task automatic fail(kind_t kind, string signal, string message);
    failures[kind]++;
    if (printed < PRINT_LIMIT)
      $display("FAIL %12.4f ns  %s  %s", $realtime, left(signal, 10), message);
    else if (printed == PRINT_LIMIT)
      $display("FAIL %12.4f ns  further failures are counted in the results only", $realtime);
    printed++;
  endtask

  function automatic int failure_total();
    int total = 0;
    for (int kind = 0; kind < KINDS; kind++)
      total += failures[kind];
    return total;
  endfunction

  function automatic real min_real(real a, real b);
    return (a < b) ? a : b;
  endfunction

  function automatic real max_real(real a, real b);
    return (a > b) ? a : b;
  endfunction

  // Times are differences of reals, so each limit allows for rounding
  function automatic bit short_of(real value, real limit);
    return value < limit - TOLERANCE - ROUNDING;
  endfunction

  function automatic bit far_from(real a, real b);
    return a - b > TOLERANCE + ROUNDING || b - a > TOLERANCE + ROUNDING;
  endfunction

  function automatic string left(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // ---------------------------------------------------------------------------
  // Pad
  // ---------------------------------------------------------------------------

  // A mode run checks the stop at its own change of test_mode
  task automatic check_stopped(int id);
    #(STOP_CYCLES * PERIOD);
    if (pulse == id && core_rst_n === 1'b0 && !mode_run) begin
      stops_checked++;
      for (int c = 0; c < 3; c++)
        if (clocks[c] !== 1'b1)
          fail(STOP, clock_name[c], $sformatf("is %b, not stopped high, %0d ref_clk cycles into the core reset",
                                              clocks[c], STOP_CYCLES));
    end
  endtask

  task automatic watch_release(int id);
    #(RELEASE_CYCLES * PERIOD);
    if (pulse == id)
      for (int r = 0; r < 3; r++)
        if (resets[r] !== 1'b1 || released_at[r] < pad_rose_at)
          fail(RELEASE, reset_name[r], $sformatf("not released within %0d ref_clk cycles of the pad release",
                                                 RELEASE_CYCLES));
  endtask

  initial check_stopped(1);

  always @(negedge core_rst_n) begin
    pulse++;
    pad_fell_at = $realtime;
    stop_from   = $realtime + STOP_CYCLES * PERIOD;
    fork
      check_stopped(pulse);
    join_none
  end

  // Every assertion of the bench lasts at least the minimum, so all three
  // domain resets must be asserted when the pad is released. In test mode
  // they follow the pad instead.
  always @(posedge core_rst_n) begin
    pad_rose_at = $realtime;
    stop_from   = NEVER;
    for (int r = 0; r < 3; r++) begin
      edges_in_reset[r] = 0;
      held[r] = 1'b0;
      if (resets[r] !== 1'b0 && test_mode === 1'b0)
        fail(ASSERTED, reset_name[r], $sformatf("is %b when the pad is released after %.4f ns",
                                                resets[r], $realtime - pad_fell_at));
    end
    if (test_mode === 1'b0)
      fork
        watch_release(pulse);
      join_none
  end

  function automatic real last_ref_rise();
    return PERIOD * ($floor($realtime / PERIOD - 0.5 + ROUNDING) + 0.5);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock phases
  // ---------------------------------------------------------------------------

  // A phase is measured only between two edges of known values. A phase
  // that reaches into test mode is left to the mode monitor.
  task automatic clock_changed(int c, logic value);
    real now;
    real length;
    now = $realtime;

    if ((value === 1'b0 && clock_level[c] === 1'b1) || (value === 1'b1 && clock_level[c] === 1'b0)) begin
      if (changed_at[c] >= 0.0 && test_mode === 1'b0 && changed_at[c] > mode_changed_at) begin
        length = now - changed_at[c];
        if (clock_level[c] === 1'b1)
          shortest_high[c] = min_real(shortest_high[c], length);
        else
          shortest_low[c] = min_real(shortest_low[c], length);
        if (short_of(length, nominal[c])) begin
          short_phases[c]++;
          fail(PHASE, clock_name[c], $sformatf("%s phase %.4f ns, shorter than %.4f ns",
                                               (clock_level[c] === 1'b1) ? "high" : "low", length, nominal[c]));
        end
      end

      if (core_rst_n === 1'b0 && now >= stop_from && test_mode === 1'b0 && now != mode_changed_at) begin
        stopped_edges[c]++;
        fail(STOP, clock_name[c], $sformatf("%s edge %.4f ns into the core reset",
                                            value ? "rising" : "falling", now - pad_fell_at));
      end

      changed_at[c] = now;
      if (value === 1'b1)
        clock_rose(c, now);
    end else if ($isunknown(value)) begin
      changed_at[c] = -1.0;
    end

    clock_level[c] = value;
  endtask

  always @(clk_div2) clock_changed(0, clk_div2);
  always @(clk_div4) clock_changed(1, clk_div4);
  always @(tx_clk)   clock_changed(2, tx_clk);

  // ---------------------------------------------------------------------------
  // Domain resets
  // ---------------------------------------------------------------------------

  // No divided clock may rise within a ref_clk period on either side of a
  // domain reset's fall
  task automatic reset_changed(int r, logic value);
    real now;
    real gap;
    int  nearest;
    now = $realtime;

    // Once low under the pad, a domain reset stays low until the pad's
    // release, across every change of test_mode
    if (value === 1'b1 && core_rst_n === 1'b0 && held[r])
      fail(HELD, reset_name[r], $sformatf("rises %.4f ns after the pad fell, before its release",
                                          now - pad_fell_at));
    if (value === 1'b0 && reset_level[r] !== 1'b0)
      asserted_at[r] = now;
    if (value === 1'b0 && core_rst_n === 1'b0)
      held[r] = 1'b1;

    // The functional checks below skip test mode, where the reset follows
    // the pad
    if (test_mode !== 1'b0 || now == mode_changed_at) begin
      if (test_mode === 1'b1 && now != mode_changed_at && value !== core_rst_n)
        fail(TEST_MODE, reset_name[r], $sformatf("changes to %b in test mode with the pad at %b", value, core_rst_n));
      reset_level[r] = value;
      return;
    end

    if (value === 1'b0 && reset_level[r] === 1'b1) begin
      falls[r]++;
      fell_at[r] = now;
      nearest = -1;
      for (int c = 0; c < 3; c++) begin
        gap = (rose_at[c] >= 0.0) ? now - rose_at[c] : NEVER;
        gap_before[r][c] = min_real(gap_before[r][c], gap);
        if (short_of(gap, PERIOD) && (nearest < 0 || gap < now - rose_at[nearest]))
          nearest = c;
        rise_pending[r][c] = 1'b1;
      end
      if (nearest >= 0)
        fail(FALL, reset_name[r], $sformatf("falls %.4f ns after a %s rising edge",
                                            now - rose_at[nearest], clock_name[nearest]));
    end else if (value === 1'b1 && reset_level[r] === 1'b0) begin
      releases[r]++;
      released_at[r] = now;
      if (now - release_group_at > PERIOD / 2.0) begin
        release_group_at = now;
        fork
          check_release(now);
        join_none
      end
    end

    reset_level[r] = value;
  endtask

  task automatic clock_rose(int c, real now);
    real gap;
    int  r;
    int  nearest;
    rose_at[c] = now;

    nearest = -1;
    for (r = 0; r < 3; r++)
      if (rise_pending[r][c]) begin
        gap = now - fell_at[r];
        gap_after[r][c] = min_real(gap_after[r][c], gap);
        if (short_of(gap, PERIOD) && (nearest < 0 || gap < now - fell_at[nearest]))
          nearest = r;
        rise_pending[r][c] = 1'b0;
      end
    if (nearest >= 0)
      fail(FALL, clock_name[c], $sformatf("rises %.4f ns after %s falls", now - fell_at[nearest], reset_name[nearest]));

    // The release edge counts, since the domain's registers still see the
    // reset asserted at it
    if (c < 2 && core_rst_n === 1'b1 && pad_rose_at >= 0.0 && test_mode === 1'b0) begin
      r = c + 1;
      if (reset_level[r] === 1'b0 || (reset_level[r] === 1'b1 && released_at[r] == now))
        edges_in_reset[r]++;
    end
  endtask

  // The three resets leave together at a rising edge of clk_div2 and clk_div4
  task automatic check_release(real first);
    #(2.0 * TOLERANCE);

    if (core_rst_n !== 1'b1)
      fail(RELEASE, "core_rst_n", "domain reset released while the pad is asserted");
    if (pad_rose_at >= 0.0 && first > pad_rose_at) begin
      last_latency = (first - pad_rose_at) / PERIOD;
      release_latency_min = min_real(release_latency_min, (first - pad_rose_at) / PERIOD);
      release_latency_max = max_real(release_latency_max, (first - pad_rose_at) / PERIOD);
    end

    for (int r = 0; r < 3; r++) begin
      if (resets[r] !== 1'b1 || released_at[r] < first || far_from(released_at[r], first)) begin
        fail(RELEASE, reset_name[r], $sformatf("not released with the others at %.4f ns", first));
        continue;
      end
      for (int c = 0; c < 2; c++)
        if (rose_at[c] < 0.0 || far_from(released_at[r], rose_at[c]))
          fail(RELEASE, reset_name[r], $sformatf("released %.4f ns from the last %s rising edge",
                                                 released_at[r] - rose_at[c], clock_name[c]));
      if (r > 0) begin
        last_edges[r] = edges_in_reset[r];
        if (fewest_edges[r] < 0 || edges_in_reset[r] < fewest_edges[r])
          fewest_edges[r] = edges_in_reset[r];
        if (edges_in_reset[r] < MIN_EDGES_IN_RESET)
          fail(EDGES, reset_name[r], $sformatf("released after %0d rising edges of %s in reset",
                                               edges_in_reset[r], clock_name[r - 1]));
      end
    end
  endtask

  always @(rst_core_n) reset_changed(0, rst_core_n);
  always @(rst_div2_n) reset_changed(1, rst_div2_n);
  always @(rst_div4_n) reset_changed(2, rst_div4_n);

  // ---------------------------------------------------------------------------
  // Core phase
  // ---------------------------------------------------------------------------

  // Sampled in the middle of each clk_core cycle, by its place after the last
  // clk_div4 rising edge
  always @(negedge ref_clk) begin
    real since;
    int  cycle;
    if (core_rst_n === 1'b1 && resets === 3'b111 && test_mode === 1'b0) begin
      since = $realtime - rose_at[1];
      cycle = (rose_at[1] < 0.0) ? 4 : int'($floor(since / PERIOD));
      if (cycle > 3)
        fail(CORE_PHASE, "clk_div4", $sformatf("no rising edge for %.4f ns out of reset", since));
      else if ($isunknown(core_phase))
        fail(CORE_PHASE, "core_phase", $sformatf("%b out of reset", core_phase));
      else begin
        phase_seen[cycle][core_phase]++;
        if (core_phase != (cycle + PHASE_AHEAD) % 4)
          fail(CORE_PHASE, "core_phase", $sformatf("%0d in clk_core cycle %0d after a clk_div4 rising edge, expected %0d",
                                                   core_phase, cycle, (cycle + PHASE_AHEAD) % 4));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Known outputs
  // ---------------------------------------------------------------------------

  task automatic check_known();
    if ($realtime < known_from)
      return;
    if ($isunknown(clk_core))   fail(UNKNOWN, "clk_core",   "unknown");
    if ($isunknown(clk_div2))   fail(UNKNOWN, "clk_div2",   "unknown");
    if ($isunknown(clk_div4))   fail(UNKNOWN, "clk_div4",   "unknown");
    if ($isunknown(tx_clk))     fail(UNKNOWN, "tx_clk",     "unknown");
    if ($isunknown(core_phase)) fail(UNKNOWN, "core_phase", "unknown");
    if ($isunknown(rst_core_n)) fail(UNKNOWN, "rst_core_n", "unknown");
    if ($isunknown(rst_div2_n)) fail(UNKNOWN, "rst_div2_n", "unknown");
    if ($isunknown(rst_div4_n)) fail(UNKNOWN, "rst_div4_n", "unknown");
  endtask

  initial #(known_from) check_known();

  always @(clk_core, clk_div2, clk_div4, tx_clk, core_phase, rst_core_n, rst_div2_n, rst_div4_n)
    check_known();

  // ---------------------------------------------------------------------------
  // Mode changes
  // ---------------------------------------------------------------------------

  // Every clock_mux is a plain multiplexer, and test_mode changes while the
  // divided clocks stand high. An output therefore makes an edge at the
  // change only while ref_clk is low, and the low phase on the other side of
  // that edge is a piece of a ref_clk low phase. That piece is the one phase
  // allowed to be short. Every other phase that reaches into test mode, and
  // every clk_core phase, lasts at least the shorter ref_clk half period.
  task automatic output_changed(int c, logic value);
    real now;
    real length;
    bit  piece;
    now = $realtime;

    if (test_mode === 1'b1 && now != mode_changed_at && value !== ref_clk)
      fail(TEST_MODE, out_name[c], $sformatf("changes to %b in test mode with ref_clk at %b", value, ref_clk));

    if (now == mode_changed_at) begin
      out_switch_edges[c]++;
      change_edges[mode_change]++;
      if (out_switch_edges[c] > 1)
        fail(MODE_PHASE, out_name[c], "makes more than one edge at a change of test_mode");
    end

    if ((value === 1'b0 && out_level[c] === 1'b1) || (value === 1'b1 && out_level[c] === 1'b0)) begin
      if (out_changed_at[c] >= 0.0 && (c == 0 || out_touched[c])) begin
        length   = now - out_changed_at[c];
        piece = out_level[c] === 1'b0 && ref_at_change === 1'b0 &&
                   (out_changed_at[c] == mode_changed_at || now == mode_changed_at);
        if (piece) begin
          pieces[c]++;
          shortest_piece[c] = min_real(shortest_piece[c], length);
          change_piece[mode_change] = min_real(change_piece[mode_change], length);
        end else begin
          if (mode_run && out_level[c] === 1'b1)
            mode_high[c] = min_real(mode_high[c], length);
          else if (mode_run)
            mode_low[c] = min_real(mode_low[c], length);
          if (short_of(length, MIN_MODE_PHASE)) begin
            mode_short[c]++;
            fail(MODE_PHASE, out_name[c], $sformatf("%s phase %.4f ns, shorter than %.4f ns",
                                                    (out_level[c] === 1'b1) ? "high" : "low", length, MIN_MODE_PHASE));
          end
        end
      end
      out_changed_at[c] = now;
      out_touched[c]    = test_mode === 1'b1 || now == mode_changed_at;
    end else if ($isunknown(value)) begin
      out_changed_at[c] = -1.0;
    end

    out_level[c] = value;
  endtask

  always @(clk_core) output_changed(0, clk_core);
  always @(clk_div2) output_changed(1, clk_div2);
  always @(clk_div4) output_changed(2, clk_div4);
  always @(tx_clk)   output_changed(3, tx_clk);

  // In test mode every clock is ref_clk and every domain reset is the pad.
  // The phase register is cleared by the pad too.
  task automatic sample_test_mode();
    #(TOLERANCE);
    if (test_mode !== 1'b1 || $realtime - mode_changed_at < 2.0 * TOLERANCE)
      return;
    test_samples++;
    if ({clk_core, clocks} !== {4{ref_clk}})
      fail(TEST_MODE, "clocks", $sformatf("clk_core %b, clk_div2 %b, clk_div4 %b, tx_clk %b with ref_clk at %b",
                                          clk_core, clk_div2, clk_div4, tx_clk, ref_clk));
    if (resets !== {3{core_rst_n}})
      fail(TEST_MODE, "resets", $sformatf("%b with the pad at %b", resets, core_rst_n));
    if (core_rst_n === 1'b0 && core_phase !== 2'd0)
      fail(TEST_MODE, "core_phase", $sformatf("%0d while the pad is asserted in test mode", core_phase));
  endtask

  always @(ref_clk, core_rst_n)
    fork
      sample_test_mode();
    join_none

  // test_mode changes with the pad asserted, the domain resets asserted and,
  // into test mode, the divided clocks stopped high. Coming out, they must
  // stand high from the change until the generator restarts them.
  task automatic change_mode(logic value);
    real now;
    real last_fall;
    now = $realtime;
    mode_change++;

    if (core_rst_n !== 1'b0)
      fail(MODE, "core_rst_n", "released when test_mode changes");
    if (resets !== 3'b000)
      fail(MODE, "resets", $sformatf("%b when test_mode changes %.4f ns after the pad", resets, now - pad_fell_at));
    if (value === 1'b1 && clocks !== 3'b111)
      fail(MODE, "clocks", $sformatf("clk_div2 %b, clk_div4 %b, tx_clk %b when test_mode rises",
                                     clk_div2, clk_div4, tx_clk));

    last_fall = max_real(asserted_at[0], max_real(asserted_at[1], asserted_at[2]));
    change_after_pad[mode_change] = now - pad_fell_at;
    change_asserted[mode_change]  = (resets === 3'b000) ? now - last_fall : -1.0;
    change_ref[mode_change]       = ref_clk;

    mode_changed_at = now;
    ref_at_change   = ref_clk;
    for (int c = 0; c < 4; c++) begin
      out_touched[c]      = 1'b1;
      out_switch_edges[c] = 0;
    end

    // Edges in test mode are no restart, so the reset fall check ends here
    for (int r = 0; r < 3; r++)
      for (int c = 0; c < 3; c++)
        rise_pending[r][c] = 1'b0;
    if (value === 1'b0)
      stop_from = min_real(stop_from, now);

    test_mode = value;

    if (value === 1'b0) begin
      #(TOLERANCE);
      if (clocks !== 3'b111)
        fail(STOP, "clocks", $sformatf("clk_div2 %b, clk_div4 %b, tx_clk %b just after test_mode falls",
                                       clk_div2, clk_div4, tx_clk));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int case_failures [2][4][4];
  int random_failures = 0;
  int again_failures  = 0;
  int directed_pulses = 0;
  int  run_failures [MODE_RUNS];
  real run_latency  [MODE_RUNS] = '{default: -1.0};
  int  run_edges    [MODE_RUNS][3];

  // Wait for the domain resets, then let the generator run
  task automatic run_out();
    fork
      begin
        fork
          wait (resets === 3'b111);
          #(RELEASE_CYCLES * PERIOD);
        join_any
        disable fork;
      end
    join
    repeat (RUN_CYCLES) @(posedge ref_clk);
  endtask

  task automatic assert_pad(real length);
    core_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  // Cycle 0 is the ref_clk cycle that starts at a clk_div4 rising edge
  task automatic directed_pulse(int cycle, real offset, real length);
    fork
      begin
        fork
          @(posedge clk_div4);
          begin
            #(8.0 * PERIOD);
            fail(SEQUENCE, "clk_div4", "no rising edge to place the pad assertion");
          end
        join_any
        disable fork;
      end
    join
    repeat (cycle) @(posedge ref_clk);
    #(last_ref_rise() + offset - $realtime);
    assert_pad(length);
  endtask

  task automatic wait_restart();
    fork
      begin
        fork
          @(negedge clk_div4);
          #(RELEASE_CYCLES * PERIOD);
        join_any
        disable fork;
      end
    join
  endtask

  // Into test mode and back, as a scan test runs: the pad asserted, the
  // change, shift at the slow ref_clk with the pad released, the pad
  // asserted again at the functional ref_clk, the change back, and a
  // restart. Both changes are exactly WAIT_EDGES cycles after the pad.
  task automatic run_test_mode(int run);
    int  wait_edges;
    real offset;
    wait_edges = MODE_WAITS[run];
    offset     = MODE_OFFSETS[run];

    @(posedge ref_clk);
    #(offset);
    core_rst_n = 1'b0;
    repeat (wait_edges) @(posedge ref_clk);
    #(offset);
    change_mode(1'b1);
    ref_half = SHIFT_PERIOD / 2.0;
    repeat (MIN_RESET - wait_edges) @(posedge ref_clk);
    #(offset);
    core_rst_n = 1'b1;
    repeat (SHIFT_CYCLES) @(posedge ref_clk);

    ref_half = PERIOD / 2.0;
    repeat (SETTLE_EDGES) @(posedge ref_clk);
    #(offset);
    core_rst_n = 1'b0;
    repeat (wait_edges) @(posedge ref_clk);
    #(offset);
    change_mode(1'b0);
    repeat (MIN_RESET - wait_edges) @(posedge ref_clk);
    #(offset);
    last_latency = -1.0;
    core_rst_n = 1'b1;
    run_out();
    run_latency[run] = last_latency;
    run_edges[run]   = last_edges;
  endtask

  initial begin
    int  start_failures;
    real gap;
    real length;

    // Power-up
    #(MIN_RESET * PERIOD);
    core_rst_n = 1'b1;
    run_out();
    phase_powerup = phase_seen;

    // Every cycle of the clk_div4 period and offset, minimum and long
    for (int size = 0; size < 2; size++)
      for (int cycle = 0; cycle < 4; cycle++)
        for (int offset = 0; offset < 4; offset++) begin
          start_failures = failure_total();
          directed_pulse(cycle, OFFSETS[offset], PERIOD * ((size == 0) ? MIN_RESET : LONG_RESET));
          run_out();
          case_failures[size][cycle][offset] = failure_total() - start_failures;
          directed_pulses++;
        end

    // Random times and lengths, each after the last release of the pad
    start_failures = failure_total();
    process::self().srandom(RANDOM_SEED);
    for (int i = 0; i < RANDOM_PULSES; i++) begin
      gap    = $urandom_range(0, 600000) / 1000.0;
      length = MIN_RESET * PERIOD + $urandom_range(0, 1000000) / 1000.0;
      #(gap);
      $display("NOTE %12.4f ns  core_rst_n  random assertion for %.3f ns", $realtime, length);
      assert_pad(length);
    end
    run_out();
    random_failures = failure_total() - start_failures;

    // Again while the release is in progress, before the clocks restart
    // and after
    start_failures = failure_total();
    #(OFFSETS[1]);
    assert_pad(MIN_RESET * PERIOD);
    repeat (3) @(posedge ref_clk);
    #(4.0);
    if (resets !== 3'b000)
      fail(SEQUENCE, "resets", $sformatf("already released (%b) before the second assertion", resets));
    assert_pad(MIN_RESET * PERIOD);
    wait_restart();
    repeat (2) @(posedge ref_clk);
    #(2.0);
    if (resets !== 3'b000)
      fail(SEQUENCE, "resets", $sformatf("already released (%b) before the third assertion", resets));
    assert_pad(MIN_RESET * PERIOD);
    run_out();
    again_failures = failure_total() - start_failures;

    // Into test mode and back
    mode_run = 1'b1;
    for (int run = 0; run < MODE_RUNS; run++) begin
      start_failures = failure_total();
      run_test_mode(run);
      run_failures[run] = failure_total() - start_failures;
    end
    mode_run = 1'b0;

    finish_bench();
  end

  initial begin
    #(TIMEOUT_NS);
    fail(WATCHDOG, "bench", $sformatf("timed out after %.1f ns", TIMEOUT_NS));
    finish_bench();
  end

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  function automatic string figure(real value);
    return (value >= NEVER) ? "     none" : $sformatf("%9.4f", value);
  endfunction

  function automatic string phase_row(int seen [4][4]);
    string row = "";
    for (int cycle = 0; cycle < 4; cycle++) begin
      string values = "";
      for (int value = 0; value < 4; value++)
        if (seen[cycle][value] > 0)
          values = {values, (values == "") ? "" : "/", $sformatf("%0d", value)};
      row = {row, "  ", left((values == "") ? "-" : values, 5)};
    end
    return row;
  endfunction

  task automatic finish_bench();
    int    total;
    string expected;
    total = failure_total();

    $display("clock_gen results at %.1f ns of %.1f ns allowed", $realtime, TIMEOUT_NS);
    $display("  clock     nominal phase  shortest high  shortest low  short phases  edges while stopped");
    for (int c = 0; c < 3; c++)
      $display("  %s  %10.4f ns  %10s ns  %9s ns  %12d  %19d", left(clock_name[c], 8), nominal[c],
               figure(shortest_high[c]), figure(shortest_low[c]), short_phases[c], stopped_edges[c]);
    $display("  stops checked %0d, pad assertions %0d (power-up, %0d directed, %0d random, 3 during a release, %0d in mode runs)",
             stops_checked, pulse, directed_pulses, RANDOM_PULSES, 2 * MODE_RUNS);
    $display("");
    $display("  reset       falls  last rise before the fall (ns)      first rise after the fall (ns)");
    $display("                     clk_div2   clk_div4   tx_clk        clk_div2   clk_div4   tx_clk");
    for (int r = 0; r < 3; r++)
      $display("  %s  %5d  %9s  %9s  %9s     %9s  %9s  %9s", left(reset_name[r], 10), falls[r],
               figure(gap_before[r][0]), figure(gap_before[r][1]), figure(gap_before[r][2]),
               figure(gap_after[r][0]), figure(gap_after[r][1]), figure(gap_after[r][2]));
    $display("");
    $display("  reset       releases  fewest edges in reset, release edge included");
    $display("  rst_core_n  %8d  -", releases[0]);
    $display("  rst_div2_n  %8d  %0d of clk_div2", releases[1], fewest_edges[1]);
    $display("  rst_div4_n  %8d  %0d of clk_div4", releases[2], fewest_edges[2]);
    if (release_latency_min < NEVER)
      $display("  release after the pad: %.2f to %.2f ref_clk cycles", release_latency_min, release_latency_max);
    $display("");
    $display("  core_phase by clk_core cycle after a clk_div4 rising edge");
    $display("  cycle             0      1      2      3");
    $display("  after power-up  %s", phase_row(phase_powerup));
    $display("  whole run       %s", phase_row(phase_seen));
    expected = "";
    for (int cycle = 0; cycle < 4; cycle++)
      expected = {expected, "  ", left($sformatf("%0d", (cycle + PHASE_AHEAD) % 4), 5)};
    $display("  expected        %s", expected);
    $display("");
    $display("  failures by the pad's cycle after a clk_div4 rising edge and offset (ns)");
    $display("  cycle   minimum length           long");
    $display("           0.5  2.0  4.0  7.0      0.5  2.0  4.0  7.0");
    for (int cycle = 0; cycle < 4; cycle++)
      $display("  %5d  %4d %4d %4d %4d     %4d %4d %4d %4d", cycle,
               case_failures[0][cycle][0], case_failures[0][cycle][1], case_failures[0][cycle][2],
               case_failures[0][cycle][3], case_failures[1][cycle][0], case_failures[1][cycle][1],
               case_failures[1][cycle][2], case_failures[1][cycle][3]);
    $display("  random assertions %0d, assertions during a release %0d", random_failures, again_failures);
    $display("");
    $display("  mode runs, ref_clk period %.4f ns in shift and %.4f ns otherwise, shortest phase allowed %.5f ns",
             SHIFT_PERIOD, PERIOD, MIN_MODE_PHASE);
    $display("  run  change edges  offset (ns)  restart after the pad (cycles)  edges in reset div2/div4  failures");
    for (int run = 0; run < MODE_RUNS; run++)
      $display("  %3d  %12d  %11.1f  %30s  %20d/%0d  %8d", run + 1, MODE_WAITS[run], MODE_OFFSETS[run],
               (run_latency[run] < 0.0) ? "none" : $sformatf("%.2f", run_latency[run]),
               run_edges[run][1], run_edges[run][2], run_failures[run]);
    $display("");
    $display("  run  test_mode  after the pad  resets asserted for  ref_clk  output edges  piece of a ref_clk");
    $display("                  (ns)           (ns)                          at the change  low phase (ns)");
    for (int change = 0; change <= mode_change && change < MODE_CHANGES; change++)
      $display("  %3d  %s  %13.4f  %19s  %7s  %13d  %18s", change / 2 + 1, left((change % 2 == 0) ? "rises" : "falls", 9),
               change_after_pad[change],
               (change_asserted[change] < 0.0) ? "not asserted" : $sformatf("%.4f", change_asserted[change]),
               (change_ref[change] === 1'b1) ? "high" : "low", change_edges[change], figure(change_piece[change]));
    $display("");
    $display("  clock     shortest high  shortest low  pieces  shortest piece  short phases  (phases reaching into test mode)");
    for (int c = 0; c < 4; c++)
      $display("  %s  %10s ns  %9s ns  %6d  %11s ns  %12d", left(out_name[c], 8), figure(mode_high[c]),
               figure(mode_low[c]), pieces[c], figure(shortest_piece[c]), mode_short[c]);
    $display("  test mode samples %0d", test_samples);
    $display("");
    $display("  check                failures");
    for (int kind = 0; kind < KINDS; kind++)
      $display("  %s  %8d", left(kind_name[kind], 19), failures[kind]);

    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("%0d clock generator checks failed", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
