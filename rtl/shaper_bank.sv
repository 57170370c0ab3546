// One bank of 256 queues: demand FIFOs, bitmaps and pickers, queue refill,
// calendar, sweep and the bank's four memories.
// A selection registered in S1 addresses the state and configuration macros,
// the words are registered in S3, the queue bucket is refilled in S3 to S5 and
// the candidate leaves its register in S6. The write-back lands in S12. Cycles
// in which the allocator left the bank alone carry the sweep, which refreshes
// one queue per 256 cycles through the same pipeline and may run ahead of that
// schedule or fall behind it within set limits.
module shaper_bank
  import shaper_pkg::*;
#(
  parameter int BANK_ID = 0
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   scan_en,
  input  logic                                   init_busy,
  input  logic [7:0]                             init_address,
  input  logic [NOW_BITS-1:0]                    now,
  input  logic [SLOT_BITS-1:0]                   slot_index,
  input  logic                                   slot_start,
  input  logic [SLOT_SHIFT_BITS-1:0]             slot_shift,

  // Demands, index 0 read and 1 write
  input  logic [1:0]                             dem_valid,
  input  logic [1:0][INDEX_BITS-1:0]             dem_index,
  input  logic [1:0][LENGTH_BITS-1:0]            dem_length,
  output logic [1:0]                             dem_credit,
  output logic [1:0][1:0]                        cand_count,

  // Allocator and crossbar
  input  selection_t                             sel,
  output logic [VM_BITS-1:0]                     parent_vm,
  output candidate_t                             cand_out,
  output logic                                   cand_dir,
  input  writeback_t                             wb_in,
  input  logic                                   wb_dir,

  // Configuration access
  input  bank_access_t                           acc_in,
  output logic                                   acc_ready,
  output logic                                   config_request,
  output logic                                   acc_rsp_valid,
  output logic [127:0]                           acc_rsp_data,
  output logic                                   config_written_s7,

  // Status
  output logic [STAMP_BITS-1:0]                  latency_read,
  output logic [STAMP_BITS-1:0]                  latency_write,
  output logic [1:0]                             drop_second,
  output logic                                   forced_sweep,
  output logic [1:0]                             deferral
);

  // Sweep schedule: one queue owed per 256 cycles, up to 64 ahead, forced at
  // 128 behind
  localparam int SWEEP_INTERVAL_BITS = 8;
  localparam int SWEEP_OWED_BITS = 9;
  localparam logic signed [SWEEP_OWED_BITS-1:0] SWEEP_LEAD_LIMIT = SWEEP_OWED_BITS'(-64);
  localparam logic signed [SWEEP_OWED_BITS-1:0] SWEEP_FORCE_LEVEL = SWEEP_OWED_BITS'(128);
  localparam logic [31:0] GRANTED_MASK = 32'h03ff_ffff;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_QUIET,
    ACCESS_REQUEST,
    ACCESS_BUSY
  } access_state_t;

  // Selection and per-direction state
  selection_t                   selection;
  logic [1:0]                   consume;
  logic [1:0]                   offer_valid;
  logic [1:0][INDEX_BITS-1:0]   offer_index;
  logic [1:0][LENGTH_BITS-1:0]  offer_length;
  logic [1:0]                   offer_from_fifo;
  logic [1:0]                   direction_writeback;
  logic [1:0]                   direction_drain;
  logic [1:0]                   lock_buffered;
  logic                         lock_in_flight;
  logic [1:0]                   sweep_in_flight;
  logic [1:0][INDEX_BITS-1:0]   head_index;
  logic [1:0]                   head_in_flight;

  // S1
  logic                         s1_select;
  logic                         s1_direction;
  logic                         s1_candidate;
  logic                         s1_access;
  logic                         s1_free;
  logic                         s1_sweep;
  logic                         s1_operation;
  logic [INDEX_BITS-1:0]        s1_index;
  logic                         s1_state_read;
  logic                         s1_config_enable;
  logic                         s1_config_write;
  logic [1:0]                   s1_skip;

  // Stage flags
  logic [6:2]                   candidate_stage;
  logic [12:2]                  sweep_stage;
  logic [12:2]                  access_stage;
  logic                         s2_state_read;
  logic                         s2_config_read;
  logic                         s3_refill;

  // Stage data
  logic                         s2_clk;
  logic [INDEX_BITS-1:0]        s2_index;
  logic                         s2_direction;
  logic [LENGTH_BITS-1:0]       s2_length;
  logic                         s2_from_fifo;
  logic [STAMP_BITS-1:0]        s2_stamp;
  logic [1:0]                   s2_skip;
  logic                         s3_clk;
  logic [INDEX_BITS-1:0]        s3_index;
  logic                         s3_direction;
  logic [LENGTH_BITS-1:0]       s3_length;
  logic                         s3_from_fifo;
  logic [STAMP_BITS-1:0]        s3_stamp;
  logic [1:0]                   s3_skip;
  logic [63:0]                  s3_state_word;
  queue_half_t [1:0]            s3_half;
  queue_limits_t [1:0]          s3_limits;
  logic [QUEUE_TIME_BITS-1:0]   s3_tick;
  logic                         s4_clk;
  logic [INDEX_BITS-1:0]        s4_index;
  logic                         s4_direction;
  logic [LENGTH_BITS-1:0]       s4_length;
  logic [STAMP_BITS-1:0]        s4_stamp;
  logic [LIMIT_BITS-1:0]        s4_ceiling;
  logic [QUEUE_RATE_BITS-1:0]   s4_rate;
  logic [QUEUE_TIME_BITS-1:0]   s4_tick;
  logic [1:0]                   s4_skip;
  logic                         s5_clk;
  logic [INDEX_BITS-1:0]        s5_index;
  logic                         s5_direction;
  logic [LENGTH_BITS-1:0]       s5_length;
  logic [STAMP_BITS-1:0]        s5_stamp;
  logic [LIMIT_BITS-1:0]        s5_ceiling;
  logic [QUEUE_RATE_BITS-1:0]   s5_rate;
  logic [QUEUE_TIME_BITS-1:0]   s5_tick;
  logic [1:0]                   s5_skip;
  logic signed [1:0][QUEUE_BALANCE_BITS-1:0] s5_balance;

  // Candidate register
  logic                         candidate_clk;
  candidate_t                   candidate;

  // Memories
  logic [1:0][63:0]             state_read_data;
  logic [1:0][63:0]             state_word;
  logic [1:0]                   state_word_clk;
  logic [1:0]                   state_write_enable;
  logic                         state_write_valid;
  logic [INDEX_BITS-1:0]        state_write_index;
  logic [63:0]                  state_write_data;
  logic [63:0]                  state_write_mask;
  logic [INDEX_BITS-1:0]        config_address;
  logic [127:0]                 config_read_data;
  logic [127:0]                 config_word;
  logic                         config_word_clk;

  // Calendar drain
  logic                         drain_valid;
  logic                         drain_direction;
  logic [1:0]                   drain_word;
  logic [63:0]                  drain_bits;

  // Write-back
  logic                         writeback_valid;
  queue_half_t                  writeback_half;
  logic [STAMP_BITS-1:0]        latency_sample;

  // Sweep
  logic [SWEEP_INTERVAL_BITS-1:0] sweep_timer;
  logic                         sweep_tick;
  logic signed [SWEEP_OWED_BITS-1:0] sweep_owed;
  logic signed [SWEEP_OWED_BITS-1:0] sweep_owed_next;
  logic                         sweep_in_pipe;
  logic                         force_pending;
  logic                         force_now;
  logic [INDEX_BITS-1:0]        sweep_index;
  logic                         sweep_hold_clk;
  logic [INDEX_BITS-1:0]        sweep_write_index;
  logic [63:0]                  sweep_write_data;
  logic [63:0]                  sweep_write_mask;

  // Configuration access
  access_state_t                access_state;
  access_state_t                access_state_next;
  bank_access_t                 access;
  logic                         access_clk;
  logic                         lock_valid;
  logic [15:0]                  lock_group;
  logic [15:0]                  lock_bit;
  logic                         response_clk;

  // The slot length is already folded into slot_index by the time base.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SLOT_SHIFT_BITS-1:0]   unused_slot_shift;
  logic [BANK_BITS-1:0]         unused_writeback_bank;
  logic                         unused_access_valid;
  logic [NOW_BITS-1:0]          unused_now;
  /* verilator lint_on UNUSEDSIGNAL */

  assign unused_slot_shift = slot_shift;
  assign unused_writeback_bank = wb_in.queue_id[QUEUE_BITS-1:INDEX_BITS];
  assign unused_access_valid = access.valid;
  assign unused_now = now;

  // Selection register, acted on in S1
  always_ff @(posedge clk) begin
    if (rst) begin
      selection <= '0;
    end else begin
      selection <= sel;
    end
  end

  // Directions
  for (genvar d = 0; d < 2; d++) begin : g_direction
    shaper_bank_direction u_direction (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .demand_valid      (dem_valid[d]),
      .demand_index      (dem_index[d]),
      .demand_length     (dem_length[d]),
      .demand_credit     (dem_credit[d]),
      .drop_second       (drop_second[d]),
      .consume           (consume[d]),
      .offer_valid       (offer_valid[d]),
      .offer_index       (offer_index[d]),
      .offer_length      (offer_length[d]),
      .offer_from_fifo   (offer_from_fifo[d]),
      .force_idle        (force_now),
      .candidate_count   (cand_count[d]),
      .writeback_valid   (direction_writeback[d]),
      .writeback_index   (wb_in.queue_id[INDEX_BITS-1:0]),
      .writeback_granted (wb_in.granted),
      .drain_valid       (direction_drain[d]),
      .drain_word        (drain_word),
      .drain_bits        (drain_bits),
      .head_index        (head_index[d]),
      .head_in_flight    (head_in_flight[d]),
      .lock_valid        (lock_valid),
      .lock_index        (access.index),
      .lock_group        (lock_group),
      .lock_bit          (lock_bit),
      .lock_buffered     (lock_buffered[d])
    );
  end

  shaper_bank_flight u_flight (
    .clk             (clk),
    .rst             (rst),
    .push            (s1_candidate),
    .push_direction  (s1_direction),
    .push_index      (offer_index[s1_direction]),
    .pop             (writeback_valid),
    .head_index      (head_index),
    .head_in_flight  (head_in_flight),
    .lock_index      (access.index),
    .lock_in_flight  (lock_in_flight),
    .sweep_index     (sweep_index),
    .sweep_in_flight (sweep_in_flight)
  );

  // S1: one operation per cycle
  // The allocator never selects during initialization, because every count is 0.
  assign s1_select = selection.read || selection.write;
  assign s1_direction = selection.write;
  assign s1_candidate = s1_select && offer_valid[s1_direction];
  assign consume[0] = selection.read && offer_valid[0];
  assign consume[1] = selection.write && offer_valid[1];
  assign s1_access = selection.config_slot && !init_busy && access_state == ACCESS_REQUEST;
  assign s1_free = !selection.read && !selection.write && !selection.config_slot && !init_busy;
  assign s1_sweep = s1_free && sweep_owed > SWEEP_LEAD_LIMIT && !sweep_in_pipe;
  assign s1_operation = s1_candidate || s1_sweep || s1_access;

  always_comb begin
    if (s1_select) begin
      s1_index = offer_index[s1_direction];
    end else if (s1_sweep) begin
      s1_index = sweep_index;
    end else begin
      s1_index = access.index;
    end
  end

  assign s1_state_read = s1_candidate || s1_sweep || (s1_access && !access.write && !access.config_word);
  assign s1_config_enable = s1_candidate || s1_sweep || (s1_access && access.config_word);
  assign s1_config_write = s1_access && access.write && access.config_word;

  // Queue configuration write that moves the queue to another VM, in step
  // with S7 of its slot. The lanes end their holds at S8, which every
  // candidate that read the old word has passed.
  logic [7:2] config_write_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_write_stage <= '0;
    end else begin
      config_write_stage <= {config_write_stage[6:2], s1_config_write && access.release_holds};
    end
  end

  assign config_written_s7 = config_write_stage[7];

  // A sweep skips a half in flight, which its own write-back refreshes, and
  // both halves of a queue whose state write has passed S1 but not landed. That
  // write replaces the word at its S12, and a sweep that read the word before
  // it would land after it. Reads and configuration-word writes never stop the
  // sweep.
  for (genvar d = 0; d < 2; d++) begin : g_skip
    assign s1_skip[d] = sweep_in_flight[d] ||
                        (access_state == ACCESS_BUSY && access.write && !access.config_word &&
                         access.index == sweep_index);
  end

  // Stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_stage <= '0;
      sweep_stage <= '0;
      access_stage <= '0;
      s2_state_read <= 1'b0;
      s2_config_read <= 1'b0;
    end else begin
      candidate_stage <= {candidate_stage[5:2], s1_candidate};
      sweep_stage <= {sweep_stage[11:2], s1_sweep};
      access_stage <= {access_stage[11:2], s1_access};
      s2_state_read <= s1_state_read;
      s2_config_read <= s1_config_enable && !s1_config_write;
    end
  end

  // S2 data
  clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_operation),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_index <= s1_index;
    s2_direction <= s1_direction;
    s2_length <= offer_length[s1_direction];
    s2_from_fifo <= offer_from_fifo[s1_direction];
    s2_stamp <= selection.stamp;
    s2_skip <= s1_skip;
  end

  // S2: parent VM straight from the macro to the crossbar. This path is a
  // named timing exception, because registering it would cost the lane a cycle.
  assign parent_vm = config_read_data[127:120];

  // Macro output registers
  for (genvar m = 0; m < 2; m++) begin : g_state_word
    clock_gate u_state_word_gate (
      .clk         (clk),
      .enable      (s2_state_read && s2_index[7] == 1'(m)),
      .test_enable (scan_en),
      .gated_clk   (state_word_clk[m])
    );

    always_ff @(posedge state_word_clk[m]) begin
      state_word[m] <= state_read_data[m];
    end
  end

  clock_gate u_config_word_gate (
    .clk         (clk),
    .enable      (s2_config_read),
    .test_enable (scan_en),
    .gated_clk   (config_word_clk)
  );

  always_ff @(posedge config_word_clk) begin
    config_word <= config_read_data;
  end

  // S3 data
  clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (candidate_stage[2] || sweep_stage[2] || access_stage[2]),
    .test_enable (scan_en),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_index <= s2_index;
    s3_direction <= s2_direction;
    s3_length <= s2_length;
    s3_from_fifo <= s2_from_fifo;
    s3_stamp <= s2_stamp;
    s3_skip <= s2_skip;
  end

  // S3: words, queue tick of now, refill starts
  assign s3_state_word = s3_index[7] ? state_word[1] : state_word[0];
  assign s3_half[0] = s3_state_word[31:0];
  assign s3_half[1] = s3_state_word[63:32];
  assign s3_limits[0] = config_word[59:0];
  assign s3_limits[1] = config_word[119:60];
  assign s3_tick = now[QUEUE_TICK_SHIFT +: QUEUE_TIME_BITS];
  assign s3_refill = candidate_stage[3] || sweep_stage[3];

  for (genvar d = 0; d < 2; d++) begin : g_refill
    shaper_bank_refill u_refill (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .start      (s3_refill),
      .balance_in (s3_half[d].balance),
      .time_in    (s3_half[d].time_tick),
      .rate       (s3_limits[d].rate),
      .burst      (s3_limits[d].burst),
      .tick       (s3_tick),
      .balance    (s5_balance[d])
    );
  end

  // S4 and S5 data
  clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (s3_refill),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_index <= s3_index;
    s4_direction <= s3_direction;
    s4_length <= s3_from_fifo ? s3_length : s3_half[s3_direction].length;
    s4_stamp <= s3_stamp;
    s4_ceiling <= s3_limits[s3_direction].ceiling;
    s4_rate <= s3_limits[s3_direction].rate;
    s4_tick <= s3_tick;
    s4_skip <= s3_skip;
  end

  clock_gate u_s5_gate (
    .clk         (clk),
    .enable      (candidate_stage[4] || sweep_stage[4]),
    .test_enable (scan_en),
    .gated_clk   (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_index <= s4_index;
    s5_direction <= s4_direction;
    s5_length <= s4_length;
    s5_stamp <= s4_stamp;
    s5_ceiling <= s4_ceiling;
    s5_rate <= s4_rate;
    s5_tick <= s4_tick;
    s5_skip <= s4_skip;
  end

  // S6: candidate register
  clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate.valid <= 1'b1;
    candidate.queue_id <= {BANK_BITS'(BANK_ID), s5_index};
    candidate.length <= s5_length;
    candidate.stamp <= s5_stamp;
    candidate.balance <= s5_balance[s5_direction];
    candidate.time_tick <= s5_tick;
    candidate.ceiling <= s5_ceiling;
    candidate.rate <= s5_rate;
    cand_dir <= s5_direction;
  end

  always_comb begin
    cand_out = candidate;
    cand_out.valid = candidate_stage[6];
  end

  // Sweep result waits for its write slot in S12
  clock_gate u_sweep_hold_gate (
    .clk         (clk),
    .enable      (sweep_stage[5]),
    .test_enable (scan_en),
    .gated_clk   (sweep_hold_clk)
  );

  always_ff @(posedge sweep_hold_clk) begin
    sweep_write_index <= s5_index;
    sweep_write_data <= {6'd0, s5_tick, s5_balance[1], 6'd0, s5_tick, s5_balance[0]};
    sweep_write_mask <= {s5_skip[1] ? 32'd0 : GRANTED_MASK, s5_skip[0] ? 32'd0 : GRANTED_MASK};
  end

  // S12: write-back
  assign writeback_valid = wb_in.valid && !init_busy;
  assign writeback_half.length = wb_in.length;
  assign writeback_half.time_tick = wb_in.time_tick;
  assign writeback_half.balance = wb_in.balance;

  for (genvar d = 0; d < 2; d++) begin : g_writeback
    assign direction_writeback[d] = writeback_valid && wb_dir == 1'(d);
  end

  // State write port: write-back, sweep and state access each own the S12 of
  // their own S1, so they never meet.
  always_comb begin
    state_write_valid = 1'b0;
    state_write_index = wb_in.queue_id[INDEX_BITS-1:0];
    state_write_data = {writeback_half, writeback_half};
    state_write_mask = '0;
    if (init_busy) begin
      state_write_index = {1'b0, init_address[6:0]};
      state_write_data = '0;
      state_write_mask = '1;
    end else if (writeback_valid) begin
      state_write_valid = 1'b1;
      if (wb_in.granted) begin
        state_write_mask = wb_dir ? {GRANTED_MASK, 32'd0} : {32'd0, GRANTED_MASK};
      end else begin
        state_write_mask = wb_dir ? {32'hffff_ffff, 32'd0} : {32'd0, 32'hffff_ffff};
      end
    end else if (sweep_stage[12]) begin
      state_write_valid = 1'b1;
      state_write_index = sweep_write_index;
      state_write_data = sweep_write_data;
      state_write_mask = sweep_write_mask;
    end else if (access_stage[12] && access.write && !access.config_word) begin
      state_write_valid = 1'b1;
      state_write_index = access.index;
      state_write_data = access.data[63:0];
      state_write_mask = '1;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_state_enable
    assign state_write_enable[m] = init_busy ? !init_address[7] : state_write_valid && state_write_index[7] == 1'(m);
  end

  // Latency and deferral status
  assign latency_sample = now[STAMP_BITS-1:0] - wb_in.stamp;

  always_ff @(posedge clk) begin
    if (rst) begin
      latency_read <= '0;
      latency_write <= '0;
      deferral <= '0;
    end else begin
      if (direction_writeback[0] && latency_sample > latency_read) begin
        latency_read <= latency_sample;
      end
      if (direction_writeback[1] && latency_sample > latency_write) begin
        latency_write <= latency_sample;
      end
      deferral[0] <= direction_writeback[0] && !wb_in.granted;
      deferral[1] <= direction_writeback[1] && !wb_in.granted;
    end
  end

  // Calendar
  shaper_bank_calendar u_calendar (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .init_busy        (init_busy),
    .init_address     (init_address),
    .slot_start       (slot_start),
    .slot_index       (slot_index),
    .insert_valid     (writeback_valid && !wb_in.granted),
    .insert_direction (wb_dir),
    .insert_wait      (wb_in.wait_slots),
    .insert_index     (wb_in.queue_id[INDEX_BITS-1:0]),
    .drain_valid      (drain_valid),
    .drain_direction  (drain_direction),
    .drain_word       (drain_word),
    .drain_bits       (drain_bits)
  );

  assign direction_drain[0] = drain_valid && !drain_direction;
  assign direction_drain[1] = drain_valid && drain_direction;

  // Sweep schedule
  // The owed count grows at the end of every interval and falls with every
  // sweep. A force is armed at an interval end that leaves the count at the
  // force level and is dropped once a free cycle brings the count back under
  // it, so a bank that stays selected loses one slot per interval at most.
  assign sweep_tick = sweep_timer == '1;

  always_comb begin
    sweep_owed_next = sweep_owed;
    if (sweep_tick && !s1_sweep) begin
      sweep_owed_next = sweep_owed + SWEEP_OWED_BITS'(1);
    end else if (!sweep_tick && s1_sweep) begin
      sweep_owed_next = sweep_owed - SWEEP_OWED_BITS'(1);
    end
  end

  assign force_now = force_pending && !sweep_in_pipe;

  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      sweep_timer <= '0;
      sweep_owed <= '0;
      sweep_in_pipe <= 1'b0;
      force_pending <= 1'b0;
      sweep_index <= '0;
      forced_sweep <= 1'b0;
    end else begin
      sweep_timer <= sweep_timer + 1'b1;
      sweep_owed <= sweep_owed_next;
      if (s1_sweep) begin
        sweep_in_pipe <= 1'b1;
        sweep_index <= sweep_index + 1'b1;
      end else if (sweep_stage[12]) begin
        sweep_in_pipe <= 1'b0;
      end
      force_pending <= ((force_pending && !force_now) || sweep_tick) && sweep_owed_next >= SWEEP_FORCE_LEVEL;
      forced_sweep <= force_now;
    end
  end

  // Configuration access: hold it, lock its queue, wait until the queue is in
  // flight in neither direction, then ask the allocator for a slot.
  assign lock_valid = access_state != ACCESS_IDLE;

  always_comb begin
    access_state_next = access_state;
    case (access_state)
      ACCESS_IDLE: begin
        if (acc_in.valid && acc_ready) begin
          access_state_next = ACCESS_QUIET;
        end
      end
      ACCESS_QUIET: begin
        if (lock_buffered == '0 && !lock_in_flight) begin
          access_state_next = ACCESS_REQUEST;
        end
      end
      ACCESS_REQUEST: begin
        if (s1_access) begin
          access_state_next = ACCESS_BUSY;
        end
      end
      default: begin
        if (access_stage[12]) begin
          access_state_next = ACCESS_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      acc_ready <= 1'b0;
      config_request <= 1'b0;
      acc_rsp_valid <= 1'b0;
    end else begin
      access_state <= access_state_next;
      acc_ready <= access_state_next == ACCESS_IDLE && !init_busy;
      config_request <= access_state_next == ACCESS_REQUEST && !force_now;
      acc_rsp_valid <= access_stage[12];
    end
  end

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      (acc_in.valid && acc_ready),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access <= acc_in;
    lock_bit <= 16'd1 << acc_in.index[3:0];
  end

  // The pickers take the locked queue as one-hot group and bit, decoded here
  // when the access is taken, to keep a 256-bit decoder off their search.
  always_ff @(posedge clk) begin
    if (rst) begin
      lock_group <= '0;
    end else if (acc_in.valid && acc_ready) begin
      lock_group <= 16'd1 << acc_in.index[7:4];
    end else if (access_state_next == ACCESS_IDLE) begin
      lock_group <= '0;
    end
  end

  // Response word, taken in S3 and held until S13
  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access_stage[3]),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (access.write) begin
      acc_rsp_data <= '0;
    end else if (access.config_word) begin
      acc_rsp_data <= config_word;
    end else begin
      acc_rsp_data <= {64'd0, s3_state_word};
    end
  end

  // Memories
  assign config_address = init_busy ? init_address : s1_index;

  sram_1rw_256x128 u_config (
    .clk          (clk),
    .enable       (init_busy || s1_config_enable),
    .write_enable (init_busy || s1_config_write),
    .address      (config_address),
    .write_data   (init_busy ? 128'd0 : access.data),
    .read_data    (config_read_data)
  );

  for (genvar m = 0; m < 2; m++) begin : g_state
    sram_1r1w_128x64 u_state (
      .clk           (clk),
      .read_enable   (s1_state_read && s1_index[7] == 1'(m)),
      .read_address  (s1_index[6:0]),
      .read_data     (state_read_data[m]),
      .write_enable  (state_write_enable[m]),
      .write_address (state_write_index[6:0]),
      .write_data    (state_write_data),
      .write_mask    (state_write_mask)
    );
  end

endmodule
