// ---------------------------------------------------------------------------
// bsr_top_tb.sv : self-checking chip testbench driven by model cases
// ---------------------------------------------------------------------------
`timescale 1ns / 1ps

module bsr_top_tb;

  // ---------------------------------------------------------------------------
  // Sizes and addresses
  // ---------------------------------------------------------------------------
  localparam int CMD_DEPTH   = 8192;
  localparam int STIM_DEPTH  = 131072;
  localparam int REC_DEPTH   = 2048;

  localparam logic [15:0] T_STATUS  = 16'h8010;
  localparam logic [15:0] T_START   = 16'h8011;
  localparam logic [15:0] T_TIME    = 16'h8012;
  localparam logic [15:0] T_SAMPLES = 16'h8013;
  localparam logic [15:0] T_RECORDS = 16'h8014;
  localparam logic [15:0] T_INFO    = 16'h8015;

  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] OP_MASK      = 8'h03;
  localparam logic [7:0] OP_STREAM    = 8'h04;
  localparam logic [7:0] OP_WAIT_IDX  = 8'h05;
  localparam logic [7:0] OP_WAIT_NS   = 8'h06;
  localparam logic [7:0] OP_RESET     = 8'h07;
  localparam logic [7:0] OP_WAIT_REC  = 8'h08;
  localparam logic [7:0] OP_RATE      = 8'h09;
  localparam logic [7:0] OP_START     = 8'h0A;
  localparam logic [7:0] OP_BAD       = 8'h0B;
  localparam logic [7:0] OP_END       = 8'h0C;
  localparam logic [7:0] OP_CUT_WRITE = 8'h0D;
  localparam logic [7:0] OP_REC_COUNT = 8'h0E;
  localparam logic [7:0] OP_READ_RST  = 8'h0F;
  localparam logic [7:0] OP_HALT      = 8'h12;
  localparam logic [7:0] OP_RANGE     = 8'h13;
  localparam logic [7:0] OP_TEST_MODE = 8'h14;
  localparam logic [7:0] OP_TEST_TIME = 8'h15;

  // ---------------------------------------------------------------------------
  // Chip pins
  // ---------------------------------------------------------------------------
  logic        ref_clk;
  logic        adc_clk;
  logic        host_clk;
  logic        core_rst_n;
  logic        adc_rst_n;
  logic        host_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;
  logic [3:0]  adc_frame;
  logic [31:0] adc_data;
  logic        host_rx_valid;
  logic [3:0]  host_rx_data;
  logic        tx_clk;
  logic        host_tx_valid;
  logic [3:0]  host_tx_data;

  bsr_top dut (
    .adc_clk       (adc_clk),
    .adc_frame     (adc_frame),
    .adc_data      (adc_data),
    .host_clk      (host_clk),
    .host_rx_valid (host_rx_valid),
    .host_rx_data  (host_rx_data),
    .tx_clk        (tx_clk),
    .host_tx_valid (host_tx_valid),
    .host_tx_data  (host_tx_data),
    .scan_out      (scan_out),
    .ref_clk       (ref_clk),
    .core_rst_n    (core_rst_n),
    .adc_rst_n     (adc_rst_n),
    .host_rst_n    (host_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  string test_name;
  real   period_ns;
  real   adc_phase_ns;
  real   host_phase_ns;
  real   adc_delay_ns;
  real   host_delay_ns;
  int    adc_phase_ps;
  int    host_phase_ps;
  int    adc_delay_ps;
  int    host_delay_ps;
  int    limit_us;
  int    slots_cases;

  logic [127:0] cmd_mem  [CMD_DEPTH];
  logic [79:0]  stim_mem [STIM_DEPTH];
  logic [127:0] rec_mem  [REC_DEPTH];
  int           stim_length;
  int           rec_count;

  int errors;
  int checks;
  logic too_many_errors = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f us [%s] %s", $realtime / 1000.0, test_name, message);
    if (errors == 200) too_many_errors = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.8125;
    if (!$value$plusargs("adc_phase_ps=%d", adc_phase_ps)) adc_phase_ps = 3100;
    if (!$value$plusargs("host_phase_ps=%d", host_phase_ps)) host_phase_ps = 11700;
    if (!$value$plusargs("adc_delay_ps=%d", adc_delay_ps)) adc_delay_ps = 3000;
    if (!$value$plusargs("host_delay_ps=%d", host_delay_ps)) host_delay_ps = 10000;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 4000;
    if (!$value$plusargs("slots=%d", slots_cases)) slots_cases = 8;
    adc_phase_ns  = adc_phase_ps / 1000.0;
    host_phase_ns = host_phase_ps / 1000.0;
    adc_delay_ns  = adc_delay_ps / 1000.0;
    host_delay_ns = host_delay_ps / 1000.0;
  end

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  // Edges are placed on absolute times so that rounding to the time
  // precision never accumulates into a drift between ref_clk and adc_clk.
  task automatic clock_wait(input real edge_time);
    real now;
    now = $realtime;
    if (edge_time > now) #(edge_time - now);
  endtask

  initial begin
    longint half;
    ref_clk = 1'b0;
    #0;
    half = 0;
    forever begin
      half++;
      clock_wait(half * period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  initial begin
    longint half;
    adc_clk = 1'b0;
    #0;
    clock_wait(adc_phase_ns);
    half = 0;
    forever begin
      adc_clk = ~adc_clk;
      half++;
      clock_wait(adc_phase_ns + half * 12.5);
    end
  end

  initial begin
    longint half;
    host_clk = 1'b0;
    #0;
    clock_wait(host_phase_ns);
    half = 0;
    forever begin
      host_clk = ~host_clk;
      half++;
      clock_wait(host_phase_ns + half * 20.0);
    end
  end

  // ---------------------------------------------------------------------------
  // Static pins and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    test_mode = 1'b0;
    scan_en   = 1'b0;
    scan_in   = '0;
  end

  initial begin
    #1;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0d us", limit_us));
    finish_run();
  end

  // Stop early once the run has failed beyond doubt
  initial begin
    wait (too_many_errors);
    finish_run();
  end

  // ---------------------------------------------------------------------------
  // ADC lanes
  // ---------------------------------------------------------------------------
  logic        streaming;
  logic        adc_hold;
  logic        adc_realign;
  int          frame_lag;
  int          stream_index;
  int          frame_cycle;
  logic [79:0] frame_bits [4];

  function automatic logic [79:0] stim_word(input int index);
    if (index < stim_length) return stim_mem[index];
    return '0;
  endfunction

  initial begin
    streaming    = 1'b0;
    adc_hold     = 1'b0;
    adc_realign  = 1'b0;
    frame_lag    = 0;
    stream_index = 0;
    frame_cycle  = 4;
    adc_frame    = '0;
    adc_data     = '0;
    for (int a = 0; a < 4; a++) frame_bits[a] = '0;
  end

  // Bits 7:0 of a cycle are set up in the low phase before its rising edge,
  // bits 15:8 after the rising edge, each with the ADC's output delay. After
  // a realignment the first frame pin comes frame_lag cycles late.
  always @(negedge adc_clk) begin
    logic [3:0]  frame_next;
    logic [31:0] data_next;
    frame_next = '0;
    if (adc_realign) begin
      frame_cycle = (9 - frame_lag) % 5;
      adc_realign = 1'b0;
    end
    frame_cycle = (frame_cycle + 1) % 5;
    if (frame_cycle == 0) begin
      if (streaming && !adc_hold) begin
        for (int a = 0; a < 4; a++) begin
          for (int m = 0; m < 4; m++) frame_bits[a][20*m +: 20] = stim_word(stream_index + m)[20*a +: 20];
        end
        stream_index += 4;
        frame_next = 4'hF;
      end else begin
        for (int a = 0; a < 4; a++) frame_bits[a] = '0;
      end
    end
    for (int a = 0; a < 4; a++) data_next[8*a +: 8] = frame_bits[a][16*frame_cycle +: 8];
    #(adc_delay_ns);
    adc_frame = frame_next;
    adc_data  = data_next;
  end

  always @(posedge adc_clk) begin
    logic [31:0] data_next;
    for (int a = 0; a < 4; a++) data_next[8*a +: 8] = frame_bits[a][16*frame_cycle + 8 +: 8];
    #(adc_delay_ns);
    adc_data = data_next;
  end

  // ---------------------------------------------------------------------------
  // Host receive pins
  // ---------------------------------------------------------------------------
  initial begin
    host_rx_valid = 1'b0;
    host_rx_data  = '0;
  end

  // The host_clk pin is bypassed in test mode, so the nibbles then follow
  // ref_clk.
  task automatic drive_nibble(input logic valid, input logic [3:0] nibble);
    if (test_mode) begin
      @(posedge ref_clk);
      #(period_ns / 4.0);
    end else begin
      @(posedge host_clk);
      #(host_delay_ns);
    end
    host_rx_valid = valid;
    host_rx_data  = nibble;
  endtask

  task automatic send_nibbles(input logic [3:0] nibbles [], input int count);
    for (int k = 0; k < count; k++) drive_nibble(1'b1, nibbles[k]);
    drive_nibble(1'b0, 4'h0);
  endtask

  task automatic send_write(input logic [15:0] address, input logic [63:0] data);
    logic [3:0] packet [];
    packet = new[21];
    packet[0] = 4'h1;
    for (int k = 0; k < 4; k++) packet[1 + k] = address[4*(3-k) +: 4];
    for (int k = 0; k < 16; k++) packet[5 + k] = data[4*(15-k) +: 4];
    send_nibbles(packet, 21);
  endtask

  // ---------------------------------------------------------------------------
  // Host transmit monitor
  // ---------------------------------------------------------------------------
  logic        monitor_on;
  logic [3:0]  packet_nibbles [64];
  int          packet_length;
  logic        packet_cut;
  logic        read_outstanding;
  logic [15:0] read_address;
  logic [63:0] read_data;
  logic        response_seen;
  logic        response_started;
  int          responses;
  int          reads_sent;
  int          records_received;
  int          records_since_reset;
  logic [23:0] start_time;
  logic        start_time_valid;
  int          latency_max;
  int          latency_min;
  int          latency_slot [16];
  logic        rec_matched [REC_DEPTH];
  int          rec_phase [REC_DEPTH / 4][4];

  initial begin
    monitor_on          = 1'b0;
    packet_length       = 0;
    packet_cut          = 1'b0;
    read_outstanding    = 1'b0;
    response_seen       = 1'b0;
    response_started    = 1'b0;
    responses           = 0;
    reads_sent          = 0;
    records_received    = 0;
    records_since_reset = 0;
    start_time_valid    = 1'b0;
    latency_max         = 0;
    latency_min         = 1 << 30;
    for (int s = 0; s < 16; s++) latency_slot[s] = -1;
  end

  // In test mode tx_clk and clk_div4 are both ref_clk, so the pins are
  // sampled at the falling edge of tx_clk instead.
  always @(posedge tx_clk) begin
    if (!test_mode) monitor_step();
  end

  always @(negedge tx_clk) begin
    if (test_mode) monitor_step();
  end

  task automatic monitor_step();
    if (!monitor_on || !core_rst_n) begin
      if (packet_length != 0) packet_cut = 1'b1;
      packet_length = 0;
      if (!monitor_on) packet_cut = 1'b0;
      response_started = 1'b0;
    end else if (host_tx_valid) begin
      if (packet_length < 64) packet_nibbles[packet_length] = host_tx_data;
      packet_length++;
      if (packet_length == 1) response_started = host_tx_data == 4'hA;
    end else if (packet_length != 0) begin
      if (!packet_cut) take_packet();
      packet_length    = 0;
      packet_cut       = 1'b0;
      response_started = 1'b0;
    end else begin
      packet_cut = 1'b0;
    end
  endtask

  function automatic logic [63:0] field(input int first, input int count);
    logic [63:0] value;
    value = '0;
    for (int k = 0; k < count; k++) value = (value << 4) | 64'(packet_nibbles[first + k]);
    return value;
  endfunction

  task automatic take_packet();
    if (packet_nibbles[0] == 4'hA && packet_length == 21) begin
      responses++;
      // Exactly one response for every read, and only for an outstanding one
      assert (read_outstanding)
      else fail($sformatf("RESPONSE for address %04h without an outstanding READ", field(1, 4)));
      if (read_outstanding && field(1, 4) != 64'(read_address))
        fail($sformatf("RESPONSE address %04h, READ was %04h", field(1, 4), read_address));
      read_data        = field(5, 16);
      read_outstanding = 1'b0;
      response_seen    = 1'b1;
    end else if (packet_nibbles[0] == 4'hC && packet_length > 32 && packet_length <= 56) begin
      take_record();
    end else begin
      fail($sformatf("malformed packet: opcode %h, %0d nibbles", packet_nibbles[0], packet_length));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Record check
  // ---------------------------------------------------------------------------
  function automatic int circular(input int value);
    return ((value % 256) + 256) % 256;
  endfunction

  // Phase step from one record to another, -128 to 127
  function automatic int phase_move(input int from, input int to);
    return circular(to - from + 128) - 128;
  endfunction

  task automatic take_record();
    int          bits;
    int          slot;
    logic [23:0] stamp;
    logic [63:0] value;
    int          phase [4];
    int          magnitude [4];
    int          found;
    logic [127:0] head;
    logic [127:0] body;
    logic [127:0] extra;
    logic [63:0] ignored;
    string       got;

    bits  = 4 * (packet_length - 32);
    slot  = packet_nibbles[1];
    stamp = field(2, 6)[23:0];
    value = field(8, bits / 4);
    for (int a = 0; a < 4; a++) begin
      phase[a]     = int'(field(8 + bits / 4 + 6 * a, 2));
      magnitude[a] = int'(field(8 + bits / 4 + 6 * a + 2, 4));
    end
    records_received++;
    records_since_reset++;
    got = $sformatf("slot %0d stamp %0d bits %0d'h%0h phase %0d %0d %0d %0d magnitude %0d %0d %0d %0d",
                    slot, stamp, bits, value, phase[0], phase[1], phase[2], phase[3],
                    magnitude[0], magnitude[1], magnitude[2], magnitude[3]);

    found = -1;
    for (int r = 0; r < rec_count; r++) begin
      if (found < 0 && !rec_matched[r] && int'(rec_mem[4*r][119:112]) == slot) found = r;
    end
    if (found < 0) begin
      fail($sformatf("unexpected record: %s", got));
      return;
    end
    rec_matched[found] = 1'b1;
    head    = rec_mem[4*found];
    body    = rec_mem[4*found + 2];
    extra   = rec_mem[4*found + 3];
    ignored = rec_mem[4*found + 1][127:64];
    for (int a = 0; a < 4; a++) rec_phase[found][a] = phase[a];
    checks++;

    // Bits set in the upper half of the value line are left unchecked
    if (int'(head[111:104]) != bits || (value & ~ignored) != (rec_mem[4*found + 1][63:0] & ~ignored)) begin
      fail($sformatf("record %0d bits: expected %0d'h%0h (unchecked %0h), got %s", found, head[111:104],
                     rec_mem[4*found + 1][63:0], ignored, got));
      return;
    end

    if (head[127:120] == 8'd1) begin
      for (int a = 0; a < 4; a++) begin
        if (phase[a] != int'(body[120 - 8*a +: 8]) || magnitude[a] != int'(body[80 - 16*a +: 16]))
          fail($sformatf("record %0d antenna %0d: expected phase %0d magnitude %0d, got %s",
                         found, a, body[120 - 8*a +: 8], body[80 - 16*a +: 16], got));
      end
      check_latency(found, slot, stamp, int'(head[87:64]));
    end else if (head[127:120] == 8'd3) begin
      check_latency(found, slot, stamp, int'(head[87:64]));

      // Each antenna's phase against its own in the slot's record before
      if (head[16]) begin
        int previous;
        int move [4];
        previous = int'(head[15:0]);
        if (!rec_matched[previous]) begin
          fail($sformatf("record %0d: phase hold has no record %0d to compare with; %s", found,
                         previous, got));
        end else begin
          for (int a = 0; a < 4; a++) begin
            move[a] = phase_move(rec_phase[previous][a], phase[a]);
            if (move[a] > int'(head[103:96]) || move[a] < -int'(head[103:96]))
              fail($sformatf("record %0d antenna %0d: phase hold broken, phase %0d after %0d in record %0d, moved %0d steps (tolerance %0d); %s",
                             found, a, phase[a], rec_phase[previous][a], previous, move[a], head[103:96], got));
          end
          $display("phase hold: record %0d slot %0d moved %0d %0d %0d %0d steps from record %0d (tolerance %0d)",
                   found, slot, move[0], move[1], move[2], move[3], previous, head[103:96]);
        end
      end
      check_magnitudes(found, magnitude, extra, got);
    end else begin
      for (int a = 1; a < 4; a++) begin
        int relative;
        int low;
        int high;
        relative = circular(phase[a] - phase[0]);
        low      = int'(body[120 - 8*(a-1) +: 8]);
        high     = int'(body[96 - 8*(a-1) +: 8]);
        if (circular(relative - low) > circular(high - low))
          fail($sformatf("record %0d antenna %0d: phase against antenna 0 is %0d, expected %0d to %0d; %s",
                         found, a, relative, low, high, got));
      end
      check_magnitudes(found, magnitude, extra, got);
    end
  endtask

  task automatic check_latency(input int found, input int slot, input logic [23:0] stamp,
                               input int sample);
    int latency;
    if (!start_time_valid) return;
    latency = int'(24'(stamp - start_time - 24'(sample)));
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_slot[slot]) latency_slot[slot] = latency;
    if (latency < 1 || latency > 12)
      fail($sformatf("record %0d latency %0d clk_div4 cycles (limit 12): stamp %0d START_TIME %0d sample %0d",
                     found, latency, stamp, start_time, sample));
  endtask

  task automatic check_magnitudes(input int found, input int magnitude [4], input logic [127:0] bands,
                                  input string got);
    for (int a = 0; a < 4; a++) begin
      int low;
      int high;
      low  = int'(bands[112 - 16*a +: 16]);
      high = int'(bands[48 - 16*a +: 16]);
      if (magnitude[a] < low || magnitude[a] > high)
        fail($sformatf("record %0d antenna %0d: magnitude %0d, expected %0d to %0d; %s",
                       found, a, magnitude[a], low, high, got));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Host transactions
  // ---------------------------------------------------------------------------
  logic [63:0] read_mask;

  task automatic host_read(input logic [15:0] address, output logic [63:0] data);
    logic [3:0] packet [];
    int         waited;
    packet = new[5];
    packet[0] = 4'h2;
    for (int k = 0; k < 4; k++) packet[1 + k] = address[4*(3-k) +: 4];
    read_address     = address;
    read_outstanding = 1'b1;
    response_seen    = 1'b0;
    reads_sent++;
    send_nibbles(packet, 5);
    waited = 0;
    while (!response_seen && waited < 20000) begin
      #10;
      waited += 10;
    end
    if (!response_seen) begin
      fail($sformatf("no RESPONSE to READ %04h within 20 us", address));
      read_outstanding = 1'b0;
      data = '0;
    end else begin
      data = read_data;
    end
    // The next READ goes out only after this response has ended.
    @(posedge host_clk);
  endtask

  task automatic check_read(input logic [15:0] address, input logic [63:0] expect_value);
    logic [63:0] data;
    host_read(address, data);
    checks++;
    if ((data & read_mask) != expect_value)
      fail($sformatf("READ %04h: expected %016h (mask %016h), got %016h", address, expect_value,
                     read_mask, data));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic hold_core(input int cycles);
    repeat (cycles) @(posedge ref_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic hold_adc(input int cycles, input logic resume, input int lag);
    repeat (cycles) @(posedge adc_clk);
    #2;
    adc_rst_n   = 1'b1;
    frame_lag   = lag;
    adc_realign = 1'b1;
    adc_hold    = 1'b0;
    if (resume) streaming = 1'b1;
  endtask

  task automatic hold_host(input int cycles);
    repeat (cycles) @(posedge host_clk);
    #3;
    host_rst_n = 1'b1;
  endtask

  task automatic apply_reset(input logic [2:0] which, input logic [63:0] lengths,
                             input logic [31:0] flags);
    if (flags[31]) begin
      while (frame_cycle != 0) @(posedge adc_clk);
      repeat (int'(flags[7:0])) @(posedge adc_clk);
      #2;
    end
    if (which[0]) begin
      core_rst_n          = 1'b0;
      start_time_valid    = 1'b0;
      records_since_reset = 0;
    end
    if (which[1]) begin
      adc_rst_n = 1'b0;
      adc_hold  = 1'b1;
    end
    if (which[2]) host_rst_n = 1'b0;
    fork
      if (which[0]) hold_core(int'(lengths[47:32]));
      if (which[1]) hold_adc(int'(lengths[31:16]), flags[29], int'(flags[15:8]));
      if (which[2]) hold_host(int'(lengths[15:0]));
    join
  endtask

  initial begin
    core_rst_n = 1'b1;
    adc_rst_n  = 1'b1;
    host_rst_n = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Test mode
  // ---------------------------------------------------------------------------
  int ref_cycles = 0;

  // Counted on the falling edge, so that it is steady at every rising edge
  always @(negedge ref_clk) ref_cycles++;

  // test_mode changes only while all three domain resets are asserted, which
  // the generator does 7 to 8 ref_clk cycles after the core reset pad falls.
  // Entering releases the pads together, and the reset nets then follow
  // them. Leaving keeps them asserted for the reset command that follows.
  task automatic set_test_mode(input logic enable);
    @(negedge ref_clk);
    core_rst_n          = 1'b0;
    adc_rst_n           = 1'b0;
    host_rst_n          = 1'b0;
    adc_hold            = 1'b1;
    start_time_valid    = 1'b0;
    records_since_reset = 0;
    repeat (12) @(negedge ref_clk);
    test_mode = enable;
    repeat (8) @(negedge ref_clk);
    if (enable) begin
      core_rst_n = 1'b1;
      adc_rst_n  = 1'b1;
      host_rst_n = 1'b1;
      adc_hold   = 1'b0;
    end
  endtask

  // Every clock runs from ref_clk in test mode, so TIME advances by exactly
  // the ref_clk cycles between the starts of two READs.
  task automatic check_test_time(input int gap);
    int          start;
    logic [63:0] first;
    logic [63:0] second;
    if (!test_mode) fail("TIME check in test mode run with test_mode low");
    @(posedge ref_clk);
    start = ref_cycles;
    host_read(T_TIME, first);
    if (ref_cycles >= start + gap)
      fail($sformatf("READ of TIME took %0d ref_clk cycles, more than the gap of %0d",
                     ref_cycles - start, gap));
    while (ref_cycles < start + gap) @(posedge ref_clk);
    host_read(T_TIME, second);
    checks++;
    if (24'(second - first) != 24'(gap))
      fail($sformatf("TIME in test mode: %0d then %0d, %0d ref_clk cycles apart", first[23:0],
                     second[23:0], gap));
  endtask

  // ---------------------------------------------------------------------------
  // Rate figures
  // ---------------------------------------------------------------------------
  logic [63:0] rate_time [2][6];
  logic [63:0] rate_count [2][5];

  task automatic rate_mark(input int mark);
    host_read(T_TIME, rate_time[mark][0]);
    for (int p = 0; p < 4; p++) begin
      host_read(16'(16'h1000 * p + 16'h0004), rate_count[mark][p]);
      host_read(T_TIME, rate_time[mark][p + 1]);
    end
    host_read(T_SAMPLES, rate_count[mark][4]);
    host_read(T_TIME, rate_time[mark][5]);
  endtask

  task automatic rate_report();
    real cycles;
    real percent;
    real lowest;
    lowest = 1000.0;
    for (int p = 0; p < 4; p++) begin
      cycles = real'(24'(rate_time[1][p] + rate_time[1][p + 1] - rate_time[0][p] - rate_time[0][p + 1])) / 2.0;
      percent = 100.0 * real'(32'(rate_count[1][p] - rate_count[0][p])) / cycles;
      $display("partition %0d: %0d samples in %0.1f clk_div4 cycles, %0.2f %%", p,
               32'(rate_count[1][p] - rate_count[0][p]), cycles, percent);
      if (percent < lowest) lowest = percent;
    end
    $display("FIGURE sample_rate_pct %0d", $rtoi(lowest + 0.5));
    if (lowest < 99.0 || lowest > 101.0)
      fail($sformatf("partition sample rate %0.2f %% of clk_div4 cycles", lowest));
    cycles = real'(24'(rate_time[1][4] + rate_time[1][5] - rate_time[0][4] - rate_time[0][5])) / 2.0;
    percent = 100.0 * real'(32'(rate_count[1][4] - rate_count[0][4])) * 8.0 / (slots_cases * cycles);
    $display("combiner: %0d slot samples in %0.1f clk_div4 cycles, %0.2f %% of 4 MS/s per slot",
             32'(rate_count[1][4] - rate_count[0][4]), cycles, percent);
    $display("FIGURE slot_rate_pct %0d", $rtoi(percent + 0.5));
    if (percent < 97.0 || percent > 101.0)
      fail($sformatf("combined slot rate %0.2f %% of 4 MS/s", percent));
  endtask

  // ---------------------------------------------------------------------------
  // Malformed and cut packets
  // ---------------------------------------------------------------------------
  task automatic send_bad(input int kind);
    logic [3:0] packet [];
    int         count;
    count  = kind == 0 ? 5 : kind == 1 ? 20 : kind == 2 ? 6 : 22;
    packet = new[count];
    for (int k = 0; k < count; k++) packet[k] = 4'(k * 5 + 3);
    packet[0] = kind == 0 ? 4'h3 : kind == 2 ? 4'h2 : 4'h1;
    // Address nibbles of a top register, so that a decoder taking the
    // packet anyway would be seen writing DET_THRESHOLD or answering a READ.
    packet[1] = 4'h8;
    packet[2] = 4'h0;
    packet[3] = 4'h0;
    packet[4] = 4'h1;
    send_nibbles(packet, count);
    repeat (40) @(posedge host_clk);
  endtask

  task automatic cut_write(input logic [15:0] address, input logic [63:0] data, input int count);
    logic [3:0] packet [21];
    packet[0] = 4'h1;
    for (int k = 0; k < 4; k++) packet[1 + k] = address[4*(3-k) +: 4];
    for (int k = 0; k < 16; k++) packet[5 + k] = data[4*(15-k) +: 4];
    for (int k = 0; k < count; k++) drive_nibble(1'b1, packet[k]);
    @(posedge host_clk);
    #(host_delay_ns);
    host_rst_n    = 1'b0;
    host_rx_valid = 1'b0;
    hold_host(8);
  endtask

  task automatic read_during_reset(input logic [15:0] address, input logic [63:0] expect_value);
    logic [3:0] packet [];
    int         waited;
    packet = new[5];
    packet[0] = 4'h2;
    for (int k = 0; k < 4; k++) packet[1 + k] = address[4*(3-k) +: 4];
    read_address     = address;
    read_outstanding = 1'b1;
    response_seen    = 1'b0;
    reads_sent++;
    send_nibbles(packet, 5);
    waited = 0;
    while (!response_started && !response_seen && waited < 20000) begin
      #1;
      waited++;
    end
    host_rst_n = 1'b0;
    hold_host(8);
    while (!response_seen && waited < 20000) begin
      #10;
      waited += 10;
    end
    checks++;
    if (!response_seen) fail($sformatf("no RESPONSE to READ %04h around a host reset", address));
    else if ((read_data & read_mask) != expect_value)
      fail($sformatf("READ %04h around a host reset: expected %016h, got %016h", address,
                     expect_value, read_data));
    read_outstanding = 1'b0;
    @(posedge host_clk);
  endtask

  // ---------------------------------------------------------------------------
  // Command interpreter
  // ---------------------------------------------------------------------------
  logic run_finished = 1'b0;

  task automatic finish_run();
    int missing;
    if (run_finished) return;
    run_finished = 1'b1;
    missing = 0;
    for (int r = 0; r < rec_count; r++) begin
      if (!rec_matched[r]) begin
        missing++;
        if (missing <= 10)
          fail($sformatf("expected record %0d (slot %0d, %0d bits %0h) never arrived", r,
                         rec_mem[4*r][119:112], rec_mem[4*r][111:104], rec_mem[4*r + 1][63:0]));
      end
    end
    if (missing > 10) fail($sformatf("%0d expected records never arrived", missing));
    if (read_outstanding) fail("a READ is still without its RESPONSE");
    if (responses != reads_sent)
      fail($sformatf("%0d READs but %0d RESPONSEs", reads_sent, responses));
    if (latency_max > 0) begin
      for (int s = 0; s < 16; s++)
        if (latency_slot[s] >= 0) $display("slot %0d latency %0d clk_div4 cycles", s, latency_slot[s]);
      $display("FIGURE latency_max_cycles %0d", latency_max);
    end
    $display("%0d records, %0d responses, %0d checks, %0d errors, %0.3f us", records_received,
             responses, checks, errors, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d mismatches in run %s", errors, test_name);
    end
    $finish;
  endtask

  initial begin
    string  folder;
    logic [127:0] command;
    logic [7:0]   op;
    logic [23:0]  argument;
    logic [63:0]  data;
    logic [31:0]  extra;
    logic [63:0]  value;

    errors    = 0;
    checks    = 0;
    read_mask = '1;
    for (int k = 0; k < CMD_DEPTH; k++) cmd_mem[k] = {OP_END, 120'd0};
    for (int k = 0; k < STIM_DEPTH; k++) stim_mem[k] = '0;
    for (int k = 0; k < REC_DEPTH; k++) rec_mem[k] = '0;
    #0;
    folder = "tests/cases/";
    $readmemh({folder, test_name, ".cmd.hex"}, cmd_mem);
    $readmemh({folder, test_name, ".stim.hex"}, stim_mem);
    $readmemh({folder, test_name, ".rec.hex"}, rec_mem);
    // The closing command carries the stimulus length and the record count
    stim_length = 0;
    rec_count   = 0;
    for (int pc = CMD_DEPTH - 1; pc >= 0; pc--) begin
      if (cmd_mem[pc][127:120] == OP_END && cmd_mem[pc][95:32] != 0) begin
        stim_length = int'(cmd_mem[pc][95:32]);
        rec_count   = int'(cmd_mem[pc][31:0]);
      end
    end
    for (int r = 0; r < REC_DEPTH; r++) rec_matched[r] = 1'b0;
    if (cmd_mem[0][127:120] == OP_END || stim_length == 0) begin
      fail($sformatf("no case files for run %s under %s", test_name, folder));
      finish_run();
    end
    $display("run %s: %0d samples, %0d expected records, adc phase %0d ps, host phase %0d ps",
             test_name, stim_length, rec_count, adc_phase_ps, host_phase_ps);

    // Reset pins at time zero follow the first command
    if (cmd_mem[0][127:120] == OP_RESET && cmd_mem[0][30]) begin
      core_rst_n = ~cmd_mem[0][96];
      adc_rst_n  = ~cmd_mem[0][97];
      host_rst_n = ~cmd_mem[0][98];
      adc_hold   = ~adc_rst_n;
    end

    for (int pc = 0; pc < CMD_DEPTH; pc++) begin
      command  = cmd_mem[pc];
      op       = command[127:120];
      argument = command[119:96];
      data     = command[95:32];
      extra    = command[31:0];
      case (op)
        OP_WRITE: send_write(argument[15:0], data);
        OP_READ: begin
          if (extra[0]) check_read(argument[15:0], data);
          else host_read(argument[15:0], value);
        end
        OP_MASK: read_mask = data;
        OP_STREAM: begin
          host_read(T_INFO, value);
          if (value[3:0] != 4'(slots_cases))
            fail($sformatf("the cases are written for SLOTS = %0d, the chip has %0d", slots_cases, value[3:0]));
          streaming = 1'b1;
        end
        OP_WAIT_IDX: begin
          while (stream_index < int'(argument)) @(posedge adc_clk);
        end
        OP_WAIT_NS: #(extra * 1.0);
        OP_RESET: begin
          if (pc == 0 && extra[30]) begin
            fork
              if (argument[0]) hold_core(int'(data[47:32]));
              if (argument[1]) hold_adc(int'(data[31:16]), 1'b0, int'(extra[15:8]));
              if (argument[2]) hold_host(int'(data[15:0]));
            join
          end else begin
            apply_reset(argument[2:0], data, extra);
          end
          monitor_on = 1'b1;
        end
        OP_WAIT_REC: begin
          int waited;
          waited = 0;
          while (records_since_reset < int'(argument) && waited < int'(extra)) begin
            #1000;
            waited++;
          end
          if (records_since_reset < int'(argument))
            fail($sformatf("%0d records after %0d us, expected %0d", records_since_reset, extra, argument));
        end
        OP_RATE: begin
          rate_mark(int'(argument));
          if (argument == 1) rate_report();
        end
        OP_START: begin
          host_read(T_START, value);
          start_time       = value[23:0];
          start_time_valid = 1'b1;
          checks++;
          if (value[63:24] != 0) fail($sformatf("START_TIME %016h has bits above 23", value));
        end
        OP_BAD: send_bad(int'(argument));
        OP_CUT_WRITE: cut_write(argument[15:0], data, int'(extra));
        OP_REC_COUNT: begin
          host_read(T_RECORDS, value);
          checks++;
          if (value != 64'(16'(records_since_reset)))
            fail($sformatf("RECORDS reads %0d, %0d records were received since reset", value,
                           records_since_reset));
        end
        OP_READ_RST: read_during_reset(argument[15:0], data);
        OP_HALT: begin
          while (stream_index < int'(argument)) @(posedge adc_clk);
          streaming = 1'b0;
          if (stream_index != int'(argument))
            fail($sformatf("stream halted at sample %0d, expected %0d", stream_index, argument));
        end
        OP_RANGE: begin
          host_read(argument[15:0], value);
          checks++;
          if (value < data || value > 64'(extra))
            fail($sformatf("READ %04h: expected %0d to %0d, got %0d", argument[15:0], data, extra, value));
        end
        OP_TEST_MODE: set_test_mode(argument[0]);
        OP_TEST_TIME: check_test_time(int'(argument));
        OP_END: finish_run();
        default: begin
          fail($sformatf("unknown command %02h at line %0d", op, pc));
          finish_run();
        end
      endcase
    end
    finish_run();
  end

endmodule
