// Queue level, grant rule and write-back of a lane
//
// The queue terms and the queue's wait are prepared in S7 and S8 from the
// candidate, since the bank has already refilled Q. In S9 they meet the VM and
// tenant terms of the two node levels and give the grant and the new holds. A
// refusal's wait is the largest over the refusing levels, after retry pacing
// has lengthened the terms of nodes that refuse for a hold. It is formed in
// S10 and leaves with the write-back record in S11.
module shaper_lane_decide
  import shaper_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic [SLOT_SHIFT_BITS-1:0] slot_shift,
  input  logic                       slot_start,
  input  logic [SLOT_TIME_BITS-1:0]  now_low,

  input  logic                       candidate_s7,
  input  candidate_t                 cand_in,
  output logic [12:0]                length_bytes_s7,
  output logic [QUEUE_BITS-1:0]      queue_s8,
  output logic [QUEUE_BITS-1:0]      queue_s9,
  output logic [LENGTH_BITS-1:0]     length_s8,

  input  logic                       vm_enough_s9,
  input  logic                       vm_pass_s9,
  input  logic                       vm_hold_other_s9,
  input  logic                       vm_longer_s9,
  input  logic                       vm_pays_both_s9,
  input  logic                       tenant_pass_s9,
  input  logic                       tenant_hold_other_s9,
  input  logic                       tenant_longer_s9,
  input  logic                       tenant_pays_both_s9,
  input  logic                       vm_pays_tenant_held_s9,
  input  logic [HOLD_EPOCH_BITS-1:0] vm_hold_epoch_s9,
  input  logic [HOLD_EPOCH_BITS-1:0] tenant_hold_epoch_s9,
  output logic [HOLD_EPOCH_BITS-1:0] vm_hold_epoch_next_s9,
  output logic [HOLD_EPOCH_BITS-1:0] tenant_hold_epoch_next_s9,
  output logic                       grant_s9,
  output logic                       take_vm_hold_s9,
  output logic                       take_tenant_hold_s9,
  output logic [LENGTH_BITS-1:0]     length_s9,
  output logic [STAMP_BITS-1:0]      stamp_s9,
  output logic signed [7:0]          node_ticks_gone_s7,

  input  logic [WAIT_STEPS-1:0]      vm_wait_steps_s10,
  input  logic [WAIT_STEPS-1:0]      tenant_wait_steps_s10,
  output logic                       refused_s10,
  output logic                       grant_pulse,
  output logic                       deferral_pulse,
  output writeback_t                 wb_out
);

  localparam int QUEUE_SUM_BITS = QUEUE_BALANCE_BITS + 2;
  localparam int REACH_BITS     = 24;
  localparam int PACED_BITS     = 5;

  typedef logic signed [QUEUE_SUM_BITS-1:0] queue_sum_t;
  typedef logic signed [REACH_BITS-1:0]     reach_t;

  // Waits travel as step codes, in which bit k is set when the wait exceeds
  // k + 1 slots, so the largest over the levels is an OR.

  // The slots of a step code are one more than its set bits. The code is
  // filled from bit 0 up, so each bit of the count reads off a few edges. A
  // grant has no refusing level and an empty code, so only the term of one
  // slot needs the grant flag to give a wait of 0.
  function automatic logic [WAIT_BITS-1:0] slots_of(input logic [WAIT_STEPS-1:0] steps, input logic granted);
    return {steps[2],
            (steps[0] && !steps[2]) || steps[4],
            (!steps[0] && !granted) || (steps[1] && !steps[2]) || (steps[3] && !steps[4]) || steps[5]};
  endfunction

  // Slot flags
  logic candidate;
  logic candidate_s8;
  logic candidate_s9;
  logic candidate_s10;

  assign candidate = candidate_s7 && cand_in.valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_s8  <= 1'b0;
      candidate_s9  <= 1'b0;
      candidate_s10 <= 1'b0;
    end else begin
      candidate_s8  <= candidate;
      candidate_s9  <= candidate_s8;
      candidate_s10 <= candidate_s9;
    end
  end

  logic clk_s8;
  logic clk_s9;
  logic clk_s10;

  clock_gate u_gate_s8 (
    .clk         (clk),
    .enable      (candidate),
    .test_enable (scan_en),
    .gated_clk   (clk_s8)
  );

  clock_gate u_gate_s9 (
    .clk         (clk),
    .enable      (candidate_s8),
    .test_enable (scan_en),
    .gated_clk   (clk_s9)
  );

  clock_gate u_gate_s10 (
    .clk         (clk),
    .enable      (candidate_s9),
    .test_enable (scan_en),
    .gated_clk   (clk_s10)
  );

  // Ticks of the slot gone at the refill. A level short by D bytes at r bytes
  // a tick can pay after ceil(D / r) ticks from the tick its refill reached,
  // the queue tick of S3 or the node tick of S9. The queue is inserted in S12,
  // so the ticks gone count from the start of S12's slot, and are -1 where
  // that slot opened after the refill tick. The wait then passes k + 1 slots
  // exactly when D + gone x r exceeds (k + 1) x r x the slot's ticks.
  logic [SLOT_TIME_BITS-1:0] slot_mask;
  logic [SLOT_TIME_BITS-1:0] s9_in_slot;
  logic [SLOT_TIME_BITS-1:0] s3_in_slot;
  logic [SLOT_TIME_BITS-1:0] s12_in_slot;
  logic signed [5:0]         queue_ticks_gone_s7;

  assign slot_mask   = SLOT_TIME_BITS'((1 << (QUEUE_TICK_SHIFT + 32'(slot_shift))) - 1);
  assign s9_in_slot  = (now_low + SLOT_TIME_BITS'(2)) & slot_mask;
  assign s3_in_slot  = (now_low - SLOT_TIME_BITS'(4)) & slot_mask;
  assign s12_in_slot = (now_low + SLOT_TIME_BITS'(5)) & slot_mask;

  assign node_ticks_gone_s7  = (s12_in_slot < SLOT_TIME_BITS'(3)) ? -8'sd1
                               : 8'(s9_in_slot >> NODE_TICK_SHIFT);
  assign queue_ticks_gone_s7 = (s12_in_slot < SLOT_TIME_BITS'(9)) ? -6'sd1
                               : 6'(s3_in_slot >> QUEUE_TICK_SHIFT);

  // S7: length in bytes, queue margin and deficit
  queue_sum_t length_s7;
  queue_sum_t balance_s7;
  queue_sum_t minus_length_s7;
  queue_sum_t deficit_s7;

  assign length_bytes_s7 = {7'(cand_in.length) + 7'd1, 6'd0};
  assign length_s7       = queue_sum_t'(length_bytes_s7);
  assign balance_s7      = queue_sum_t'(cand_in.balance);
  assign minus_length_s7 = balance_s7 - length_s7;
  assign deficit_s7      = length_s7 - balance_s7;

  logic [QUEUE_BITS-1:0]                queue_id_s8;
  logic [STAMP_BITS-1:0]                stamp_s8;
  logic [QUEUE_TIME_BITS-1:0]           time_s8;
  logic signed [QUEUE_BALANCE_BITS-1:0] balance_s8;
  queue_sum_t                           minus_length_s8;
  logic [QUEUE_BALANCE_BITS-1:0]        deficit_s8;
  queue_sum_t                           ceiling_bytes_s8;
  reach_t                               queue_gone_refill_s8;
  logic [REACH_BITS-2:0]                queue_slot_refill_s8;
  logic                                 queue_saturated_s8;

  // A positive deficit is below 2^18, since Q is at least minus the largest
  // ceiling, and a negative one waits as a deficit of zero.
  always_ff @(posedge clk_s8) begin
    queue_id_s8      <= cand_in.queue_id;
    length_s8        <= cand_in.length;
    stamp_s8         <= cand_in.stamp;
    time_s8          <= cand_in.time_tick;
    balance_s8       <= cand_in.balance;
    minus_length_s8  <= minus_length_s7;
    deficit_s8       <= deficit_s7[QUEUE_SUM_BITS-1] ? '0 : deficit_s7[QUEUE_BALANCE_BITS-1:0];
    ceiling_bytes_s8 <= queue_sum_t'({cand_in.ceiling, 2'd0});
    queue_gone_refill_s8 <= REACH_BITS'(queue_ticks_gone_s7 * $signed({1'b0, cand_in.rate}));
    queue_slot_refill_s8 <= (REACH_BITS-1)'(cand_in.rate) << slot_shift;
    queue_saturated_s8   <= cand_in.rate <= QUEUE_RATE_BITS'(16);
  end

  assign queue_s8 = queue_id_s8;

  // S8: queue terms and the queue's reach, its deficit plus the refill of the
  // slot's ticks already gone
  queue_sum_t borrow_s8;

  assign borrow_s8 = minus_length_s8 + ceiling_bytes_s8;

  logic [QUEUE_BITS-1:0]                             queue_id_s9;
  logic [STAMP_BITS-1:0]                             stamp_s9_q;
  logic [LENGTH_BITS-1:0]                            length_s9_q;
  logic [QUEUE_TIME_BITS-1:0]                        time_s9;
  logic signed [QUEUE_BALANCE_BITS-1:0]              balance_s9;
  logic signed [QUEUE_BALANCE_BITS-1:0]              debited_s9;
  logic                                              queue_enough_s9;
  logic                                              queue_borrow_s9;
  reach_t                                            queue_reach_s9;
  logic [REACH_BITS-2:0]                             queue_slot_refill_s9;
  logic                                              queue_saturated_s9;

  always_ff @(posedge clk_s9) begin
    queue_id_s9        <= queue_id_s8;
    stamp_s9_q         <= stamp_s8;
    length_s9_q        <= length_s8;
    time_s9            <= time_s8;
    balance_s9         <= balance_s8;
    debited_s9         <= QUEUE_BALANCE_BITS'(minus_length_s8);
    queue_enough_s9    <= !minus_length_s8[QUEUE_SUM_BITS-1];
    queue_borrow_s9    <= !borrow_s8[QUEUE_SUM_BITS-1];
    queue_reach_s9       <= REACH_BITS'(deficit_s8) + queue_gone_refill_s8;
    queue_slot_refill_s9 <= queue_slot_refill_s8;
    queue_saturated_s9   <= queue_saturated_s8;
  end

  assign queue_s9  = queue_id_s9;
  assign length_s9 = length_s9_q;
  assign stamp_s9  = stamp_s9_q;

  // S9: the rule of the three levels
  // A node that holds for another queue refuses the candidate for the hold,
  // unless it can pay the candidate together with the held demand, or the
  // candidate's demand is longer than the held one and the node can pay it.
  // Such a node is paid and keeps its holder, since refusing would let its
  // bucket fill to the cap while its demands wait. Where the candidate may
  // share the VM of the tenant's holder, the tenant pays with its held demand
  // only if that VM could too, or the holder's siblings would spend the VM's
  // tokens while the tenant saves up. The hold epochs tell: the candidate's VM
  // may be the holder's when its epoch is the tenant's, or when the tenant's
  // is not known (0).
  logic holder_vm;
  logic queue_pass;
  logic queue_short;
  logic vm_short;
  logic tenant_short;
  logic vm_admits;
  logic tenant_admits;
  logic vm_hold_refuses;
  logic tenant_hold_refuses;

  assign queue_pass          = queue_enough_s9 || (queue_borrow_s9 && vm_enough_s9);
  assign queue_short         = !queue_pass;
  assign vm_short            = !vm_pass_s9;
  assign tenant_short        = !tenant_pass_s9;
  assign vm_admits           = !vm_hold_other_s9 || vm_longer_s9 || vm_pays_both_s9;
  assign holder_vm           = tenant_hold_epoch_s9 == '0 || vm_hold_epoch_s9 == tenant_hold_epoch_s9;
  assign tenant_admits       = !tenant_hold_other_s9 || tenant_longer_s9
                               || (tenant_pays_both_s9 && (vm_pays_tenant_held_s9 || !holder_vm));
  assign vm_hold_refuses     = !vm_admits || (vm_hold_other_s9 && vm_short);
  assign tenant_hold_refuses = !tenant_admits || (tenant_hold_other_s9 && tenant_short);

  assign grant_s9 = candidate_s9 && queue_pass && vm_pass_s9 && tenant_pass_s9 && vm_admits && tenant_admits;

  // A node takes the hold when the queue passes, the other node does not
  // refuse for a hold, and the node cannot pay while free or holding for a
  // shorter demand. A take-over still refuses the candidate. Both nodes
  // refusing for tokens take both. Where both nodes hold for other shorter
  // demands, a longer one takes both over at once, since each node refuses it
  // for its own hold and neither could be taken alone.
  logic take_both_over;

  assign take_both_over = vm_hold_other_s9 && tenant_hold_other_s9 && vm_longer_s9 && tenant_longer_s9;

  assign take_vm_hold_s9     = candidate_s9 && queue_pass && (!tenant_hold_refuses || take_both_over)
                               && vm_admits && vm_short;
  assign take_tenant_hold_s9 = candidate_s9 && queue_pass && (!vm_hold_refuses || take_both_over)
                               && tenant_admits && tenant_short;

  // Hold epochs written back. A tenant's take counts its epoch on, 1 to 7,
  // and marks the candidate's VM with the new epoch. A VM keeps its epoch
  // while its tenant still holds for another queue under that epoch, and is
  // cleared otherwise. A slot that is no candidate keeps both.
  logic [HOLD_EPOCH_BITS-1:0] tenant_epoch_taken;

  assign tenant_epoch_taken = (tenant_hold_epoch_s9 == '1) ? HOLD_EPOCH_BITS'(1)
                                                           : tenant_hold_epoch_s9 + HOLD_EPOCH_BITS'(1);

  always_comb begin
    tenant_hold_epoch_next_s9 = tenant_hold_epoch_s9;
    vm_hold_epoch_next_s9     = vm_hold_epoch_s9;
    if (candidate_s9) begin
      if (take_tenant_hold_s9) begin
        tenant_hold_epoch_next_s9 = tenant_epoch_taken;
        vm_hold_epoch_next_s9     = tenant_epoch_taken;
      end else if (!(tenant_hold_other_s9 && vm_hold_epoch_s9 == tenant_hold_epoch_s9)) begin
        vm_hold_epoch_next_s9     = '0;
      end
    end
  end

  // Queue wait steps
  logic [WAIT_STEPS-1:0] queue_steps_s9;

  for (genvar step = 0; step < WAIT_STEPS; step++) begin : g_queue_steps
    assign queue_steps_s9[step] = queue_reach_s9 > reach_t'(queue_slot_refill_s9 * (step + 1));
  end

  // S10 registers
  logic                                  granted_s10;
  logic                                  queue_refuses_s10;
  logic                                  vm_refuses_s10;
  logic                                  tenant_refuses_s10;
  logic                                  vm_paced_s10;
  logic                                  tenant_paced_s10;
  logic [WAIT_STEPS-1:0]                 queue_wait_steps_s10;
  logic [QUEUE_BITS-1:0]                 queue_id_s10;
  logic [STAMP_BITS-1:0]                 stamp_s10;
  logic [LENGTH_BITS-1:0]                length_s10;
  logic [QUEUE_TIME_BITS-1:0]            time_s10;
  logic signed [QUEUE_BALANCE_BITS-1:0]  balance_s10;
  logic signed [QUEUE_BALANCE_BITS-1:0]  debited_s10;

  always_ff @(posedge clk_s10) begin
    granted_s10          <= grant_s9;
    queue_refuses_s10    <= queue_short;
    vm_refuses_s10       <= vm_short || vm_hold_refuses;
    tenant_refuses_s10   <= tenant_short || tenant_hold_refuses;
    vm_paced_s10         <= vm_hold_refuses && !take_vm_hold_s9;
    tenant_paced_s10     <= tenant_hold_refuses && !take_tenant_hold_s9;
    queue_wait_steps_s10 <= queue_saturated_s9 ? '1 : queue_steps_s9;
    queue_id_s10         <= queue_id_s9;
    stamp_s10            <= stamp_s9_q;
    length_s10           <= length_s9_q;
    time_s10             <= time_s9;
    balance_s10          <= balance_s9;
    debited_s10          <= debited_s9;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_pulse    <= 1'b0;
      deferral_pulse <= 1'b0;
    end else begin
      grant_pulse    <= grant_s9;
      deferral_pulse <= candidate_s9 && !grant_s9;
    end
  end

  assign refused_s10 = candidate_s10 && !granted_s10;

  // S10: retry pacing. A node refusal is paced when the node refuses for a hold
  // that stays with another queue, and then waits at least 1 + c / 4 slots (at most
  // 7), where c counts the lane's paced decisions in the slot so far. The count
  // is kept at S10, so a decision belongs to the slot that the timebase's
  // slot_start opens in its S10 cycle.
  logic [PACED_BITS-1:0] paced_count;
  logic [PACED_BITS-1:0] paced_before;
  logic [WAIT_STEPS-1:0] paced_steps;
  logic                  paced_step;

  assign paced_before = slot_start ? '0 : paced_count;
  assign paced_step   = candidate_s10 && (vm_paced_s10 || tenant_paced_s10);

  for (genvar step = 0; step < WAIT_STEPS; step++) begin : g_paced_steps
    assign paced_steps[step] = paced_before >= PACED_BITS'(4 * (step + 1));
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      paced_count <= '0;
    end else if (paced_step && paced_before != '1) begin
      paced_count <= paced_before + PACED_BITS'(1);
    end else begin
      paced_count <= paced_before;
    end
  end

  // S10: largest wait over the refusing levels and the pacing floor
  logic [WAIT_STEPS-1:0] early_steps;
  logic [WAIT_STEPS-1:0] wait_steps;
  logic [WAIT_BITS-1:0]  wait_slots;

  assign early_steps = (queue_refuses_s10 ? queue_wait_steps_s10 : '0)
                       | ((vm_paced_s10 || tenant_paced_s10) ? paced_steps : '0);
  assign wait_steps  = early_steps
                       | (vm_refuses_s10 ? vm_wait_steps_s10 : '0)
                       | (tenant_refuses_s10 ? tenant_wait_steps_s10 : '0);
  assign wait_slots  = slots_of(wait_steps, granted_s10);

  // Write-back record, S11. Its valid bit is a register of its own, so the
  // record register holds the other fields only.
  localparam int RECORD_BITS = $bits(writeback_t) - 1;

  logic                   clk_s11;
  logic                   writeback_valid;
  writeback_t             record_s10;
  logic                   record_valid_unused;
  logic [RECORD_BITS-1:0] writeback;

  clock_gate u_gate_s11 (
    .clk         (clk),
    .enable      (candidate_s10),
    .test_enable (scan_en),
    .gated_clk   (clk_s11)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      writeback_valid <= 1'b0;
    end else begin
      writeback_valid <= candidate_s10;
    end
  end

  always_comb begin
    record_s10.valid      = 1'b1;
    record_s10.queue_id   = queue_id_s10;
    record_s10.granted    = granted_s10;
    record_s10.balance    = granted_s10 ? debited_s10 : balance_s10;
    record_s10.time_tick  = time_s10;
    record_s10.length     = length_s10;
    record_s10.wait_slots = wait_slots;
    record_s10.stamp      = stamp_s10;
  end

  assign record_valid_unused = record_s10.valid;

  always_ff @(posedge clk_s11) begin
    writeback <= record_s10[RECORD_BITS-1:0];
  end

  assign wb_out = writeback_t'({writeback_valid, writeback});

endmodule
