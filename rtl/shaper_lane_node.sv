// One node level of a lane (the VM or the tenant buckets of one direction)
//
// The state word read from memory is refilled in S6 to S8 to the node tick of
// S9. Writes that the memory read missed are picked up on the way, from a
// one-entry history and then from one holder per stage, and such a word is at
// most a few cycles old, so its refill is zero or one rate. In S9 the previous
// decision's word is taken instead when the ids match, and the loop only adds
// constants prepared in S7 and S8 to it and picks a length compare of S8. The
// node's wait for a refusal is formed in S10 by comparing the decided balance
// with a reach and a slot's refill prepared in S8 and S9, as a step code that
// the decision combines with the other levels.
module shaper_lane_node
  import shaper_pkg::*;
#(
  parameter int FIRST_STAGE = 4,
  parameter int ID_BITS     = VM_BITS,
  parameter bit HAS_CEILING = 1'b1,
  parameter bit PAYS_PARENT = 1'b0,
  parameter bit WRITE_KEEPS_HOLD_EPOCH = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [25:0]                now,
  input  logic                       age_epoch,
  input  logic [SLOT_SHIFT_BITS-1:0] slot_shift,
  input  logic signed [7:0]          ticks_gone_s7,
  input  logic                       release_s8,

  input  logic                       active_first,
  input  logic                       writes_first,
  input  logic                       overwrite_first,
  input  logic [ID_BITS-1:0]         id_first,

  input  node_state_t                base_s6,
  input  logic                       same_hold_s6,

  input  logic [NODE_RATE_BITS-1:0]  rate_s7,
  input  logic [INVERSE_BITS-1:0]    inverse_s7,
  input  logic [LIMIT_BITS-1:0]      burst_s7,
  input  logic [LIMIT_BITS-1:0]      ceiling_s7,
  input  logic [12:0]                length_bytes_s7,
  input  logic [QUEUE_BITS-1:0]      queue_s8,
  input  logic [QUEUE_BITS-1:0]      queue_s9,
  input  logic [LENGTH_BITS-1:0]     length_s8,
  input  logic [LENGTH_BITS-1:0]     length_s9,

  output logic                       enough_s9,
  output logic                       pass_s9,
  output logic                       hold_other_s9,
  output logic                       longer_s9,
  output logic                       pays_both_s9,
  output logic [LENGTH_BITS-1:0]     hold_length_next_s8,
  output logic                       forward_next_s8,
  input  logic [LENGTH_BITS-1:0]     parent_hold_length_s8,
  input  logic                       parent_forward_next_s8,
  input  logic                       parent_take_hold_s9,
  output logic                       pays_parent_held_s9,
  input  logic                       grant_s9,
  input  logic                       take_hold_s9,
  output logic [HOLD_EPOCH_BITS-1:0]  hold_epoch_s9,
  input  logic [HOLD_EPOCH_BITS-1:0]  hold_epoch_next_s9,
  output node_state_t                state_s9,

  output logic                       write_enable_s10,
  output logic [ID_BITS-1:0]         write_id_s10,
  output node_state_t                write_word_s10,
  output logic [WAIT_STEPS-1:0]      wait_steps_s10
);

  localparam int SUM_BITS     = 25;
  localparam int BYTES_BITS   = LIMIT_BITS + 6;
  localparam int LOOP_BITS    = NODE_BALANCE_BITS + 1;
  localparam int DEFICIT_BITS = HAS_CEILING ? NODE_BALANCE_BITS : 16;
  localparam int NODE_COUNT   = 1 << ID_BITS;

  // Reach of a refusal in bytes: the balance that the node must exceed to
  // pay, plus the refill of the slot's ticks already gone
  localparam int REACH_BITS   = 26;
  localparam int REFILL_BITS  = NODE_RATE_BITS + SLOT_SHIFT_MAX + 3;

  typedef logic signed [SUM_BITS-1:0]          sum_t;
  typedef logic signed [LOOP_BITS-1:0]         loop_sum_t;
  typedef logic signed [NODE_BALANCE_BITS-1:0] balance_t;
  typedef logic signed [REACH_BITS-1:0]        reach_t;

  // A write seen after the memory read, as its balance at its own tick
  typedef struct packed {
    logic                   valid;
    balance_t               balance;
    logic                   hold_valid;
    logic [QUEUE_BITS-1:0]  hold_queue;
    logic [LENGTH_BITS-1:0] hold_length;
    logic [HOLD_EPOCH_BITS-1:0] hold_epoch;
    logic                   tick_lsb;
  } snoop_t;

  function automatic sum_t widen(input balance_t value);
    return sum_t'(value);
  endfunction

  function automatic sum_t demand_bytes(input logic [LENGTH_BITS-1:0] units_less_one);
    return sum_t'({7'(units_less_one) + 7'd1, 6'd0});
  endfunction

  function automatic logic sees(input logic valid, input logic [ID_BITS-1:0] entry_id,
                                input logic [ID_BITS-1:0] id);
    return valid && entry_id == id;
  endfunction

  // Slot flags by stage
  // The stage arrays run from 10 down. Declared upwards, the VM level's registers inside the lane
  // failed the sign-off's rtl check, although the netlist was the same.
  logic               active    [10:FIRST_STAGE];
  logic               writes    [10:FIRST_STAGE];
  logic               overwrite [10:FIRST_STAGE];
  logic [ID_BITS-1:0] id        [10:FIRST_STAGE];
  logic               stage_clk [10:FIRST_STAGE+1];

  assign active[FIRST_STAGE]    = active_first;
  assign writes[FIRST_STAGE]    = writes_first;
  assign overwrite[FIRST_STAGE] = overwrite_first;
  assign id[FIRST_STAGE]        = id_first;

  for (genvar stage = FIRST_STAGE + 1; stage <= 10; stage++) begin : g_stage
    clock_gate u_gate (
      .clk         (clk),
      .enable      (active[stage-1]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        active[stage]    <= 1'b0;
        writes[stage]    <= 1'b0;
        overwrite[stage] <= 1'b0;
      end else begin
        active[stage]    <= active[stage-1];
        writes[stage]    <= writes[stage-1] & active[stage-1];
        overwrite[stage] <= overwrite[stage-1] & active[stage-1];
      end
    end

    logic [ID_BITS-1:0] id_q;

    always_ff @(posedge stage_clk[stage]) begin
      id_q <= id[stage-1];
    end

    assign id[stage] = id_q;
  end

  // Write bus of the decision in S10, and the write one cycle before
  snoop_t             bus;
  logic [ID_BITS-1:0] bus_id;
  snoop_t             history;
  logic [ID_BITS-1:0] history_id;
  logic               bus_valid;

  always_ff @(posedge clk) begin
    history    <= bus;
    history_id <= bus_id;
    if (rst) begin
      history.valid <= 1'b0;
    end
  end

  // Holders of missed writes, FIRST_STAGE+1 to S8. A holder belongs to its
  // stage's id, so it keeps no id of its own.
  snoop_t holder [8:FIRST_STAGE+1];

  for (genvar stage = FIRST_STAGE + 1; stage <= 8; stage++) begin : g_holder
    snoop_t holder_q;
    snoop_t older;

    // The first holder also takes the write of the memory read's own cycle
    if (stage == FIRST_STAGE + 1) begin : g_first
      always_comb begin
        older = history;
        older.valid = sees(history.valid, history_id, id[stage-1]);
      end
    end else begin : g_next
      assign older = holder[stage-1];
    end

    always_ff @(posedge stage_clk[stage]) begin
      if (sees(bus.valid, bus_id, id[stage-1])) begin
        holder_q <= bus;
      end else begin
        holder_q <= older;
      end
    end

    assign holder[stage] = holder_q;
  end

  // Elapsed node ticks up to S9
  logic [NODE_TIME_BITS-1:0] tick_s9_at_s6;
  logic [NODE_TIME_BITS-1:0] elapsed_s6;

  assign tick_s9_at_s6 = NODE_TIME_BITS'((now + 26'd3) >> 6);
  assign elapsed_s6    = tick_s9_at_s6 - base_s6.time_tick;

  logic [NODE_TIME_BITS-1:0]           elapsed_s7;
  balance_t                            base_balance_s7;
  logic [NODE_TIME_BITS-1:0]           base_time_s7;
  logic                                base_hold_valid_s7;
  logic [QUEUE_BITS-1:0]               base_hold_queue_s7;
  logic [LENGTH_BITS-1:0]              base_hold_length_s7;
  logic [HOLD_EPOCH_BITS-1:0]          base_hold_epoch_s7;
  logic                                same_hold_s7;

  always_ff @(posedge stage_clk[7]) begin
    elapsed_s7          <= elapsed_s6;
    base_balance_s7     <= base_s6.balance;
    base_time_s7        <= base_s6.time_tick;
    base_hold_valid_s7  <= base_s6.hold_valid;
    base_hold_queue_s7  <= base_s6.hold_queue;
    base_hold_length_s7 <= base_s6.hold_length;
    base_hold_epoch_s7  <= base_s6.hold_epoch;
    same_hold_s7        <= same_hold_s6;
  end

  // Refill product, saturated where it exceeds any burst
  logic [NODE_RATE_BITS+NODE_TIME_BITS-1:0] product_s7;
  logic [SUM_BITS-2:0]                      refill_s7;

  assign product_s7 = rate_s7 * elapsed_s7;
  assign refill_s7  = (product_s7 >= (1 << (SUM_BITS - 2))) ? (SUM_BITS-1)'(1 << (SUM_BITS - 2))
                                                            : product_s7[SUM_BITS-2:0];

  // Constants of the rules. A tenant has no ceiling.
  logic [LIMIT_BITS-1:0] ceiling_units_s7;
  sum_t                  length_s7;
  sum_t                  burst_bytes_s7;
  sum_t                  ceiling_bytes_s7;
  sum_t                  burst_minus_length_s7;
  sum_t                  increment_s7;
  logic                  tick_at_s9;

  assign ceiling_units_s7      = HAS_CEILING ? ceiling_s7 : '0;
  assign length_s7             = sum_t'(length_bytes_s7);
  assign burst_bytes_s7        = sum_t'({burst_s7, 6'd0});
  assign ceiling_bytes_s7      = sum_t'({ceiling_units_s7, 6'd0});
  assign burst_minus_length_s7 = burst_bytes_s7 - length_s7;

  // The forwarded word is one cycle old, so it gains one rate if S9 opens a tick
  assign tick_at_s9   = now[5:0] == 6'd62;
  assign increment_s7 = tick_at_s9 ? sum_t'(rate_s7) : '0;

  // Refill of the slot's ticks gone, for the wait
  reach_t gone_refill_s7;

  assign gone_refill_s7 = REACH_BITS'(ticks_gone_s7 * $signed({1'b0, rate_s7}));

  // Age of the node, read for the memory word
  logic [1:0] age [NODE_COUNT];
  logic       age_clk;

  clock_gate u_age_gate (
    .clk         (clk),
    .enable      (rst | age_epoch | bus.valid),
    .test_enable (scan_en),
    .gated_clk   (age_clk)
  );

  always_ff @(posedge age_clk) begin
    for (int node = 0; node < NODE_COUNT; node++) begin
      if (rst) begin
        age[node] <= 2'd0;
      end else if (bus.valid && bus_id == ID_BITS'(node)) begin
        age[node] <= 2'd0;
      end else if (age_epoch && age[node] != 2'd3) begin
        age[node] <= age[node] + 2'd1;
      end
    end
  end

  // Released holds
  // A release marks every node, and the next slot that writes a node takes its
  // mark in S8. That slot finds the node holding for nobody, so its write-back
  // ends the hold. Slots behind it see the write-back, not the mark.
  logic [NODE_COUNT-1:0] released;
  logic                  released_clk;

  clock_gate u_released_gate (
    .clk         (clk),
    .enable      (rst | release_s8 | writes[7]),
    .test_enable (scan_en),
    .gated_clk   (released_clk)
  );

  always_ff @(posedge released_clk) begin
    for (int node = 0; node < NODE_COUNT; node++) begin
      if (rst) begin
        released[node] <= 1'b0;
      end else if (release_s8) begin
        released[node] <= 1'b1;
      end else if (writes[7] && id[7] == ID_BITS'(node)) begin
        released[node] <= 1'b0;
      end
    end
  end

  // S8 registers. The forwarding terms are each as wide as their range: the
  // increment is at most one rate, and lengths, bursts and ceilings stay below
  // 2^21 bytes. The deficit term subtracts the ceiling too.
  logic                                full_s8;
  logic [SUM_BITS-2:0]                 refill_s8;
  balance_t                            base_balance_s8;
  logic [NODE_TIME_BITS-1:0]           base_time_s8;
  logic                                base_hold_valid_s8;
  logic [QUEUE_BITS-1:0]               base_hold_queue_s8;
  logic [LENGTH_BITS-1:0]              base_hold_length_s8;
  logic [HOLD_EPOCH_BITS-1:0]          base_hold_epoch_s8;
  logic                                same_hold_s8;
  logic [NODE_RATE_BITS-1:0]           rate_s8;
  logic                                saturated_s8;
  logic                                released_s8;
  reach_t                              need_s8;
  reach_t                              gone_refill_s8;
  sum_t                                minus_length_s8;
  sum_t                                minus_burst_s8;
  logic [LIMIT_BITS-1:0]               burst_s8;
  logic signed [BYTES_BITS:0]          burst_minus_length_s8;
  logic                                burst_enough_s8;
  logic [NODE_RATE_BITS-1:0]           forward_increment_s8;
  logic signed [DEFICIT_BITS-1:0]      forward_minus_length_s8;
  logic signed [BYTES_BITS:0]          forward_over_burst_s8;

  always_ff @(posedge stage_clk[8]) begin
    full_s8                 <= age[id[7]] == 2'd3 && rate_s7 != '0 && !overwrite[7];
    released_s8             <= released[id[7]];
    refill_s8               <= refill_s7;
    base_balance_s8         <= base_balance_s7;
    base_time_s8            <= base_time_s7;
    base_hold_valid_s8      <= base_hold_valid_s7;
    base_hold_queue_s8      <= base_hold_queue_s7;
    base_hold_length_s8     <= base_hold_length_s7;
    base_hold_epoch_s8      <= base_hold_epoch_s7;
    same_hold_s8            <= same_hold_s7;
    rate_s8                 <= rate_s7;
    saturated_s8            <= inverse_s7 == '0 || inverse_s7 == '1;
    need_s8                 <= reach_t'(length_s7) - reach_t'(ceiling_bytes_s7);
    gone_refill_s8          <= gone_refill_s7;
    minus_length_s8         <= -length_s7;
    minus_burst_s8          <= -burst_bytes_s7;
    burst_s8                <= burst_s7;
    burst_minus_length_s8   <= (BYTES_BITS+1)'(burst_minus_length_s7);
    burst_enough_s8         <= !burst_minus_length_s7[SUM_BITS-1];
    forward_increment_s8    <= tick_at_s9 ? rate_s7 : '0;
    forward_minus_length_s8 <= DEFICIT_BITS'(increment_s7 - length_s7);
    forward_over_burst_s8   <= (BYTES_BITS+1)'(increment_s7 - burst_bytes_s7);
  end

  // Room for the candidate, without and with the refill increment of a
  // forwarded word and against the burst: the length less the ceiling,
  // negated. A tenant has no ceiling, so its terms are the length terms.
  sum_t room_s8;
  sum_t forward_room_s8;
  sum_t burst_room_s8;

  // S8: choose the newest word and refill it
  logic [NODE_TIME_BITS-1:0] tick_s9_at_s8;
  logic                      from_bus;
  logic                      from_holder;
  logic                      from_memory;
  balance_t                  seen_balance;
  logic                      seen_hold_valid;
  logic [QUEUE_BITS-1:0]     seen_hold_queue;
  logic [LENGTH_BITS-1:0]    seen_hold_length;
  logic                      seen_increment;
  sum_t                      source_balance;
  sum_t                      source_add;
  logic                      source_full;
  balance_t                  refilled;
  sum_t                      refilled_minus_length;
  sum_t                      refilled_over_burst;
  logic                      capped;
  logic                      source_hold_valid;
  logic [QUEUE_BITS-1:0]     source_hold_queue;
  logic [LENGTH_BITS-1:0]    source_hold_length;
  logic [HOLD_EPOCH_BITS-1:0] source_hold_epoch;
  logic [NODE_TIME_BITS-1:0] source_time;

  assign tick_s9_at_s8 = NODE_TIME_BITS'((now + 26'd1) >> 6);

  assign from_bus    = sees(bus.valid, bus_id, id[8]) && !overwrite[8];
  assign from_holder = !from_bus && holder[8].valid && !overwrite[8];
  assign from_memory = !from_bus && !from_holder;

  always_comb begin
    seen_balance     = from_bus ? bus.balance : holder[8].balance;
    seen_hold_valid  = from_bus ? bus.hold_valid : holder[8].hold_valid;
    seen_hold_queue  = from_bus ? bus.hold_queue : holder[8].hold_queue;
    seen_hold_length = from_bus ? bus.hold_length : holder[8].hold_length;
    seen_increment   = (from_bus ? bus.tick_lsb : holder[8].tick_lsb) != tick_s9_at_s8[0];
  end

  assign source_balance = from_memory ? widen(base_balance_s8) : widen(seen_balance);
  assign source_add     = from_memory ? sum_t'(refill_s8)
                                      : (seen_increment ? sum_t'(rate_s8) : '0);
  assign source_full    = from_memory && full_s8;

  assign refilled              = balance_t'(source_balance + source_add);
  assign refilled_minus_length = source_balance + source_add + minus_length_s8;
  assign refilled_over_burst   = source_balance + source_add + minus_burst_s8;
  assign capped                = source_full || !refilled_over_burst[SUM_BITS-1];

  assign source_hold_valid  = (!released_s8 || overwrite[8]) && (from_memory ? base_hold_valid_s8 : seen_hold_valid);
  assign source_hold_queue  = from_memory ? base_hold_queue_s8 : seen_hold_queue;
  assign source_hold_length = from_memory ? base_hold_length_s8 : seen_hold_length;
  assign source_time        = from_memory ? base_time_s8
                                          : tick_s9_at_s8 - NODE_TIME_BITS'(seen_increment);

  // Hold epoch. A state write's word replaces the node's other fields, but
  // its epoch is the node's newest, taken as a decision takes it: from the
  // write bus, a holder or the macro in S8, or from the decision ahead in S9.
  logic epoch_from_bus;
  logic epoch_from_holder;
  logic epoch_forward_next;

  assign epoch_from_bus     = sees(bus.valid, bus_id, id[8]);
  assign epoch_from_holder  = !epoch_from_bus && holder[8].valid;
  assign epoch_forward_next = active[8] && writes[9] && id[9] == id[8];

  assign source_hold_epoch = epoch_from_bus ? bus.hold_epoch
                             : (epoch_from_holder ? holder[8].hold_epoch : base_hold_epoch_s8);

  // Length compares for a take-over, one per word that S9 may see. The
  // forwarded word's holder is the decision now in S9 if it takes the hold, so
  // only the choice between the prepared compares waits for that decision.
  logic                   forward_next;
  logic                   longer_than_source;
  logic                   longer_than_decided;
  logic                   longer_than_kept;
  logic [LENGTH_BITS-1:0] hold_length_old;

  assign forward_next        = active[8] && writes[9] && id[9] == id[8] && !overwrite[8];
  assign longer_than_source  = length_s8 > source_hold_length;
  assign longer_than_decided = length_s8 > length_s9;
  assign longer_than_kept    = length_s8 > hold_length_old;

  // Room for the candidate and the held demand together. A forwarded word
  // holds for the decision now in S9 if it takes the hold, so both held
  // lengths are prepared and that decision only picks one.
  sum_t refilled_room;
  sum_t source_held;
  sum_t refilled_room_held;
  sum_t burst_room_held;
  sum_t decided_held;
  sum_t kept_held;
  sum_t forward_room_decided;
  sum_t forward_room_kept;
  sum_t burst_room_decided;
  sum_t burst_room_kept;

  assign refilled_room        = source_balance + source_add + room_s8;
  assign source_held          = demand_bytes(source_hold_length);
  assign refilled_room_held   = refilled_room - source_held;
  assign burst_room_held      = burst_room_s8 - source_held;
  assign decided_held         = demand_bytes(length_s9);
  assign kept_held            = demand_bytes(hold_length_old);
  assign forward_room_decided = forward_room_s8 - decided_held;
  assign forward_room_kept    = forward_room_s8 - kept_held;
  assign burst_room_decided   = burst_room_s8 - decided_held;
  assign burst_room_kept      = burst_room_s8 - kept_held;

  // S9 registers
  logic                                forward_s9;
  balance_t                            pipe_balance_s9;
  loop_sum_t                           source_minus_length;
  balance_t                            pipe_minus_length_s9;
  logic                                pipe_enough_s9;
  logic                                pipe_hold_valid_s9;
  logic [QUEUE_BITS-1:0]               pipe_hold_queue_s9;
  logic [LENGTH_BITS-1:0]              pipe_hold_length_s9;
  logic [HOLD_EPOCH_BITS-1:0]          pipe_hold_epoch_s9;
  logic                                pipe_hold_other_s9;
  logic                                longer_s9_q;
  logic                                pipe_pays_both_s9;
  logic signed [BYTES_BITS+1:0]        forward_room_held_s9;
  logic                                forward_burst_held_s9;
  balance_t                            exact_balance_s9;
  logic [NODE_TIME_BITS-1:0]           exact_time_s9;
  logic [NODE_RATE_BITS-1:0]           forward_increment_s9;
  logic signed [DEFICIT_BITS-1:0]      forward_minus_length_s9;
  logic signed [BYTES_BITS:0]          forward_over_burst_s9;
  logic [LIMIT_BITS-1:0]               burst_s9;
  logic signed [BYTES_BITS:0]          burst_minus_length_s9;
  logic                                burst_enough_s9;
  logic                                released_s9;
  logic                                saturated_s9;
  reach_t                              free_reach_s9;
  logic [REFILL_BITS-1:0]              slot_refill_s9;

  assign source_minus_length = capped ? loop_sum_t'(burst_minus_length_s8) : loop_sum_t'(refilled_minus_length);

  always_ff @(posedge stage_clk[9]) begin
    pipe_balance_s9         <= capped ? balance_t'({burst_s8, 6'd0}) : refilled;
    pipe_minus_length_s9    <= balance_t'(source_minus_length);
    pipe_enough_s9          <= (source_full || !refilled_minus_length[SUM_BITS-1]) && burst_enough_s8;
    pipe_hold_valid_s9      <= source_hold_valid;
    pipe_hold_queue_s9      <= source_hold_queue;
    pipe_hold_length_s9     <= source_hold_length;
    pipe_hold_epoch_s9      <= source_hold_epoch;
    pipe_hold_other_s9      <= source_hold_valid && (overwrite[8] || source_hold_queue != queue_s8);
    longer_s9_q             <= forward_next ? (take_hold_s9 ? longer_than_decided : longer_than_kept)
                                            : longer_than_source;
    pipe_pays_both_s9       <= (source_full || !refilled_room_held[SUM_BITS-1]) && !burst_room_held[SUM_BITS-1];
    forward_room_held_s9    <= (BYTES_BITS+2)'(take_hold_s9 ? forward_room_decided : forward_room_kept);
    forward_burst_held_s9   <= take_hold_s9 ? !burst_room_decided[SUM_BITS-1] : !burst_room_kept[SUM_BITS-1];
    exact_balance_s9        <= from_memory ? base_balance_s8 : seen_balance;
    exact_time_s9           <= source_time;
    forward_increment_s9    <= forward_increment_s8;
    forward_minus_length_s9 <= forward_minus_length_s8;
    forward_over_burst_s9   <= forward_over_burst_s8;
    burst_s9                <= burst_s8;
    burst_minus_length_s9   <= burst_minus_length_s8;
    burst_enough_s9         <= burst_enough_s8;
    released_s9             <= released_s8 && !overwrite[8];
    saturated_s9            <= saturated_s8;
    free_reach_s9           <= need_s8 + gone_refill_s8;
    slot_refill_s9          <= REFILL_BITS'(rate_s8) << (slot_shift + SLOT_SHIFT_BITS'(3));
  end

  logic epoch_forward_s9;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_s9       <= 1'b0;
      epoch_forward_s9 <= 1'b0;
    end else begin
      forward_s9       <= forward_next;
      epoch_forward_s9 <= epoch_forward_next;
    end
  end

  // Decision loop: the previous decision's word plus precomputed constants.
  // Only the sign is read of the sums against length and burst, but each keeps
  // its whole carry chain.
  balance_t               loop_balance;
  logic                   loop_hold_valid;
  logic [QUEUE_BITS-1:0]  loop_hold_queue;
  logic [LENGTH_BITS-1:0] loop_hold_length;
  logic [HOLD_EPOCH_BITS-1:0] loop_hold_epoch;
  balance_t               forward_balance;
  loop_sum_t              forward_minus_length;
  loop_sum_t              forward_over_burst;
  logic                   forward_capped;
  logic                   forward_enough;
  logic                   forward_hold_other;
  balance_t               burst_bytes_s9;
  balance_t               balance_s9;
  balance_t               balance_minus_length_s9;
  logic [QUEUE_BITS-1:0]  hold_queue_old;

  assign forward_balance      = loop_balance + balance_t'(forward_increment_s9);
  assign forward_minus_length = loop_sum_t'(loop_balance) + loop_sum_t'(forward_minus_length_s9);
  assign forward_over_burst   = loop_sum_t'(loop_balance) + loop_sum_t'(forward_over_burst_s9);

  loop_sum_t forward_room_sum;
  logic      forward_pays_both;

  assign forward_room_sum  = loop_sum_t'(loop_balance) + loop_sum_t'(forward_room_held_s9);
  assign forward_pays_both = !forward_room_sum[LOOP_BITS-1] && forward_burst_held_s9;

  assign forward_capped     = !forward_over_burst[LOOP_BITS-1];
  assign forward_enough     = !forward_minus_length[LOOP_BITS-1] && burst_enough_s9;
  assign forward_hold_other = loop_hold_valid && !released_s9 && loop_hold_queue != queue_s9;

  // Ceiling terms, for a level that borrows
  logic pipe_pass_s9;
  logic forward_pass;
  logic source_top_unused;

  assign source_top_unused = source_minus_length[LOOP_BITS-1];

  if (HAS_CEILING) begin : g_ceiling
    sum_t                         burst_margin_s7;
    sum_t                         margin_s8;
    logic signed [BYTES_BITS+1:0] forward_margin_s8;
    logic                         burst_pass_s8;
    logic signed [BYTES_BITS+1:0] burst_margin_s8;
    sum_t                         refilled_margin;
    logic signed [BYTES_BITS+1:0] forward_margin_s9;
    logic                         burst_pass_s9;
    logic                         pipe_pass_q9;
    loop_sum_t                    forward_margin;

    assign burst_margin_s7 = burst_minus_length_s7 + ceiling_bytes_s7;

    always_ff @(posedge stage_clk[8]) begin
      margin_s8         <= ceiling_bytes_s7 - length_s7;
      forward_margin_s8 <= (BYTES_BITS+2)'(increment_s7 - length_s7 + ceiling_bytes_s7);
      burst_pass_s8     <= !burst_margin_s7[SUM_BITS-1];
      burst_margin_s8   <= (BYTES_BITS+2)'(burst_margin_s7);
    end

    assign room_s8         = margin_s8;
    assign forward_room_s8 = sum_t'(forward_margin_s8);
    assign burst_room_s8   = sum_t'(burst_margin_s8);

    assign refilled_margin = refilled_room;

    always_ff @(posedge stage_clk[9]) begin
      forward_margin_s9 <= forward_margin_s8;
      burst_pass_s9     <= burst_pass_s8;
      pipe_pass_q9      <= (source_full || !refilled_margin[SUM_BITS-1]) && burst_pass_s8;
    end

    assign forward_margin  = loop_sum_t'(loop_balance) + loop_sum_t'(forward_margin_s9);
    assign forward_pass    = !forward_margin[LOOP_BITS-1] && burst_pass_s9;
    assign pipe_pass_s9    = pipe_pass_q9;
  end else begin : g_no_ceiling
    assign forward_pass    = 1'b0;
    assign pipe_pass_s9    = 1'b0;
    assign room_s8         = minus_length_s8;
    assign forward_room_s8 = sum_t'(forward_minus_length_s8);
    assign burst_room_s8   = sum_t'(burst_minus_length_s8);
  end

  assign enough_s9     = forward_s9 ? forward_enough : pipe_enough_s9;
  assign pass_s9       = HAS_CEILING ? (forward_s9 ? forward_pass : pipe_pass_s9) : enough_s9;
  assign hold_other_s9 = forward_s9 ? forward_hold_other : pipe_hold_other_s9;
  assign longer_s9     = longer_s9_q;
  assign hold_epoch_s9 = epoch_forward_s9 ? loop_hold_epoch : pipe_hold_epoch_s9;

  // A state write keeps the epoch always at a VM, whose epoch describes the
  // tenant's hold, and at a tenant only where it holds for the queue that the
  // newest word holds for, the one from the macro compared in S6
  logic write_keeps_epoch_s9;

  if (WRITE_KEEPS_HOLD_EPOCH) begin : g_write_keeps
    logic same_hold_unused;

    assign same_hold_unused     = same_hold_s8;
    assign write_keeps_epoch_s9 = 1'b1;
  end else begin : g_write_same_hold
    logic seen_same_hold;
    logic pipe_same_hold_s9;
    logic released_any_s9;
    logic forward_same_hold;

    assign seen_same_hold = epoch_from_bus
                            ? bus.hold_valid && bus.hold_queue == base_hold_queue_s8
                            : holder[8].hold_valid && holder[8].hold_queue == base_hold_queue_s8;

    always_ff @(posedge stage_clk[9]) begin
      pipe_same_hold_s9 <= !released_s8 && base_hold_valid_s8
                           && (epoch_from_bus || epoch_from_holder ? seen_same_hold : same_hold_s8);
      released_any_s9   <= released_s8;
    end

    assign forward_same_hold    = loop_hold_valid && !released_any_s9 && pipe_hold_valid_s9
                                  && loop_hold_queue == pipe_hold_queue_s9;
    assign write_keeps_epoch_s9 = epoch_forward_s9 ? forward_same_hold : pipe_same_hold_s9;
  end

  // Held length that S9 will see unless the decision now in S9 takes the hold
  assign hold_length_next_s8 = forward_next ? hold_length_old : source_hold_length;
  assign forward_next_s8     = forward_next;

  // Room for the candidate and the parent's held demand. A tenant that holds
  // pays a shorter candidate only if the candidate's VM could pay it together
  // with the tenant's held demand too, because the tenant cannot tell whether
  // the candidate shares the holder's VM, and the holder's siblings would
  // otherwise spend the VM's tokens while the tenant saves up. The parent's
  // held length is prepared as for this level's own, with the parent's take.
  if (PAYS_PARENT) begin : g_parent
    sum_t                         parent_held;
    logic                         parent_decided;
    sum_t                         refilled_room_parent;
    sum_t                         refilled_room_decided;
    sum_t                         forward_room_parent;
    sum_t                         burst_room_parent;
    logic                         pipe_pays_parent_s9;
    logic signed [BYTES_BITS+1:0] forward_room_parent_s9;
    logic                         forward_burst_parent_s9;
    loop_sum_t                    forward_parent_sum;

    assign parent_held           = demand_bytes(parent_hold_length_s8);
    assign parent_decided        = parent_forward_next_s8 && parent_take_hold_s9;
    assign refilled_room_parent  = refilled_room - parent_held;
    assign refilled_room_decided = refilled_room - decided_held;
    assign forward_room_parent   = forward_room_s8 - parent_held;
    assign burst_room_parent     = burst_room_s8 - parent_held;

    always_ff @(posedge stage_clk[9]) begin
      pipe_pays_parent_s9     <= parent_decided
                                 ? (source_full || !refilled_room_decided[SUM_BITS-1]) && !burst_room_decided[SUM_BITS-1]
                                 : (source_full || !refilled_room_parent[SUM_BITS-1]) && !burst_room_parent[SUM_BITS-1];
      forward_room_parent_s9  <= (BYTES_BITS+2)'(parent_decided ? forward_room_decided : forward_room_parent);
      forward_burst_parent_s9 <= parent_decided ? !burst_room_decided[SUM_BITS-1] : !burst_room_parent[SUM_BITS-1];
    end

    assign forward_parent_sum  = loop_sum_t'(loop_balance) + loop_sum_t'(forward_room_parent_s9);
    assign pays_parent_held_s9 = forward_s9 ? !forward_parent_sum[LOOP_BITS-1] && forward_burst_parent_s9
                                            : pipe_pays_parent_s9;
  end else begin : g_no_parent
    logic [LENGTH_BITS+1:0] parent_unused;

    assign parent_unused       = {parent_hold_length_s8, parent_forward_next_s8, parent_take_hold_s9};
    assign pays_parent_held_s9 = 1'b0;
  end
  assign pays_both_s9  = forward_s9 ? forward_pays_both : pipe_pays_both_s9;

  assign burst_bytes_s9          = balance_t'({burst_s9, 6'd0});
  assign balance_s9              = forward_s9 ? (forward_capped ? burst_bytes_s9 : forward_balance)
                                              : pipe_balance_s9;
  assign balance_minus_length_s9 = forward_s9 ? (forward_capped ? balance_t'(burst_minus_length_s9)
                                                                : balance_t'(forward_minus_length))
                                              : pipe_minus_length_s9;
  assign hold_queue_old          = forward_s9 ? loop_hold_queue : pipe_hold_queue_s9;
  assign hold_length_old         = forward_s9 ? loop_hold_length : pipe_hold_length_s9;

  // Reach of the wait. The node can pay once its balance passes the length
  // less the ceiling, plus the held demand when it holds for another queue
  // after this decision. Whether it does is known late in S9, so the held
  // demand is added beside the free reach and picked at the register.
  logic   held_s9;
  reach_t held_reach_s9;

  assign held_s9       = hold_other_s9 && !take_hold_s9;
  assign held_reach_s9 = free_reach_s9 + reach_t'({7'(hold_length_old) + 7'd1, 6'd0});

  // S10 registers: the loop, the write bus and the wait terms
  logic [NODE_TIME_BITS-1:0]              time_s10;
  logic                                   overwrite_s10;
  balance_t                               exact_balance_s10;
  logic [NODE_TIME_BITS-1:0]              exact_time_s10;
  reach_t                                 reach_s10;
  logic [REFILL_BITS-1:0]                 slot_refill_s10;
  logic                                   saturated_s10;

  always_ff @(posedge stage_clk[10]) begin
    loop_balance          <= grant_s9 ? balance_minus_length_s9 : balance_s9;
    loop_hold_valid       <= hold_other_s9 || take_hold_s9;
    loop_hold_queue       <= take_hold_s9 ? queue_s9 : hold_queue_old;
    loop_hold_length      <= take_hold_s9 ? length_s9 : hold_length_old;
    loop_hold_epoch       <= (overwrite[9] && !write_keeps_epoch_s9) ? '0 : hold_epoch_next_s9;
    time_s10              <= now[25:6];
    overwrite_s10         <= overwrite[9];
    exact_balance_s10     <= exact_balance_s9;
    exact_time_s10        <= exact_time_s9;
    reach_s10             <= held_s9 ? held_reach_s9 : free_reach_s9;
    slot_refill_s10       <= slot_refill_s9;
    saturated_s10         <= saturated_s9;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= writes[9];
    end
  end

  always_comb begin
    bus.valid       = bus_valid;
    bus.balance     = loop_balance;
    bus.hold_valid  = loop_hold_valid;
    bus.hold_queue  = loop_hold_queue;
    bus.hold_length = loop_hold_length;
    bus.hold_epoch  = loop_hold_epoch;
    bus.tick_lsb    = time_s10[0];
  end

  assign bus_id = id[10];

  // Memory write and read-back word
  assign write_enable_s10 = bus_valid;
  assign write_id_s10     = id[10];

  always_comb begin
    write_word_s10             = '0;
    write_word_s10.hold_epoch  = loop_hold_epoch;
    write_word_s10.hold_length = loop_hold_length;
    write_word_s10.hold_valid  = loop_hold_valid;
    write_word_s10.hold_queue  = loop_hold_queue;
    write_word_s10.time_tick   = overwrite_s10 ? exact_time_s10 : time_s10;
    write_word_s10.balance     = overwrite_s10 ? exact_balance_s10 : loop_balance;
  end

  always_comb begin
    if (forward_s9) begin
      state_s9            = write_word_s10;
      state_s9.hold_valid = loop_hold_valid && !released_s9;
    end else begin
      state_s9             = '0;
      state_s9.hold_epoch  = pipe_hold_epoch_s9;
      state_s9.hold_length = pipe_hold_length_s9;
      state_s9.hold_valid  = pipe_hold_valid_s9;
      state_s9.hold_queue  = pipe_hold_queue_s9;
      state_s9.time_tick   = exact_time_s9;
      state_s9.balance     = exact_balance_s9;
    end
  end

  // S10: the node's wait as a step code. Bit k is set when the wait passes
  // k + 1 slots, that is when the reach less the decided balance exceeds
  // k + 1 slots of refill. The decided balance is already capped at the burst.
  // A rate of 0 or a saturated inverse waits seven slots.
  reach_t                short_by;
  logic [WAIT_STEPS-1:0] steps;

  assign short_by = reach_s10 - reach_t'(loop_balance);

  for (genvar step = 0; step < WAIT_STEPS; step++) begin : g_steps
    assign steps[step] = short_by > reach_t'(slot_refill_s10 * (step + 1));
  end

  assign wait_steps_s10 = saturated_s10 ? '1 : steps;

endmodule
