// ---------------------------------------------------------------------------
// replay_tb.sv : directed testbench of the partition's preamble replay
// ---------------------------------------------------------------------------
`timescale 1ns / 10fs

module replay_tb;
  import bsr_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes, addresses and stimulus constants
  // ---------------------------------------------------------------------------
  localparam int LIVE_DEPTH   = 4096;
  localparam int REPLAY_DEPTH = 2048;
  localparam int SAMPLE_DEPTH = 65536;
  localparam int BUFFER_DEPTH = 64;
  localparam int PREAMBLE     = 16;
  localparam int PERIOD_DIV2  = 16;
  localparam int MAX_SLOTS    = 12;

  localparam int CASE_A = 1;
  localparam int CASE_B = 2;
  localparam int CASE_C = 3;
  localparam int CASE_D = 4;
  localparam int CASES  = 5;

  // Case D: replays per slot, and the combiner's request delay after the
  // sixteenth live sample that it correlates
  localparam int ROUNDS        = 10;
  localparam int REQUEST_DELAY = 5;

  localparam logic [11:0] A_IQ   = 12'h001;
  localparam logic [11:0] A_HOP  = 12'h002;
  localparam logic [11:0] A_INFO = 12'h003;
  localparam logic [11:0] A_FREQ = 12'h100;
  localparam logic [11:0] A_CAL  = 12'h400;

  // The bound of 250 ns is 16 clk_div2 cycles
  localparam real DIV2_NS     = 15.625;
  localparam real LATENCY_NS  = 250.0;
  localparam real TIMEOUT_NS  = 1500000.0;

  // Input tone in turns per sample, and each slot's carrier a little below it
  localparam real TONE        = 0.0917;
  localparam real SLOT_OFFSET = 0.0019;

  // ---------------------------------------------------------------------------
  // Partition ports
  // ---------------------------------------------------------------------------
  logic        clk_core;
  logic        clk_div2;
  logic        clk_div4;
  logic        rst_core_n;
  logic        rst_div2_n;
  logic        rst_div4_n;
  logic [1:0]  core_phase;
  logic        smp_valid;
  logic [9:0]  smp_i;
  logic [9:0]  smp_q;
  logic        slot_valid;
  logic [3:0]  slot_id;
  logic [15:0] slot_i;
  logic [15:0] slot_q;
  logic        pre_req;
  logic [3:0]  pre_slot;
  logic        pre_valid;
  logic        pre_last;
  logic [3:0]  pre_id;
  logic [9:0]  pre_i;
  logic [9:0]  pre_q;
  logic        cfg_valid;
  logic        cfg_write;
  logic [11:0] cfg_addr;
  logic [63:0] cfg_wdata;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [63:0] cfg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [1:0]  scan_in;
  logic [1:0]  scan_out;

  antenna_channel dut (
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
  // Clocks
  // ---------------------------------------------------------------------------

  // One divider on clk_core makes both divided clocks. They change in the
  // same time step as the clk_core registers, after those have updated.
  logic [1:0] count;

  initial begin
    clk_core = 1'b0;
    forever #3.90625 clk_core = ~clk_core;
  end

  initial begin
    count    = 2'd0;
    clk_div2 = 1'b1;
    clk_div4 = 1'b1;
  end

  always @(posedge clk_core) begin
    count    <= count + 2'd1;
    clk_div2 <= !count[0];
    clk_div4 <= !count[1];
  end

  // Registered once more in the partition, so it reads 0 in the clk_core
  // cycle that starts at a clk_div4 rising edge
  assign core_phase = count;

  // ---------------------------------------------------------------------------
  // Check counting
  // ---------------------------------------------------------------------------
  int checks;
  int failures;

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 60)
        $display("ERROR %0.1f ns: %s", $realtime, message);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sample stimulus
  // ---------------------------------------------------------------------------

  // A complex tone whose amplitude changes every few samples, plus noise, so
  // that every slot output differs from the next and from the one 64 back
  bit  streaming;
  int  amplitude_floor;
  real tone_phase;
  real amplitude;
  int  amplitude_hold;

  function automatic logic [9:0] to_sample(input real value);
    int rounded;
    rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (rounded > 511)
      rounded = 511;
    if (rounded < -512)
      rounded = -512;
    return 10'(rounded);
  endfunction

  initial begin
    streaming       = 1'b0;
    amplitude_floor = 150;
    tone_phase      = 0.0;
    amplitude       = 400.0;
    amplitude_hold  = 0;
    smp_valid       = 1'b0;
    smp_i           = '0;
    smp_q           = '0;
  end

  // Inputs change 1 ns after the edge, away from every sampling edge, so
  // that the order of processes in one time step never matters
  always @(posedge clk_div4) begin
    real noise_i;
    real noise_q;
    #1;
    if (streaming) begin
      if (amplitude_hold == 0) begin
        amplitude      = $itor(amplitude_floor + $urandom_range(511 - amplitude_floor));
        amplitude_hold = 4 + $urandom_range(12);
      end
      amplitude_hold = amplitude_hold - 1;
      tone_phase     = tone_phase + TONE;
      if (tone_phase >= 1.0)
        tone_phase = tone_phase - 1.0;
      noise_i   = $itor($urandom_range(30)) - 15.0;
      noise_q   = $itor($urandom_range(30)) - 15.0;
      smp_valid = 1'b1;
      smp_i     = to_sample(amplitude * $cos(6.283185307179586 * tone_phase) + noise_i);
      smp_q     = to_sample(amplitude * $sin(6.283185307179586 * tone_phase) + noise_q);
    end else begin
      smp_valid = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  // Drivers run 1 ns after a clk_div2 edge and read what the monitor sampled
  // at that edge.
  logic        seen_ready;
  logic        seen_rvalid;
  logic [63:0] seen_rdata;
  int          seen_live_slot;

  task automatic tick();
    @(posedge clk_div2);
    #1;
  endtask

  // The request is taken at the first edge that samples cfg_valid and
  // cfg_ready both high.
  task automatic cfg_access(input logic write, input logic [11:0] address,
                            input logic [63:0] data, output logic [63:0] read_data);
    int waited;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = address;
    cfg_wdata = data;
    waited    = 0;
    do begin
      tick();
      waited++;
    end while (!seen_ready && waited < 1000);
    cfg_valid = 1'b0;
    check(waited < 1000, $sformatf("cfg_ready never rose for address 0x%03h", address));
    read_data = '0;
    if (!write) begin
      waited = 0;
      do begin
        tick();
        waited++;
      end while (!seen_rvalid && waited < 1000);
      check(waited < 1000, $sformatf("no cfg_rvalid for address 0x%03h", address));
      read_data = seen_rdata;
    end
  endtask

  task automatic cfg_write_word(input logic [11:0] address, input logic [63:0] data);
    logic [63:0] unused;
    cfg_access(1'b1, address, data, unused);
  endtask

  // Calibration entry with zero leakage seeds, then a hop that loads it
  task automatic load_gain(input int slot, input int channel, input int gain, input int phase_seed);
    logic [63:0] entry;
    entry        = '0;
    entry[11:0]  = 12'(phase_seed);
    entry[21:12] = 10'(gain);
    cfg_write_word(A_CAL + 12'(64 * slot + channel), entry);
    cfg_write_word(A_HOP, {50'd0, 6'(channel), 4'd0, 4'(slot)});
  endtask

  // ---------------------------------------------------------------------------
  // Port monitor
  // ---------------------------------------------------------------------------

  // Every live output is kept by slot and index. A request taken for a
  // free slot opens that slot's replay with its start (samples seen at the
  // ports before the request's edge, less 16), and one for a held or
  // missing slot is ignored. The slot is held from the next edge until the
  // edge of its pre_last, and replayed samples are given to the open replay
  // that pre_id names, since replays of held slots run interleaved.
  bit  monitoring;
  int  cycle;

  logic signed [15:0] live_i     [SLOTS][LIVE_DEPTH];
  logic signed [15:0] live_q     [SLOTS][LIVE_DEPTH];
  int                 live_cycle [SLOTS][LIVE_DEPTH];
  int                 live_count [SLOTS];
  int                 last_live_cycle [SLOTS];
  int                 latest_replay [SLOTS];
  int                 open_replay   [SLOTS];

  int  replays;
  int  replay_slot       [REPLAY_DEPTH];
  int  replay_start      [REPLAY_DEPTH];
  int  replay_expected   [REPLAY_DEPTH];
  int  replay_case       [REPLAY_DEPTH];
  int  replay_phase      [REPLAY_DEPTH];
  int  replay_request    [REPLAY_DEPTH];
  int  replay_last_live  [REPLAY_DEPTH];
  bit  replay_timed      [REPLAY_DEPTH];
  int  replay_length     [REPLAY_DEPTH];
  int  replay_age        [REPLAY_DEPTH];
  int  replay_latency    [REPLAY_DEPTH];
  int  replay_gap        [REPLAY_DEPTH];
  int  replay_round      [REPLAY_DEPTH];
  int  replay_next       [REPLAY_DEPTH];
  bit  replay_done       [REPLAY_DEPTH];
  bit  replay_overrun    [REPLAY_DEPTH];

  int          samples;
  int          sample_replay [SAMPLE_DEPTH];
  int          sample_index  [SAMPLE_DEPTH];
  logic [9:0]  sample_i      [SAMPLE_DEPTH];
  logic [9:0]  sample_q      [SAMPLE_DEPTH];

  bit  handover_open  [SLOTS];
  int  handover_index [SLOTS];
  int  handover_cycle [SLOTS];
  int  handover_id    [SLOTS];

  int  current_case;
  int  current_phase;
  int  current_round;
  int  ignored_requests;

  function automatic bit slot_held(input int slot);
    return slot >= 0 && slot < SLOTS && open_replay[slot] >= 0;
  endfunction

  function automatic int held_slots();
    int held;
    held = 0;
    for (int s = 0; s < SLOTS; s++)
      held += slot_held(s);
    return held;
  endfunction

  function automatic void take_request(input int slot);
    int id;
    int written;
    if (slot >= SLOTS || slot_held(slot)) begin
      ignored_requests++;
      return;
    end
    if (replays >= REPLAY_DEPTH) begin
      check(1'b0, $sformatf("replay record full at cycle %0d", cycle));
      return;
    end
    // The buffer counts a sample from its write, three cycles ahead of its
    // slot_valid, so a request sampled in those cycles starts one later.
    written = live_count[slot];
    if (last_live_cycle[slot] >= 0 && cycle - last_live_cycle[slot] >= PERIOD_DIV2 - 2)
      written++;

    // The bound of 250 ns holds only while no other slot is held, because a
    // slot requested later can be fetched first in the round robin.
    for (int s = 0; s < SLOTS; s++)
      if (slot_held(s) && replay_length[open_replay[s]] == 0)
        replay_timed[open_replay[s]] = 1'b0;

    id                    = replays;
    replays++;
    replay_slot[id]       = slot;
    replay_start[id]      = written - PREAMBLE;
    replay_expected[id]   = written - PREAMBLE;
    replay_case[id]       = current_case;
    replay_phase[id]      = current_phase;
    replay_request[id]    = cycle;
    replay_round[id]      = current_round;
    replay_last_live[id]  = last_live_cycle[slot];
    replay_timed[id]      = (held_slots() == 0);
    replay_length[id]     = 0;
    replay_latency[id]    = -1;
    replay_gap[id]        = -1;
    replay_next[id]       = -1;
    replay_done[id]       = 1'b0;
    replay_overrun[id]    = 1'b0;
    latest_replay[slot]   = id;
    open_replay[slot]     = id;
  endfunction

  function automatic logic [9:0] scaled(input logic signed [15:0] value);
    logic signed [15:0] shifted;
    shifted = value >>> 6;
    return shifted[9:0];
  endfunction

  function automatic bit same_sample(input int slot, input int index, input logic [9:0] i, input logic [9:0] q);
    if (index < 0 || index >= live_count[slot] || index >= LIVE_DEPTH)
      return 1'b0;
    return i == scaled(live_i[slot][index]) && q == scaled(live_q[slot][index]);
  endfunction

  function automatic string request_name(input int id);
    string name;
    case (replay_case[id])
      CASE_A:  name = "case A";
      CASE_B:  name = "case B";
      CASE_C:  name = "case C";
      default: name = $sformatf("case D, round %0d", replay_round[id]);
    endcase
    if (replay_phase[id] >= 1)
      name = $sformatf("%s, phase %0d", name, replay_phase[id]);
    else
      name = $sformatf("%s, %0d cycles after slot's last live output", name, replay_request[id] - replay_last_live[id]);
    return name;
  endfunction

  function automatic void take_replayed();
    int id;
    int slot;
    int index;
    if ($isunknown(pre_id)) begin
      check(1'b0, $sformatf("pre_valid at cycle %0d with pre_id unknown", cycle));
      return;
    end
    slot = int'(pre_id);
    if (!slot_held(slot)) begin
      check(1'b0, $sformatf("pre_valid at cycle %0d names slot %0d on pre_id, which is not held (%0d slots held)",
                            cycle, slot, held_slots()));
      return;
    end

    id    = open_replay[slot];
    index = replay_start[id] + replay_length[id];
    if (replay_length[id] == 0) begin
      // Where the first sample lies in the live record, so that the samples
      // after it are checked from there even when the start is wrong
      if (!same_sample(slot, index, pre_i, pre_q))
        for (int offset = -3; offset <= 3; offset++)
          if (replay_start[id] == replay_expected[id] && same_sample(slot, replay_expected[id] + offset, pre_i, pre_q))
            replay_start[id] = replay_expected[id] + offset;
      index = replay_start[id];
      check(replay_start[id] == replay_expected[id],
            $sformatf("slot %0d: replay requested at cycle %0d (%s) starts at index %0d, not at %0d (%0d live samples before the request, less 16)",
                      slot, replay_request[id], request_name(id), replay_start[id], replay_expected[id],
                      replay_expected[id] + PREAMBLE));
      replay_latency[id] = cycle - replay_request[id];
      replay_age[id]     = live_count[slot] - replay_expected[id];
      check(replay_age[id] < BUFFER_DEPTH,
            $sformatf("slot %0d: replay requested at cycle %0d (%s) starts %0d samples back when its first sample leaves at cycle %0d",
                      slot, replay_request[id], request_name(id), replay_age[id], cycle));
      if (replay_timed[id])
        check(replay_latency[id] * DIV2_NS <= LATENCY_NS,
              $sformatf("slot %0d: first replayed sample %0d cycles after the request at cycle %0d (%s), with no other slot held",
                        slot, replay_latency[id], replay_request[id], request_name(id)));
    end
    // Every replayed sample, not only the start, must leave before the
    // slot has written 64 samples past it
    if (live_count[slot] - index >= BUFFER_DEPTH && !replay_overrun[id]) begin
      replay_overrun[id] = 1'b1;
      check(1'b0, $sformatf("slot %0d: replay requested at cycle %0d (%s) sends index %0d when %0d samples have left live",
                            slot, replay_request[id], request_name(id), index, live_count[slot]));
    end
    if (samples < SAMPLE_DEPTH) begin
      sample_replay[samples] = id;
      sample_index[samples]  = index;
      sample_i[samples]      = pre_i;
      sample_q[samples]      = pre_q;
      samples++;
    end
    replay_length[id]++;

    // Handover: every sample up to the last replayed one has left live, and
    // none after it
    if (pre_last) begin
      check(live_count[slot] == index + 1,
            $sformatf("slot %0d: pre_last on index %0d at cycle %0d, but %0d live samples have left (request at cycle %0d)",
                      slot, index, cycle, live_count[slot], replay_request[id]));
      replay_done[id]       = 1'b1;
      replay_next[id]       = index + 1;
      handover_open[slot]   = 1'b1;
      handover_index[slot]  = index + 1;
      handover_cycle[slot]  = cycle;
      handover_id[slot]     = id;
      open_replay[slot]     = -1;
    end
  endfunction

  function automatic void take_live();
    int slot;
    int index;
    slot = int'(slot_id);
    if (slot >= SLOTS) begin
      check(1'b0, $sformatf("slot_id %0d at cycle %0d", slot, cycle));
      return;
    end
    index = live_count[slot];
    if (index < LIVE_DEPTH) begin
      live_i[slot][index]     = slot_i;
      live_q[slot][index]     = slot_q;
      live_cycle[slot][index] = cycle;
    end
    if (handover_open[slot]) begin
      check(index == handover_index[slot] && cycle > handover_cycle[slot],
            $sformatf("slot %0d: live index %0d at cycle %0d after pre_last on index %0d at cycle %0d",
                      slot, index, cycle, handover_index[slot] - 1, handover_cycle[slot]));
      replay_gap[handover_id[slot]] = cycle - handover_cycle[slot];
      handover_open[slot]           = 1'b0;
    end
    last_live_cycle[slot] = cycle;
    live_count[slot]++;
  endfunction

  bit ready_before;

  initial begin
    ready_before     = 1'b0;
    monitoring       = 1'b0;
    cycle            = 0;
    replays          = 0;
    samples          = 0;
    ignored_requests = 0;
    current_case     = 0;
    current_phase    = -1;
    current_round    = 0;
    for (int s = 0; s < SLOTS; s++) begin
      live_count[s]      = 0;
      last_live_cycle[s] = -1;
      latest_replay[s]   = -1;
      open_replay[s]     = -1;
      handover_open[s]   = 1'b0;
    end
  end

  always @(posedge clk_div2) begin
    seen_ready     = cfg_ready;
    seen_rvalid    = cfg_rvalid;
    seen_rdata     = cfg_rdata;
    seen_live_slot = (slot_valid === 1'b1) ? int'(slot_id) : -1;
    if (monitoring) begin
      cycle++;
      if ($isunknown({slot_valid, pre_valid, pre_last, cfg_ready, cfg_rvalid}))
        check(1'b0, $sformatf("unknown control output at cycle %0d", cycle));
      // One acceptance per request needs cfg_ready low after every high cycle
      if (cfg_ready === 1'b1 && ready_before)
        check(1'b0, $sformatf("cfg_ready high in two cycles in a row at cycle %0d", cycle));
      ready_before = (cfg_ready === 1'b1);

      // Held slots are those requested before this edge, and a replay's
      // slot stays held in the cycle of its pre_last
      if (pre_valid === 1'b1)
        check(slot_valid !== 1'b1 || slot_held(int'(slot_id)),
              $sformatf("pre_valid with slot_valid of slot %0d, which is not held, at clk_div2 cycle %0d",
                        slot_id, cycle));

      if (pre_req === 1'b1)
        take_request(int'(pre_slot));
      if (pre_valid === 1'b1)
        take_replayed();
      else if (pre_last === 1'b1)
        check(1'b0, $sformatf("pre_last without pre_valid at cycle %0d", cycle));
      if (slot_valid === 1'b1)
        take_live();
    end
  end

  // ---------------------------------------------------------------------------
  // Request drivers
  // ---------------------------------------------------------------------------

  // The partition samples the request at the next edge
  task automatic request(input int slot);
    pre_req  = 1'b1;
    pre_slot = 4'(slot);
    tick();
    pre_req  = 1'b0;
  endtask

  task automatic wait_div2(input int edges);
    repeat (edges)
      tick();
  endtask

  // Until an edge that samples a live output of the slot
  task automatic wait_live(input int slot);
    do
      tick();
    while (seen_live_slot != slot);
  endtask

  // Until every replay has ended and each slot has handed over to live
  task automatic wait_idle();
    int waited;
    bit open;
    waited = 0;
    do begin
      tick();
      waited++;
      open = 1'b0;
      for (int s = 0; s < SLOTS; s++)
        open |= slot_held(s) || handover_open[s];
    end while (open && waited < 4000);

    if (open)
      for (int s = 0; s < SLOTS; s++) begin
        if (slot_held(s))
          check(1'b0, $sformatf("slot %0d: replay requested at cycle %0d (%s) has sent %0d samples and no pre_last by cycle %0d",
                                s, replay_request[open_replay[s]], request_name(open_replay[s]),
                                replay_length[open_replay[s]], cycle));
        else if (handover_open[s])
          check(1'b0, $sformatf("slot %0d: no live sample after pre_last at cycle %0d, by cycle %0d",
                                s, handover_cycle[s], cycle));
      end
  endtask

  // All slots in the given order on consecutive cycles, the first one
  // sampled a given number of cycles after a live output of slot 0
  task automatic burst(input int order[$], input int offset);
    wait_live(0);
    wait_div2(offset - 1);
    foreach (order[k])
      request(order[k]);
    wait_idle();
  endtask

  // Every slot asks again as early as the combiner can, five cycles after
  // the sixteenth live sample that follows its handover. The first round
  // asks five cycles after each slot's next live sample, so every slot asks
  // within one slot period.
  task automatic succession(input int rounds);
    int target  [SLOTS];
    int pending [SLOTS];
    int made    [SLOTS];
    int left;
    int waited;
    for (int s = 0; s < SLOTS; s++) begin
      target[s]  = live_count[s];
      pending[s] = -1;
      made[s]    = 0;
    end
    left   = rounds * SLOTS;
    waited = 0;

    while (left > 0 && waited < 200000) begin
      int chosen;
      chosen = -1;

      // Due slots, a request taken at the edge after this one
      for (int s = 0; s < SLOTS; s++) begin
        if (target[s] < 0 && pending[s] >= 0 && replay_done[pending[s]])
          target[s] = replay_next[pending[s]] + PREAMBLE - 1;
        if (chosen < 0 && made[s] < rounds && target[s] >= 0 && target[s] < live_count[s] &&
            target[s] < LIVE_DEPTH && cycle + 1 >= live_cycle[s][target[s]] + REQUEST_DELAY)
          chosen = s;
      end

      if (chosen >= 0) begin
        current_round = made[chosen] + 1;
        request(chosen);
        pending[chosen] = latest_replay[chosen];
        check(pending[chosen] >= 0 && replay_request[pending[chosen]] == cycle,
              $sformatf("case D: request of slot %0d at cycle %0d not taken by the model", chosen, cycle));
        target[chosen] = -1;
        made[chosen]++;
        left--;
      end else begin
        tick();
      end
      waited++;
    end
    check(left == 0, $sformatf("case D: %0d requests not made by cycle %0d", left, cycle));
    current_round = 0;
    wait_idle();
  endtask

  // One request sampled a given number of cycles after a live output of the
  // slot, with no other slot held
  task automatic single(input int slot, input int phase);
    current_phase = phase;
    wait_live(slot);
    wait_div2(phase - 1);
    request(slot);
    wait_idle();
    current_phase = -1;
  endtask

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------

  function automatic bit saturated(input logic signed [15:0] value);
    return value == 16'sh7fff || value == -16'sh8000;
  endfunction

  int compared      [CASES];
  int compared_sat  [CASES];
  int weak_compares [CASES];
  int case_replays  [CASES];
  int case_min_gap  [CASES];
  int case_max_age  [CASES];
  int case_max_lat  [CASES];
  int case_max_len  [CASES];
  int case_timed    [CASES];
  int round_max_age [ROUNDS + 1];
  int mark_first    [SLOTS];
  int mark_end      [SLOTS];
  int mark_second   [SLOTS];
  int phase_min_gap [PERIOD_DIV2 + 1];
  int phase_replays [PERIOD_DIV2 + 1];
  int delay_replays [PERIOD_DIV2 + 1];
  int delay_shifted [PERIOD_DIV2 + 1];

  // Replayed samples against the live outputs of the same slot and index
  function automatic void compare_samples();
    for (int k = 0; k < samples; k++) begin
      int  id;
      int  slot;
      int  index;
      int  kind;
      bit  match;
      id    = sample_replay[k];
      slot  = replay_slot[id];
      index = sample_index[k];
      kind  = replay_case[id];
      if (index < 0 || index >= live_count[slot] || index >= LIVE_DEPTH) begin
        check(1'b0, $sformatf("slot %0d: replayed index %0d has no live output (%0d left live)",
                              slot, index, live_count[slot]));
        continue;
      end
      match = (sample_i[k] == scaled(live_i[slot][index])) && (sample_q[k] == scaled(live_q[slot][index]));
      if (!match) begin
        int found;
        found = -1;
        for (int j = index - 2 * BUFFER_DEPTH; j <= index + BUFFER_DEPTH; j++)
          if (j >= 0 && j < live_count[slot] && j < LIVE_DEPTH && found < 0 &&
              sample_i[k] == scaled(live_i[slot][j]) && sample_q[k] == scaled(live_q[slot][j]))
            found = j;
        check(1'b0, $sformatf("slot %0d replay %0d (request at cycle %0d): sample %0d is index %0d, (%0d, %0d) against live (%0d, %0d); it matches live index %0d",
                              slot, id, replay_request[id], index - replay_start[id], index,
                              $signed(sample_i[k]), $signed(sample_q[k]),
                              $signed(scaled(live_i[slot][index])), $signed(scaled(live_q[slot][index])), found));
      end else begin
        check(1'b1, "");
      end
      compared[kind]++;
      if (saturated(live_i[slot][index]) || saturated(live_q[slot][index]))
        compared_sat[kind]++;

      // An overwrite by index + 64 is seen only where the two samples differ
      if (index + BUFFER_DEPTH < live_count[slot] && index + BUFFER_DEPTH < LIVE_DEPTH &&
          scaled(live_i[slot][index]) == scaled(live_i[slot][index + BUFFER_DEPTH]) &&
          scaled(live_q[slot][index]) == scaled(live_q[slot][index + BUFFER_DEPTH]))
        weak_compares[kind]++;
    end
  endfunction

  // Each replay ran to its handover
  function automatic void summarize_replays();
    for (int c = 0; c < CASES; c++) begin
      case_replays[c] = 0;
      case_min_gap[c] = 1 << 30;
      case_max_age[c] = 0;
      case_max_lat[c] = 0;
      case_max_len[c] = 0;
      case_timed[c]   = 0;
    end
    for (int r = 0; r <= ROUNDS; r++)
      round_max_age[r] = 0;
    for (int p = 0; p <= PERIOD_DIV2; p++) begin
      phase_min_gap[p] = 1 << 30;
      phase_replays[p] = 0;
      delay_replays[p] = 0;
      delay_shifted[p] = 0;
    end
    for (int id = 0; id < replays; id++) begin
      int c;
      int delay;
      c = replay_case[id];
      check(replay_done[id],
            $sformatf("slot %0d: replay requested at cycle %0d (%s) never ended, %0d samples sent",
                      replay_slot[id], replay_request[id], request_name(id), replay_length[id]));
      check(!replay_done[id] || replay_gap[id] >= 1,
            $sformatf("slot %0d: replay requested at cycle %0d (%s) has no live sample after its pre_last",
                      replay_slot[id], replay_request[id], request_name(id)));
      case_replays[c]++;
      if (replay_gap[id] >= 1 && replay_gap[id] < case_min_gap[c])
        case_min_gap[c] = replay_gap[id];
      if (replay_age[id] > case_max_age[c])
        case_max_age[c] = replay_age[id];
      if (c == CASE_D && replay_round[id] <= ROUNDS && replay_age[id] > round_max_age[replay_round[id]])
        round_max_age[replay_round[id]] = replay_age[id];
      if (replay_timed[id])
        case_timed[c]++;
      if (replay_timed[id] && replay_latency[id] > case_max_lat[c])
        case_max_lat[c] = replay_latency[id];
      if (replay_length[id] > case_max_len[c])
        case_max_len[c] = replay_length[id];
      delay = replay_request[id] - replay_last_live[id];
      if (delay >= 1 && delay <= PERIOD_DIV2) begin
        delay_replays[delay]++;
        if (replay_start[id] != replay_expected[id])
          delay_shifted[delay]++;
      end
      if (replay_phase[id] >= 1) begin
        phase_replays[replay_phase[id]]++;
        if (replay_gap[id] >= 1 && replay_gap[id] < phase_min_gap[replay_phase[id]])
          phase_min_gap[replay_phase[id]] = replay_gap[id];
      end
    end
  endfunction

  // Consecutive live outputs of a slot that are equal after scaling
  function automatic int repeated_outputs();
    int repeats;
    repeats = 0;
    for (int s = 0; s < SLOTS; s++)
      for (int j = 1; j < live_count[s] && j < LIVE_DEPTH; j++)
        if (scaled(live_i[s][j]) == scaled(live_i[s][j - 1]) && scaled(live_q[s][j]) == scaled(live_q[s][j - 1]))
          repeats++;
    return repeats;
  endfunction

  // Latency of lone requests only
  function automatic string latency_text(input int c);
    if (case_timed[c] == 0)
      return "-";
    return $sformatf("%0.1f", case_max_lat[c] * DIV2_NS);
  endfunction

  // Checks at the end, the results table and the verdict, also after a
  // time-out
  bit timed_out = 1'b0;

  task automatic finish_bench();
    string line;
    monitoring = 1'b0;
    compare_samples();
    summarize_replays();
    check(replays > 0, "no replay was taken");
    check(ignored_requests == 3, $sformatf("%0d requests ignored by the model, 3 sent for a held or missing slot", ignored_requests));
    check(samples < SAMPLE_DEPTH, $sformatf("sample record full, %0d replayed samples", samples));
    for (int s = 0; s < SLOTS; s++)
      check(live_count[s] <= LIVE_DEPTH, $sformatf("live record of slot %0d full, %0d outputs", s, live_count[s]));

    $display("replay results at SLOTS = %0d", SLOTS);
    if (timed_out)
      $display("  timed out at clk_div2 cycle %0d, figures up to there", cycle);
    $display("  case  replays  samples  saturated  weak  min gap  max age  max length  lone  max latency");
    for (int c = CASE_A; c <= CASE_D; c++)
      $display("  %c     %7d  %7d  %9d  %4d  %7d  %7d  %10d  %4d  %8s ns", 8'(64 + c), case_replays[c],
               compared[c], compared_sat[c], weak_compares[c], (case_replays[c] > 0) ? case_min_gap[c] : -1,
               case_max_age[c], case_max_len[c], case_timed[c], latency_text(c));
    line = "  gap by request phase (C):";
    for (int p = 1; p <= PERIOD_DIV2; p++)
      line = {line, $sformatf(" %0d:%0d", p, (phase_replays[p] > 0) ? phase_min_gap[p] : -1)};
    $display("%s", line);
    line = "  starts off the rule / replays, by cycles since the slot's last live output:";
    for (int p = 1; p <= PERIOD_DIV2; p++)
      line = {line, $sformatf(" %0d:%0d/%0d", p, delay_shifted[p], delay_replays[p])};
    $display("%s", line);
    line = "  max age by round (D):";
    for (int r = 1; r <= ROUNDS; r++)
      line = {line, $sformatf(" %0d:%0d", r, round_max_age[r])};
    $display("%s", line);
    line = "  peak |slot_i|, |slot_q| of each slot, in cases C, A and D, then in B:";
    for (int s = 0; s < SLOTS; s++) begin
      int peak_first;
      int peak_second;
      peak_first  = 0;
      peak_second = 0;
      for (int j = 0; j < live_count[s] && j < LIVE_DEPTH; j++) begin
        int magnitude;
        magnitude = (live_i[s][j] < 0) ? -live_i[s][j] : live_i[s][j];
        if (live_q[s][j] < 0 && -live_q[s][j] > magnitude)
          magnitude = -live_q[s][j];
        else if (live_q[s][j] > magnitude)
          magnitude = live_q[s][j];
        if (j >= mark_first[s] && j < mark_end[s] && magnitude > peak_first)
          peak_first = magnitude;
        if (j >= mark_second[s] && magnitude > peak_second)
          peak_second = magnitude;
      end
      line = {line, $sformatf(" %0d/%0d", peak_first, peak_second)};
    end
    $display("%s", line);
    $display("  live outputs %0d, equal to the one before after scaling %0d", live_count.sum(), repeated_outputs());
    $display("replay maxima %5d  %4d %4d %4d %4d  %7s %7s %7s %7s", SLOTS,
             case_max_age[CASE_A], case_max_age[CASE_B], case_max_age[CASE_C], case_max_age[CASE_D],
             latency_text(CASE_A), latency_text(CASE_B), latency_text(CASE_C), latency_text(CASE_D));
    $display("replay: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d of %0d replay checks failed", failures, checks);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // Gains of case A and C, then of case B
  int gains_first  [MAX_SLOTS] = '{1023, 512, 300, 800, 128, 1000, 700, 450, 900, 640, 350, 1023};
  int gains_second [MAX_SLOTS] = '{1023, 1023, 900, 512, 1023, 256, 1023, 768, 1023, 600, 1023, 820};

  // Slot orders, of which each run takes the slots below SLOTS
  int table_mixed    [MAX_SLOTS] = '{0, 6, 1, 7, 2, 8, 3, 9, 4, 10, 5, 11};
  int table_random_1 [MAX_SLOTS] = '{5, 10, 2, 7, 0, 9, 3, 6, 11, 1, 4, 8};
  int table_random_2 [MAX_SLOTS] = '{3, 7, 1, 10, 6, 0, 8, 4, 2, 11, 5, 9};
  int table_extra    [MAX_SLOTS] = '{2, 6, 10, 0, 5, 9, 1, 7, 3, 11, 4, 8};
  int table_single   [MAX_SLOTS] = '{0, 3, 7, 1, 9, 4, 2, 11, 6, 5, 8, 10};

  int order_up[$];
  int order_down[$];
  int order_mixed[$];
  int order_random_1[$];
  int order_random_2[$];
  int order_extra[$];
  int single_slots[$];

  function automatic void take_present(input int slot_table[MAX_SLOTS], ref int order[$]);
    order.delete();
    foreach (slot_table[k])
      if (slot_table[k] < SLOTS)
        order.push_back(slot_table[k]);
  endfunction

  initial begin
    logic [63:0] info;

    rst_core_n = 1'b0;
    rst_div2_n = 1'b0;
    rst_div4_n = 1'b0;
    test_mode  = 1'b0;
    scan_en    = 1'b0;
    scan_in    = 2'b00;
    pre_req    = 1'b0;
    pre_slot   = 4'd0;
    cfg_valid  = 1'b0;
    cfg_write  = 1'b0;
    cfg_addr   = '0;
    cfg_wdata  = '0;
    checks     = 0;
    failures   = 0;
    check(SLOTS >= 4 && SLOTS <= MAX_SLOTS, $sformatf("SLOTS is %0d, outside 4 to %0d", SLOTS, MAX_SLOTS));

    for (int s = 0; s < SLOTS; s++) begin
      order_up.push_back(s);
      order_down.push_front(s);
    end
    take_present(table_mixed, order_mixed);
    take_present(table_random_1, order_random_1);
    take_present(table_random_2, order_random_2);
    take_present(table_single, single_slots);

    // A slot still held, the first missing slot and the last slot_id
    take_present(table_extra, order_extra);
    order_extra.push_back(order_extra[0]);
    order_extra.push_back(SLOTS);
    order_extra.push_back(15);

    // Reset released together, half a clk_core cycle before an edge that
    // all three clocks share
    repeat (32)
      @(posedge clk_core);
    do
      @(negedge clk_core);
    while (count != 2'd0);
    rst_core_n = 1'b1;
    rst_div2_n = 1'b1;
    rst_div4_n = 1'b1;
    tick();
    monitoring = 1'b1;
    streaming  = 1'b1;

    // Configuration: carriers and tracker gains
    cfg_access(1'b0, A_INFO, '0, info);
    check(info[3:0] == 4'(SLOTS), $sformatf("INFO gives %0d slots, the package %0d", info[3:0], SLOTS));
    for (int s = 0; s < SLOTS; s++)
      cfg_write_word(A_FREQ + 12'(s), {40'd0, 24'($rtoi((TONE - SLOT_OFFSET * (s + 1)) * 16777216.0))});
    for (int s = 0; s < SLOTS; s++)
      load_gain(s, 3 + s, gains_first[s], 400 * s);
    for (int s = 0; s < SLOTS; s++) begin
      cfg_access(1'b0, A_FREQ + 12'(s), '0, info);
      check(info[23:0] == 24'($rtoi((TONE - SLOT_OFFSET * (s + 1)) * 16777216.0)),
            $sformatf("FREQ of slot %0d reads 0x%0h", s, info));
    end

    // Every slot well past its first 16 samples
    wait_div2(PERIOD_DIV2 * 24);
    for (int s = 0; s < SLOTS; s++)
      mark_first[s] = live_count[s];

    // Case C: every alignment of a lone request within the slot's period
    current_case = CASE_C;
    foreach (single_slots[k])
      for (int phase = 1; phase <= PERIOD_DIV2; phase++)
        single(single_slots[k], phase);

    // Case A: all slots on consecutive cycles, in several orders
    current_case = CASE_A;
    burst(order_up, 1);
    burst(order_down, 5);
    burst(order_mixed, 9);
    burst(order_random_1, 13);
    burst(order_random_2, 16);
    burst(order_extra, 3);

    // Case D: the densest succession of replays
    current_case = CASE_D;
    succession(ROUNDS);

    // Case B: I/Q gain at its top so that the scaled outputs saturate, and
    // new tracker gains from other calibration entries
    current_case = CASE_B;
    for (int s = 0; s < SLOTS; s++)
      mark_end[s] = live_count[s];
    amplitude_floor = 380;
    cfg_write_word(A_IQ, 64'd4095);
    cfg_access(1'b0, A_IQ, '0, info);
    check(info == 64'd4095, $sformatf("IQ reads 0x%0h after a write of 0xfff", info));
    for (int s = 0; s < SLOTS; s++)
      load_gain(s, 30 + s, gains_second[s], 100 * s);
    wait_div2(PERIOD_DIV2 * 4);
    for (int s = 0; s < SLOTS; s++)
      mark_second[s] = live_count[s];
    burst(order_up, 7);
    burst(order_random_1, 11);
    for (int phase = 1; phase <= PERIOD_DIV2; phase += 3)
      single(1, phase);
    wait_div2(PERIOD_DIV2 * 70);

    finish_bench();
  end

  // Watchdog
  initial begin
    #(TIMEOUT_NS);
    $display("ERROR %0.1f ns: bench timed out at clk_div2 cycle %0d", $realtime, cycle);
    timed_out = 1'b1;
    checks++;
    failures++;
    finish_bench();
  end

endmodule
