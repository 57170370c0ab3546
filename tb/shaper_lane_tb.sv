// Unit testbench of shaper_lane against a model of the VM and tenant rules

// The bench mixes 64-bit model values with the lane's narrow fields throughout
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module shaper_lane_tb;
  import shaper_pkg::*;

  localparam longint INVERSE_SATURATED = 16383;
  localparam longint SLOW_RATE_MAX = 16;
  localparam int PACE_COUNT_MAX = 31;
  localparam longint STATE_MASK = (longint'(1) << 61) - 1;
  localparam int EPOCH_LAST = 7;
  localparam longint HOLD_FIELDS = ((longint'(1) << 18) - 1) << 43;
  localparam longint TENANT_CONFIG_MASK = (longint'(1) << 43) - 1;
  localparam int MAX_ERRORS = 30;

  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_CANDIDATE = 1;
  localparam int SLOT_ACCESS = 2;
  localparam int SLOT_RELEASE = 3;

  localparam int EXPECT_ANY = 0;
  localparam int EXPECT_GRANT = 1;
  localparam int EXPECT_REFUSAL = 2;

  // A queue configuration write ends the lane's holds with a pulse in this stage of its slot. The rules
  // leave open which decisions near a queue or VM configuration write see its holds end, so no
  // candidate is selected from QUIET_BEFORE cycles before such a write's slot to QUIET_AFTER after it.
  localparam int RELEASE_STAGE = 7;
  localparam int QUIET_BEFORE = 12;
  localparam int QUIET_AFTER = 16;

  // Lane ports. slot_start goes to a lane that counts paced refusals; .* leaves it out of one that
  // does not.
  logic         clk = 1'b0;
  logic         rst;
  logic         scan_en = 1'b0;
  logic         init_busy;
  logic [7:0]   init_address;
  logic [31:0]  now;
  logic         age_epoch;
  logic [2:0]   slot_shift;
  logic         slot_start;
  logic [7:0]   parent_vm_s2;
  logic         parent_valid_s2;
  logic         queue_config_written_s7;
  candidate_t   cand_in;
  lane_access_t acc_in;
  logic         acc_rsp_valid;
  logic [63:0]  acc_rsp_data;
  logic         grant_valid;
  logic         grant_ready;
  logic [63:0]  grant_data;
  logic [1:0]   credit_return;
  writeback_t   wb_out;
  logic         grant_pulse;
  logic         deferral_pulse;

  shaper_lane #(.DIRECTION(1'b0)) dut (.*);

  always #1 clk = ~clk;

  // Model memories
  longint vm_config [256];
  longint tenant_config [64];
  longint vm_state [256];
  longint tenant_state [64];
  int     vm_age [256];
  int     tenant_age [64];

  // Slots by their S0 cycle
  typedef struct {
    int     kind;
    int     vm;
    int     queue;
    int     length;
    int     stamp;
    longint queue_balance;
    int     queue_time;
    int     queue_ceiling;
    int     queue_rate;
    int     wanted;
    int     wanted_wait;
    bit     retry;
    int     access_write;
    int     access_memory;
    int     access_address;
    longint access_data;
  } slot_t;

  slot_t slots [int];
  slot_t directed [int];

  typedef struct {
    int queue;
    int length;
    int stamp;
    int s0;
  } expected_grant_t;

  typedef struct {
    writeback_t writeback;
    int         other_wait;
    int         s0;
  } expected_writeback_t;

  expected_grant_t     grant_queue [$];
  expected_writeback_t writeback_due [int];
  longint              response_due [int];
  longint              response_mask [int];

  // Results and settings
  int errors = 0;
  int grants = 0;
  int refusals = 0;
  int holds_taken = 0;
  int take_overs = 0;
  int paced_refusals = 0;
  int paced_longer = 0;
  int held_deficits = 0;
  int slow_waits = 0;
  int joint_holds = 0;
  int unpaced_node_refusals = 0;
  int ceiling_deficits = 0;
  int paused_waits = 0;
  int position_waits = 0;
  int early_slot_waits = 0;
  int paid_through_holds = 0;
  int paid_with_held = 0;
  int vm_short_of_tenant_held = 0;
  int paid_beside_other_vm = 0;
  int epoch_wraps = 0;
  int vm_epochs_cleared = 0;
  int tenant_epochs_kept = 0;
  int tenant_epochs_cleared = 0;
  int holds_released = 0;
  int tenant_holds_released = 0;
  int directed_checks = 0;
  int joint_take_overs = 0;
  int split_take_overs = 0;
  int forwards = 0;
  int large_grants = 0;
  int latency_checks = 0;
  int cycle = 0;
  int credits = GRANT_FIFO_DEPTH;
  int ready_mode = 0;
  int last_access = -100;
  bit latency_check = 1'b0;

  // Paced decisions counted since the slot began. The specification leaves open the cycle at which a
  // decision joins the count, so we keep one count with the slot of the decision cycle (S9) and one
  // with the slot of the next (S10), and the lane must follow one of them throughout. The exact
  // wait itself does not depend on the count's alignment.
  int pace_count [2] = '{0, 0};
  int pace_misses [2] = '{0, 0};

  function automatic void error(input string message);
    errors++;
    $display("LANE ERROR [cycle %0d] %s", cycle, message);
  endfunction

  function automatic longint sign_extend(input longint value, input int bits);
    longint top = longint'(1) << (bits - 1);
    value = value & ((longint'(1) << bits) - 1);
    return (value ^ top) - top;
  endfunction

  // Refill of a node word to node tick now_tick, or full once aged
  function automatic longint refilled(input longint word, input longint config_word, input int age,
                                      input int now_tick);
    longint balance = sign_extend(word, 23);
    int stamp = int'((word >> 23) & 20'hFFFFF);
    longint rate = config_word & 14'h3FFF;
    longint burst = ((config_word >> 28) & 15'h7FFF) * 64;
    longint elapsed = (now_tick - stamp) & 20'hFFFFF;
    longint sum;
    if (age == 3 && rate != 0) return burst;
    sum = balance + rate * elapsed;
    return sum < burst ? sum : burst;
  endfunction

  // Slots to the first boundary at or after the tick in which a level short by deficit bytes can pay.
  // It refills rate bytes a tick from its refill tick, position ticks after the first tick of the slot
  // that holds S12. Rate 0 and the slowest rates always give seven slots.
  function automatic int level_wait(input longint deficit, input longint rate, input longint position,
                                    input longint slot_ticks);
    longint ticks;
    longint slots_needed;
    if (rate <= SLOW_RATE_MAX) return 7;
    ticks = deficit > 0 ? (deficit + rate - 1) / rate : 0;
    slots_needed = ticks + position <= 0 ? 1 : (ticks + position + slot_ticks - 1) / slot_ticks;
    return slots_needed > 7 ? 7 : int'(slots_needed);
  endfunction

  function automatic longint inverse_of(input longint rate);
    if (rate == 0) return 0;
    return 262144 / rate > INVERSE_SATURATED ? INVERSE_SATURATED : 262144 / rate;
  endfunction

  // The S0 cycle in which now reads value target
  function automatic int cycle_at(input longint target);
    return int'(target - (longint'(now) - longint'(cycle)));
  endfunction

  function automatic bit ends_holds(input slot_t s);
    return s.kind == SLOT_RELEASE || (s.kind == SLOT_ACCESS && s.access_memory == 0 && s.access_write != 0);
  endfunction

  function automatic int pace_floor(input int count);
    return 1 + (count >> 2) > 7 ? 7 : 1 + (count >> 2);
  endfunction

  function automatic longint node_word(input int hold_valid, input int hold_queue, input int hold_length,
                                       input int tick, input longint balance);
    return (longint'(hold_length) << 55) | (longint'(hold_valid) << 54) | (longint'(hold_queue) << 43) |
           (longint'(tick & 20'hFFFFF) << 23) | (balance & 23'h7FFFFF);
  endfunction

  function automatic bit holds_for(input longint word, input int queue, input int units);
    return word[54] && word[53:43] == 11'(queue) && word[60:55] == 6'(units - 1);
  endfunction

  function automatic int epoch_of(input longint word);
    return int'((word >> 61) & 7);
  endfunction

  function automatic longint with_epoch(input longint word, input int epoch);
    return (word & STATE_MASK) | (longint'(epoch & 7) << 61);
  endfunction

  function automatic void expect_epoch(input string node, input longint word, input int epoch);
    if (epoch_of(word) != epoch)
      error($sformatf("bench: %s has hold epoch %0d, the case expects %0d", node, epoch_of(word), epoch));
  endfunction

  // Decision of the slot selected in cycle s0, in its S9 cycle with now value now_s9. The slot starts
  // tell which counts restart before it.
  task automatic decide(input int s0, input logic [31:0] now_s9, input bit start_s9, input bit start_s10);
    slot_t s = slots[s0];
    int tick = int'(now_s9[25:6]);
    if (start_s9) pace_count[0] = 0;
    if (start_s10) pace_count[1] = 0;
    if (s.kind == SLOT_CANDIDATE) begin
      int vm = s.vm;
      int tenant = int'((vm_config[vm] >> 58) & 63);
      longint length = (s.length + 1) * 64;
      longint v = refilled(vm_state[vm], vm_config[vm], vm_age[vm], tick);
      longint t = refilled(tenant_state[tenant], tenant_config[tenant], tenant_age[tenant], tick);
      longint vm_ceiling = ((vm_config[vm] >> 43) & 15'h7FFF) * 64;
      longint vm_rate = vm_config[vm] & 14'h3FFF;
      longint tenant_rate = tenant_config[tenant] & 14'h3FFF;
      longint queue_ceiling = s.queue_ceiling * 4;
      longint q = s.queue_balance;
      int vm_hold_valid = int'((vm_state[vm] >> 54) & 1);
      int vm_hold_queue = int'((vm_state[vm] >> 43) & 11'h7FF);
      int vm_hold_length = int'((vm_state[vm] >> 55) & 63);
      int tenant_hold_valid = int'((tenant_state[tenant] >> 54) & 1);
      int tenant_hold_queue = int'((tenant_state[tenant] >> 43) & 11'h7FF);
      int tenant_hold_length = int'((tenant_state[tenant] >> 55) & 63);
      int vm_epoch = epoch_of(vm_state[vm]);
      int tenant_epoch = epoch_of(tenant_state[tenant]);
      bit queue_pass = q >= length || (q - length >= -queue_ceiling && v >= length);
      bit vm_pass = v >= length || v - length >= -vm_ceiling;
      bit tenant_pass = t >= length;
      bit vm_other = vm_hold_valid != 0 && vm_hold_queue != s.queue;
      bit tenant_other = tenant_hold_valid != 0 && tenant_hold_queue != s.queue;
      bit vm_longer = s.length > vm_hold_length;
      bit tenant_longer = s.length > tenant_hold_length;
      // A node that holds for another queue lets a candidate through when it can pay it and the held
      // demand together, or a longer one that it can pay. Where the candidate's VM may be the holder's,
      // by the hold epochs, the tenant also needs that VM to be able to pay the candidate beside the
      // tenant's held demand.
      bit holder_vm = tenant_epoch == 0 || vm_epoch == tenant_epoch;
      bit vm_pays_both = v >= length + 64 * (vm_hold_length + 1) - vm_ceiling;
      bit vm_keeps_tenant_held = v >= length + 64 * (tenant_hold_length + 1) - vm_ceiling;
      bit tenant_pays_both = t >= length + 64 * (tenant_hold_length + 1) && (vm_keeps_tenant_held || !holder_vm);
      bit vm_refuses = vm_other && !((vm_longer && vm_pass) || vm_pays_both);
      bit tenant_refuses = tenant_other && !((tenant_longer && tenant_pass) || tenant_pays_both);
      bit granted = queue_pass && vm_pass && tenant_pass && !vm_refuses && !tenant_refuses;
      // A demand longer than both held ones takes both holds together, of one queue or of two
      bit both_over = vm_other && tenant_other && vm_longer && tenant_longer;
      bit take_vm = queue_pass && (!tenant_refuses || both_over) && !vm_pass && (!vm_other || vm_longer);
      bit take_tenant = queue_pass && (!vm_refuses || both_over) && !tenant_pass && (!tenant_other || tenant_longer);
      // Refill ticks against the first tick of the slot that holds S12
      longint slot_index = (longint'(now_s9) + 3) >> (9 + slot_shift);
      longint queue_position = ((longint'(now_s9) - 6) >> 9) - (slot_index << slot_shift);
      longint node_position = (longint'(now_s9) >> 6) - (slot_index << (slot_shift + 3));
      int wait_slots [2] = '{0, 0};
      writeback_t writeback;
      expected_writeback_t due;

      if (take_vm || take_tenant) holds_taken++;
      if (take_vm && take_tenant) joint_holds++;
      if ((take_vm && vm_other) || (take_tenant && tenant_other)) take_overs++;
      if (take_vm && take_tenant && vm_other && tenant_other) joint_take_overs++;
      if (take_vm && take_tenant && vm_other && tenant_other && vm_hold_queue != tenant_hold_queue) split_take_overs++;
      if (tenant_refuses && t >= length + 64 * (tenant_hold_length + 1) && !vm_keeps_tenant_held)
        vm_short_of_tenant_held++;
      if (granted && tenant_other && !tenant_longer && !vm_keeps_tenant_held) paid_beside_other_vm++;
      if (granted) begin
        expected_grant_t grant;
        v -= length;
        t -= length;
        grants++;
        if (vm_other || tenant_other) paid_through_holds++;
        if ((vm_other && !vm_longer) || (tenant_other && !tenant_longer)) paid_with_held++;
        if (s.length == 63) large_grants++;
        grant.queue = s.queue;
        grant.length = s.length;
        grant.stamp = s.stamp;
        grant.s0 = s0;
        grant_queue.push_back(grant);
      end else begin
        // A node that holds for another queue is paid first, unless the candidate takes its hold over,
        // and a VM counts from its floor. Only a node that refuses for a hold kept by another queue paces.
        longint vm_held = vm_other && !take_vm ? 64 * (vm_hold_length + 1) : 0;
        longint tenant_held = tenant_other && !take_tenant ? 64 * (tenant_hold_length + 1) : 0;
        bit paced = (vm_refuses && !take_vm) || (tenant_refuses && !take_tenant);
        int exact = 0;
        bit early = 1'b0;
        refusals++;
        if (!queue_pass) begin
          exact = level_wait(length - q, s.queue_rate, queue_position, longint'(1) << slot_shift);
          if (s.queue_rate == 0) paused_waits++;
          else if (s.queue_rate <= SLOW_RATE_MAX) slow_waits++;
          early = queue_position < 0;
        end
        if (!vm_pass || vm_refuses) begin
          longint deficit = length + vm_held - vm_ceiling - v;
          int level = level_wait(deficit, vm_rate, node_position, longint'(8) << slot_shift);
          if (vm_rate == 0) paused_waits++;
          else if (vm_rate <= SLOW_RATE_MAX) slow_waits++;
          if (vm_ceiling != 0 && deficit > 0) ceiling_deficits++;
          if (level > exact) exact = level;
          early |= node_position < 0;
        end
        if (!tenant_pass || tenant_refuses) begin
          int level = level_wait(length + tenant_held - t, tenant_rate, node_position, longint'(8) << slot_shift);
          if (tenant_rate == 0) paused_waits++;
          else if (tenant_rate <= SLOW_RATE_MAX) slow_waits++;
          if (level > exact) exact = level;
          early |= node_position < 0;
        end
        if (vm_held != 0 || tenant_held != 0) held_deficits++;
        if ((!vm_pass || !tenant_pass) && !paced && !(take_vm || take_tenant)) unpaced_node_refusals++;
        if (exact > 1 && exact < 7 && (queue_position > 0 || node_position > 0)) position_waits++;
        if (early) early_slot_waits++;
        for (int alignment = 0; alignment < 2; alignment++) begin
          wait_slots[alignment] = exact;
          if (paced) begin
            if (pace_floor(pace_count[alignment]) > exact) wait_slots[alignment] = pace_floor(pace_count[alignment]);
            if (pace_count[alignment] < PACE_COUNT_MAX) pace_count[alignment]++;
          end
        end
        if (paced) begin
          paced_refusals++;
          if (wait_slots[1] > exact) paced_longer++;
        end
      end

      // Directed cases: the outcome that the case asks for, and the queue's return from the calendar
      if (s.wanted != EXPECT_ANY) begin
        directed_checks++;
        if (granted != (s.wanted == EXPECT_GRANT))
          error($sformatf("bench rules: queue %h of VM %0d is %s, the case expects %s", s.queue, vm,
                          granted ? "granted" : "refused", granted ? "a refusal" : "a grant"));
        if (s.wanted_wait != 0 && !granted && wait_slots[0] != s.wanted_wait)
          error($sformatf("bench rules: queue %h waits %0d slots, the case expects %0d", s.queue, wait_slots[0],
                          s.wanted_wait));
      end
      if (s.retry && !granted) begin
        slot_t again = s;
        longint back = (slot_index + wait_slots[0]) << (9 + slot_shift);
        longint refill = s.queue_balance + longint'(s.queue_rate) * (((back + 3) >> 9) - ((longint'(now_s9) - 6) >> 9));
        again.queue_balance = refill > 100000 ? 100000 : refill;
        again.wanted = EXPECT_GRANT;
        again.wanted_wait = 0;
        again.retry = 1'b0;
        directed[cycle_at(back)] = again;
      end

      // A node that held for this queue lets go
      if (!take_vm && !vm_other) vm_hold_valid = 0;
      if (!take_tenant && !tenant_other) tenant_hold_valid = 0;
      if (take_vm) begin
        vm_hold_valid = 1;
        vm_hold_queue = s.queue;
        vm_hold_length = s.length;
      end
      if (take_tenant) begin
        tenant_hold_valid = 1;
        tenant_hold_queue = s.queue;
        tenant_hold_length = s.length;
      end
      // Hold epochs. A take of the tenant's hold counts the tenant's epoch on and gives it to the VM. A VM
      // keeps its epoch only while the tenant still holds for another queue under that epoch.
      if (take_tenant) begin
        tenant_epoch = tenant_epoch == 0 || tenant_epoch >= EPOCH_LAST ? 1 : tenant_epoch + 1;
        vm_epoch = tenant_epoch;
        if (tenant_epoch == 1 && epoch_of(tenant_state[tenant]) == EPOCH_LAST) epoch_wraps++;
      end else if (!(tenant_other && vm_epoch == tenant_epoch)) begin
        if (vm_epoch != 0) vm_epochs_cleared++;
        vm_epoch = 0;
      end
      vm_state[vm] = with_epoch(node_word(vm_hold_valid, vm_hold_queue, vm_hold_length, tick, v), vm_epoch);
      tenant_state[tenant] = with_epoch(node_word(tenant_hold_valid, tenant_hold_queue, tenant_hold_length, tick, t),
                                        tenant_epoch);
      vm_age[vm] = 0;
      tenant_age[tenant] = 0;

      writeback.valid = 1'b1;
      writeback.queue_id = 11'(s.queue);
      writeback.granted = granted;
      writeback.balance = 18'(granted ? q - length : q);
      writeback.time_tick = 8'(s.queue_time);
      writeback.length = 6'(s.length);
      writeback.wait_slots = 3'(wait_slots[0]);
      writeback.stamp = 8'(s.stamp);
      due.writeback = writeback;
      due.other_wait = wait_slots[1];
      due.s0 = s0;
      writeback_due[s0 + 11] = due;
    end else if (s.kind == SLOT_ACCESS) begin
      longint result = 0;
      longint mask = -1;
      case (s.access_memory)
        0: if (s.access_write) vm_config[s.access_address] = s.access_data;
           else result = vm_config[s.access_address];
        1: if (s.access_write) begin
             vm_state[s.access_address] = with_epoch(s.access_data, epoch_of(vm_state[s.access_address]));
             vm_age[s.access_address] = 0;
           end else begin
             result = vm_state[s.access_address];
           end
        2: if (s.access_write) tenant_config[s.access_address] = s.access_data & TENANT_CONFIG_MASK;
           else result = tenant_config[s.access_address] & TENANT_CONFIG_MASK;
        // A tenant write keeps the epoch only where the word written and the tenant's newest word both
        // hold for the same queue. A hold that a release ended is no longer valid here.
        3: if (s.access_write) begin
             longint newest = tenant_state[s.access_address];
             bit same_hold = s.access_data[54] && newest[54] && s.access_data[53:43] == newest[53:43];
             if (same_hold && epoch_of(newest) != 0) tenant_epochs_kept++;
             if (!same_hold && epoch_of(newest) != 0) tenant_epochs_cleared++;
             tenant_state[s.access_address] = with_epoch(s.access_data, same_hold ? epoch_of(newest) : 0);
             tenant_age[s.access_address] = 0;
           end else begin
             result = tenant_state[s.access_address];
           end
        default: ;
      endcase
      // The hold queue and length of a node that holds for nobody have no meaning. Its hold epoch is
      // still read back.
      if (!s.access_write && (s.access_memory == 1 || s.access_memory == 3) && !result[54])
        mask = ~((longint'(63) << 55) | (longint'(11'h7FF) << 43));
      response_due[s0 + 10] = result;
      response_mask[s0 + 10] = mask;
    end

    // A queue configuration write ends every VM and tenant hold of the lane, a VM configuration write
    // every tenant hold
    if (s.kind == SLOT_RELEASE) begin
      foreach (vm_state[i]) begin
        if (vm_state[i][54]) holds_released++;
        vm_state[i][54] = 1'b0;
      end
    end
    if (ends_holds(s)) begin
      foreach (tenant_state[i]) begin
        if (tenant_state[i][54]) begin
          if (s.kind == SLOT_RELEASE) holds_released++;
          else tenant_holds_released++;
        end
        tenant_state[i][54] = 1'b0;
      end
    end
  endtask

  // Slot generator settings
  int     candidate_percent = 90;
  int     access_percent = 0;
  int     vm_pool [$];
  int     queue_pool_size = 16;
  int     fixed_length = -1;
  int     large_queue = -1;
  longint fixed_queue_balance = -1;
  bit     slots_stopped = 1'b0;
  int     quiet_until = -100;
  int     access_list [$];
  longint access_data_list [$];
  logic [31:0] now_jump = 0;
  bit     epoch_request = 1'b0;

  function automatic longint legal_vm_config(input int tenant);
    longint rate = $urandom_range(7) == 0 ? 0 : $urandom_range(4000);
    longint burst = 64 + $urandom_range(400);
    longint ceiling = $urandom_range(300);
    return node_config(rate, burst, ceiling, tenant);
  endfunction

  function automatic longint legal_tenant_config();
    longint rate = $urandom_range(6000);
    longint burst = 64 + $urandom_range(600);
    return node_config(rate, burst, 0, 0) & TENANT_CONFIG_MASK;
  endfunction

  function automatic slot_t blank_slot(input int s0);
    slot_t s;
    s.kind = SLOT_EMPTY;
    s.vm = 0;
    s.queue = 0;
    s.length = 0;
    s.stamp = s0 & 255;
    s.queue_balance = 0;
    s.queue_time = 0;
    s.queue_ceiling = 0;
    s.queue_rate = 0;
    s.wanted = EXPECT_ANY;
    s.wanted_wait = 0;
    s.retry = 1'b0;
    s.access_write = 0;
    s.access_memory = 0;
    s.access_address = 0;
    s.access_data = 0;
    return s;
  endfunction

  function automatic slot_t new_slot(input int s0);
    slot_t s = blank_slot(s0);
    if (slots_stopped) begin
      // A write held back by a drain keeps its quiet window
      if (directed.exists(s0) && directed[s0].kind != SLOT_CANDIDATE) begin
        int later = s0 + 1;
        while (directed.exists(later)) later++;
        directed[later] = directed[s0];
        directed.delete(s0);
        if (later + QUIET_AFTER > quiet_until) quiet_until = later + QUIET_AFTER;
      end
      return s;
    end

    // Directed slots at their own cycle
    if (directed.exists(s0)) begin
      s = directed[s0];
      directed.delete(s0);
      s.stamp = s0 & 255;
      if (s.kind == SLOT_CANDIDATE) begin
        if (credits <= 0) error($sformatf("no credit for the directed candidate of queue %h", s.queue));
        credits--;
      end
      if (s.kind != SLOT_CANDIDATE) last_access = s0;
      return s;
    end

    // Directed accesses first, then random ones, eight cycles apart. A write that ends holds waits for
    // its quiet window in the directed slots.
    if (access_list.size() != 0 && s0 - last_access >= 8) begin
      int code = access_list.pop_front();
      s.kind = SLOT_ACCESS;
      s.access_write = (code >> 16) & 1;
      s.access_memory = (code >> 12) & 3;
      s.access_address = code & 255;
      s.access_data = access_data_list.pop_front();
      last_access = s0;
      return quiet_for(s, s0);
    end
    if (access_percent != 0 && s0 - last_access >= 8 && $urandom_range(99) < access_percent) begin
      last_access = s0;
      // A queue configuration write elsewhere in the block
      if ($urandom_range(5) == 0) begin
        s.kind = SLOT_RELEASE;
        return quiet_for(s, s0);
      end
      s.kind = SLOT_ACCESS;
      s.access_memory = $urandom_range(3);
      s.access_write = $urandom_range(3) == 0;
      s.access_address = s.access_memory >= 2 ? $urandom_range(3) : vm_pool[$urandom_range(vm_pool.size() - 1)];
      if (s.access_write && s.access_memory == 0) begin
        s.access_data = legal_vm_config($urandom_range(3));
      end else if (s.access_write && s.access_memory == 2) begin
        s.access_data = legal_tenant_config();
      end else if (s.access_write) begin
        s.access_data = node_word($urandom_range(1), $urandom_range(15), $urandom_range(63), $urandom(),
                                  $urandom_range(200000) - 50000) | (longint'($urandom_range(7)) << 61);
        // Half the tenant writes keep the hold fields of the model's word, as a read, change and write
        // of the balance would, although decisions in flight may still change the hold
        if (s.access_memory == 3 && $urandom_range(1) == 0)
          s.access_data = (s.access_data & ~HOLD_FIELDS) | (tenant_state[s.access_address] & HOLD_FIELDS);
      end else begin
        s.access_data = {$urandom(), $urandom()};
      end
      return quiet_for(s, s0);
    end

    if (credits > 0 && s0 > quiet_until && $urandom_range(99) < candidate_percent) begin
      s.kind = SLOT_CANDIDATE;
      s.vm = vm_pool[$urandom_range(vm_pool.size() - 1)];
      s.queue = $urandom_range(queue_pool_size - 1);
      s.length = fixed_length >= 0 ? fixed_length : $urandom_range(63);
      if (large_queue >= 0 && s.queue == large_queue) s.length = 63;
      s.queue_ceiling = $urandom_range(2000);
      s.queue_balance = fixed_queue_balance >= 0 ? fixed_queue_balance
                                                 : longint'($urandom_range(30000)) - s.queue_ceiling * 4;
      s.queue_time = $urandom_range(255);
      case ($urandom_range(9))
        0: s.queue_rate = $urandom_range(1, SLOW_RATE_MAX);
        1: s.queue_rate = 0;
        default: s.queue_rate = $urandom_range(SLOW_RATE_MAX + 1, 65535);
      endcase
      credits--;
    end
    return s;
  endfunction

  // A write that ends holds moves QUIET_BEFORE cycles on, and no candidate is drawn until QUIET_AFTER
  // cycles after it
  function automatic slot_t quiet_for(input slot_t s, input int s0);
    slot_t empty = blank_slot(s0);
    if (!ends_holds(s)) return s;
    while (directed.exists(s0 + QUIET_BEFORE)) s0++;
    directed[s0 + QUIET_BEFORE] = s;
    last_access = s0 + QUIET_BEFORE;
    if (s0 + QUIET_BEFORE + QUIET_AFTER > quiet_until) quiet_until = s0 + QUIET_BEFORE + QUIET_AFTER;
    return empty;
  endfunction

  task automatic queue_access(input int write, input int memory, input int address, input longint data);
    access_list.push_back((write << 16) | (memory << 12) | address);
    access_data_list.push_back(data);
  endtask

  // A candidate selected when now reads at_now. A retried one comes back from the calendar at the slot
  // boundary its wait gives, refilled at its rate, and must then be granted.
  task automatic directed_candidate(input longint at_now, input int vm, input int queue, input int units,
                                    input longint queue_balance, input int queue_rate, input int wanted,
                                    input int wanted_wait = 0, input bit retry = 1'b0);
    slot_t s = blank_slot(0);
    s.kind = SLOT_CANDIDATE;
    s.vm = vm;
    s.queue = queue;
    s.length = units - 1;
    s.queue_balance = queue_balance;
    s.queue_time = int'((at_now + 3) >> 9) & 255;
    s.queue_ceiling = 0;
    s.queue_rate = queue_rate;
    s.wanted = wanted;
    s.wanted_wait = wanted_wait;
    s.retry = retry;
    if (directed.exists(cycle_at(at_now))) error("two directed slots in one cycle");
    directed[cycle_at(at_now)] = s;
  endtask

  task automatic directed_slot(input longint at_now, input int kind, input int memory = 0, input int address = 0,
                               input longint data = 0);
    slot_t s = blank_slot(0);
    s.kind = kind;
    s.access_write = 1;
    s.access_memory = memory;
    s.access_address = address;
    s.access_data = data;
    if (directed.exists(cycle_at(at_now))) error("two directed slots in one cycle");
    directed[cycle_at(at_now)] = s;
  endtask

  task automatic directed_read(input longint at_now, input int memory, input int address);
    slot_t s = blank_slot(0);
    s.kind = SLOT_ACCESS;
    s.access_memory = memory;
    s.access_address = address;
    if (directed.exists(cycle_at(at_now))) error("two directed slots in one cycle");
    directed[cycle_at(at_now)] = s;
  endtask

  // First cycle of the slot after the next, in now
  function automatic longint next_slot_now();
    longint slot_cycles = longint'(1) << (9 + slot_shift);
    return (longint'(now) / slot_cycles + 2) * slot_cycles;
  endfunction

  task automatic wait_until_now(input longint target);
    while (longint'(now) < target) wait_cycles(1);
  endtask

  // A retried candidate joins the directed slots at its decision, so they must stay empty for a while
  task automatic wait_directed();
    int quiet = 0;
    while (quiet < 16) begin
      wait_cycles(1);
      quiet = directed.size() == 0 && access_list.size() == 0 ? quiet + 1 : 0;
    end
  endtask

  // Nodes of the hold epoch cases, tenant 50 and VMs 80 to 84
  task automatic epoch_nodes();
    drain();
    slot_shift = 3'd1;
    candidate_percent = 0;
    queue_access(1, 2, 50, node_config(1024, 336, 0, 0) & TENANT_CONFIG_MASK);
    queue_access(1, 0, 80, node_config(24, 71, 16, 50));
    queue_access(1, 0, 81, node_config(24, 71, 0, 50));
    queue_access(1, 0, 82, node_config(16000, 2000, 0, 50));
    queue_access(1, 0, 83, node_config(16000, 2000, 0, 50));
    queue_access(1, 0, 84, node_config(24, 71, 16, 50));
    queue_access(1, 1, 82, node_word(0, 0, 0, int'(now[25:6]), 128000));
    queue_access(1, 1, 83, node_word(0, 0, 0, int'(now[25:6]), 128000));
    wait_directed();
  endtask

  // Start of a tenant write part: tenant 50 written to tenant_word, VM 80 to 3,127 bytes and VM 81 to
  // 4,544, then 64 units of VM 80 on queue take_queue take the tenant's hold with 2,000 bytes
  task automatic epoch_take(input longint start, input int take_queue, input longint tenant_word);
    directed_slot(start + 10, SLOT_ACCESS, 3, 50, tenant_word);
    directed_slot(start + 12, SLOT_ACCESS, 1, 80, node_word(0, 0, 0, int'((start + 12) >> 6), 3127));
    directed_slot(start + 14, SLOT_ACCESS, 1, 81, node_word(0, 0, 0, int'((start + 14) >> 6), 4544));
    directed_candidate(start + 20, 80, take_queue, 64, 100000, 30000, EXPECT_REFUSAL);
  endtask

  function automatic longint node_config(input longint rate, input longint burst, input longint ceiling,
                                         input int tenant);
    return rate | (inverse_of(rate) << 14) | (burst << 28) | (ceiling << 43) | (longint'(tenant) << 58);
  endfunction

  // Checks of the cycle that ends at this edge, then the inputs of the next one
  always @(posedge clk) begin
    if (!rst && !init_busy) begin
      if (wb_out.valid) begin
        if (!writeback_due.exists(cycle)) begin
          error($sformatf("write-back %p with no decision due", wb_out));
        end else begin
          expected_writeback_t due;
          writeback_t expected;
          due = writeback_due[cycle];
          expected = due.writeback;
          if (wb_out.wait_slots != expected.wait_slots) pace_misses[0]++;
          if (wb_out.wait_slots != 3'(due.other_wait)) pace_misses[1]++;
          if (wb_out.wait_slots == 3'(due.other_wait)) expected.wait_slots = wb_out.wait_slots;
          if (wb_out !== expected || (pace_misses[0] != 0 && pace_misses[1] != 0)) begin
            string seen;
            string wanted;
            seen = $sformatf("queue %0d granted %0d balance %0d wait %0d", wb_out.queue_id, wb_out.granted,
                             $signed(wb_out.balance), wb_out.wait_slots);
            wanted = $sformatf("queue %0d granted %0d balance %0d wait %0d or %0d", expected.queue_id,
                               expected.granted, $signed(expected.balance), due.writeback.wait_slots, due.other_wait);
            error($sformatf("write-back of slot %0d: %s, expected %s (now %h, waits missed %0d and %0d)",
                            due.s0, seen, wanted, now, pace_misses[0], pace_misses[1]));
          end
          writeback_due.delete(cycle);
        end
      end else if (writeback_due.exists(cycle)) begin
        error($sformatf("missing write-back of slot %0d", writeback_due[cycle].s0));
        writeback_due.delete(cycle);
      end

      if (acc_rsp_valid) begin
        if (!response_due.exists(cycle)) begin
          error("response with no access due");
        end else begin
          if ((acc_rsp_data & 64'(response_mask[cycle])) !== 64'(response_due[cycle] & response_mask[cycle]))
            error($sformatf("response %h, expected %h under mask %h", acc_rsp_data, 64'(response_due[cycle]),
                            64'(response_mask[cycle])));
          response_due.delete(cycle);
          response_mask.delete(cycle);
        end
      end else if (response_due.exists(cycle)) begin
        error("missing response");
        response_due.delete(cycle);
        response_mask.delete(cycle);
      end

      if (grant_valid && grant_ready) begin
        if (grant_queue.size() == 0) begin
          error($sformatf("grant %h with none expected", grant_data));
        end else begin
          expected_grant_t grant;
          logic [63:0] expected;
          grant = grant_queue.pop_front();
          expected = {32'd0, 8'(grant.stamp), 2'd0, 6'(grant.length), 5'd0, 11'(grant.queue)};
          // With ready held high the FIFO stays empty, so the grant shows 10 cycles after selection
          if (latency_check) begin
            latency_checks++;
            if (cycle - grant.s0 != 10) error($sformatf("grant latency %0d", cycle - grant.s0));
          end
          if (grant_data !== expected) error($sformatf("grant %h, expected %h", grant_data, expected));
        end
      end

      credits += int'(credit_return);
      if (credits > GRANT_FIFO_DEPTH) error($sformatf("%0d credits, more than the FIFO holds", credits));
      if (slots.exists(cycle - 9)) decide(cycle - 9, now, slot_start, next_slot_start());
      if (slots.exists(cycle - 9) && slots[cycle - 9].kind == SLOT_CANDIDATE && slots.exists(cycle - 10) &&
          slots[cycle - 10].kind == SLOT_CANDIDATE && slots[cycle - 10].vm == slots[cycle - 9].vm)
        forwards++;
      slots.delete(cycle - 12);
      if (age_epoch) begin
        foreach (vm_age[i]) if (vm_age[i] < 3) vm_age[i]++;
        foreach (tenant_age[i]) if (tenant_age[i] < 3) tenant_age[i]++;
      end
    end

    cycle <= cycle + 1;
    if (!rst && !init_busy) begin
      slot_t past;
      slots[cycle + 1] = new_slot(cycle + 1);

      // S2 of the slot one cycle old
      if (slots.exists(cycle - 1) && slots[cycle - 1].kind == SLOT_CANDIDATE) begin
        parent_valid_s2 <= 1'b1;
        parent_vm_s2 <= 8'(slots[cycle - 1].vm);
      end else begin
        parent_valid_s2 <= 1'b0;
        parent_vm_s2 <= 8'($urandom);
      end

      // Stage RELEASE_STAGE of a queue configuration write's slot
      queue_config_written_s7 <= slots.exists(cycle + 1 - RELEASE_STAGE) &&
                                 slots[cycle + 1 - RELEASE_STAGE].kind == SLOT_RELEASE;

      // S3 of the slot two cycles old
      acc_in <= '0;
      if (slots.exists(cycle - 2) && slots[cycle - 2].kind == SLOT_ACCESS) begin
        past = slots[cycle - 2];
        acc_in.valid <= 1'b1;
        acc_in.write <= 1'(past.access_write);
        acc_in.memory <= 2'(past.access_memory);
        acc_in.address <= 8'(past.access_address);
        acc_in.data <= 64'(past.access_data);
        acc_in.release_holds <= past.access_memory == 0 && past.access_write != 0;
      end else begin
        acc_in.data <= {$urandom, $urandom};
        acc_in.address <= 8'($urandom);
      end

      // S7 of the slot six cycles old
      cand_in <= '0;
      if (slots.exists(cycle - 6) && slots[cycle - 6].kind == SLOT_CANDIDATE) begin
        past = slots[cycle - 6];
        cand_in.valid <= 1'b1;
        cand_in.queue_id <= 11'(past.queue);
        cand_in.length <= 6'(past.length);
        cand_in.stamp <= 8'(past.stamp);
        cand_in.balance <= 18'(past.queue_balance);
        cand_in.time_tick <= 8'(past.queue_time);
        cand_in.ceiling <= 15'(past.queue_ceiling);
        cand_in.rate <= 16'(past.queue_rate);
      end
    end
    case (ready_mode)
      0: grant_ready <= 1'b1;
      1: grant_ready <= 1'($urandom_range(1));
      default: grant_ready <= $urandom_range(9) == 0;
    endcase

    // Time base, as the block's own registers it: the slot start marks the first cycle of a slot
    begin
      logic [31:0] now_next;
      logic [31:0] slot_mask;
      now_next = now + (now_jump != 0 ? now_jump : 32'd1);
      slot_mask = (32'd1 << (9 + slot_shift)) - 1;
      age_epoch <= epoch_request;
      epoch_request = 1'b0;
      now_jump = 0;
      now <= now_next;
      slot_start <= (now_next & slot_mask) == 0;
    end
  end

  function automatic bit next_slot_start();
    logic [31:0] now_next;
    now_next = now + (now_jump != 0 ? now_jump : 32'd1);
    return (now_next & ((32'd1 << (9 + slot_shift)) - 1)) == 0;
  endfunction

  // Phases
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    slots_stopped = 1'b1;
    wait_cycles(20);
    while (grant_queue.size() != 0) begin
      ready_mode = 0;
      wait_cycles(1);
    end
    wait_cycles(4);
    slots_stopped = 1'b0;
  endtask

  task automatic report_phase(input string name);
    $display("phase %-18s cycle %6d grants %5d refusals %5d holds %4d take-overs %4d errors %0d", name, cycle,
             grants, refusals, holds_taken, take_overs, errors);
    $display("  paced %0d (%0d longer than exact), held deficits %0d, slowest-rate waits %0d, forwards %0d",
             paced_refusals, paced_longer, held_deficits, slow_waits, forwards);
  endtask

  task automatic finish(input string reason);
    if (reason != "") error(reason);
    if (errors == 0) begin
      $display("LANE PASS: %0d grants, %0d refusals, %0d paced, %0d latency checks", grants, refusals,
               paced_refusals, latency_checks);
      $finish;
    end else begin
      $display("LANE FAIL: %0d errors", errors);
      $fatal(1, "shaper_lane_tb failed");
    end
  endtask

  always @(posedge clk) begin
    if (errors >= MAX_ERRORS) finish("too many errors, stopping");
  end

  initial begin
    #4000000;
    finish("watchdog");
  end

  // +case=NAME runs one directed case after the configuration phase, and nothing else
  string only_case = "";

  function automatic bit runs(input string name);
    return only_case == "" || only_case == name;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("case=%s", only_case)) only_case = "";
    void'($urandom(seed));
    foreach (vm_config[i]) begin
      vm_config[i] = 0;
      vm_state[i] = 0;
      vm_age[i] = 0;
    end
    foreach (tenant_config[i]) begin
      tenant_config[i] = 0;
      tenant_state[i] = 0;
      tenant_age[i] = 0;
    end
    rst = 1'b1;
    init_busy = 1'b0;
    init_address = '0;
    now = '0;
    age_epoch = 1'b0;
    slot_shift = 3'd1;
    slot_start = 1'b0;
    parent_vm_s2 = '0;
    parent_valid_s2 = 1'b0;
    queue_config_written_s7 = 1'b0;
    cand_in = '0;
    acc_in = '0;
    grant_ready = 1'b1;
    slots_stopped = 1'b1;
    wait_cycles(8);
    rst <= 1'b0;
    init_busy <= 1'b1;
    for (int address = 0; address < 256; address++) begin
      init_address <= 8'(address);
      wait_cycles(1);
    end
    init_busy <= 1'b0;
    wait_cycles(2);
    slots_stopped = 1'b0;

    // Configuration and read-back of every memory kind
    candidate_percent = 0;
    vm_pool = '{5};
    queue_access(1, 0, 5, longint'(64 * 64) | (longint'(64) << 14) | (longint'(200) << 28) | (longint'(100) << 43) |
                          (longint'(3) << 58));
    queue_access(1, 2, 3, longint'(64 * 64) | (longint'(64) << 14) | (longint'(300) << 28));
    queue_access(1, 1, 5, node_word(0, 0, 0, 0, 0));
    queue_access(1, 3, 3, node_word(0, 0, 0, 0, 0));
    queue_access(0, 0, 5, 0);
    queue_access(0, 2, 3, 0);
    queue_access(0, 1, 5, 0);
    queue_access(0, 3, 3, 0);
    while (access_list.size() != 0) wait_cycles(1);
    drain();
    report_phase("configuration");

    if (only_case == "") begin
      // Back-to-back 64-byte grants to VM 5 and tenant 3, which refill 64 bytes per cycle
      latency_check = 1'b1;
      candidate_percent = 100;
      fixed_length = 0;
      fixed_queue_balance = 100000;
      wait_cycles(3000);
      drain();
      report_phase("back-to-back");

      // Back-to-back with larger demands, refusals, holds and paced waits
      fixed_length = -1;
      fixed_queue_balance = -1;
      wait_cycles(3000);
      drain();
      report_phase("refusals");

      // Random VMs and tenants, configuration traffic and ready toggling at every slot length
      for (int vm = 0; vm < 6; vm++) queue_access(1, 0, 10 + vm, legal_vm_config(vm % 3));
      for (int tenant = 0; tenant < 4; tenant++) queue_access(1, 2, tenant, legal_tenant_config());
      while (access_list.size() != 0) wait_cycles(1);
      vm_pool = '{5, 10, 11, 12, 13, 14, 15};
      access_percent = 5;
      candidate_percent = 90;
      latency_check = 1'b0;
      for (int shift = 0; shift < 5; shift++) begin
        drain();
        slot_shift = 3'(shift);
        ready_mode = 1;
        wait_cycles(3000);
      end
      drain();
      slot_shift = 3'd1;
      ready_mode = 2;
      wait_cycles(3000);
      drain();
      report_phase("random traffic");
      access_percent = 0;

      // Slowest rates: tenant 6 at 10 bytes per node tick under VM 16
      queue_access(1, 2, 6, longint'(10) | (longint'(INVERSE_SATURATED) << 14) | (longint'(80) << 28));
      queue_access(1, 3, 6, node_word(0, 0, 0, int'(now[25:6]), 0));
      queue_access(1, 0, 16, longint'(16000) | (longint'(16) << 14) | (longint'(2000) << 28) | (longint'(6) << 58));
      queue_access(1, 1, 16, node_word(0, 0, 0, int'(now[25:6]), 128000));
      while (access_list.size() != 0) wait_cycles(1);
      drain();
      vm_pool = '{16};
      candidate_percent = 40;
      ready_mode = 0;
      wait_cycles(2000);
      drain();
      report_phase("slowest rates");

      // Hold: one queue with 4 KiB demands against 64-byte ones on a slow tenant
      queue_access(1, 2, 7, longint'(2048) | (longint'(128) << 14) | (longint'(80) << 28));
      queue_access(1, 3, 7, node_word(0, 0, 0, 0, 0));
      queue_access(1, 0, 40, longint'(16000) | (longint'(16) << 14) | (longint'(2000) << 28) | (longint'(7) << 58));
      queue_access(1, 1, 40, node_word(0, 0, 0, 0, 0));
      while (access_list.size() != 0) wait_cycles(1);
      drain();
      vm_pool = '{40};
      large_queue = 3;
      queue_pool_size = 8;
      fixed_queue_balance = 100000;
      fixed_length = 0;
      candidate_percent = 100;
      latency_check = 1'b1;
      wait_cycles(6000);
      drain();
      $display("hold phase: %0d grants of 4 KiB to queue %0d", large_grants, large_queue);
      if (large_grants == 0) error("the large demand was never granted");
      large_queue = -1;
      fixed_queue_balance = -1;
      fixed_length = -1;
      report_phase("hold");

      // Joint hold: VM 41 and tenant 8 alike, so 64-byte queues hold both and the 4 KiB demand must take
      // both over at once
      queue_access(1, 2, 8, longint'(2048) | (longint'(128) << 14) | (longint'(80) << 28));
      queue_access(1, 3, 8, node_word(0, 0, 0, 0, 0));
      queue_access(1, 0, 41, longint'(2048) | (longint'(128) << 14) | (longint'(80) << 28) | (longint'(8) << 58));
      queue_access(1, 1, 41, node_word(0, 0, 0, 0, 0));
      while (access_list.size() != 0) wait_cycles(1);
      drain();
      vm_pool = '{41};
      large_queue = 3;
      fixed_queue_balance = 100000;
      fixed_length = 0;
      begin
        int large_before;
        int joint_before;
        large_before = large_grants;
        joint_before = joint_take_overs;
        wait_cycles(6000);
        drain();
        $display("joint hold phase: %0d grants of 4 KiB to queue %0d, %0d joint take-overs", large_grants - large_before,
                 large_queue, joint_take_overs - joint_before);
        if (large_grants == large_before) error("the large demand was never granted under a joint hold");
      end
      large_queue = -1;
      fixed_queue_balance = -1;
      fixed_length = -1;
      report_phase("joint hold");
    end

    // Hold ends. Tenant 41 at 64 bytes per node tick holds for queue 00a's 64 units under VM 61. A VM
    // configuration write then moves VM 61 to tenant 42, queue 00a is granted there, and queue 20b of
    // VM 62 is granted at its first decision once tenant 41 is full.
    if (runs("hold_ends")) begin
      drain();
      slot_shift = 3'd1;
      vm_pool = '{5};
      candidate_percent = 0;
      latency_check = 1'b0;
      queue_access(1, 2, 41, node_config(64, 181, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 3, 41, node_word(0, 0, 0, int'(now[25:6]), 0));
      queue_access(1, 2, 42, node_config(16000, 2000, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 3, 42, node_word(0, 0, 0, int'(now[25:6]), 128000));
      for (int vm = 61; vm <= 62; vm++) begin
        queue_access(1, 0, vm, node_config(16000, 2000, 0, 41));
        queue_access(1, 1, vm, node_word(0, 0, 0, int'(now[25:6]), 128000));
      end
      wait_directed();
      begin
        longint start;
        start = next_slot_now();
        directed_candidate(start + 100, 61, 'h00a, 64, 100000, 30000, EXPECT_REFUSAL);
        wait_until_now(start + 200);
        if (!tenant_state[41][54] || tenant_state[41][53:43] != 11'h00a) error("bench: tenant 41 does not hold for queue 00a");
        queue_access(1, 0, 61, node_config(16000, 2000, 0, 42));
        queue_access(0, 3, 41, 0);
        wait_directed();
        directed_candidate(longint'(now) + 20, 61, 'h00a, 64, 100000, 30000, EXPECT_GRANT);
        wait_cycles(12000);
        if (refilled(tenant_state[41], tenant_config[41], tenant_age[41], int'(now[25:6])) != 181 * 64)
          error("bench: tenant 41 is not full");
        directed_candidate(longint'(now) + 20, 62, 'h20b, 1, 100000, 30000, EXPECT_GRANT);
        wait_directed();
      end

      // VM 63 at 64 bytes per node tick, empty, holds for queue 00a. A queue configuration write moves
      // queue 00a to VM 61, and queue 00b of VM 63 is granted at its first decision once VM 63 can pay.
      // Both ended holds read back as not valid.
      queue_access(1, 0, 63, node_config(64, 81, 0, 42));
      queue_access(1, 1, 63, node_word(0, 0, 0, int'(now[25:6]), 0));
      wait_directed();
      directed_candidate(longint'(now) + 20, 63, 'h00a, 64, 100000, 30000, EXPECT_REFUSAL);
      wait_directed();
      if (!vm_state[63][54] || vm_state[63][53:43] != 11'h00a) error("bench: VM 63 does not hold for queue 00a");
      directed_slot(longint'(now) + 20, SLOT_RELEASE);
      queue_access(0, 1, 63, 0);
      wait_directed();
      directed_candidate(longint'(now) + 20, 61, 'h00a, 64, 100000, 30000, EXPECT_GRANT);
      wait_cycles(200);
      directed_candidate(longint'(now) + 20, 63, 'h00b, 1, 100000, 30000, EXPECT_GRANT);
      wait_directed();
      drain();
      report_phase("hold ends");
    end

    // Longer demands at slot_shift 0. Tenant 41 at 1,000 bytes per node tick, written to -3,000 bytes,
    // holds for queue 00a's one unit. Then, 11 cycles before each slot boundary, a fresh queue asks for
    // one unit more than the last, 2 to 30 units. The tenant can pay each, so each is granted at once,
    // and queue 00a at its return; the only refusal is queue 00a's first.
    if (runs("longer")) begin
      drain();
      slot_shift = 3'd0;
      queue_access(1, 2, 41, node_config(1000, 205, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 0, 61, node_config(16000, 2000, 0, 41));
      queue_access(1, 1, 61, node_word(0, 0, 0, int'(now[25:6]), 128000));
      wait_directed();
      begin
        longint start;
        int refusals_before;
        start = next_slot_now();
        refusals_before = refusals;
        directed_slot(start + 10, SLOT_ACCESS, 3, 41, node_word(0, 0, 0, int'((start + 10) >> 6), -3000));
        directed_candidate(start + 20, 61, 'h00a, 1, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
        for (int units = 2; units <= 30; units++)
          directed_candidate(start + (units - 1) * 512 - 11, 61, 'h100 + units, units, 100000, 30000, EXPECT_GRANT);
        wait_directed();
        if (refusals - refusals_before != 1)
          error($sformatf("%0d refusals among the longer demands, 1 expected", refusals - refusals_before));
      end
      drain();
      report_phase("longer demands");
    end

    // Shorter demands at slot_shift 1, paid by a node that keeps the held demand (L + H - C). Tenant 44
    // at 256 bytes per node tick with a burst of 132 units holds for queue 0fa's 64 units with 7,680
    // bytes, and 23 2-unit demands of VM 65, in pairs of back-to-back cycles, are each granted at once,
    // then 0fa. The tenant never reaches its burst meanwhile. Written to 4,223 bytes, a byte short, it
    // refuses two of them, and the first is granted at its return.
    if (runs("shorter")) begin
      longint start;
      longint boundary;
      int tenant_burst;
      int grants_before;
      int vm_short_before;
      drain();
      slot_shift = 3'd1;
      tenant_burst = 132 * 64;
      queue_access(1, 2, 44, node_config(256, 132, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 0, 65, node_config(16000, 2000, 0, 44));
      queue_access(1, 1, 65, node_word(0, 0, 0, int'(now[25:6]), 128000));
      queue_access(1, 2, 45, node_config(16000, 2000, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 3, 45, node_word(0, 0, 0, int'(now[25:6]), 128000));
      queue_access(1, 0, 66, node_config(64, 81, 16, 45));
      queue_access(1, 2, 46, node_config(256, 132, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 0, 67, node_config(256, 132, 16, 46));
      wait_directed();

      start = next_slot_now();
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 10) >> 6), 7680));
      for (int index = 0; index < 23; index++)
        directed_candidate(start + 20 + 50 * (index / 2) + index % 2, 65, 'h110 + index, 2, 100000, 30000,
                           EXPECT_GRANT);
      directed_read(start + 300, 3, 44);
      directed_read(start + 590, 3, 44);
      directed_candidate(start + 600, 65, 'h0fa, 64, 100000, 30000, EXPECT_GRANT);
      directed_slot(start + 704, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 704) >> 6), 4223));
      directed_candidate(start + 712, 65, 'h130, 2, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      directed_candidate(start + 713, 65, 'h131, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 800, 3, 44);
      directed_candidate(start + 1100, 65, 'h0fa, 64, 100000, 30000, EXPECT_GRANT);
      for (longint at = start + 100; at <= start + 600; at += 100) begin
        wait_until_now(at);
        if (refilled(tenant_state[44], tenant_config[44], tenant_age[44], int'(now[25:6])) >= tenant_burst)
          error("bench: tenant 44 at its burst while it holds for queue 0fa");
        if (at < start + 600 && (!tenant_state[44][54] || tenant_state[44][53:43] != 11'h0fa))
          error("bench: tenant 44 does not hold for queue 0fa");
      end
      wait_directed();
      $display("shorter demands at tenant 44: %0d grants, 26 expected (23 shorter, 0fa twice, 130 at its return)",
               grants - grants_before);
      if (grants - grants_before != 26) error("bench: tenant 44 case gave the wrong number of grants");

      // VM 66 at 64 bytes per node tick with a ceiling of 16 units holds for queue 0fb's 64 units, so 128
      // bytes pass from 128 + 4,096 - 1,024 = 3,200 bytes and 64 bytes from 3,136. Its first two
      // candidates meet 3,200 and then 3,072 bytes in back-to-back cycles. Three more follow from the
      // last cycle of that node tick, with 3,072, 3,136 and 3,072 bytes, and one more meets 3,199 bytes
      // after a state write. That one returns and is granted with the hold still standing, and 0fb is
      // paid last, from 3,967 bytes down to -129.
      start = next_slot_now();
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 1, 66, node_word(1, 'h0fb, 63, int'((start + 10) >> 6), 3200));
      directed_candidate(start + 20, 66, 'h301, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 21, 66, 'h302, 2, 100000, 30000, EXPECT_REFUSAL, 1);
      directed_candidate(start + 54, 66, 'h306, 2, 100000, 30000, EXPECT_REFUSAL, 1);
      directed_candidate(start + 55, 66, 'h303, 1, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 56, 66, 'h304, 1, 100000, 30000, EXPECT_REFUSAL, 1);
      directed_slot(start + 192, SLOT_ACCESS, 1, 66, node_word(1, 'h0fb, 63, int'((start + 192) >> 6), 3199));
      directed_candidate(start + 200, 66, 'h305, 2, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      directed_read(start + 300, 1, 66);
      directed_candidate(start + 1100, 66, 'h0fb, 64, 100000, 30000, EXPECT_GRANT);
      wait_until_now(start + 1090);
      if (!vm_state[66][54] || vm_state[66][53:43] != 11'h0fb) error("bench: VM 66 does not hold for queue 0fb");
      wait_directed();
      if (vm_state[66][54]) error("bench: VM 66 still holds after queue 0fb's grant");
      $display("shorter demands at VM 66: %0d grants, 4 expected (301 and 303 at the bound, 305 at its return, 0fb)",
               grants - grants_before);
      if (grants - grants_before != 4) error("bench: VM 66 case gave the wrong number of grants");

      // VM 67 (ceiling 16 units) and tenant 46 both hold for queue 0fc's 64 units, with 3,200 and 4,224
      // bytes. A 2-unit demand is paid by both, the next cycle's is refused by both, and a tick later
      // both have refilled to the bounds again. With the VM or the tenant a byte short, only that node
      // refuses. 0fc is then paid by both.
      start = next_slot_now();
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 3, 46, node_word(1, 'h0fc, 63, int'((start + 10) >> 6), 4224));
      directed_slot(start + 20, SLOT_ACCESS, 1, 67, node_word(1, 'h0fc, 63, int'((start + 20) >> 6), 3200));
      directed_candidate(start + 30, 67, 'h311, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 31, 67, 'h312, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 60, 67, 'h313, 2, 100000, 30000, EXPECT_GRANT);
      directed_slot(start + 130, SLOT_ACCESS, 1, 67, node_word(1, 'h0fc, 63, int'((start + 130) >> 6), 3199));
      directed_candidate(start + 140, 67, 'h314, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_slot(start + 192, SLOT_ACCESS, 3, 46, node_word(1, 'h0fc, 63, int'((start + 192) >> 6), 4223));
      directed_slot(start + 194, SLOT_ACCESS, 1, 67, node_word(1, 'h0fc, 63, int'((start + 194) >> 6), 3200));
      directed_candidate(start + 200, 67, 'h315, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 300, 1, 67);
      directed_read(start + 310, 3, 46);
      directed_candidate(start + 400, 67, 'h0fc, 64, 100000, 30000, EXPECT_GRANT);
      wait_directed();
      if (vm_state[67][54] || tenant_state[46][54])
        error("bench: VM 67 or tenant 46 still holds after queue 0fc's grant");
      $display("shorter demands at VM 67 and tenant 46: %0d grants, 3 expected", grants - grants_before);
      if (grants - grants_before != 3) error("bench: VM 67 and tenant 46 case gave the wrong number of grants");

      // A hold taken in the cycle before: queue 0fe's 32 units find tenant 44 a byte short in the last
      // cycle of a node tick and take its hold. In the next cycle the tenant has 2,303 bytes, a byte short
      // of 4 units and 0fe's 2,048, then pays 1 unit, and 0fe is granted at its return.
      start = next_slot_now();
      boundary = start + 128;
      grants_before = grants;
      directed_slot(start + 70, SLOT_ACCESS, 3, 44, node_word(0, 0, 0, int'((start + 70) >> 6), 2047));
      directed_candidate(boundary - 10, 65, 'h0fe, 32, 100000, 30000, EXPECT_REFUSAL, 0, 1'b1);
      directed_candidate(boundary - 9, 65, 'h140, 4, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(boundary - 8, 65, 'h141, 1, 100000, 30000, EXPECT_GRANT);
      wait_directed();
      $display("shorter demands after a hold taken the cycle before: %0d grants, 2 expected", grants - grants_before);
      if (grants - grants_before != 2) error("bench: tenant 44 case after a new hold gave the wrong number of grants");

      // Tenant 47's burst of 65 units is below 2 units and 0ff's 64. Written to 4,100 bytes, it refills past
      // 4,224 bytes but is capped at 4,160, so it refuses two 2-unit demands in the last cycle of a node
      // tick and the first of the next, and pays 0ff.
      queue_access(1, 2, 47, node_config(256, 65, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 0, 68, node_config(16000, 2000, 0, 47));
      queue_access(1, 1, 68, node_word(0, 0, 0, int'(now[25:6]), 128000));
      wait_directed();
      start = next_slot_now();
      boundary = start + 128;
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 3, 47, node_word(1, 'h0ff, 63, int'((start + 10) >> 6), 4100));
      directed_candidate(boundary - 10, 68, 'h150, 2, 100000, 30000, EXPECT_REFUSAL, 1);
      directed_candidate(boundary - 9, 68, 'h151, 2, 100000, 30000, EXPECT_REFUSAL, 1);
      directed_read(boundary + 20, 3, 47);
      directed_candidate(boundary + 40, 68, 'h0ff, 64, 100000, 30000, EXPECT_GRANT);
      wait_directed();
      $display("shorter demands at a tenant whose burst is below both: %0d grants, 1 expected", grants - grants_before);
      if (grants - grants_before != 1) error("bench: tenant 47 case gave the wrong number of grants");

      // VM 69's burst of 65 units is below 2 units and 0f9's 64, but not once its ceiling of 16 units is
      // counted, so at its burst it pays 2 units and then 0f9
      queue_access(1, 0, 69, node_config(64, 65, 16, 45));
      wait_directed();
      start = next_slot_now();
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 1, 69, node_word(1, 'h0f9, 63, int'((start + 10) >> 6), 65 * 64));
      directed_candidate(start + 20, 69, 'h160, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 40, 69, 'h0f9, 64, 100000, 30000, EXPECT_GRANT);
      wait_directed();
      $display("shorter demands at a VM whose burst covers both less its ceiling: %0d grants, 2 expected",
               grants - grants_before);
      if (grants - grants_before != 2) error("bench: VM 69 case gave the wrong number of grants");

      // Tenant 44 holds for queue 0fa's 64 units and pays 2 units beside them from 4,224 bytes, but only
      // where the candidate's VM could pay both too. The tenant's epoch is 0 here, since its first write
      // replaces no hold and the later ones keep that 0, so it asks every VM. VM 70 at 64 bytes per node tick
      // with a ceiling of 16 units must keep 128 + 4,096 - 1,024 = 3,200 bytes. First on words read from
      // memory: 3,200 bytes pay and 3,199 are refused for the tenant's hold, and that queue is granted at its
      // return. Then a first grant leaves 3,200 or 3,199 bytes to a candidate two cycles later (from the
      // write bus) or four (from a holder).
      queue_access(1, 0, 70, node_config(64, 81, 16, 44));
      queue_access(1, 0, 71, node_config(128, 98, 0, 44));
      wait_directed();
      vm_short_before = vm_short_of_tenant_held;
      start = next_slot_now();
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 10) >> 6), 4224));
      directed_slot(start + 12, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((start + 12) >> 6), 3200));
      directed_candidate(start + 40, 70, 'h170, 2, 100000, 30000, EXPECT_GRANT);
      directed_read(start + 60, 3, 44);
      directed_slot(start + 130, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 130) >> 6), 4224));
      directed_slot(start + 132, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((start + 132) >> 6), 3199));
      directed_candidate(start + 160, 70, 'h171, 2, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      directed_read(start + 180, 3, 44);
      directed_read(start + 190, 1, 70);
      directed_slot(start + 400, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 400) >> 6), 4352));
      directed_slot(start + 402, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((start + 402) >> 6), 3328));
      directed_candidate(start + 410, 70, 'h17a, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 412, 70, 'h17b, 2, 100000, 30000, EXPECT_GRANT);
      directed_slot(start + 650, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 650) >> 6), 4352));
      directed_slot(start + 652, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((start + 652) >> 6), 3327));
      directed_candidate(start + 660, 70, 'h17c, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 664, 70, 'h17d, 2, 100000, 30000, EXPECT_REFUSAL);
      wait_directed();
      $display("tenant 44 over VM 70 at the bound, from memory, bus and holder: %0d grants, 5 expected",
               grants - grants_before);
      if (grants - grants_before != 5) error("bench: VM 70 case from memory gave the wrong number of grants");

      // The same on forwarded words of VM 70 and tenant 44, in back-to-back cycles of one node tick: the
      // first candidate leaves VM 70 at 3,200 bytes or 3,199 and the tenant at 4,224. Then across a node
      // tick, where the forwarded VM word gains 64 bytes.
      start = next_slot_now();
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 10) >> 6), 4352));
      directed_slot(start + 12, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((start + 12) >> 6), 3328));
      directed_candidate(start + 40, 70, 'h172, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 41, 70, 'h173, 2, 100000, 30000, EXPECT_GRANT);
      directed_slot(start + 200, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 200) >> 6), 4352));
      directed_slot(start + 202, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((start + 202) >> 6), 3327));
      directed_candidate(start + 230, 70, 'h174, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 231, 70, 'h175, 2, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      wait_directed();
      start = next_slot_now();
      boundary = start + 256;
      directed_slot(boundary - 50, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((boundary - 50) >> 6), 4224));
      directed_slot(boundary - 48, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((boundary - 48) >> 6), 3264));
      directed_candidate(boundary - 10, 70, 'h176, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(boundary - 9, 70, 'h177, 2, 100000, 30000, EXPECT_GRANT);
      boundary = start + 512;
      directed_slot(boundary - 50, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((boundary - 50) >> 6), 4224));
      directed_slot(boundary - 48, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((boundary - 48) >> 6), 3263));
      directed_candidate(boundary - 10, 70, 'h178, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(boundary - 9, 70, 'h179, 2, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      directed_read(boundary + 20, 1, 70);
      wait_directed();
      $display("tenant 44 over VM 70 at the bound, forwarded: %0d grants, 8 expected", grants - grants_before);
      if (grants - grants_before != 8) error("bench: VM 70 case on forwarded words gave the wrong number of grants");

      // A tenant hold taken by the decision one cycle before. Tenant 44, free with 2,047 bytes, refuses
      // 32 units in the last cycle of a node tick and takes its hold. In the next cycle it has 2,303
      // bytes, enough for 2 units beside the 2,048 held, and VM 70 must keep 128 + 2,048 - 1,024 = 1,152
      // bytes. VM 70 is written to 1,088 or 1,087 bytes a tick before, and the 32 units come from VM 65
      // (VM 70's word read from memory) or from VM 70 itself (forwarded, and VM 70 passes 32 units).
      // VM 70 must be asked as the holder's VM when VM 65 takes the hold, so it first takes the hold
      // with 1 unit, and the tenant is then written again. VM 70 keeps epoch 1, which the tenant's next
      // take gives it too (interface, Hold against starvation).
      start = next_slot_now();
      grants_before = grants;
      for (int part = 0; part < 4; part++) begin
        int first_vm;
        longint vm_balance;
        first_vm = part < 2 ? 65 : 70;
        vm_balance = part % 2 == 0 ? 1088 : 1087;
        boundary = start + 128 * (part + 1);
        directed_slot(boundary - 56, SLOT_ACCESS, 3, 44, node_word(0, 0, 0, int'((boundary - 56) >> 6), 0));
        directed_slot(boundary - 54, SLOT_ACCESS, 1, 70, node_word(0, 0, 0, int'((boundary - 54) >> 6), vm_balance));
        directed_candidate(boundary - 44, 70, 'h1c8 + part, 1, 100000, 30000, EXPECT_REFUSAL);
        directed_slot(boundary - 30, SLOT_ACCESS, 3, 44, node_word(0, 0, 0, int'((boundary - 30) >> 6), 2047));
        directed_candidate(boundary - 10, first_vm, 'h1a0 + part, 32, 100000, 30000, EXPECT_REFUSAL);
        directed_candidate(boundary - 9, 70, 'h1b0 + part, 2, 100000, 30000,
                           part % 2 == 0 ? EXPECT_GRANT : EXPECT_REFUSAL);
      end
      directed_read(start + 600, 3, 44);
      wait_directed();
      $display("tenant 44 over VM 70 after a hold taken the cycle before: %0d grants, 2 expected",
               grants - grants_before);
      if (grants - grants_before != 2)
        error("bench: VM 70 case after a new tenant hold gave the wrong number of grants");

      // VM 71 at 128 bytes per node tick has its least burst of 98 units (6,272 bytes), below 36 units
      // beside tenant 44's held 4 KiB (6,400 bytes). At its burst it refuses 36 units for the tenant's
      // hold a tick later, although the word reaches 6,400 bytes before the cap. Then the same on a word
      // forwarded into the next tick from a decision that the queue level refuses. One unit passes, and
      // 0fa is then paid and ends the hold.
      start = next_slot_now();
      grants_before = grants;
      directed_slot(start + 10, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((start + 10) >> 6), 8000));
      directed_slot(start + 12, SLOT_ACCESS, 1, 71, node_word(0, 0, 0, int'((start + 12) >> 6), 6272));
      directed_candidate(start + 118, 71, 'h1c0, 36, 100000, 30000, EXPECT_REFUSAL);
      boundary = start + 256;
      directed_slot(boundary - 50, SLOT_ACCESS, 3, 44, node_word(1, 'h0fa, 63, int'((boundary - 50) >> 6), 8000));
      directed_slot(boundary - 48, SLOT_ACCESS, 1, 71, node_word(0, 0, 0, int'((boundary - 48) >> 6), 6272));
      directed_candidate(boundary - 10, 71, 'h1c1, 36, 0, 30000, EXPECT_REFUSAL);
      directed_candidate(boundary - 9, 71, 'h1c3, 36, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 400, 71, 'h1c2, 1, 100000, 30000, EXPECT_GRANT);
      directed_read(start + 420, 3, 44);
      directed_candidate(start + 500, 65, 'h0fa, 64, 100000, 30000, EXPECT_GRANT);
      wait_directed();
      if (tenant_state[44][54]) error("bench: tenant 44 still holds after queue 0fa's grant");
      $display("tenant 44 over VM 71 whose burst is below both: %0d grants, 2 expected", grants - grants_before);
      if (grants - grants_before != 2) error("bench: VM 71 case gave the wrong number of grants");
      $display("tenant hold refusals with the VM short of the tenant's held demand: %0d, 9 expected",
               vm_short_of_tenant_held - vm_short_before);
      if (vm_short_of_tenant_held - vm_short_before != 9)
        error("bench: wrong number of tenant hold refusals with the VM short of the tenant's held demand");
      drain();
      report_phase("shorter demands");
    end

    // Two holders taken over together at slot_shift 1. VM 72 and its tenant 49 refill 256 bytes per node
    // tick, and VM 73 under the same tenant is ample. VM 72 holds for queue 0f1's 2 units and the tenant
    // for 0f2's 8 units, both with 1,000 bytes, so 0f0's 64 units take both holds in one decision, not
    // paced, and are granted at their return, while 0f1 and 0f2 are refused for the holds meanwhile.
    if (runs("joint")) begin
      longint start;
      int grants_before;
      int split_before;
      drain();
      slot_shift = 3'd1;
      queue_access(1, 2, 49, node_config(256, 132, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 0, 72, node_config(256, 132, 0, 49));
      queue_access(1, 0, 73, node_config(16000, 2000, 0, 49));
      queue_access(1, 1, 73, node_word(0, 0, 0, int'(now[25:6]), 128000));
      wait_directed();
      grants_before = grants;
      split_before = split_take_overs;

      start = next_slot_now();
      directed_slot(start + 10, SLOT_ACCESS, 1, 72, node_word(1, 'h0f1, 1, int'((start + 10) >> 6), 1000));
      directed_slot(start + 12, SLOT_ACCESS, 3, 49, node_word(1, 'h0f2, 7, int'((start + 12) >> 6), 1000));
      directed_candidate(start + 40, 72, 'h0f0, 64, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      directed_read(start + 60, 1, 72);
      directed_read(start + 70, 3, 49);
      directed_candidate(start + 100, 72, 'h0f1, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 101, 73, 'h0f2, 8, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 120, 1, 72);
      directed_read(start + 130, 3, 49);
      wait_until_now(start + 90);
      if (!holds_for(vm_state[72], 'h0f0, 64) || !holds_for(tenant_state[49], 'h0f0, 64))
        error("bench: VM 72 and tenant 49 do not both hold for queue 0f0");
      wait_directed();
      if (vm_state[72][54] || tenant_state[49][54])
        error("bench: VM 72 or tenant 49 still holds after queue 0f0's grant");

      // A candidate longer than one held demand only, or refused at the queue level, takes neither hold
      start = next_slot_now();
      directed_slot(start + 10, SLOT_ACCESS, 1, 72, node_word(1, 'h0f1, 1, int'((start + 10) >> 6), 1000));
      directed_slot(start + 12, SLOT_ACCESS, 3, 49, node_word(1, 'h0f2, 63, int'((start + 12) >> 6), 1000));
      directed_candidate(start + 40, 72, 'h0f3, 32, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 60, 1, 72);
      directed_read(start + 70, 3, 49);
      directed_slot(start + 110, SLOT_ACCESS, 1, 72, node_word(1, 'h0f1, 63, int'((start + 110) >> 6), 1000));
      directed_slot(start + 112, SLOT_ACCESS, 3, 49, node_word(1, 'h0f2, 1, int'((start + 112) >> 6), 1000));
      directed_candidate(start + 140, 72, 'h0f3, 32, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 160, 1, 72);
      directed_read(start + 170, 3, 49);
      directed_slot(start + 210, SLOT_ACCESS, 1, 72, node_word(1, 'h0f1, 1, int'((start + 210) >> 6), 1000));
      directed_slot(start + 212, SLOT_ACCESS, 3, 49, node_word(1, 'h0f2, 7, int'((start + 212) >> 6), 1000));
      directed_candidate(start + 240, 72, 'h0f3, 64, 0, 30000, EXPECT_REFUSAL);
      directed_read(start + 260, 1, 72);
      directed_read(start + 270, 3, 49);
      wait_until_now(start + 290);
      if (!holds_for(vm_state[72], 'h0f1, 2) || !holds_for(tenant_state[49], 'h0f2, 8))
        error("bench: VM 72 or tenant 49 lost its holder to a candidate that is not longer than both");

      // One holder beside a free node that is short too: the holder's node is taken over, and the free
      // one, which refuses only for tokens, stays free
      directed_slot(start + 310, SLOT_ACCESS, 1, 72, node_word(0, 0, 0, int'((start + 310) >> 6), 1000));
      directed_slot(start + 312, SLOT_ACCESS, 3, 49, node_word(1, 'h0f2, 7, int'((start + 312) >> 6), 1000));
      directed_candidate(start + 340, 72, 'h0f3, 64, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 360, 1, 72);
      directed_read(start + 370, 3, 49);
      wait_until_now(start + 390);
      if (vm_state[72][54] || !holds_for(tenant_state[49], 'h0f3, 64))
        error("bench: 0f3 did not take tenant 49 alone from its holder");
      directed_slot(start + 410, SLOT_ACCESS, 1, 72, node_word(1, 'h0f1, 1, int'((start + 410) >> 6), 1000));
      directed_slot(start + 412, SLOT_ACCESS, 3, 49, node_word(0, 0, 0, int'((start + 412) >> 6), 1000));
      directed_candidate(start + 440, 72, 'h0f3, 64, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 460, 1, 72);
      directed_read(start + 470, 3, 49);
      wait_directed();
      if (!holds_for(vm_state[72], 'h0f3, 64) || tenant_state[49][54])
        error("bench: 0f3 did not take VM 72 alone from its holder");

      // The tenant's hold taken by the decision one cycle before. VM 72, free and empty, takes its hold for
      // 0f4's 2 units, which tenant 49 pays from 200 bytes. 0f5's 4 units under VM 73 find the tenant
      // short and take its hold, and in the next cycle 0f6's 64 units take both.
      start = next_slot_now();
      directed_slot(start + 10, SLOT_ACCESS, 1, 72, node_word(0, 0, 0, int'((start + 10) >> 6), 0));
      directed_slot(start + 12, SLOT_ACCESS, 3, 49, node_word(0, 0, 0, int'((start + 12) >> 6), 200));
      directed_candidate(start + 20, 72, 'h0f4, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 30, 73, 'h0f5, 4, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 31, 72, 'h0f6, 64, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      directed_read(start + 60, 1, 72);
      directed_read(start + 70, 3, 49);
      wait_until_now(start + 90);
      if (!holds_for(vm_state[72], 'h0f6, 64) || !holds_for(tenant_state[49], 'h0f6, 64))
        error("bench: VM 72 and tenant 49 do not both hold for queue 0f6 after a tenant hold of the cycle before");
      wait_directed();

      // The VM's hold taken by the decision one cycle before. Tenant 49 holds for 0f5's 4 units with 1,000
      // bytes and pays 0f7's 8 units, which take the hold of VM 72, free and empty. In the next cycle 0f6's
      // 64 units take both.
      start = next_slot_now();
      directed_slot(start + 10, SLOT_ACCESS, 1, 72, node_word(0, 0, 0, int'((start + 10) >> 6), 0));
      directed_slot(start + 12, SLOT_ACCESS, 3, 49, node_word(1, 'h0f5, 3, int'((start + 12) >> 6), 1000));
      directed_candidate(start + 30, 72, 'h0f7, 8, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 31, 72, 'h0f6, 64, 100000, 30000, EXPECT_REFUSAL, 1, 1'b1);
      directed_read(start + 60, 1, 72);
      directed_read(start + 70, 3, 49);
      wait_until_now(start + 90);
      if (!holds_for(vm_state[72], 'h0f6, 64) || !holds_for(tenant_state[49], 'h0f6, 64))
        error("bench: VM 72 and tenant 49 do not both hold for queue 0f6 after a VM hold of the cycle before");
      wait_directed();
      if (vm_state[72][54] || tenant_state[49][54])
        error("bench: VM 72 or tenant 49 still holds after queue 0f6's grant");

      $display("two holders at VM 72 and tenant 49: %0d taken over together, 3 expected; %0d grants, 3 expected",
               split_take_overs - split_before, grants - grants_before);
      if (split_take_overs - split_before != 3) error("bench: wrong number of take-overs of two holders");
      if (grants - grants_before != 3) error("bench: two holders case gave the wrong number of grants");
      drain();
      report_phase("two holders");
    end

    // Hold epochs at slot_shift 1. Tenant 50 refills 1,024 bytes per node tick (burst 336 units). VMs 80
    // and 84 refill 24 bytes with a burst of 71 units and a ceiling of 16, so they pass 64 units from
    // 3,072 bytes and pay 2 units beside a held 4 KiB from 3,200. VM 81 is the same without a ceiling and
    // can never pay 8 units beside a held 4 KiB (4,608 bytes). VMs 82 and 83 are ample. A VM's state
    // write keeps its epoch, so a VM that must start from epoch 0 first pays 1 unit while the tenant
    // holds for nobody.

    // Words from the macros. Queue 2b0 of VM 80 takes the tenant's hold with 1,872 bytes (epoch 1).
    // Three ticks on, the tenant has 4,944 bytes, and 8 units of VM 81 are paid beside the held 4 KiB
    // with VM 81 at its burst of 4,544 bytes, since VM 81 is not the holder's. The holder's VM at 3,199
    // bytes is a byte short for 2 units and is refused for the tenant's hold, and pays 1 unit. Queue 2b0
    // is then paid, which ends the hold and clears VM 80's epoch, while the tenant keeps its own.
    if (runs("epochs_macros")) begin
      longint start;
      epoch_nodes();
      start = next_slot_now();
      directed_slot(start + 10, SLOT_ACCESS, 3, 50, node_word(0, 0, 0, int'((start + 10) >> 6), 2000));
      directed_slot(start + 12, SLOT_ACCESS, 1, 80, node_word(0, 0, 0, int'((start + 12) >> 6), 3191));
      directed_slot(start + 14, SLOT_ACCESS, 1, 81, node_word(0, 0, 0, int'((start + 14) >> 6), 4544));
      directed_candidate(start + 20, 81, 'h2a0, 1, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 22, 80, 'h2a8, 1, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 30, 80, 'h2b0, 64, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 200, 81, 'h2a1, 8, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 210, 80, 'h2b1, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 220, 80, 'h2b2, 1, 100000, 30000, EXPECT_GRANT);
      directed_read(start + 300, 3, 50);
      directed_read(start + 310, 1, 80);
      directed_read(start + 320, 1, 81);
      directed_candidate(start + 400, 80, 'h2b0, 64, 100000, 30000, EXPECT_GRANT);
      directed_read(start + 440, 3, 50);
      directed_read(start + 450, 1, 80);
      wait_until_now(start + 350);
      if (!holds_for(tenant_state[50], 'h2b0, 64)) error("bench: tenant 50 does not hold for queue 2b0");
      expect_epoch("tenant 50", tenant_state[50], 1);
      expect_epoch("VM 80", vm_state[80], 1);
      expect_epoch("VM 81", vm_state[81], 0);
      wait_directed();
      if (tenant_state[50][54]) error("bench: tenant 50 still holds after queue 2b0's grant");
      expect_epoch("tenant 50", tenant_state[50], 1);
      expect_epoch("VM 80", vm_state[80], 0);
      drain();
      report_phase("epochs from macros");
    end

    // Forwarded and snooped words. A decision of VM 82 in the last cycle of a node tick takes the
    // tenant's hold with 3,836 bytes (epoch 0 to 1), and 8 units of VM 81 follow 1, 2, 4 or 16 cycles
    // later in the next tick with 4,860 bytes and are paid. Later in the slot VM 80's 64 units take the
    // hold over from queue 2d8's 48 units of VM 83 (epoch 1 to 2), and 2 units of VM 80 follow in the
    // same way. VM 80 then has 3,199 bytes and is asked as the holder's VM, so they are refused. Reads
    // between the two decisions return the forwarded word and the word on the write bus. Where the gap
    // is wider, 1 unit of VM 83 is paid between them and clears its epoch, so that the VM write bus
    // holds another VM's epoch while VM 80's word comes from a holder.
    if (runs("epochs_forwarded")) begin
      longint start;
      longint boundary;
      int gaps [4];
      gaps = '{1, 2, 4, 16};
      epoch_nodes();
      foreach (gaps[part]) begin
        int gap;
        gap = gaps[part];
        start = next_slot_now();
        boundary = start + 256;
        directed_slot(boundary - 60, SLOT_ACCESS, 3, 50, node_word(0, 0, 0, int'((boundary - 60) >> 6), 3900));
        directed_slot(boundary - 58, SLOT_ACCESS, 1, 81, node_word(0, 0, 0, int'((boundary - 58) >> 6), 4544));
        directed_candidate(boundary - 50, 81, 'h2c0 + part, 1, 100000, 30000, EXPECT_GRANT);
        directed_candidate(boundary - 10, 82, 'h2d0 + part, 64, 100000, 30000, EXPECT_REFUSAL);
        if (gap > 1) directed_read(boundary - 9, 3, 50);
        if (gap > 2) directed_read(boundary - 8, 1, 82);
        directed_candidate(boundary - 10 + gap, 81, 'h2e0 + part, 8, 100000, 30000, EXPECT_GRANT);
        directed_read(boundary + 40, 3, 50);

        boundary = start + 768;
        directed_slot(boundary - 120, SLOT_ACCESS, 3, 50, node_word(0, 0, 0, int'((boundary - 120) >> 6), 2700));
        directed_slot(boundary - 118, SLOT_ACCESS, 1, 80, node_word(0, 0, 0, int'((boundary - 118) >> 6), 3215));
        directed_candidate(boundary - 110, 80, 'h2c8 + part, 1, 100000, 30000, EXPECT_GRANT);
        directed_candidate(boundary - 100, 83, 'h2d8 + part, 48, 100000, 30000, EXPECT_REFUSAL);
        directed_candidate(boundary - 10, 80, 'h2e8 + part, 64, 100000, 30000, EXPECT_REFUSAL);
        if (gap > 1) directed_read(boundary - 9, 1, 80);
        if (gap > 2) directed_candidate(boundary - 8, 83, 'h2cc + part, 1, 100000, 30000, EXPECT_GRANT);
        directed_candidate(boundary - 10 + gap, 80, 'h2f8 + part, 2, 100000, 30000, EXPECT_REFUSAL);
        directed_candidate(boundary + 20, 80, 'h2f0 + part, 1, 100000, 30000, EXPECT_GRANT);
        directed_read(boundary + 40, 3, 50);
        directed_read(boundary + 42, 1, 80);
        directed_read(boundary + 44, 1, 83);
        wait_until_now(start + 600);
        if (!holds_for(tenant_state[50], 'h2d0 + part, 64))
          error($sformatf("bench: tenant 50 does not hold for queue %h", 'h2d0 + part));
        expect_epoch("tenant 50", tenant_state[50], 1);
        expect_epoch("VM 81", vm_state[81], 0);
        expect_epoch("VM 82", vm_state[82], 1);
        wait_directed();
        if (!holds_for(tenant_state[50], 'h2e8 + part, 64))
          error($sformatf("bench: tenant 50 does not hold for queue %h", 'h2e8 + part));
        expect_epoch("tenant 50", tenant_state[50], 2);
        expect_epoch("VM 80", vm_state[80], 2);
        expect_epoch("VM 83", vm_state[83], gap > 2 ? 0 : 1);
      end
      drain();
      report_phase("epochs forwarded");
    end

    // State writes. Queue 305 of VM 81 takes the hold of tenant 50 with 300 bytes (epoch 1). The
    // tenant is then written as holding for 2b0's 64 units with 5,000 bytes, another queue than its
    // holder, so its epoch is 0 and it asks every VM: VM 81 is refused 8 units with 4,544 bytes
    // although its epoch is still 1, which that decision clears, then pays 1 unit and is refused 8
    // units again.
    // Then queue 302 of VM 80 takes the tenant's hold (epoch 1), and VM 80 is written 1, 2, 4 or 16
    // cycles later with 6 in [63:61], which the write ignores. VM 80 keeps epoch 1 and is still the
    // holder's VM, so three ticks on its 2 units are refused with 3,199 bytes. 302 is then paid.
    if (runs("epochs_writes")) begin
      longint start;
      int gaps [4];
      gaps = '{1, 2, 4, 16};
      epoch_nodes();
      start = next_slot_now();
      directed_slot(start + 10, SLOT_ACCESS, 1, 81, node_word(0, 0, 0, int'((start + 10) >> 6), 4544));
      directed_slot(start + 12, SLOT_ACCESS, 3, 50, node_word(0, 0, 0, int'((start + 12) >> 6), 300));
      directed_candidate(start + 20, 81, 'h305, 8, 100000, 30000, EXPECT_REFUSAL);
      directed_slot(start + 30, SLOT_ACCESS, 3, 50, node_word(1, 'h2b0, 63, int'((start + 30) >> 6), 5000));
      directed_candidate(start + 40, 81, 'h301, 8, 100000, 30000, EXPECT_REFUSAL);
      directed_candidate(start + 48, 81, 'h300, 1, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 54, 81, 'h306, 8, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 70, 3, 50);
      directed_read(start + 72, 1, 81);
      wait_until_now(start + 36);
      if (!holds_for(tenant_state[50], 'h305, 8)) error("bench: tenant 50 does not hold for queue 305");
      expect_epoch("tenant 50", tenant_state[50], 1);
      expect_epoch("VM 81", vm_state[81], 1);
      wait_directed();
      expect_epoch("tenant 50", tenant_state[50], 0);
      expect_epoch("VM 81", vm_state[81], 0);

      foreach (gaps[part]) begin
        int gap;
        gap = gaps[part];
        start = next_slot_now();
        directed_slot(start + 10, SLOT_ACCESS, 3, 50, node_word(0, 0, 0, int'((start + 10) >> 6), 2000));
        directed_slot(start + 12, SLOT_ACCESS, 1, 80, node_word(0, 0, 0, int'((start + 12) >> 6), 3200));
        directed_candidate(start + 20, 80, 'h302 + 8 * part, 64, 100000, 30000, EXPECT_REFUSAL);
        directed_slot(start + 20 + gap, SLOT_ACCESS, 1, 80,
                      node_word(0, 0, 0, int'((start + 20 + gap) >> 6), 3127) | (longint'(6) << 61));
        directed_read(start + 60, 1, 80);
        directed_candidate(start + 200, 80, 'h303 + 8 * part, 2, 100000, 30000, EXPECT_REFUSAL);
        directed_read(start + 220, 1, 80);
        directed_candidate(start + 300, 80, 'h302 + 8 * part, 64, 100000, 30000, EXPECT_GRANT);
        directed_read(start + 340, 3, 50);
        directed_read(start + 342, 1, 80);
        wait_until_now(start + 250);
        if (!holds_for(tenant_state[50], 'h302 + 8 * part, 64))
          error($sformatf("bench: tenant 50 does not hold for queue %h", 'h302 + 8 * part));
        expect_epoch("tenant 50", tenant_state[50], 1);
        expect_epoch("VM 80", vm_state[80], 1);
        wait_directed();
        if (tenant_state[50][54]) error("bench: tenant 50 still holds after its holder's grant");
        expect_epoch("tenant 50", tenant_state[50], 1);
        expect_epoch("VM 80", vm_state[80], 0);
      end

      // Tenant writes during a hold. In each part the tenant starts free with 2,000 bytes (epoch 0),
      // and 64 units of VM 80 take its hold (epoch 1). The tenant is then written 1, 2, 4 or 16 cycles
      // after the take, so its newest word comes from the decision ahead, the write bus, a holder or
      // the macro, with 2,000 bytes and 5 in [63:61], which the write ignores. Three ticks on the
      // tenant has 5,072 bytes.
      // Written as holding for the same queue, it keeps epoch 1: 8 units of VM 81 at 4,544 bytes are
      // paid beside the held 4 KiB, and 2 units of VM 80 at 3,199 bytes are refused, a byte short of
      // the VM term. The holder is then paid.
      // Written as holding for queue 343 while the take holds for 344, it gets epoch 0 and asks every
      // VM, so the 8 units of VM 81 are refused. The part's first write makes the tenant hold for 343's
      // 63 units, which the 64 take over, so the macro may still name 343 where the newest word names
      // 344.
      // Written with hold_valid 0, it gets epoch 0 too, and a second write naming the holder again
      // finds no hold to keep, so the 8 units of VM 81 are refused.
      foreach (gaps[part]) begin
        int gap;
        int holder;
        gap = gaps[part];
        holder = 'h340 + 8 * part;
        start = next_slot_now();
        epoch_take(start, holder, node_word(0, 0, 0, int'((start + 10) >> 6), 2000));
        directed_slot(start + 20 + gap, SLOT_ACCESS, 3, 50,
                      node_word(1, holder, 63, int'((start + 20 + gap) >> 6), 2000) | (longint'(5) << 61));
        directed_read(start + 60, 3, 50);
        directed_candidate(start + 200, 81, holder + 2, 8, 100000, 30000, EXPECT_GRANT);
        directed_candidate(start + 210, 80, holder + 1, 2, 100000, 30000, EXPECT_REFUSAL);
        directed_read(start + 240, 3, 50);
        directed_read(start + 242, 1, 80);
        directed_candidate(start + 300, 80, holder, 64, 100000, 30000, EXPECT_GRANT);
        wait_until_now(start + 150);
        if (!holds_for(tenant_state[50], holder, 64))
          error($sformatf("bench: tenant 50 does not hold for queue %h after its write", holder));
        expect_epoch("tenant 50", tenant_state[50], 1);
        expect_epoch("VM 80", vm_state[80], 1);
        wait_directed();
        if (tenant_state[50][54]) error("bench: tenant 50 still holds after its holder's grant");
        expect_epoch("tenant 50", tenant_state[50], 1);

        holder = 'h344 + 8 * part;
        start = next_slot_now();
        epoch_take(start, holder, node_word(1, holder - 1, 62, int'((start + 10) >> 6), 2000));
        directed_slot(start + 20 + gap, SLOT_ACCESS, 3, 50,
                      node_word(1, holder - 1, 63, int'((start + 20 + gap) >> 6), 2000) | (longint'(5) << 61));
        directed_read(start + 60, 3, 50);
        directed_candidate(start + 200, 81, holder + 1, 8, 100000, 30000, EXPECT_REFUSAL);
        directed_read(start + 240, 3, 50);
        directed_candidate(start + 300, 80, holder - 1, 64, 100000, 30000, EXPECT_GRANT);
        wait_until_now(start + 150);
        if (!holds_for(tenant_state[50], holder - 1, 64))
          error($sformatf("bench: tenant 50 does not hold for queue %h after its write", holder - 1));
        expect_epoch("tenant 50", tenant_state[50], 0);
        wait_directed();

        holder = 'h346 + 8 * part;
        start = next_slot_now();
        epoch_take(start, holder, node_word(0, 0, 0, int'((start + 10) >> 6), 2000));
        directed_slot(start + 20 + gap, SLOT_ACCESS, 3, 50,
                      node_word(0, holder, 63, int'((start + 20 + gap) >> 6), 2000) | (longint'(5) << 61));
        directed_read(start + 44, 3, 50);
        directed_slot(start + 50, SLOT_ACCESS, 3, 50, node_word(1, holder, 63, int'((start + 50) >> 6), 2000));
        directed_read(start + 60, 3, 50);
        directed_candidate(start + 200, 81, holder + 1, 8, 100000, 30000, EXPECT_REFUSAL);
        directed_candidate(start + 300, 80, holder, 64, 100000, 30000, EXPECT_GRANT);
        wait_until_now(start + 150);
        if (!holds_for(tenant_state[50], holder, 64))
          error($sformatf("bench: tenant 50 does not hold for queue %h after its writes", holder));
        expect_epoch("tenant 50", tenant_state[50], 0);
        wait_directed();
      end

      // A write onto a hold that a release ended. Here the tenant starts with 3,000 bytes, the release comes
      // two ticks after the take, and the tenant is then written as holding for the same queue with 3,000
      // bytes: 20 cycles after the release, where it finds the release mark, or 1, 2, 4 or 16 cycles after 1
      // unit of VM 81, decided 20 cycles after the release, which took the mark. The last variant puts that
      // unit in the cycle after the release and the write in the next. The rules leave open whether that
      // decision sees the release, but with 5,048 bytes the tenant pays it beside the held 4 KiB either way,
      // and the write must find the hold ended. In each variant the hold that the write replaces is not
      // valid, so the epoch is 0, and 8 units of VM 81 are refused two ticks on with 5,048 bytes.
      begin
        int unit_after [6];
        int write_gaps [6];
        unit_after = '{0, 20, 20, 20, 20, 1};
        write_gaps = '{20, 1, 2, 4, 16, 1};
        foreach (write_gaps[part]) begin
          int holder;
          longint write_at;
          holder = 'h360 + 4 * part;
          start = next_slot_now();
          write_at = start + 130 + unit_after[part] + write_gaps[part];
          epoch_take(start, holder, node_word(0, 0, 0, int'((start + 10) >> 6), 3000));
          directed_slot(start + 130, SLOT_RELEASE);
          if (unit_after[part] != 0)
            directed_candidate(start + 130 + unit_after[part], 81, holder + 1, 1, 100000, 30000, EXPECT_GRANT);
          directed_slot(write_at, SLOT_ACCESS, 3, 50,
                        node_word(1, holder, 63, int'(write_at >> 6), 3000) | (longint'(5) << 61));
          directed_read(start + 200, 3, 50);
          directed_candidate(start + 260, 81, holder + 2, 8, 100000, 30000, EXPECT_REFUSAL);
          directed_candidate(start + 300, 80, holder, 64, 100000, 30000, EXPECT_GRANT);
          wait_until_now(start + 120);
          expect_epoch("tenant 50", tenant_state[50], 1);
          wait_until_now(start + 230);
          if (!holds_for(tenant_state[50], holder, 64))
            error($sformatf("bench: tenant 50 does not hold for queue %h after its write", holder));
          expect_epoch("tenant 50", tenant_state[50], 0);
          wait_directed();
        end
      end
      drain();
      report_phase("epochs of writes");
    end

    // Eight takes in back-to-back cycles, 56 to 63 units, by VMs 80, 82, 82, 83, 83, 84, 83 and 82,
    // count the tenant's epoch from 1 to 7 and back to 1, with 500 bytes. Four ticks on, with 4,596
    // bytes, VM 84's epoch of 6 names an earlier hold, so its 2 units are paid with 3,132 bytes, 4 short
    // of 2 units beside the held 63, and its epoch is cleared. VM 80's epoch of 1 matches the hold after
    // seven more takes, so its 2 units are refused with 3,096 bytes, as if VM 80 held.
    if (runs("epochs_wrap")) begin
      longint start;
      int take_vms [8];
      take_vms = '{80, 82, 82, 83, 83, 84, 83, 82};
      epoch_nodes();
      start = next_slot_now();
      directed_slot(start + 10, SLOT_ACCESS, 3, 50, node_word(0, 0, 0, int'((start + 10) >> 6), 500));
      directed_slot(start + 12, SLOT_ACCESS, 1, 80, node_word(0, 0, 0, int'((start + 12) >> 6), 3000));
      directed_slot(start + 14, SLOT_ACCESS, 1, 84, node_word(0, 0, 0, int'((start + 14) >> 6), 3036));
      foreach (take_vms[take])
        directed_candidate(start + 30 + take, take_vms[take], 'h320 + take, 56 + take, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 38, 3, 50);
      directed_candidate(start + 260, 84, 'h32a, 2, 100000, 30000, EXPECT_GRANT);
      directed_candidate(start + 270, 80, 'h32b, 2, 100000, 30000, EXPECT_REFUSAL);
      directed_read(start + 300, 3, 50);
      directed_read(start + 302, 1, 80);
      directed_read(start + 304, 1, 84);
      directed_read(start + 306, 1, 82);
      directed_read(start + 308, 1, 83);
      wait_until_now(start + 100);
      if (!holds_for(tenant_state[50], 'h327, 63)) error("bench: tenant 50 does not hold for queue 327");
      expect_epoch("tenant 50", tenant_state[50], 1);
      expect_epoch("VM 80", vm_state[80], 1);
      expect_epoch("VM 83", vm_state[83], 7);
      expect_epoch("VM 84", vm_state[84], 6);
      wait_directed();
      expect_epoch("tenant 50", tenant_state[50], 1);
      expect_epoch("VM 80", vm_state[80], 1);
      expect_epoch("VM 82", vm_state[82], 1);
      expect_epoch("VM 83", vm_state[83], 7);
      expect_epoch("VM 84", vm_state[84], 0);
      drain();
      report_phase("epochs wrapped");
    end

    // Exact waits at slot_shift 0. VM 63 at 17 bytes per node tick is written to 900 bytes in cycle 384
    // of a slot and refuses 960 bytes: 60 bytes short, it pays 4 ticks after tick 6, so the queue comes
    // back 2 slots on and is granted. A queue at 1,000 bytes per queue tick with 47 bytes refuses 2,048:
    // 3 ticks, so 3 slots, and granted at its return.
    if (runs("exact")) begin
      drain();
      slot_shift = 3'd0;
      queue_access(1, 2, 42, node_config(16000, 2000, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 3, 42, node_word(0, 0, 0, int'(now[25:6]), 128000));
      queue_access(1, 0, 62, node_config(16000, 2000, 0, 42));
      queue_access(1, 1, 62, node_word(0, 0, 0, int'(now[25:6]), 128000));
      queue_access(1, 0, 63, node_config(17, 67, 0, 42));
      wait_directed();
      begin
        longint start;
        start = next_slot_now();
        directed_slot(start + 384, SLOT_ACCESS, 1, 63, node_word(0, 0, 0, int'((start + 384) >> 6), 900));
        directed_candidate(start + 392, 63, 'h00a, 15, 100000, 30000, EXPECT_REFUSAL, 2, 1'b1);
        wait_directed();
        start = next_slot_now();
        directed_candidate(start + 20, 62, 'h00c, 32, 47, 1000, EXPECT_REFUSAL, 3, 1'b1);
        wait_directed();
      end
      drain();
      report_phase("exact waits");
    end

    // Hold against starvation at slot_shift 0: tenant 43 refills 32 units a slot with a burst of 100
    // units, and queue 3's 4 KiB demands meet 64-byte ones
    if (runs("starvation")) begin
      drain();
      slot_shift = 3'd0;
      queue_access(1, 2, 43, node_config(256, 100, 0, 0) & TENANT_CONFIG_MASK);
      queue_access(1, 3, 43, node_word(0, 0, 0, int'(now[25:6]), 0));
      queue_access(1, 0, 64, node_config(16000, 2000, 0, 43));
      queue_access(1, 1, 64, node_word(0, 0, 0, int'(now[25:6]), 128000));
      wait_directed();
      drain();
      vm_pool = '{64};
      large_queue = 3;
      queue_pool_size = 8;
      fixed_queue_balance = 100000;
      fixed_length = 0;
      candidate_percent = 100;
      begin
        int large_before;
        large_before = large_grants;
        wait_cycles(6000);
        drain();
        $display("starvation phase: %0d grants of 4 KiB to queue %0d", large_grants - large_before, large_queue);
        if (large_grants == large_before) error("the large demand was never granted at 32 units a slot");
      end
      large_queue = -1;
      fixed_queue_balance = -1;
      fixed_length = -1;
      slot_shift = 3'd1;
      report_phase("starvation");
    end

    if (only_case == "") begin
      // Age: buckets left alone past the timestamp range are full after three epochs. The VMs are
      // written below zero and the tenants far above, and now jumps by the whole range. Tenant 48 holds
      // for queue 7ff's 64 units over VMs 17 and 18 at their least burst of 81 units (5,184 bytes), so
      // a candidate passes where the full VM keeps it beside 4 KiB less the ceiling: 2 units of VM 17
      // (ceiling 16 units, 3,200 bytes) do, and 18 units of VM 18 (no ceiling, 5,248 bytes) do not.
      queue_access(1, 0, 17, node_config(64, 81, 16, 48));
      queue_access(1, 0, 18, node_config(64, 81, 0, 48));
      queue_access(1, 2, 48, node_config(256, 132, 0, 0) & TENANT_CONFIG_MASK);
      for (int vm = 10; vm < 13; vm++) queue_access(1, 1, vm, node_word(0, 0, 0, int'(now[25:6]), -20000));
      for (int vm = 17; vm < 19; vm++) queue_access(1, 1, vm, node_word(0, 0, 0, int'(now[25:6]), -20000));
      for (int tenant = 0; tenant < 4; tenant++) queue_access(1, 3, tenant, node_word(0, 0, 0, int'(now[25:6]), 100000));
      queue_access(1, 3, 48, node_word(1, 'h7ff, 63, int'(now[25:6]), 100000));
      while (access_list.size() != 0) wait_cycles(1);
      drain();
      slots_stopped = 1'b1;
      wait_cycles(20);
      now_jump = 32'h0400_0000;
      wait_cycles(2);
      for (int epoch = 0; epoch < 3; epoch++) begin
        epoch_request = 1'b1;
        wait_cycles(3);
      end
      wait_cycles(4);
      slots_stopped = 1'b0;
      vm_pool = '{10, 11, 12};
      candidate_percent = 30;
      begin
        int grants_before;
        grants_before = grants;
        wait_cycles(200);
        drain();
        if (grants == grants_before) error("no grant after aging");
        candidate_percent = 0;
        grants_before = grants;
        directed_candidate(longint'(now) + 20, 17, 'h0a0, 2, 100000, 30000, EXPECT_GRANT);
        directed_candidate(longint'(now) + 40, 18, 'h0a1, 18, 100000, 30000, EXPECT_REFUSAL);
        wait_directed();
        drain();
        if (grants - grants_before != 1) error("bench: full VMs under tenant 48 gave the wrong number of grants");
      end
      report_phase("age");
    end

    if (only_case == "") begin
      if (latency_checks == 0) error("no grant latency checked");
      if (credits != GRANT_FIFO_DEPTH) error($sformatf("%0d credits at the end", credits));
      $display("paced waits missed with the count of the decision cycle's slot: %0d, of the next cycle's: %0d",
               pace_misses[0], pace_misses[1]);
      $display("joint holds %0d, joint take-overs %0d (%0d of two holders), node refusals not paced %0d, VM deficits from the floor %0d, rate 0 waits %0d",
               joint_holds, joint_take_overs, split_take_overs, unpaced_node_refusals, ceiling_deficits, paused_waits);
      $display("waits past the slot's first tick %0d, waits from a tick before the slot %0d, grants through a hold %0d (%0d not longer)",
               position_waits, early_slot_waits, paid_through_holds, paid_with_held);
      $display("tenant hold refusals with the VM short of the tenant's held demand %0d, grants through it to another VM %0d",
               vm_short_of_tenant_held, paid_beside_other_vm);
      $display("tenant epochs wrapped %0d, VM epochs cleared %0d, tenant epochs kept by writes %0d, cleared by writes %0d",
               epoch_wraps, vm_epochs_cleared, tenant_epochs_kept, tenant_epochs_cleared);
      $display("holds ended by queue writes %0d, tenant holds ended by VM writes %0d, directed decisions %0d",
               holds_released, tenant_holds_released, directed_checks);
      if (paced_longer == 0 || held_deficits == 0 || slow_waits == 0 || take_overs == 0 || joint_holds == 0 ||
          joint_take_overs == 0 || split_take_overs == 0 || unpaced_node_refusals == 0 || ceiling_deficits == 0 ||
          paused_waits == 0 || position_waits == 0 || early_slot_waits == 0 || paid_through_holds == 0 ||
          paid_with_held == 0 || vm_short_of_tenant_held == 0 || paid_beside_other_vm == 0 || epoch_wraps == 0 ||
          vm_epochs_cleared == 0 || tenant_epochs_kept == 0 || tenant_epochs_cleared == 0 || holds_released == 0 ||
          tenant_holds_released == 0 || directed_checks < 40)
        error($sformatf("rules not exercised: %0d paced longer, %0d held deficits, %0d slowest rates, %0d take-overs, %0d joint holds, %0d joint take-overs, %0d of two holders, %0d node refusals not paced, %0d VM deficits from the floor, %0d rate 0 waits, %0d position waits, %0d early slot waits, %0d grants through a hold, %0d of them not longer, %0d VMs short of the tenant's held demand, %0d paid beside it for another VM, %0d epoch wraps, %0d VM epochs cleared, %0d tenant epochs kept by writes, %0d cleared by writes, %0d holds ended, %0d tenant holds ended, %0d directed",
                        paced_longer, held_deficits, slow_waits, take_overs, joint_holds, joint_take_overs,
                        split_take_overs, unpaced_node_refusals, ceiling_deficits, paused_waits, position_waits,
                        early_slot_waits, paid_through_holds, paid_with_held, vm_short_of_tenant_held,
                        paid_beside_other_vm, epoch_wraps, vm_epochs_cleared, tenant_epochs_kept,
                        tenant_epochs_cleared, holds_released, tenant_holds_released, directed_checks));
    end
    finish("");
  end

endmodule

// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
