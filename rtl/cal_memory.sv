// ---------------------------------------------------------------------------
// cal_memory.sv : calibration entries per slot and hop channel
// ---------------------------------------------------------------------------

module cal_memory
  import bsr_pkg::*;
(
  input  logic        clk_div2,
  input  logic        rst_div2_n,
  input  logic        test_mode,

  // seed_slot and seed_channel hold from the request until busy falls
  input  logic        seed_request,
  input  logic [3:0]  seed_slot,
  input  logic [5:0]  seed_channel,

  input  logic        host_request,
  input  logic        host_write,
  input  logic [3:0]  host_slot,
  input  logic [5:0]  host_channel,
  input  logic [41:0] host_data,

  output logic        busy,
  output logic        read_done,
  output logic        load_done,
  output logic [3:0]  load_slot,
  output logic [41:0] entry
);

  typedef enum logic [1:0] {
    IDLE,
    SECOND,
    RESULT
  } cal_state_t;

  // ---------------------------------------------------------------------------
  // Pending requests
  // ---------------------------------------------------------------------------

  logic        seed_pending;
  logic        host_pending;
  logic        pending_write;
  logic [3:0]  pending_slot;
  logic [5:0]  pending_channel;
  logic [41:0] pending_data;
  logic        seed_finish;
  logic        host_finish;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      seed_pending    <= 1'b0;
      host_pending    <= 1'b0;
      pending_write   <= 1'b0;
      pending_slot    <= '0;
      pending_channel <= '0;
      pending_data    <= '0;
    end else begin
      if (seed_request)
        seed_pending <= 1'b1;
      else if (seed_finish)
        seed_pending <= 1'b0;
      if (host_request) begin
        host_pending    <= 1'b1;
        pending_write   <= host_write;
        pending_slot    <= host_slot;
        pending_channel <= host_channel;
        pending_data    <= host_data;
      end else if (host_finish) begin
        host_pending <= 1'b0;
      end
    end
  end

  assign busy = seed_pending | host_pending;

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  // A request is served whole, and a waiting seed load goes first.
  cal_state_t state;
  logic       serving_seed;
  logic       use_seed;
  logic       write_access;
  logic       last_access;
  logic [1:0] position;

  assign use_seed     = (state == IDLE) ? seed_pending : serving_seed;
  assign write_access = !use_seed && pending_write;
  assign last_access  = (state == SECOND) || (position != 2'd1);

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n) begin
      state        <= IDLE;
      serving_seed <= 1'b0;
    end else begin
      case (state)
        IDLE : begin
          if (busy) begin
            serving_seed <= seed_pending;
            if (position == 2'd1)
              state <= SECOND;
            else if (!write_access)
              state <= RESULT;
          end
        end
        SECOND : begin
          state <= write_access ? IDLE : RESULT;
        end
        default : begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign seed_finish = (state == RESULT) && serving_seed;
  assign host_finish = (state == RESULT) ? !serving_seed : (busy && !use_seed && write_access && last_access);

  // ---------------------------------------------------------------------------
  // Word address
  // ---------------------------------------------------------------------------

  // Entry 50 s + c is 3 (16 s) plus 2 s + c, so only that small sum is divided.
  logic [3:0] access_slot;
  logic [5:0] access_channel;
  logic [6:0] partial_index;
  logic [7:0] group;
  logic       odd_word;
  logic [8:0] address;

  assign access_slot    = use_seed ? seed_slot : pending_slot;
  assign access_channel = use_seed ? seed_channel : pending_channel;
  assign partial_index  = {2'd0, access_slot, 1'b0} + {1'b0, access_channel};
  assign group          = {access_slot, 4'd0} + 8'(third(partial_index));
  assign position       = third_remainder(partial_index);
  assign odd_word       = (position == 2'd2) || (state == SECOND);
  assign address        = {group, odd_word};

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------

  logic        access;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  assign access     = busy && (state != RESULT);
  assign write_data = odd_word ? {2'd0, pending_data, pending_data[41:22]} : {pending_data[21:0], pending_data};

  always_comb begin
    if (state == SECOND)
      write_mask = 64'h0000_0000_000f_ffff;
    else if (position == 2'd0)
      write_mask = 64'h0000_03ff_ffff_ffff;
    else if (position == 2'd1)
      write_mask = 64'hffff_fc00_0000_0000;
    else
      write_mask = 64'h3fff_ffff_fff0_0000;
  end

  sram_512x64 u_sram (
    .clk        (clk_div2),
    .test_mode  (test_mode),
    .read       (access && !write_access),
    .write      (access && write_access),
    .address    (address),
    .write_data (write_data),
    .write_mask (write_mask),
    .read_data  (read_data)
  );

  // ---------------------------------------------------------------------------
  // Read result
  // ---------------------------------------------------------------------------

  logic [21:0] first_part;

  always_ff @(posedge clk_div2 or negedge rst_div2_n) begin
    if (!rst_div2_n)
      first_part <= '0;
    else if (state == SECOND)
      first_part <= read_data[63:42];
  end

  always_comb begin
    case (position)
      2'd0    : entry = read_data[41:0];
      2'd1    : entry = {read_data[19:0], first_part};
      default : entry = read_data[61:20];
    endcase
  end

  assign read_done = (state == RESULT) && !serving_seed;
  assign load_done = seed_finish;
  assign load_slot = seed_slot;

endmodule
