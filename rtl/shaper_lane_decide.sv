// Queue level, grant rule and write-back of a lane
//
// The queue terms and the queue's wait are prepared in S7 and S8 from the
// candidate, since the bank has already refilled Q. In S9 they meet the VM and
// tenant terms of the two node levels and give the grant and the new holds. A
// refusal's wait is the largest over the refusing levels, after retry pacing
// has lengthened the terms of nodes that hold for another queue. It is formed
// in S10 and leaves with the write-back record in S11.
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
  input  logic                       tenant_pass_s9,
  input  logic                       tenant_hold_other_s9,
  input  logic                       tenant_longer_s9,
  input  logic                       same_holder_s9,
  output logic                       grant_s9,
  output logic                       take_vm_hold_s9,
  output logic                       take_tenant_hold_s9,
  output logic [LENGTH_BITS-1:0]     length_s9,
  output logic [STAMP_BITS-1:0]      stamp_s9,
  output wait_limits_t               limits_s9,

  input  logic [WAIT_STEPS-1:0]      vm_wait_steps_s10,
  input  logic [WAIT_STEPS-1:0]      tenant_wait_steps_s10,
  output logic                       refused_s10,
  output logic                       grant_pulse,
  output logic                       deferral_pulse,
  output writeback_t                 wb_out
);

  localparam int QUEUE_SUM_BITS = QUEUE_BALANCE_BITS + 2;
  localparam int QUEUE_PRODUCT_BITS = QUEUE_BALANCE_BITS + INVERSE_BITS;
  localparam int PACED_BITS = 5;

  typedef logic signed [QUEUE_SUM_BITS-1:0] queue_sum_t;

  // Waits travel as step codes, in which bit k is set when the wait exceeds
  // k + 1 slots, so the largest over the levels is an OR.
  function automatic logic [WAIT_STEPS-1:0] steps_of(input logic [QUEUE_PRODUCT_BITS-INVERSE_SHIFT-1:0] ticks,
                                                     input wait_limits_t limits);
    logic [WAIT_STEPS-1:0] steps;
    for (int step = 0; step < WAIT_STEPS; step++) begin
      steps[step] = ticks >= (QUEUE_PRODUCT_BITS-INVERSE_SHIFT)'(limits[step]);
    end
    return steps;
  endfunction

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

  // Step limits in queue ticks. A wait of w ticks passes k + 1 slots when
  // w + p reaches (k + 1) << slot_shift, with p the ticks of the slot already
  // gone. The limits describe the S10 cycle, in which the wait is formed, so p
  // comes from the next value of now.
  logic [SLOT_SHIFT_MAX-1:0] tick_next;
  logic [SLOT_SHIFT_MAX-1:0] ticks_gone;

  assign tick_next  = now_low[SLOT_TIME_BITS-1:QUEUE_TICK_SHIFT]
                      + SLOT_SHIFT_MAX'(now_low[QUEUE_TICK_SHIFT-1:0] == '1);
  assign ticks_gone = tick_next & ~({SLOT_SHIFT_MAX{1'b1}} << slot_shift);

  for (genvar step = 0; step < WAIT_STEPS; step++) begin : g_limits
    assign limits_s9[step] = (WAIT_LIMIT_BITS'(step + 1) << slot_shift) - WAIT_LIMIT_BITS'(ticks_gone);
  end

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
  logic [INVERSE_BITS-1:0]              inverse_s8;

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
    inverse_s8       <= cand_in.inverse;
  end

  assign queue_s8 = queue_id_s8;

  // S8: queue terms and the queue's wait product
  queue_sum_t                     borrow_s8;
  logic [QUEUE_PRODUCT_BITS-1:0]  queue_product_s8;
  logic [INVERSE_SHIFT-1:0]       queue_fraction_unused;

  assign borrow_s8        = minus_length_s8 + ceiling_bytes_s8;
  assign queue_fraction_unused = queue_product_s8[INVERSE_SHIFT-1:0];
  assign queue_product_s8 = deficit_s8 * inverse_s8;

  logic [QUEUE_BITS-1:0]                             queue_id_s9;
  logic [STAMP_BITS-1:0]                             stamp_s9_q;
  logic [LENGTH_BITS-1:0]                            length_s9_q;
  logic [QUEUE_TIME_BITS-1:0]                        time_s9;
  logic signed [QUEUE_BALANCE_BITS-1:0]              balance_s9;
  logic signed [QUEUE_BALANCE_BITS-1:0]              debited_s9;
  logic                                              queue_enough_s9;
  logic                                              queue_borrow_s9;
  logic [QUEUE_PRODUCT_BITS-INVERSE_SHIFT-1:0]       queue_ticks_s9;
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
    queue_ticks_s9     <= queue_product_s8[QUEUE_PRODUCT_BITS-1:INVERSE_SHIFT];
    queue_saturated_s9 <= inverse_s8 == '0 || inverse_s8 == '1;
  end

  assign queue_s9  = queue_id_s9;
  assign length_s9 = length_s9_q;
  assign stamp_s9  = stamp_s9_q;

  // S9: the rule of the three levels
  logic queue_pass;
  logic queue_short;
  logic vm_short;
  logic tenant_short;
  logic held_elsewhere;

  assign queue_pass     = queue_enough_s9 || (queue_borrow_s9 && vm_enough_s9);
  assign queue_short    = !queue_pass;
  assign vm_short       = !vm_pass_s9;
  assign tenant_short   = !tenant_pass_s9;
  assign held_elsewhere = vm_hold_other_s9 || tenant_hold_other_s9;

  assign grant_s9 = candidate_s9 && queue_pass && vm_pass_s9 && tenant_pass_s9 && !held_elsewhere;

  // A node takes the hold when the queue passes and the other node does not
  // hold for another queue, and it either refuses for tokens while free or
  // holds for a shorter demand. A take-over still refuses the candidate, since
  // the node held for another queue. Both nodes refusing for tokens take both.
  // Where both nodes hold for the same shorter demand, a longer one takes both
  // over at once, or a joint hold of a short demand would starve it.
  logic take_both_over;

  assign take_both_over = vm_hold_other_s9 && tenant_hold_other_s9 && same_holder_s9
                          && vm_longer_s9 && tenant_longer_s9;

  assign take_vm_hold_s9     = candidate_s9 && queue_pass && (!tenant_hold_other_s9 || take_both_over)
                               && (vm_hold_other_s9 ? vm_longer_s9 : vm_short);
  assign take_tenant_hold_s9 = candidate_s9 && queue_pass && (!vm_hold_other_s9 || take_both_over)
                               && (tenant_hold_other_s9 ? tenant_longer_s9 : tenant_short);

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
    vm_refuses_s10       <= vm_short || vm_hold_other_s9;
    tenant_refuses_s10   <= tenant_short || tenant_hold_other_s9;
    vm_paced_s10         <= vm_hold_other_s9 && !take_vm_hold_s9;
    tenant_paced_s10     <= tenant_hold_other_s9 && !take_tenant_hold_s9;
    queue_wait_steps_s10 <= queue_saturated_s9 ? '1 : steps_of(queue_ticks_s9, limits_s9);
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

  // S10: retry pacing. A node refusal is paced when the node holds for another
  // queue after the decision, and then waits at least 1 + c / 4 slots (at most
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
