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
  int holds_released = 0;
  int tenant_holds_released = 0;
  int directed_checks = 0;
  int joint_take_overs = 0;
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
      bit queue_pass = q >= length || (q - length >= -queue_ceiling && v >= length);
      bit vm_pass = v >= length || v - length >= -vm_ceiling;
      bit tenant_pass = t >= length;
      bit vm_other = vm_hold_valid != 0 && vm_hold_queue != s.queue;
      bit tenant_other = tenant_hold_valid != 0 && tenant_hold_queue != s.queue;
      bit vm_longer = s.length > vm_hold_length;
      bit tenant_longer = s.length > tenant_hold_length;
      // A node that holds for another queue lets a longer demand through when it can pay it
      bit vm_refuses = vm_other && !(vm_longer && vm_pass);
      bit tenant_refuses = tenant_other && !(tenant_longer && tenant_pass);
      bit granted = queue_pass && vm_pass && tenant_pass && !vm_refuses && !tenant_refuses;
      // Both holds of one shorter demand are taken over together
      bit both_over = vm_other && tenant_other && vm_hold_queue == tenant_hold_queue && vm_longer && tenant_longer;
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
      if (granted) begin
        expected_grant_t grant;
        v -= length;
        t -= length;
        grants++;
        if (vm_other || tenant_other) paid_through_holds++;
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
      vm_state[vm] = node_word(vm_hold_valid, vm_hold_queue, vm_hold_length, tick, v);
      tenant_state[tenant] = node_word(tenant_hold_valid, tenant_hold_queue, tenant_hold_length, tick, t);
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
             vm_state[s.access_address] = s.access_data & STATE_MASK;
             vm_age[s.access_address] = 0;
           end else begin
             result = vm_state[s.access_address];
           end
        2: if (s.access_write) tenant_config[s.access_address] = s.access_data & TENANT_CONFIG_MASK;
           else result = tenant_config[s.access_address] & TENANT_CONFIG_MASK;
        3: if (s.access_write) begin
             tenant_state[s.access_address] = s.access_data & STATE_MASK;
             tenant_age[s.access_address] = 0;
           end else begin
             result = tenant_state[s.access_address];
           end
        default: ;
      endcase
      // The hold queue and length of a node that holds for nobody have no meaning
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
      // written below zero and the tenants far above, and now jumps by the whole range.
      for (int vm = 10; vm < 13; vm++) queue_access(1, 1, vm, node_word(0, 0, 0, int'(now[25:6]), -20000));
      for (int tenant = 0; tenant < 4; tenant++) queue_access(1, 3, tenant, node_word(0, 0, 0, int'(now[25:6]), 100000));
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
      end
      report_phase("age");
    end

    if (only_case == "") begin
      if (latency_checks == 0) error("no grant latency checked");
      if (credits != GRANT_FIFO_DEPTH) error($sformatf("%0d credits at the end", credits));
      $display("paced waits missed with the count of the decision cycle's slot: %0d, of the next cycle's: %0d",
               pace_misses[0], pace_misses[1]);
      $display("joint holds %0d, joint take-overs %0d, node refusals not paced %0d, VM deficits from the floor %0d, rate 0 waits %0d",
               joint_holds, joint_take_overs, unpaced_node_refusals, ceiling_deficits, paused_waits);
      $display("waits past the slot's first tick %0d, waits from a tick before the slot %0d, grants through a hold %0d",
               position_waits, early_slot_waits, paid_through_holds);
      $display("holds ended by queue writes %0d, tenant holds ended by VM writes %0d, directed decisions %0d",
               holds_released, tenant_holds_released, directed_checks);
      if (paced_longer == 0 || held_deficits == 0 || slow_waits == 0 || take_overs == 0 || joint_holds == 0 ||
          joint_take_overs == 0 || unpaced_node_refusals == 0 || ceiling_deficits == 0 || paused_waits == 0 ||
          position_waits == 0 || early_slot_waits == 0 || paid_through_holds == 0 || holds_released == 0 ||
          tenant_holds_released == 0 || directed_checks < 40)
        error($sformatf("rules not exercised: %0d paced longer, %0d held deficits, %0d slowest rates, %0d take-overs, %0d joint holds, %0d joint take-overs, %0d node refusals not paced, %0d VM deficits from the floor, %0d rate 0 waits, %0d position waits, %0d early slot waits, %0d grants through a hold, %0d holds ended, %0d tenant holds ended, %0d directed",
                        paced_longer, held_deficits, slow_waits, take_overs, joint_holds, joint_take_overs,
                        unpaced_node_refusals, ceiling_deficits, paused_waits, position_waits, early_slot_waits,
                        paid_through_holds, holds_released, tenant_holds_released, directed_checks));
    end
    finish("");
  end

endmodule

// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
