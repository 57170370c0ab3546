// Self-checking testbench of dma_shaper

// Mutants that no port can show
//
// Bit 2 of the time base's slot_index inverted. The calendar is its only reader: an insert goes to
// row slot_index + wait and a drain reads the row of the slot_index sampled at the slot start, both
// modulo 8. Inverting bit 2 adds 4 to both, so the mutant is the calendar macro's address bit 4, and
// the drained flag's index with it, inverted at every access. Reset clears the flags and the
// initialization zeroes every row, so each drain still finds exactly the queues that were inserted
// for it, and no port or counter differs.
//
// Enable of the write lane's VM configuration macro stuck at 1. Writes still need write_enable, so the
// mutant only adds reads. The macro output is used in S4 alone, where a candidate takes its parent
// tenant and a candidate or a configuration read registers the word, and each of these follows a
// cycle in which the enable was high anyway. The extra reads only change the output while nothing
// samples it, and the tenant macros' address pins while their read enables are low.

// The bench mixes 64-bit cycle counts with 32-bit fields throughout
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module dma_shaper_tb;

  localparam int MIN_BANKS = 3;
  localparam int MAX_BANKS = 8;
  localparam int QUEUES = 2048;
  localparam int VM_BASE = 2048;
  localparam int TENANT_BASE = 2304;
  localparam int NODES = 2368;
  localparam int HISTORY = 128;

  localparam int GRANT_LATENCY = 10;
  localparam int WRITEBACK_LATENCY = 12;
  localparam int GRANT_BOUND = 12;
  localparam int WRITEBACK_BOUND = 14;
  localparam int RESET_ACT_EDGE = 4;
  localparam int RESET_MIN_CYCLES = 8;
  localparam int READY_RISE_EDGE = 261;
  localparam int CONFIG_TIMEOUT = 3000;
  // Two sweeps of one queue are at most 114,688 cycles (224 queue ticks) apart. One more tick covers the
  // tick boundaries at both ends, and one the read's own way through the pipeline.
  localparam int QUEUE_STALE_TICKS = 226;
  localparam int VERSION = 1;
  localparam longint RATE_SLOWEST = 16;
  localparam longint MAX_DEMAND = 4096;

  // Hold epochs of the VM and tenant state words
  localparam int EPOCH_NONE = 0;
  localparam logic [7:0] EPOCHS_TAKEN = 8'b1111_1110;

  localparam int IDLE_QUEUE = 12'h2FA;
  localparam int RACE_QUEUE = 12'h2F0;

  localparam int ROLE_TRAFFIC = 1;
  localparam int ROLE_SPECIAL = 2;

  localparam logic [3:0] OPCODE_READ = 4'd1;
  localparam logic [3:0] OPCODE_WRITE = 4'd2;
  localparam logic [3:0] OPCODE_WRITE_WIDE = 4'd3;
  localparam logic [3:0] TARGET_REGISTER = 4'd0;
  localparam logic [3:0] TARGET_QUEUE_CONFIG = 4'd1;
  localparam logic [3:0] TARGET_QUEUE_STATE = 4'd2;
  localparam logic [3:0] TARGET_VM_CONFIG = 4'd3;
  localparam logic [3:0] TARGET_VM_STATE = 4'd4;
  localparam logic [3:0] TARGET_TENANT_CONFIG = 4'd5;
  localparam logic [3:0] TARGET_TENANT_STATE = 4'd6;
  localparam logic [3:0] STATUS_OK = 4'd0;
  localparam logic [3:0] STATUS_REFUSED = 4'd1;
  localparam logic [3:0] STATUS_INVALID = 4'd2;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [11:0]  scan_in = '0;
  wire  [11:0]  scan_out;
  logic         rd_demand_valid = 1'b0;
  wire          rd_demand_ready;
  logic [63:0]  rd_demand_data = '0;
  wire          rd_grant_valid;
  logic         rd_grant_ready = 1'b0;
  wire  [63:0]  rd_grant_data;
  logic         wr_demand_valid = 1'b0;
  wire          wr_demand_ready;
  logic [63:0]  wr_demand_data = '0;
  wire          wr_grant_valid;
  logic         wr_grant_ready = 1'b0;
  wire  [63:0]  wr_grant_data;
  logic         cfg_req_valid = 1'b0;
  wire          cfg_req_ready;
  logic [127:0] cfg_req_data = '0;
  wire          cfg_rsp_valid;
  logic         cfg_rsp_ready = 1'b0;
  wire  [127:0] cfg_rsp_data;

  dma_shaper dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .rd_demand_valid (rd_demand_valid),
    .rd_demand_ready (rd_demand_ready),
    .rd_demand_data  (rd_demand_data),
    .rd_grant_valid  (rd_grant_valid),
    .rd_grant_ready  (rd_grant_ready),
    .rd_grant_data   (rd_grant_data),
    .wr_demand_valid (wr_demand_valid),
    .wr_demand_ready (wr_demand_ready),
    .wr_demand_data  (wr_demand_data),
    .wr_grant_valid  (wr_grant_valid),
    .wr_grant_ready  (wr_grant_ready),
    .wr_grant_data   (wr_grant_data),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req_ready   (cfg_req_ready),
    .cfg_req_data    (cfg_req_data),
    .cfg_rsp_valid   (cfg_rsp_valid),
    .cfg_rsp_ready   (cfg_rsp_ready),
    .cfg_rsp_data    (cfg_rsp_data)
  );

  // Clock
  real period_ns = 0.851;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    // verilator lint_off ZERODLY
    forever #(period_ns * 0.5ns) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Edges since edge 0, and reset length. The block's time base runs on until the reset acts.
  longint edge_index = -1;
  longint reset_edges = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      edge_index <= reset_edges >= RESET_ACT_EDGE ? -1 : edge_index + 1;
      reset_edges <= reset_edges + 1;
    end else begin
      edge_index <= edge_index + 1;
      reset_edges <= 0;
    end
  end

  // Bank count, read from register 0 at startup
  int    num_banks = MAX_BANKS;

  function automatic logic [7:0] present_banks();
    return 8'((1 << num_banks) - 1);
  endfunction

  // Results
  int    failures = 0;
  string test_name = "workload";
  longint cycle_count = 0;
  longint watchdog_cycles = 60000;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: [%0d] %s", edge_index - 3, message);
    if (failures >= 30) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endtask

  // Deterministic random numbers
  logic [31:0] random_state = 32'h1234_5678;

  initial void'($value$plusargs("seed=%h", random_state));

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random32() % $unsigned(limit));
  endfunction

  // Configuration sets
  logic [255:0] set_table [0:NODES-1];

  task automatic read_set(input string name);
    for (int i = 0; i < NODES; i++) set_table[i] = '0;
    $readmemh({"tests/cases/", name, ".hex"}, set_table);
  endtask

  // Bucket tracker: per direction and node, a ring of states after each event
  longint history_s0 [2][NODES][HISTORY];
  longint history_balance [2][NODES][HISTORY];
  longint history_time [2][NODES][HISTORY];
  int     history_head [2][NODES];
  int     history_count [2][NODES];
  longint node_rate [2][NODES];
  longint node_burst [2][NODES];
  longint node_ceiling [2][NODES];
  int     node_parent [2][NODES];
  bit     node_known [2][NODES];
  // Hold epochs that a VM or tenant state word may carry after each event, one bit for each epoch
  bit [7:0] history_epoch [2][NODES][HISTORY];
  bit [7:0] epoch_before_write [2][NODES];
  int       epoch_waiting [2][NODES];
  // Tracker updates leave the epochs' follow-up to the next port cycle, which keeps it out of the many
  // places where the simulator copies the tracker's functions
  int       epoch_reopen_due [$];
  bit       epoch_recount_due = 1'b0;

  function automatic void history_reset(input int d, input int node, input longint s0, input longint balance,
                                        input longint time_tick);
    epoch_before_write[d][node] = history_epoch[d][node][history_head[d][node]];
    history_head[d][node] = 0;
    history_count[d][node] = 1;
    history_s0[d][node][0] = s0;
    history_balance[d][node][0] = balance;
    history_time[d][node][0] = time_tick;
    // A reset clears every epoch, and a state write keeps a VM's. A tenant's is cleared unless the word
    // holds for the queue that the tenant holds for, which the writer tells.
    history_epoch[d][node][0] = s0 >= 0 && node >= VM_BASE && node < TENANT_BASE ? epoch_before_write[d][node]
                                                                                  : 8'h01;
    if (s0 >= 0) epoch_reopen_due.push_back(d * NODES + node);
  endfunction

  function automatic void history_push(input int d, input int node, input longint s0, input longint balance,
                                       input longint time_tick);
    int head = (history_head[d][node] + 1) % HISTORY;
    history_epoch[d][node][head] = history_epoch[d][node][history_head[d][node]];
    history_head[d][node] = head;
    if (history_count[d][node] < HISTORY) history_count[d][node]++;
    history_s0[d][node][head] = s0;
    history_balance[d][node][head] = balance;
    history_time[d][node][head] = time_tick;
    if (node >= TENANT_BASE && balance < MAX_DEMAND) epoch_reopen_due.push_back(d * NODES + node);
  endfunction

  function automatic longint level_at(input int d, input int node, input int age, input longint tick);
    int index = (history_head[d][node] - age + HISTORY) % HISTORY;
    longint value = history_balance[d][node][index] + node_rate[d][node] * (tick - history_time[d][node][index]);
    return value < node_burst[d][node] ? value : node_burst[d][node];
  endfunction

  function automatic longint current_time(input int d, input int node);
    return history_time[d][node][history_head[d][node]];
  endfunction

  task automatic tracker_clear();
    for (int d = 0; d < 2; d++) begin
      for (int node = 0; node < NODES; node++) begin
        node_rate[d][node] = 0;
        node_burst[d][node] = 0;
        node_ceiling[d][node] = 0;
        node_parent[d][node] = 0;
        node_known[d][node] = 1'b1;
        epoch_waiting[d][node] = 0;
        history_reset(d, node, -1, 0, 0);
      end
    end
    epoch_reopen_due.delete();
    epoch_recount_due = 1'b0;
  endtask

  function automatic void track_queue_config(input int queue, input logic [127:0] word);
    bit moved = node_parent[0][queue] != VM_BASE + int'(word[127:120]);
    for (int d = 0; d < 2; d++) begin
      logic [59:0] limits = d == 0 ? word[59:0] : word[119:60];
      node_rate[d][queue] = longint'(limits[15:0]);
      node_burst[d][queue] = 4 * longint'(limits[44:30]);
      node_ceiling[d][queue] = 4 * longint'(limits[59:45]);
      node_parent[d][queue] = VM_BASE + int'(word[127:120]);
    end
    if (moved) epoch_recount_due = 1'b1;
  endfunction

  function automatic void track_node_config(input int d, input int node, input logic [63:0] word, input bit vm);
    int parent = vm ? TENANT_BASE + int'(word[63:58]) : 0;
    bit moved = node_parent[d][node] != parent;
    node_rate[d][node] = longint'(word[13:0]);
    node_burst[d][node] = 64 * longint'(word[42:28]);
    node_ceiling[d][node] = vm ? 64 * longint'(word[57:43]) : 0;
    node_parent[d][node] = parent;
    if (moved) epoch_recount_due = 1'b1;
  endfunction

  // Grant rules of the specification, shared with the rule vectors
  function automatic bit rules_pass(input longint length, input longint q, input longint v, input longint t,
                                    input longint queue_ceiling, input longint vm_ceiling,
                                    output bit queue_pass, output bit vm_pass, output bit tenant_pass);
    tenant_pass = t >= length;
    vm_pass = v >= length || v - length >= -vm_ceiling;
    queue_pass = q >= length || (q - length >= -queue_ceiling && v >= length);
    return queue_pass && vm_pass && tenant_pass;
  endfunction

  // Wait of one refusing level. The level can pay after ceil(deficit / rate) of its own ticks,
  // counted from its refill tick, which lies offset ticks after the first tick of the slot that holds
  // S12, and a slot is slot_ticks of them. Rates 0 to 16 always give seven slots.
  function automatic int level_wait(input longint deficit, input longint rate, input longint offset,
                                    input longint slot_ticks);
    longint ticks;
    longint slots;
    if (rate <= RATE_SLOWEST) return 7;
    if (deficit <= 0) return 1;
    ticks = (deficit + rate - 1) / rate;
    slots = (ticks + offset + slot_ticks - 1) / slot_ticks;
    return slots < 1 ? 1 : slots > 7 ? 7 : int'(slots);
  endfunction

  // Refill tick of a level less the first tick of the slot that holds S12, for a candidate selected
  // in cycle s0. The queue refills to the queue tick of S3, a VM or tenant to the node tick of S9.
  function automatic longint slot_offset(input longint s0, input int slot_shift, input bit node);
    longint slot = (s0 + 12) >>> (9 + slot_shift);
    if (node) return ((s0 + 9) >>> 6) - (slot << (3 + slot_shift));
    return ((s0 + 3) >>> 9) - (slot << slot_shift);
  endfunction

  function automatic int pace_floor(input int count);
    return 1 + (count >> 2) > 7 ? 7 : 1 + (count >> 2);
  endfunction

  // One decision with the holds of both nodes. A held length of 0 means that the node holds for
  // nobody else. holder_vm tells that the hold epochs let the candidate's VM be the tenant's holder's.
  // The offsets are those of slot_offset for the queue and the nodes. Returns the wait in slots, 0 for
  // a grant.
  function automatic int decide_wait(input longint length, input longint q, input longint v, input longint t,
                                     input longint queue_ceiling, input longint vm_ceiling,
                                     input longint queue_rate, input longint vm_rate, input longint tenant_rate,
                                     input longint vm_held, input longint tenant_held, input bit holder_vm,
                                     input int pace_count,
                                     input int slot_shift, input longint queue_offset, input longint node_offset,
                                     output bit vm_take, output bit tenant_take, output bit paced);
    bit queue_pass;
    bit vm_pass;
    bit tenant_pass;
    bit vm_hold = vm_held != 0;
    bit tenant_hold = tenant_held != 0;
    bit vm_longer = length > vm_held;
    bit tenant_longer = length > tenant_held;
    bit vm_blocks;
    bit tenant_blocks;
    bit both_over;
    longint node_ticks = longint'(8) << slot_shift;
    int slots = 0;
    void'(rules_pass(length, q, v, t, queue_ceiling, vm_ceiling, queue_pass, vm_pass, tenant_pass));

    // A node that holds for another queue lets a candidate pass when it can pay it together with the
    // held demand, or when it is longer and payable, and keeps its holder. Where the candidate's VM may
    // be the holder's, the tenant also needs that VM to keep the tenant's held demand.
    vm_blocks = vm_hold && !((vm_longer && vm_pass) || v >= length + vm_held - vm_ceiling);
    tenant_blocks = tenant_hold && !((tenant_longer && tenant_pass) ||
                                     (t >= length + tenant_held &&
                                      (!holder_vm || v >= length + tenant_held - vm_ceiling)));

    // A short node is taken when it holds for nobody else or for a shorter demand, and the other node
    // does not refuse for a hold. Where both hold for other queues and the candidate is longer than
    // both held demands, it takes both over together.
    both_over = vm_hold && tenant_hold && vm_longer && tenant_longer;
    vm_take = queue_pass && (!tenant_blocks || both_over) && !vm_pass && (!vm_hold || vm_longer);
    tenant_take = queue_pass && (!vm_blocks || both_over) && !tenant_pass && (!tenant_hold || tenant_longer);
    paced = 1'b0;
    if (queue_pass && vm_pass && tenant_pass && !vm_blocks && !tenant_blocks) return 0;

    // A node that still holds for another queue after the decision is paid first
    if (!queue_pass) slots = level_wait(length - q, queue_rate, queue_offset, longint'(1) << slot_shift);
    if (!vm_pass || vm_blocks) begin
      int level = level_wait(length + (vm_hold && !vm_take ? vm_held : 0) - vm_ceiling - v, vm_rate, node_offset,
                             node_ticks);
      if (level > slots) slots = level;
    end
    if (!tenant_pass || tenant_blocks) begin
      int level = level_wait(length + (tenant_hold && !tenant_take ? tenant_held : 0) - t, tenant_rate, node_offset,
                             node_ticks);
      if (level > slots) slots = level;
    end
    paced = (vm_blocks && !vm_take) || (tenant_blocks && !tenant_take);
    if (paced && pace_floor(pace_count) > slots) slots = pace_floor(pace_count);
    return slots;
  endfunction

  // Wait of a candidate refused at the queue level alone, selected in cycle s0
  function automatic int queue_wait(input longint length, input longint q, input int queue, input int d,
                                    input int shift, input longint s0);
    bit vm_take;
    bit tenant_take;
    bit paced;
    return decide_wait(length, q, 1 << 30, 1 << 30, node_ceiling[d][queue], 0, node_rate[d][queue], 1 << 13, 1 << 13,
                       0, 0, 1'b1, 0, shift, slot_offset(s0, shift, 1'b0), slot_offset(s0, shift, 1'b1), vm_take,
                       tenant_take, paced);
  endfunction

  // Engines and outstanding demands
  typedef struct {
    int  queue;
    int  units;
    int  kind;
  } demand_t;

  localparam int DEMAND_NORMAL = 0;
  localparam int DEMAND_SECOND = 1;
  localparam int DEMAND_BAD_BANK = 2;

  demand_t demand_list [2][$];
  demand_t redemand_list [2][$];
  int      directed_count [2];
  bit      demand_holding [2];
  demand_t demand_held [2];
  longint  demand_moved_now [2];
  bit      outstanding [2][QUEUES];
  int      outstanding_units [2][QUEUES];
  int      outstanding_total [2];
  longint  outstanding_since [2][QUEUES];
  bit      traffic_queue [2][QUEUES];
  int      traffic_max_units [QUEUES];
  bit      traffic_on = 1'b0;
  bit      redemand_on = 1'b1;
  int      fixed_units = 0;
  demand_t demand_due_item [2];
  longint  demand_due_cycle [2] = '{-1, -1};

  // Hold epochs that the state words may carry. The bench sees a decision only where it grants, so a
  // waiting demand may be decided at any time. Each decision clears its VM's epoch or keeps it, and
  // where the tenant may be short of a demand, the decision may take the tenant's hold and count both
  // epochs on. A grant takes no hold and keeps the VM's epoch only where it may equal the tenant's.
  function automatic void epoch_possible(input int d, input int vm);
    int tenant = node_parent[d][vm];
    if (vm < VM_BASE || vm >= TENANT_BASE || tenant < TENANT_BASE) return;
    history_epoch[d][vm][history_head[d][vm]][EPOCH_NONE] = 1'b1;
    // The tenant holds its least since its last update at that update
    if (level_at(d, tenant, 0, current_time(d, tenant)) < MAX_DEMAND) begin
      history_epoch[d][tenant][history_head[d][tenant]] |= EPOCHS_TAKEN;
      history_epoch[d][vm][history_head[d][vm]] |= EPOCHS_TAKEN;
    end
  endfunction

  // The waiting demands under a node that was written, or under a tenant left short of a demand
  function automatic void epoch_reopen(input int d, input int node);
    if (epoch_waiting[d][node] == 0) return;
    if (node < TENANT_BASE) begin
      epoch_possible(d, node);
      return;
    end
    for (int vm = VM_BASE; vm < TENANT_BASE; vm++) begin
      if (node_parent[d][vm] == node && epoch_waiting[d][vm] > 0) epoch_possible(d, vm);
    end
  endfunction

  function automatic void epoch_demand(input int d, input int queue);
    int vm = node_parent[d][queue];
    epoch_waiting[d][vm]++;
    epoch_waiting[d][node_parent[d][vm]]++;
    epoch_possible(d, vm);
  endfunction

  function automatic void epoch_granted(input int d, input int queue, input longint s0);
    int vm = node_parent[d][queue];
    int tenant = node_parent[d][vm];
    int head = history_head[d][vm];
    bit [7:0] tenant_epochs = history_epoch[d][tenant][history_head[d][tenant]];
    if (epoch_waiting[d][vm] > 0) epoch_waiting[d][vm]--;
    if (epoch_waiting[d][tenant] > 0) epoch_waiting[d][tenant]--;
    if (vm < VM_BASE || vm >= TENANT_BASE || tenant < TENANT_BASE) return;
    // A grant that the tracker did not take, as one decided before a state write, narrows nothing
    if (history_s0[d][vm][head] != s0) begin
      epoch_possible(d, vm);
      return;
    end
    history_epoch[d][vm][head] = history_epoch[d][vm][head] & tenant_epochs | 8'h01;
    if (epoch_waiting[d][vm] > 0) epoch_possible(d, vm);
  endfunction

  // Follow-up of the tracker's updates. After a configuration write that moved a queue or a VM, the
  // waiting demands are counted under their new parents.
  function automatic void epoch_update();
    if (epoch_recount_due && outstanding_total[0] + outstanding_total[1] > 0) begin
      for (int d = 0; d < 2; d++) begin
        for (int node = 0; node < NODES; node++) epoch_waiting[d][node] = 0;
        for (int queue = 0; queue < QUEUES; queue++) begin
          if (outstanding[d][queue]) epoch_demand(d, queue);
        end
      end
    end
    epoch_recount_due = 1'b0;
    while (epoch_reopen_due.size() > 0) begin
      int due = epoch_reopen_due.pop_front();
      epoch_reopen(due / NODES, due % NODES);
    end
  endfunction

  // Grant port
  bit      grant_shown [2];
  logic [63:0] grant_shown_word [2];
  longint  last_move [2];
  longint  last_s0 [2];
  longint  grant_total [2];
  longint  grants_moved [2];
  longint  last_grant_s0 [2][QUEUES];
  longint  grant_s0_ring [2][64];
  int      grant_bank_ring [2][64];
  int      grant_ring_head [2];
  int      grant_ready_percent [2];
  int      latency_min [MAX_BANKS][2];
  int      latency_max [MAX_BANKS][2];
  longint  bank_grants [MAX_BANKS][2];
  longint  expected_second [2];
  longint  expected_bad_bank [2];

  // Selections in grant order, for the bank order test
  bit      order_on = 1'b0;
  int      order_bank [2][$];
  longint  order_s0 [2][$];

  // Deferral windows for directed cases
  bit      window_armed [2][QUEUES];
  longint  window_low [2][QUEUES];
  longint  window_high [2][QUEUES];
  longint  window_latest = 0;

  // Configuration port
  bit          request_active = 1'b0;
  int          request_beats = 0;
  int          request_sent = 0;
  logic [127:0] request_beat [2];
  longint      request_accept_now = 0;
  logic [127:0] response_beats [$];
  longint      response_now [$];
  int          rsp_ready_percent = 100;
  bit          response_shown = 1'b0;
  logic [127:0] response_shown_word;
  logic [7:0]  next_tag = 8'h00;
  string       access_label = "";
  longint      expected_refused = 0;
  longint      expected_invalid = 0;

  // Read-back checks waiting for the grants that race with them
  typedef struct {
    int      d;
    int      node;
    longint  balance;
    longint  time_field;
    int      time_bits;
    longint  accept_now;
    longint  response_now;
    longint  due;
    int      epoch;
    string   label;
  } readback_t;

  readback_t readbacks [$];

  // Reset and readiness
  bit      operational = 1'b0;
  bit [1:0] reset_complaint = '0;
  bit      reset_acted = 1'b0;
  longint  ready_rise_edge = -1;
  int      lost_demands = 0;
  int      lost_requests = 0;
  int      slot_shift = 1;

  function automatic longint now_value();
    return edge_index - 3;
  endfunction

  // Grant checks
  task automatic check_new_grant(input int d, input logic [63:0] word, input longint now);
    int queue = int'(word[10:0]);
    int bank = int'(word[10:8]);
    int units = int'(word[21:16]) + 1;
    int latency = int'((now[7:0] - word[31:24]) & 8'hFF);
    longint s0 = now - latency;
    longint expected_appear;
    string lane = d == 0 ? "read" : "write";

    if (word[15:11] != 0 || word[23:22] != 0 || word[63:32] != 0)
      fail($sformatf("%s grant word %h has nonzero reserved bits", lane, word));
    if (bank >= num_banks) begin
      fail($sformatf("%s grant word %h names bank %0d", lane, word, bank));
      return;
    end

    expected_appear = s0 + GRANT_LATENCY > last_move[d] + 1 ? s0 + GRANT_LATENCY : last_move[d] + 1;
    if (latency < GRANT_LATENCY || now != expected_appear)
      fail($sformatf("%s grant %h appeared at now %0d, expected %0d (stamp gives selection at %0d)",
                     lane, word, now, expected_appear, s0));
    // A grant queued behind others only adds to its latency, so the least one seen is the bank's own
    if (latency < latency_min[bank][d]) latency_min[bank][d] = latency;
    if (now > last_move[d] + 1 && latency > latency_max[bank][d]) latency_max[bank][d] = latency;
    if (latency > GRANT_BOUND && now > last_move[d] + 1)
      fail($sformatf("%s grant of bank %0d took %0d cycles from selection", lane, bank, latency));

    if (s0 <= last_s0[d])
      fail($sformatf("%s grant selected at %0d follows one selected at %0d", lane, s0, last_s0[d]));
    last_s0[d] = s0;
    for (int i = 0; i < 64; i++) begin
      if (grant_s0_ring[1 - d][i] == s0 && grant_bank_ring[1 - d][i] == bank)
        fail($sformatf("read and write grants of bank %0d share selection cycle %0d", bank, s0));
    end
    grant_ring_head[d] = (grant_ring_head[d] + 1) % 64;
    grant_s0_ring[d][grant_ring_head[d]] = s0;
    grant_bank_ring[d][grant_ring_head[d]] = bank;
    if (order_on) begin
      order_bank[d].push_back(bank);
      order_s0[d].push_back(s0);
    end

    if (!outstanding[d][queue]) begin
      fail($sformatf("%s grant %h for queue %h with no outstanding demand", lane, word, queue));
      return;
    end
    if (outstanding_units[d][queue] != units)
      fail($sformatf("%s grant %h carries %0d units, demand had %0d", lane, word, units,
                     outstanding_units[d][queue]));
    if (s0 <= outstanding_since[d][queue])
      fail($sformatf("%s grant for queue %h selected at %0d before its demand moved at %0d", lane, queue, s0,
                     outstanding_since[d][queue]));
    outstanding[d][queue] = 1'b0;
    outstanding_total[d]--;
    grant_total[d]++;
    bank_grants[bank][d]++;
    last_grant_s0[d][queue] = s0;

    if (window_armed[d][queue]) begin
      window_armed[d][queue] = 1'b0;
      if (s0 - window_low[d][queue] > window_latest) window_latest = s0 - window_low[d][queue];
      if (s0 < window_low[d][queue] || s0 >= window_high[d][queue])
        fail($sformatf("%s deferred queue %h selected at %0d, expected in [%0d, %0d)", lane, queue, s0,
                       window_low[d][queue], window_high[d][queue]));
    end

    check_tokens(d, queue, units, s0);
    epoch_granted(d, queue, s0);
  endtask

  task automatic check_tokens(input int d, input int queue, input int units, input longint s0);
    int vm = node_parent[d][queue];
    int tenant = node_parent[d][vm];
    longint length = 64 * longint'(units);
    longint queue_tick = (s0 + 3) >>> 9;
    longint node_tick = (s0 + 9) >>> 6;
    longint q;
    longint v;
    longint t;
    bit queue_pass;
    bit vm_pass;
    bit tenant_pass;
    string lane = d == 0 ? "read" : "write";

    if (!node_known[d][queue] || !node_known[d][vm] || !node_known[d][tenant]) return;
    if (queue_tick < current_time(d, queue) || node_tick < current_time(d, vm) ||
        node_tick < current_time(d, tenant)) begin
      fail($sformatf("%s grant for queue %h decided at %0d precedes its buckets' last update", lane, queue,
                     s0 + 9));
      return;
    end
    q = level_at(d, queue, 0, queue_tick);
    v = level_at(d, vm, 0, node_tick);
    t = level_at(d, tenant, 0, node_tick);
    if (!rules_pass(length, q, v, t, node_ceiling[d][queue], node_ceiling[d][vm], queue_pass, vm_pass,
                    tenant_pass))
      fail($sformatf("%s grant of %0d bytes for queue %h (selected %0d) breaks the rules: Q %0d V %0d (vm %0d) T %0d (tenant %0d)",
                     lane, length, queue, s0, q, v, vm - VM_BASE, t, tenant - TENANT_BASE));
    history_push(d, queue, s0, q - length, queue_tick);
    history_push(d, vm, s0, v - length, node_tick);
    history_push(d, tenant, s0, t - length, node_tick);
  endtask

  // Read-back against the tracker
  task automatic check_readback(input readback_t item);
    longint range = longint'(1) << item.time_bits;
    longint shift = item.time_bits == 8 ? 9 : 6;
    longint tick_now = item.response_now >>> shift;
    longint stored = tick_now - ((tick_now - item.time_field) % range + range) % range;
    bit matched = 1'b0;
    int d = item.d;
    int node = item.node;
    string found = "";

    if (!node_known[d][node]) return;
    if (item.time_bits == 8 && tick_now - stored > QUEUE_STALE_TICKS)
      fail($sformatf("%s: stored time %0d is %0d queue ticks old", item.label, stored, tick_now - stored));
    for (int age = 0; age < history_count[d][node]; age++) begin
      int index = (history_head[d][node] - age + HISTORY) % HISTORY;
      int newer = (index + 1) % HISTORY;
      if (age > 0 && history_s0[d][node][newer] <= item.accept_now) break;
      if (history_s0[d][node][index] > item.response_now) continue;
      if (stored < history_time[d][node][index]) continue;
      if (level_at(d, node, age, stored) == item.balance) begin
        matched = 1'b1;
        break;
      end
      found = {found, $sformatf(" %0d", level_at(d, node, age, stored))};
    end
    if (!matched)
      fail($sformatf("%s: read balance %0d at tick %0d, the tracker allows%s (request moved at %0d)",
                     item.label, item.balance, stored, found, item.accept_now));

    // Hold epoch, against every state that the word may have held while the read was served
    if (item.epoch >= 0) begin
      bit [7:0] allowed = '0;
      for (int age = 0; age < history_count[d][node]; age++) begin
        int index = (history_head[d][node] - age + HISTORY) % HISTORY;
        int newer = (index + 1) % HISTORY;
        if (age > 0 && history_s0[d][node][newer] <= item.accept_now) break;
        if (history_s0[d][node][index] > item.response_now) continue;
        allowed |= history_epoch[d][node][index];
      end
      if (!allowed[item.epoch])
        fail($sformatf("%s: read hold epoch %0d, the bench allows epochs %b (bit 7 to bit 0, request moved at %0d)",
                       item.label, item.epoch, allowed, item.accept_now));
    end
  endtask

  task automatic queue_readback(input int queue, input logic [63:0] word, input longint accept_now,
                                input longint response_now, input int delay);
    for (int d = 0; d < 2; d++) begin
      logic [31:0] half = d == 0 ? word[31:0] : word[63:32];
      readback_t item;
      item.d = d;
      item.node = queue;
      item.balance = longint'(signed'(half[17:0]));
      item.time_field = longint'(half[25:18]);
      item.time_bits = 8;
      item.accept_now = accept_now;
      item.response_now = response_now;
      item.due = response_now + (delay == 0 ? 0 : 400);
      item.epoch = -1;
      item.label = $sformatf("queue %h %s half", queue, d == 0 ? "read" : "write");
      readbacks.push_back(item);
    end
  endtask

  task automatic node_readback(input int d, input int node, input logic [63:0] word, input longint accept_now,
                               input longint response_now, input int delay);
    readback_t item;
    item.d = d;
    item.node = node;
    item.balance = longint'(signed'(word[22:0]));
    item.time_field = longint'(word[42:23]);
    item.time_bits = 20;
    item.accept_now = accept_now;
    item.response_now = response_now;
    item.due = response_now + (delay == 0 ? 0 : 400);
    item.epoch = int'(word[63:61]);
    item.label = $sformatf("%s %0d lane %0d", node >= TENANT_BASE ? "tenant" : "VM",
                           node >= TENANT_BASE ? node - TENANT_BASE : node - VM_BASE, d);
    readbacks.push_back(item);
  endtask

  // One cycle at the ports, run at the falling edge
  task automatic port_cycle();
    longint now = now_value();
    bit quiet;
    logic [63:0] grant_word;
    bit grant_valid;
    bit demand_ready;
    bit ready_now;

    cycle_count++;
    epoch_update();
    if (cycle_count > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle_count));
      finish_run();
    end

    // Reset and initialization
    // The reset acts four edges after the first edge that samples rst_n low, and the ready outputs
    // rise after edge 261; until the reset acts the block runs on and transfers still move.
    if (!rst_n && reset_edges > RESET_ACT_EDGE) reset_acted = 1'b1;
    quiet = reset_acted && (!rst_n ? reset_edges > RESET_ACT_EDGE : edge_index < READY_RISE_EDGE);
    if (quiet) begin
      if (operational) reset_complaint = '0;
      operational = 1'b0;
      if ((rd_grant_valid || wr_grant_valid || cfg_rsp_valid) && !reset_complaint[0]) begin
        reset_complaint[0] = 1'b1;
        fail($sformatf("valid outputs %b%b%b (read grant, write grant, response) high %0d edges into reset, %0d edges after it",
                       rd_grant_valid, wr_grant_valid, cfg_rsp_valid, reset_edges, edge_index + 1));
      end
      if ((rd_demand_ready || wr_demand_ready || cfg_req_ready) && !reset_complaint[1]) begin
        reset_complaint[1] = 1'b1;
        fail($sformatf("ready outputs %b%b%b (read demand, write demand, request) high %0d edges into reset, %0d edges after it",
                       rd_demand_ready, wr_demand_ready, cfg_req_ready, reset_edges, edge_index + 1));
      end
    end else if (reset_acted && rst_n && !operational) begin
      bit all_ready = rd_demand_ready && wr_demand_ready && cfg_req_ready;
      if (all_ready) begin
        ready_rise_edge = edge_index;
        operational = 1'b1;
        if (edge_index != READY_RISE_EDGE)
          fail($sformatf("ready outputs rose after edge %0d, expected after edge %0d", edge_index, READY_RISE_EDGE));
      end else if (edge_index == READY_RISE_EDGE) begin
        fail($sformatf("ready outputs %b%b%b (read demand, write demand, request) after edge %0d, expected all high",
                       rd_demand_ready, wr_demand_ready, cfg_req_ready, edge_index));
      end else if (edge_index > READY_RISE_EDGE + 100) begin
        fail("ready outputs never rose after reset");
        finish_run();
      end
    end

    // Grants
    for (int d = 0; d < 2; d++) begin
      grant_valid = d == 0 ? rd_grant_valid : wr_grant_valid;
      grant_word = d == 0 ? rd_grant_data : wr_grant_data;
      ready_now = random_below(100) < grant_ready_percent[d];
      if (operational && grant_valid) begin
        if (!grant_shown[d]) begin
          grant_shown[d] = 1'b1;
          grant_shown_word[d] = grant_word;
          check_new_grant(d, grant_word, now);
        end else if (grant_word != grant_shown_word[d]) begin
          fail($sformatf("grant word changed from %h to %h before it moved", grant_shown_word[d], grant_word));
          grant_shown_word[d] = grant_word;
        end
        if (ready_now) begin
          grant_shown[d] = 1'b0;
          last_move[d] = now;
          grants_moved[d]++;
          if (traffic_on && redemand_on && traffic_queue[d][grant_word[10:0]])
            redemand_list[d].push_back('{queue: int'(grant_word[10:0]), units: 0, kind: DEMAND_NORMAL});
        end
      end else if (operational && grant_shown[d]) begin
        fail($sformatf("grant %h withdrawn before it moved", grant_shown_word[d]));
        grant_shown[d] = 1'b0;
      end
      if (d == 0) rd_grant_ready = ready_now;
      else wr_grant_ready = ready_now;
    end

    // Demands
    for (int d = 0; d < 2; d++) begin
      demand_ready = d == 0 ? rd_demand_ready : wr_demand_ready;
      if (demand_due_cycle[d] >= 0 && cycle_count >= demand_due_cycle[d]) begin
        demand_list[d].push_front(demand_due_item[d]);
        directed_count[d]++;
        demand_due_cycle[d] = -1;
      end
      if (!demand_holding[d] && demand_list[d].size() > 0) begin
        demand_t next = demand_list[d].pop_front();
        if (directed_count[d] > 0) directed_count[d]--;
        if (next.units == 0) next.units = fixed_units != 0 ? fixed_units : 1 + random_below(traffic_max_units[next.queue]);
        demand_held[d] = next;
        demand_holding[d] = 1'b1;
      end
      if (d == 0) begin
        rd_demand_valid = demand_holding[d];
        rd_demand_data = {42'd0, 6'(demand_held[d].units - 1), 5'd0, 11'(demand_held[d].queue)};
      end else begin
        wr_demand_valid = demand_holding[d];
        wr_demand_data = {42'd0, 6'(demand_held[d].units - 1), 5'd0, 11'(demand_held[d].queue)};
      end
      if (demand_holding[d] && demand_ready) begin
        demand_t moved = demand_held[d];
        demand_holding[d] = 1'b0;
        demand_moved_now[d] = now;
        if (!rst_n) lost_demands++;
        if (moved.kind == DEMAND_SECOND) expected_second[d]++;
        else if (moved.kind == DEMAND_BAD_BANK) expected_bad_bank[d]++;
        else begin
          if (outstanding[d][moved.queue]) $fatal(1, "testbench sent a second demand for queue %h", moved.queue);
          outstanding[d][moved.queue] = 1'b1;
          outstanding_units[d][moved.queue] = moved.units;
          outstanding_since[d][moved.queue] = now;
          outstanding_total[d]++;
          epoch_demand(d, moved.queue);
        end
      end
    end
    for (int d = 0; d < 2; d++) begin
      // Directed demands stay ahead of the traffic. A lane that grants in nearly every cycle would
      // otherwise keep them behind its own new demands.
      while (redemand_list[d].size() > 0) demand_list[d].insert(directed_count[d], redemand_list[d].pop_back());
    end

    // Configuration requests
    if (request_active && request_sent < request_beats) begin
      cfg_req_valid = 1'b1;
      cfg_req_data = request_beat[request_sent];
      if (cfg_req_ready) begin
        if (request_sent == 0) request_accept_now = now;
        if (!rst_n) lost_requests++;
        request_sent++;
      end
    end else begin
      cfg_req_valid = 1'b0;
    end

    // Configuration responses
    ready_now = random_below(100) < rsp_ready_percent;
    if (operational && cfg_rsp_valid) begin
      if (response_shown && cfg_rsp_data != response_shown_word)
        fail($sformatf("response beat changed from %h to %h before it moved", response_shown_word, cfg_rsp_data));
      response_shown = 1'b1;
      response_shown_word = cfg_rsp_data;
      if (ready_now) begin
        response_shown = 1'b0;
        if (!request_active) fail($sformatf("response beat %h with no request", cfg_rsp_data));
        response_beats.push_back(cfg_rsp_data);
        response_now.push_back(now);
      end
    end else if (operational && response_shown) begin
      fail("response beat withdrawn before it moved");
      response_shown = 1'b0;
    end
    cfg_rsp_ready = ready_now;

    // Read-backs that are due
    epoch_update();
    // Grants leave in decision order, so once a grant selected after the response has shown, every
    // debit the read could include is known
    while (readbacks.size() > 0 && (readbacks[0].due <= now || (last_s0[readbacks[0].d] >= readbacks[0].response_now &&
           readbacks[0].response_now + 16 <= now)))
      check_readback(readbacks.pop_front());
  endtask

  // The port work runs once per cycle in its own process, and test sequences wait for it, so that
  // the simulator expands it only once.
  event cycle_done;

  always @(negedge clk) begin
    port_cycle();
    -> cycle_done;
  end

  task automatic step();
    @(cycle_done);
  endtask

  task automatic run_cycles(input longint count);
    repeat (count) step();
  endtask

  // Configuration transactions
  task automatic config_access(input logic [3:0] opcode, input logic [3:0] target, input bit lane,
                               input logic [31:0] address, input logic [63:0] data_low, input logic [63:0] data_high,
                               input logic [3:0] expected_status, output logic [63:0] read_low,
                               output logic [63:0] read_high, output longint accept_now, output longint done_now);
    logic [7:0] tag = next_tag;
    int beats_expected = (opcode == OPCODE_READ && target == TARGET_QUEUE_CONFIG && expected_status == STATUS_OK) ? 2 : 1;
    longint start = cycle_count;
    next_tag++;
    request_beat[0] = {opcode, target, tag, 15'd0, lane, address, data_low};
    request_beat[1] = {64'd0, data_high};
    request_beats = opcode == OPCODE_WRITE_WIDE ? 2 : 1;
    request_sent = 0;
    request_active = 1'b1;
    read_low = '0;
    read_high = '0;
    while (response_beats.size() < beats_expected) begin
      step();
      if (cycle_count - start > CONFIG_TIMEOUT) begin
        fail($sformatf("no response to request opcode %0d target %0d address %h", opcode, target, address));
        finish_run();
      end
    end
    request_active = 1'b0;
    accept_now = request_accept_now;
    done_now = response_now[beats_expected - 1];
    begin
      logic [127:0] beat = response_beats.pop_front();
      void'(response_now.pop_front());
      if (beat[127:124] != expected_status || beat[123:120] != target || beat[119:112] != tag ||
          beat[111:64] != 0)
        fail($sformatf("%sresponse %h to opcode %0d target %0d address %h tag %h, expected status %0d",
                       access_label, beat, opcode, target, address, tag, expected_status));
      if ((opcode != OPCODE_READ || beat[127:124] != STATUS_OK) && beat[63:0] != 0)
        fail($sformatf("response %h to a write or a failed request carries data", beat));
      read_low = beat[63:0];
      if (beats_expected == 2) begin
        beat = response_beats.pop_front();
        void'(response_now.pop_front());
        read_high = beat[63:0];
      end
    end
    if (expected_status == STATUS_REFUSED) expected_refused++;
    if (expected_status == STATUS_INVALID) expected_invalid++;
  endtask

  logic [63:0] scratch_low;
  logic [63:0] scratch_high;
  longint      scratch_accept;
  longint      scratch_done;

  task automatic write_word(input logic [3:0] target, input bit lane, input int address, input logic [63:0] data);
    config_access(OPCODE_WRITE, target, lane, address, data, 64'd0, STATUS_OK, scratch_low, scratch_high,
                  scratch_accept, scratch_done);
  endtask

  task automatic write_wide(input logic [3:0] target, input int address, input logic [127:0] data);
    config_access(OPCODE_WRITE_WIDE, target, 1'b0, address, data[63:0], data[127:64], STATUS_OK, scratch_low,
                  scratch_high, scratch_accept, scratch_done);
  endtask

  task automatic read_word(input logic [3:0] target, input bit lane, input int address, output logic [63:0] data);
    config_access(OPCODE_READ, target, lane, address, 64'd0, 64'd0, STATUS_OK, data, scratch_high,
                  scratch_accept, scratch_done);
  endtask

  task automatic read_register(input int number, output logic [63:0] data);
    read_word(TARGET_REGISTER, 1'b0, number, data);
  endtask

  task automatic set_slot_shift(input int value);
    write_word(TARGET_REGISTER, 1'b0, 1, 64'(value));
    slot_shift = value;
  endtask

  // State words, written with the current tick so that the tracker is exact
  task automatic write_queue_state(input int queue, input longint read_balance, input longint write_balance,
                                   input int read_units, input int write_units);
    longint tick = now_value() >>> 9;
    logic [31:0] read_half = {6'(read_units - 1), 8'(tick), 18'(read_balance)};
    logic [31:0] write_half = {6'(write_units - 1), 8'(tick), 18'(write_balance)};
    write_word(TARGET_QUEUE_STATE, 1'b0, queue, {write_half, read_half});
    history_reset(0, queue, scratch_accept, read_balance, tick);
    history_reset(1, queue, scratch_accept, write_balance, tick);
  endtask

  task automatic write_node_state(input int d, input int node, input longint balance);
    longint tick = now_value() >>> 6;
    logic [3:0] target = node >= TENANT_BASE ? TARGET_TENANT_STATE : TARGET_VM_STATE;
    int address = node >= TENANT_BASE ? node - TENANT_BASE : node - VM_BASE;
    write_word(target, 1'(d), address, {9'd0, 1'b0, 11'd0, 20'(tick), 23'(balance)});
    history_reset(d, node, scratch_accept, balance, tick);
  endtask

  // Loads a configuration set; queues outside the bank mask or index limit are left out
  task automatic load_set(input string name, input logic [7:0] bank_mask, input int index_limit);
    read_set(name);
    for (int node = TENANT_BASE; node < NODES; node++) begin
      if (!set_table[node][192]) continue;
      for (int d = 0; d < 2; d++) begin
        logic [63:0] word = d == 0 ? set_table[node][63:0] : set_table[node][127:64];
        write_word(TARGET_TENANT_CONFIG, 1'(d), node - TENANT_BASE, word);
        track_node_config(d, node, word, 1'b0);
        write_node_state(d, node, longint'(signed'(d == 0 ? set_table[node][159:128] : set_table[node][191:160])));
      end
    end
    for (int node = VM_BASE; node < TENANT_BASE; node++) begin
      if (!set_table[node][192]) continue;
      write_wide(TARGET_VM_CONFIG, node - VM_BASE, set_table[node][127:0]);
      for (int d = 0; d < 2; d++) begin
        track_node_config(d, node, d == 0 ? set_table[node][63:0] : set_table[node][127:64], 1'b1);
        write_node_state(d, node, longint'(signed'(d == 0 ? set_table[node][159:128] : set_table[node][191:160])));
      end
    end
    for (int queue = 0; queue < QUEUES; queue++) begin
      if (!set_table[queue][192] || !bank_mask[queue >> 8] || (queue >> 8) >= num_banks ||
          (queue & 255) >= index_limit)
        continue;
      load_queue(queue);
    end
  endtask

  task automatic load_queue(input int queue);
    // A deferred demand retries at slot boundaries and its length lives in the state word, so
    // write a pending queue mid-slot and keep the demanded length.
    if (outstanding[0][queue] || outstanding[1][queue]) align_to_slot(100, 400);
    write_wide(TARGET_QUEUE_CONFIG, queue, set_table[queue][127:0]);
    track_queue_config(queue, set_table[queue][127:0]);
    write_queue_state(queue, longint'(signed'(set_table[queue][159:128])),
                      longint'(signed'(set_table[queue][191:160])),
                      outstanding[0][queue] ? outstanding_units[0][queue] : 1,
                      outstanding[1][queue] ? outstanding_units[1][queue] : 1);
    traffic_max_units[queue] = int'(set_table[queue][215:208]);
  endtask

  // Marks the loaded traffic queues of a direction
  task automatic select_traffic(input int d, input logic [7:0] bank_mask, input int index_limit, input int role);
    for (int queue = 0; queue < QUEUES; queue++) begin
      traffic_queue[d][queue] = set_table[queue][192] && bank_mask[queue >> 8] && (queue & 255) < index_limit &&
                                int'(set_table[queue][207:200]) == role;
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    // Interleave the banks, as the engines have no reason to favour one
    for (int d = 0; d < 2; d++) begin
      for (int index = 0; index < 256; index++) begin
        for (int bank = 0; bank < 8; bank++) begin
          int queue = bank * 256 + index;
          if (traffic_queue[d][queue] && !outstanding[d][queue])
            demand_list[d].push_back('{queue: queue, units: 0, kind: DEMAND_NORMAL});
        end
      end
    end
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    for (int d = 0; d < 2; d++) begin
      demand_list[d].delete();
      directed_count[d] = 0;
    end
  endtask

  task automatic send_demand(input int d, input int queue, input int units, input int kind);
    demand_list[d].push_front('{queue: queue, units: units, kind: kind});
    directed_count[d]++;
  endtask

  // Hands a demand to the engine a number of cycles from now, while a configuration access runs
  task automatic send_demand_later(input int d, input int queue, input int units, input int cycles);
    demand_due_item[d] = '{queue: queue, units: units, kind: DEMAND_NORMAL};
    demand_due_cycle[d] = cycle_count + cycles;
  endtask

  // Waits until a demand handed to the engine has moved and been granted, or the limit has passed
  task automatic wait_granted(input int d, input int queue, input longint limit);
    longint start = cycle_count;
    bit moved = 1'b0;
    while (cycle_count - start < limit) begin
      if (outstanding[d][queue]) moved = 1'b1;
      if (moved && !outstanding[d][queue]) return;
      step();
    end
  endtask

  task automatic drain(input longint limit);
    longint start = cycle_count;
    stop_traffic();
    while (outstanding_total[0] + outstanding_total[1] > 0 || demand_holding[0] || demand_holding[1]) begin
      step();
      if (cycle_count - start > limit) begin
        for (int d = 0; d < 2; d++) begin
          for (int queue = 0; queue < QUEUES; queue++) begin
            if (outstanding[d][queue])
              fail($sformatf("%s demand for queue %h from %0d never granted", d == 0 ? "read" : "write", queue,
                             outstanding_since[d][queue]));
          end
        end
        return;
      end
    end
    run_cycles(40);
  endtask

  // Reset, then wait for the ready outputs
  task automatic apply_reset(input int length);
    rst_n = 1'b0;
    repeat (length) step();
    rst_n = 1'b1;
    clear_bench_state();
    while (!operational) step();
  endtask

  task automatic clear_bench_state();
    tracker_clear();
    for (int d = 0; d < 2; d++) begin
      for (int queue = 0; queue < QUEUES; queue++) begin
        outstanding[d][queue] = 1'b0;
        window_armed[d][queue] = 1'b0;
        last_grant_s0[d][queue] = -1000;
      end
      outstanding_total[d] = 0;
      demand_due_cycle[d] = -1;
      grant_shown[d] = 1'b0;
      last_move[d] = -1000;
      last_s0[d] = -1000;
      grant_total[d] = 0;
      expected_second[d] = 0;
      expected_bad_bank[d] = 0;
      for (int i = 0; i < 64; i++) grant_s0_ring[d][i] = -1000;
      for (int bank = 0; bank < MAX_BANKS; bank++) begin
        latency_min[bank][d] = 1000;
        latency_max[bank][d] = 0;
        bank_grants[bank][d] = 0;
      end
    end
    expected_refused = 0;
    expected_invalid = 0;
    readbacks.delete();
    response_beats.delete();
    response_now.delete();
    response_shown = 1'b0;
    slot_shift = 1;
  endtask

  logic [63:0] register_0 = '0;

  task automatic startup(input int reset_length);
    logic [63:0] value;
    apply_reset(reset_length);
    read_register(0, register_0);
    if (register_0[63:16] != 0 || register_0[15:8] != VERSION || register_0[7:0] < MIN_BANKS ||
        register_0[7:0] > MAX_BANKS) begin
      fail($sformatf("register 0 reads %h, expected version %0d and %0d to %0d banks", register_0, VERSION,
                     MIN_BANKS, MAX_BANKS));
      finish_run();
    end
    num_banks = int'(register_0[7:0]);
    $display("NUM_BANKS %0d", num_banks);
    read_register(2, value);
    if (value != 0) fail($sformatf("register 2 reads %h after initialization", value));
  endtask

  // Counters, latency registers and figures at the end of a run
  longint writeback_figure = 0;
  longint grant_figure = 0;

  task automatic final_checks(input longint expected_deferrals_read, input longint expected_deferrals_write);
    logic [63:0] value;
    read_register(3, value);
    if (value != {16'(expected_bad_bank[1]), 16'(expected_bad_bank[0]), 16'(expected_second[1]),
                  16'(expected_second[0])})
      fail($sformatf("register 3 reads %h, expected drops second %0d/%0d bad bank %0d/%0d", value,
                     expected_second[0], expected_second[1], expected_bad_bank[0], expected_bad_bank[1]));
    read_register(4, value);
    if (value != {32'd0, 16'(expected_invalid), 16'(expected_refused)})
      fail($sformatf("register 4 reads %h, expected refused %0d invalid %0d", value, expected_refused,
                     expected_invalid));
    read_register(5, value);
    if (value != {32'(grant_total[1]), 32'(grant_total[0])})
      fail($sformatf("register 5 reads %h, expected grants %0d/%0d", value, grant_total[0], grant_total[1]));
    read_register(6, value);
    $display("deferrals read %0d write %0d", value[31:0], value[63:32]);
    if (expected_deferrals_read >= 0 && value[31:0] != expected_deferrals_read)
      fail($sformatf("read deferrals %0d, expected %0d", value[31:0], expected_deferrals_read));
    if (expected_deferrals_write >= 0 && value[63:32] != expected_deferrals_write)
      fail($sformatf("write deferrals %0d, expected %0d", value[63:32], expected_deferrals_write));
    read_register(7, value);
    $display("forced sweep slots %0d", value[31:0]);

    for (int bank = 0; bank < num_banks; bank++) begin
      read_register(16 + bank, value);
      if (value[63:16] != 0) fail($sformatf("register %0d reads %h", 16 + bank, value));
      for (int d = 0; d < 2; d++) begin
        int writeback = d == 0 ? int'(value[7:0]) : int'(value[15:8]);
        string lane = d == 0 ? "read" : "write";
        if (bank_grants[bank][d] > 0 && writeback != WRITEBACK_LATENCY)
          fail($sformatf("bank %0d %s select-to-write-back %0d, expected %0d", bank, lane, writeback,
                         WRITEBACK_LATENCY));
        if (writeback != 0 && writeback != WRITEBACK_LATENCY)
          fail($sformatf("bank %0d %s select-to-write-back %0d", bank, lane, writeback));
        if (writeback > WRITEBACK_BOUND)
          fail($sformatf("bank %0d %s select-to-write-back %0d over the bound of %0d", bank, lane, writeback,
                         WRITEBACK_BOUND));
        if (writeback > writeback_figure) writeback_figure = writeback;
        if (bank_grants[bank][d] > 0) begin
          $display("bank %0d %s: %0d grants, select-to-grant %0d to %0d, select-to-write-back %0d", bank, lane,
                   bank_grants[bank][d], latency_min[bank][d], latency_max[bank][d], writeback);
          if (latency_max[bank][d] > grant_figure) grant_figure = latency_max[bank][d];
        end
      end
    end
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int d = 0; d < 2; d++) begin
        if (bank_grants[bank][d] > 0 && latency_min[bank][d] != GRANT_LATENCY)
          fail($sformatf("bank %0d select-to-grant %0d differs from %0d", bank, latency_min[bank][d],
                         GRANT_LATENCY));
      end
    end
    while (readbacks.size() > 0) check_readback(readbacks.pop_front());
  endtask

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  // Random configuration traffic: read-backs of live buckets and counters
  task automatic random_config_access();
    logic [63:0] value;
    int choice = random_below(10);
    if (choice < 5) begin
      int queue;
      int tries = 0;
      do begin
        queue = random_below(QUEUES);
        tries++;
      end while (!(traffic_queue[0][queue] || traffic_queue[1][queue]) && tries < 200);
      if (tries >= 200) return;
      config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, queue, 0, 0, STATUS_OK, value, scratch_high,
                    scratch_accept, scratch_done);
      queue_readback(queue, value, scratch_accept, scratch_done, 48);
    end else if (choice < 8) begin
      int d = random_below(2);
      int node = VM_BASE + random_below(256);
      if (choice == 7) node = TENANT_BASE + random_below(64);
      if (node_burst[d][node] == 0) return;
      config_access(OPCODE_READ, node >= TENANT_BASE ? TARGET_TENANT_STATE : TARGET_VM_STATE, 1'(d),
                    node >= TENANT_BASE ? node - TENANT_BASE : node - VM_BASE, 0, 0, STATUS_OK, value,
                    scratch_high, scratch_accept, scratch_done);
      node_readback(d, node, value, scratch_accept, scratch_done, 48);
    end else begin
      read_register(random_below(2) == 0 ? 5 : 0, value);
    end
  endtask

  task automatic traffic_with_config(input longint cycles, input bit with_config);
    longint stop = cycle_count + cycles;
    while (cycle_count < stop) begin
      if (with_config) random_config_access();
      else step();
    end
  endtask

  function automatic logic [63:0] vm_word(input int rate, input int burst, input int ceiling, input int parent);
    int inverse = rate == 0 ? 0 : (262144 / rate > 16383 ? 16383 : 262144 / rate);
    return {6'(parent), 15'(ceiling), 15'(burst), 14'(inverse), 14'(rate)};
  endfunction

  // Tests

  task automatic test_workload();
    longint start_moved;
    longint start_cycle;
    longint window;
    logic [63:0] value;
    watchdog_cycles = 40000;
    startup(10);
    load_set("set_workload", present_banks(), 256);
    for (int d = 0; d < 2; d++) select_traffic(d, present_banks(), 256, ROLE_TRAFFIC);
    grant_ready_percent[0] = 98;
    grant_ready_percent[1] = 98;
    start_traffic();
    run_cycles(400);
    start_moved = grants_moved[0] + grants_moved[1];
    start_cycle = cycle_count;
    for (int round = 0; round < 40; round++) begin
      traffic_with_config(120, 1'b1);
      // Configuration writes to an idle VM and queue, read back
      config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, 210, vm_word(1000 + round, 1000, round, 1),
                    vm_word(1100 + round, 1200, round, 2), STATUS_OK, value, scratch_high, scratch_accept,
                    scratch_done);
      read_word(TARGET_VM_CONFIG, 1'b1, 210, value);
      if (value != vm_word(1100 + round, 1200, round, 2)) fail($sformatf("VM 210 write lane reads %h", value));
      read_word(TARGET_VM_CONFIG, 1'b0, 210, value);
      if (value != vm_word(1000 + round, 1000, round, 1)) fail($sformatf("VM 210 read lane reads %h", value));
    end
    window = cycle_count - start_cycle;
    $display("FIGURE grants_per_kcycle %0d",
             (grants_moved[0] + grants_moved[1] - start_moved) * 1000 / window);
    if ((grants_moved[0] + grants_moved[1] - start_moved) * 1000 / window < 1800)
      fail("workload below 1800 grants per kcycle");
    drain(12000);
    grant_ready_percent[0] = 100;
    grant_ready_percent[1] = 100;
    final_checks(-1, -1);

    // Spread over the banks present
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int d = 0; d < 2; d++) begin
        if (bank_grants[bank][d] * num_banks * 2 < grant_total[d])
          fail($sformatf("bank %0d %s took %0d of %0d grants, under half of an even share", bank,
                         d == 0 ? "read" : "write", bank_grants[bank][d], grant_total[d]));
      end
    end
    $display("FIGURE select_to_grant_cycles %0d", grant_figure);
    $display("FIGURE select_to_writeback_cycles %0d", writeback_figure);
  endtask

  task automatic test_forwarding();
    longint moved_at [2];
    watchdog_cycles = 20000;
    startup(10);
    load_set("set_forwarding", present_banks(), 256);
    for (int d = 0; d < 2; d++) select_traffic(d, present_banks(), 256, ROLE_TRAFFIC);
    fixed_units = 1;
    start_traffic();
    run_cycles(2500);
    moved_at[0] = grants_moved[0];
    moved_at[1] = grants_moved[1];
    traffic_with_config(2000, 1'b1);
    for (int d = 0; d < 2; d++) begin
      longint count = grants_moved[d] - moved_at[d];
      $display("%s lane: %0d one-unit grants in the last 2000 cycles", d == 0 ? "read" : "write", count);
      if (count < 1700)
        fail($sformatf("%s lane granted %0d of about 2000 one-unit demands from a node refilling one unit a cycle",
                       d == 0 ? "read" : "write", count));
    end
    drain(6000);
    final_checks(-1, -1);
  endtask

  task automatic test_two_bank();
    longint start_moved;
    longint start_cycle;
    logic [63:0] sweeps_before;
    logic [63:0] sweeps_after;
    watchdog_cycles = 20000;
    startup(10);
    load_set("set_two_bank", 8'h03, 256);
    select_traffic(0, 8'h01, 256, ROLE_TRAFFIC);
    select_traffic(1, 8'h02, 256, ROLE_TRAFFIC);
    fixed_units = 1;
    start_traffic();
    run_cycles(300);
    read_register(7, sweeps_before);
    start_moved = grants_moved[0] + grants_moved[1];
    start_cycle = cycle_count;
    run_cycles(128 * 32);
    $display("FIGURE two_bank_grants_per_kcycle %0d",
             (grants_moved[0] + grants_moved[1] - start_moved) * 1000 / (cycle_count - start_cycle));
    read_register(7, sweeps_after);
    $display("FIGURE two_bank_forced_sweep_slots %0d", sweeps_after[31:0] - sweeps_before[31:0]);
    // Both banks had their lead from the idle load, and the run is shorter than 48,896 cycles
    if (sweeps_after[31:0] != sweeps_before[31:0])
      fail($sformatf("%0d forced sweep slots while two banks were selected for %0d cycles", sweeps_after[31:0] -
                     sweeps_before[31:0], cycle_count - start_cycle));
    if ((grants_moved[0] + grants_moved[1] - start_moved) * 1000 / (cycle_count - start_cycle) < 1800)
      fail("two-bank traffic below 1800 grants per kcycle");
    drain(6000);
    final_checks(0, 0);
  endtask

  // Order among banks. Grants are held back until each grant FIFO is full and the banks hold a
  // backlog of demands, and are then let go. With demands of one direction in every bank, that
  // direction must take the banks in turn. With read and write demands in one bank only, the bank
  // must serve the two directions in turn. The queues are fast queues of the workload set, one
  // demand each. The single bank gets twice as many, because both grant FIFOs fill from it before
  // its backlog forms.
  localparam int ORDER_QUEUES = 14;
  localparam int ORDER_BANK = 1;
  localparam int ORDER_BANK_QUEUES = 28;

  function automatic int order_queue(input int bank, input int number);
    return bank * 256 + number + number / 7;
  endfunction

  // Holds the grants of the given directions back, sends the demands and lets the grants go once
  // the demand port has stalled. Returns the cycle of the release.
  task automatic order_backlog(input bit [1:0] lanes, input logic [7:0] bank_mask, input int count,
                               output longint released);
    longint start;
    for (int d = 0; d < 2; d++) begin
      order_bank[d].delete();
      order_s0[d].delete();
      if (!lanes[d]) continue;
      grant_ready_percent[d] = 0;
      for (int number = 0; number < count; number++) begin
        for (int bank = 0; bank < num_banks; bank++) begin
          if (bank_mask[bank]) demand_list[d].push_back('{queue: order_queue(bank, number), units: 1,
                                                         kind: DEMAND_NORMAL});
        end
      end
    end
    order_on = 1'b1;
    run_cycles(200);
    released = now_value();
    for (int d = 0; d < 2; d++) grant_ready_percent[d] = 100;
    start = cycle_count;
    while ((outstanding_total[0] + outstanding_total[1] > 0 || demand_list[0].size() > 0 ||
            demand_list[1].size() > 0 || demand_holding[0] || demand_holding[1]) && cycle_count - start < 2000)
      step();
    run_cycles(20);
    order_on = 1'b0;
    for (int d = 0; d < 2; d++) begin
      if (lanes[d] && grant_total[d] == 0) fail($sformatf("no %s grants in the bank order test", lane_name(d)));
    end
  endtask

  // Demands of a direction that moved before the release and were selected after it, by bank
  function automatic int order_waiting(input int d, input int bank, input int queues, input longint released);
    int count = 0;
    for (int number = 0; number < queues; number++) begin
      int queue = order_queue(bank, number);
      if (outstanding_since[d][queue] < released && last_grant_s0[d][queue] >= released) count++;
    end
    return count;
  endfunction

  task automatic bank_order_lane(input int d);
    longint released;
    int waiting [MAX_BANKS];
    int previous = -1;
    int checked = 0;
    int out_of_turn = 0;
    bit all_waiting;
    string order_text = "";

    order_backlog(2'(1 << d), present_banks(), ORDER_QUEUES, released);
    for (int bank = 0; bank < num_banks; bank++) waiting[bank] = order_waiting(d, bank, ORDER_QUEUES, released);
    foreach (order_bank[d][i]) begin
      int bank = order_bank[d][i];
      if (order_s0[d][i] < released) begin
        previous = bank;
        continue;
      end
      all_waiting = 1'b1;
      for (int other = 0; other < num_banks; other++) all_waiting &= waiting[other] > 0;
      if (all_waiting && previous >= 0) begin
        checked++;
        if (bank != (previous + 1) % num_banks) out_of_turn++;
      end
      order_text = {order_text, $sformatf("%0d", bank)};
      if (waiting[bank] > 0) waiting[bank]--;
      previous = bank;
    end
    $display("%s banks in selection order after the release: %s", lane_name(d), order_text);
    $display("%s selections with a backlog in every bank: %0d, out of turn: %0d", lane_name(d), checked,
             out_of_turn);
    if (checked < 3 * num_banks)
      fail($sformatf("only %0d %s selections found every bank with a backlog", checked, lane_name(d)));
    if (out_of_turn > 0)
      fail($sformatf("%0d of %0d %s selections did not take the next bank in turn while every bank had a backlog",
                     out_of_turn, checked, lane_name(d)));
  endtask

  task automatic bank_order_directions();
    longint released;
    int waiting [2];
    int read_index = 0;
    int write_index = 0;
    int previous = -1;
    int checked = 0;
    int out_of_turn = 0;
    string order_text = "";

    order_backlog(2'b11, 8'(1 << ORDER_BANK), ORDER_BANK_QUEUES, released);
    for (int d = 0; d < 2; d++) waiting[d] = order_waiting(d, ORDER_BANK, ORDER_BANK_QUEUES, released);
    // Both directions' selections after the release, merged in cycle order
    while (read_index < order_s0[0].size() || write_index < order_s0[1].size()) begin
      int d;
      longint s0;
      if (read_index >= order_s0[0].size()) d = 1;
      else if (write_index >= order_s0[1].size()) d = 0;
      else d = order_s0[0][read_index] < order_s0[1][write_index] ? 0 : 1;
      if (d == 0) begin
        s0 = order_s0[0][read_index];
        read_index++;
      end else begin
        s0 = order_s0[1][write_index];
        write_index++;
      end
      if (s0 < released) continue;
      if (waiting[0] > 0 && waiting[1] > 0 && previous >= 0) begin
        checked++;
        if (d == previous) out_of_turn++;
      end
      order_text = {order_text, d == 0 ? "r" : "w"};
      if (waiting[d] > 0) waiting[d]--;
      previous = d;
    end
    $display("bank %0d directions in selection order after the release: %s", ORDER_BANK, order_text);
    $display("bank %0d selections with both directions waiting: %0d, out of turn: %0d", ORDER_BANK, checked,
             out_of_turn);
    if (checked < 8)
      fail($sformatf("only %0d selections of bank %0d found both directions waiting", checked, ORDER_BANK));
    if (out_of_turn > 0)
      fail($sformatf("%0d of %0d selections of bank %0d took the direction of the one before while both waited",
                     out_of_turn, checked, ORDER_BANK));
  endtask

  task automatic test_bank_order();
    watchdog_cycles = 20000;
    startup(10);
    load_set("set_workload", present_banks(), 32);
    fixed_units = 1;
    bank_order_lane(0);
    bank_order_lane(1);
    bank_order_directions();

    // One grant in each bank and direction at the bank's own latency, which the held grants exceed
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int d = 0; d < 2; d++) begin
        send_demand(d, order_queue(bank, 0), 1, DEMAND_NORMAL);
        wait_granted(d, order_queue(bank, 0), 200);
      end
    end
    drain(2000);
    final_checks(0, 0);
  endtask

  // Checks right after a reset: counters cleared, memories zero, slot_shift back to 1
  task automatic check_cleared(input int queue, input int vm, input int tenant);
    logic [63:0] value;
    logic [63:0] high;
    for (int number = 3; number <= 7; number++) begin
      read_register(number, value);
      if (number != 6 && value != 0) fail($sformatf("register %0d reads %h after reset", number, value));
    end
    read_register(1, value);
    if (value != 1) fail($sformatf("slot_shift reads %h after reset", value));
    for (int bank = 0; bank < num_banks; bank++) begin
      read_register(16 + bank, value);
      if (bank == queue >> 8 ? (value[63:8] != 0 || (value[7:0] != 0 && value[7:0] != WRITEBACK_LATENCY))
                             : value != 0)
        fail($sformatf("register %0d reads %h after reset", 16 + bank, value));
    end
    config_access(OPCODE_READ, TARGET_QUEUE_CONFIG, 1'b0, queue, 0, 0, STATUS_OK, value, high, scratch_accept,
                  scratch_done);
    if (value != 0 || high != 0) fail($sformatf("queue %h configuration reads %h%h after reset", queue, high, value));
    for (int d = 0; d < 2; d++) begin
      read_word(TARGET_VM_CONFIG, 1'(d), vm, value);
      if (value != 0) fail($sformatf("VM %0d configuration reads %h after reset", vm, value));
      read_word(TARGET_VM_STATE, 1'(d), vm, value);
      if (value != 0) fail($sformatf("VM %0d state reads %h after reset", vm, value));
      read_word(TARGET_TENANT_CONFIG, 1'(d), tenant, value);
      if (value != 0) fail($sformatf("tenant %0d configuration reads %h after reset", tenant, value));
      read_word(TARGET_TENANT_STATE, 1'(d), tenant, value);
      if (value != 0) fail($sformatf("tenant %0d state reads %h after reset", tenant, value));
    end
  endtask

  // Reset of the minimum length in mid-traffic. The engines keep their offers on the ports until the
  // reset acts, and a request is offered as rst_n falls; whatever moves before the reset acts is lost.
  // From then on a demand for an idle queue and a request are offered and must move in the first
  // cycle after ready rises.
  task automatic reset_in_traffic(input int probe_queue);
    logic [7:0] probe_tag;
    longint first_ready;
    int lost_demands_before = lost_demands;
    int lost_requests_before = lost_requests;

    // Lost request
    request_beat[0] = {OPCODE_READ, TARGET_REGISTER, next_tag, 15'd0, 1'b0, 32'd5, 64'd0};
    next_tag++;
    request_beats = 1;
    request_sent = 0;
    request_active = 1'b1;
    rst_n = 1'b0;
    while (!quiet_now()) step();

    // The reset has acted
    stop_traffic();
    demand_holding[0] = 1'b0;
    demand_holding[1] = 1'b0;
    $display("%0d demands and %0d requests moved while rst_n was low before the reset acted, and are lost",
             lost_demands - lost_demands_before, lost_requests - lost_requests_before);
    clear_bench_state();
    send_demand(0, probe_queue, 3, DEMAND_NORMAL);
    probe_tag = next_tag;
    next_tag++;
    request_beat[0] = {OPCODE_READ, TARGET_REGISTER, probe_tag, 15'd0, 1'b0, 32'd0, 64'd0};
    request_sent = 0;
    while (reset_edges < RESET_MIN_CYCLES) step();
    rst_n = 1'b1;

    while (!operational) step();
    first_ready = now_value();
    begin
      longint start = cycle_count;
      while (response_beats.size() == 0 && cycle_count - start < CONFIG_TIMEOUT) step();
    end
    request_active = 1'b0;
    if (demand_moved_now[0] != first_ready || request_sent == 0 || request_accept_now != first_ready)
      fail($sformatf("demand moved at %0d and request at %0d, ready first high at %0d", demand_moved_now[0],
                     request_accept_now, first_ready));
    if (response_beats.size() == 0) fail("no response to the request offered at reset");
    else begin
      logic [127:0] beat = response_beats.pop_front();
      void'(response_now.pop_front());
      if (beat != {STATUS_OK, TARGET_REGISTER, probe_tag, 48'd0, register_0})
        fail($sformatf("response %h to the request offered at reset, expected tag %h and data %h", beat,
                       probe_tag, register_0));
    end
    check_cleared(probe_queue, 255, 63);
  endtask

  function automatic bit quiet_now();
    return !rst_n && reset_edges > RESET_ACT_EDGE;
  endfunction

  // The probe queues lie outside the traffic, so that a grant for a lost demand cannot pass for theirs
  task automatic reload_after_reset(input int probe_queue);
    load_set("set_workload", present_banks(), 6);
    for (int d = 0; d < 2; d++) select_traffic(d, present_banks(), 6, ROLE_TRAFFIC);
    load_queue(probe_queue);
    start_traffic();
    traffic_with_config(1000, 1'b1);
    drain(8000);
    final_checks(-1, -1);
  endtask

  task automatic test_reset();
    watchdog_cycles = 40000;
    startup(RESET_MIN_CYCLES);
    load_set("set_workload", present_banks(), 6);
    for (int d = 0; d < 2; d++) select_traffic(d, present_banks(), 6, ROLE_TRAFFIC);
    grant_ready_percent[0] = 90;

    // From configuration traffic
    start_traffic();
    traffic_with_config(500 + random_below(1000), 1'b1);
    reset_in_traffic(12'h10A);
    reload_after_reset(12'h10A);

    // From a random cycle of traffic
    start_traffic();
    run_cycles(200 + random_below(700));
    reset_in_traffic(12'h20A);
    reload_after_reset(12'h20A);
  endtask

  task automatic test_ready_toggle();
    watchdog_cycles = 30000;
    startup(10);
    load_set("set_workload", present_banks(), 8);
    for (int d = 0; d < 2; d++) select_traffic(d, present_banks(), 8, ROLE_TRAFFIC);
    grant_ready_percent[0] = 50;
    grant_ready_percent[1] = 30;
    rsp_ready_percent = 50;
    start_traffic();
    traffic_with_config(3000, 1'b1);
    grant_ready_percent[1] = 80;
    traffic_with_config(1000, 1'b1);
    drain(8000);
    final_checks(-1, -1);
  endtask

  // Rule vectors from the reference model, applied to the bench's own rules
  task automatic check_rule_vectors();
    logic [319:0] vectors [0:1023];
    int count = 0;
    for (int i = 0; i < 1024; i++) vectors[i] = '0;
    $readmemh("tests/cases/rule_vectors.hex", vectors);
    for (int i = 0; i < 1024 && vectors[i][255]; i++) begin
      logic [319:0] vector = vectors[i];
      longint length = longint'(vector[15:0]);
      longint vm_held = vector[236] ? 64 * (longint'(vector[242:237]) + 1) : 0;
      longint tenant_held = vector[243] ? 64 * (longint'(vector[249:244]) + 1) : 0;
      int shift = int'(vector[227:224]);
      longint s0 = longint'(vector[295:280]);
      longint queue_offset = longint'(signed'(vector[271:264]));
      longint node_offset = longint'(signed'(vector[279:272]));
      bit vm_take;
      bit tenant_take;
      bit paced;
      // The model decides each vector with hold epoch 0 at both nodes, as after their state writes, so the
      // tenant asks the candidate's VM
      int slots = decide_wait(length, longint'(signed'(vector[47:16])), longint'(signed'(vector[79:48])),
                              longint'(signed'(vector[111:80])), longint'(signed'(vector[143:112])),
                              longint'(signed'(vector[175:144])), longint'(vector[191:176]),
                              longint'(vector[207:192]), longint'(vector[223:208]), vm_held, tenant_held, 1'b1,
                              int'(vector[254:250]), shift, slot_offset(s0, shift, 1'b0),
                              slot_offset(s0, shift, 1'b1), vm_take, tenant_take, paced);
      if (slot_offset(s0, shift, 1'b0) != queue_offset || slot_offset(s0, shift, 1'b1) != node_offset)
        fail($sformatf("rule vector %0d: bench places S0 %0d at queue tick %0d and node tick %0d of its slot, model %0d and %0d",
                       i, s0, slot_offset(s0, shift, 1'b0), slot_offset(s0, shift, 1'b1), queue_offset, node_offset));
      if ((slots == 0) != vector[228] || slots != int'(vector[234:232]) || (vm_take || tenant_take) != vector[229] ||
          vm_take != vector[260] || tenant_take != vector[261] || paced != vector[230])
        fail($sformatf("rule vector %0d: bench gives grant %0d wait %0d holds %0d%0d paced %0d, model %0d %0d %0d%0d %0d",
                       i, slots == 0, slots, vm_take, tenant_take, paced, vector[228], vector[234:232], vector[260],
                       vector[261], vector[230]));
      count++;
    end
    if (count < 100) fail($sformatf("only %0d rule vectors read", count));
  endtask

  localparam int CONFIG_DIRECTED_CASES = 28;
  localparam int CONFIG_GROUPS = 5;
  localparam int FIXED_SLOT_SHIFT_PROBES = 12;

  task automatic test_config();
    logic [255:0] vectors [0:1023];
    logic [127:0] accepted [0:6];
    logic [63:0] value;
    logic [63:0] high;
    int applied = 0;
    int directed = 0;
    int groups = 0;
    int fixed_probes = 0;
    int strict = 0;
    watchdog_cycles = 110000;
    check_rule_vectors();

    // Configuration checks and read-back of every configuration word kind. Each group starts from a
    // reset, since slot_shift can be set only before the first configuration word; the last group
    // runs under traffic.
    for (int i = 0; i < 1024; i++) vectors[i] = '0;
    $readmemh("tests/cases/config_checks.hex", vectors);
    for (int i = 0; i < 1024 && vectors[i][255]; i++) begin
      logic [255:0] vector = vectors[i];
      logic [3:0] target = vector[131:128];
      int shift = int'(vector[134:132]);
      logic [3:0] status = {2'd0, vector[137:136]};
      bit lane = vector[140];
      logic [3:0] opcode = vector[147:144];
      int address = int'(vector[175:160]);
      int slot_index = target == TARGET_TENANT_CONFIG ? 5 + int'(lane) : int'(target);
      int case_number = int'(vector[191:176]);

      if (vector[141]) begin
        startup(10);
        for (int k = 0; k < 7; k++) accepted[k] = '0;
        groups++;
      end
      if (vector[142]) begin
        load_set("set_config", present_banks(), 256);
        // The bank of the race queue carries no traffic, so that its demands are selected at once
        for (int d = 0; d < 2; d++)
          select_traffic(d, present_banks() & ~(8'd1 << (RACE_QUEUE >> 8)), 256, ROLE_TRAFFIC);
        start_traffic();
        run_cycles(200);
      end
      if (opcode == 0) opcode = target == TARGET_TENANT_CONFIG || target == TARGET_REGISTER ? OPCODE_WRITE
                                                                                           : OPCODE_WRITE_WIDE;
      if (case_number != 0) begin
        access_label = $sformatf("configuration check case %0d: ", case_number);
        directed++;
      end else if (target == TARGET_REGISTER && status == STATUS_REFUSED && vector[2:0] <= 4) begin
        access_label = "slot_shift write after the first configuration word: ";
        fixed_probes++;
      end
      config_access(opcode, target, lane, address, vector[63:0], vector[127:64], status, value, high, scratch_accept,
                    scratch_done);
      access_label = "";
      if (target == TARGET_REGISTER) begin
        if (status == STATUS_OK) slot_shift = int'(vector[2:0]);
        read_register(1, value);
        if (value != 64'(shift))
          fail($sformatf("slot_shift reads %h after writing %0d, expected %0d", value, vector[2:0], shift));
        continue;
      end
      if (shift != slot_shift)
        fail($sformatf("configuration check vector %0d expects slot_shift %0d, the bench set %0d", i, shift,
                       slot_shift));
      if (target != TARGET_QUEUE_CONFIG && target != TARGET_VM_CONFIG && target != TARGET_TENANT_CONFIG) continue;
      if (status == STATUS_OK) begin
        accepted[slot_index] = vector[127:0];
        if (target == TARGET_QUEUE_CONFIG) track_queue_config(address, vector[127:0]);
      end
      if (target == TARGET_QUEUE_CONFIG) begin
        config_access(OPCODE_READ, target, 1'b0, address, 0, 0, STATUS_OK, value, high, scratch_accept, scratch_done);
        if ({high, value} != accepted[slot_index])
          fail($sformatf("queue configuration reads %h%h, expected %h", high, value, accepted[slot_index]));
      end else if (target == TARGET_VM_CONFIG) begin
        for (int d = 0; d < 2; d++) begin
          read_word(target, 1'(d), address, value);
          if (value != (d == 0 ? accepted[slot_index][63:0] : accepted[slot_index][127:64]))
            fail($sformatf("VM configuration lane %0d reads %h, expected %h", d, value, accepted[slot_index]));
        end
      end else begin
        read_word(target, lane, address, value);
        if (value != accepted[slot_index][63:0])
          fail($sformatf("tenant configuration lane %0d reads %h, expected %h", lane, value,
                         accepted[slot_index][63:0]));
      end
      applied++;
    end
    if (applied < 100 || directed < CONFIG_DIRECTED_CASES || groups < CONFIG_GROUPS ||
        fixed_probes < FIXED_SLOT_SHIFT_PROBES || !traffic_on)
      fail($sformatf("%0d configuration check vectors applied in %0d groups, %0d of them directed, %0d writes of a fixed slot_shift, traffic %0d",
                     applied, groups, directed, fixed_probes, traffic_on));

    // State words of an idle queue, VM and tenant
    if (accepted[1] != 0) begin
      longint burst = 4 * longint'(accepted[1][44:30]);
      write_queue_state(IDLE_QUEUE, burst / 2, -100, 1, 1);
      config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, IDLE_QUEUE, 0, 0, STATUS_OK, value, high, scratch_accept,
                    scratch_done);
      queue_readback(IDLE_QUEUE, value, scratch_accept, scratch_done, 0);
    end
    // A state write takes no hold epoch. VM 250 keeps its own, which is 0 since no queue of it has
    // demanded, and a tenant's is cleared.
    for (int d = 0; d < 2; d++) begin
      logic [63:0] word = {3'(1 + random_below(7)), 6'(random32()), 1'b1, 11'(random32()), 20'(random32()),
                           23'(random32())};
      write_word(TARGET_VM_STATE, 1'(d), 250, word);
      read_word(TARGET_VM_STATE, 1'(d), 250, value);
      if (value != {3'(EPOCH_NONE), word[60:0]})
        fail($sformatf("VM 250 state lane %0d reads %h, wrote %h", d, value, word));
      word = {3'(1 + random_below(7)), 6'(random32()), 1'b1, 11'(random32()), 20'(random32()), 23'(random32())};
      write_word(TARGET_TENANT_STATE, 1'(d), 60, word);
      read_word(TARGET_TENANT_STATE, 1'(d), 60, value);
      if (value != {3'(EPOCH_NONE), word[60:0]})
        fail($sformatf("tenant 60 state lane %0d reads %h, wrote %h", d, value, word));
    end

    // Invalid requests
    config_access(4'd0, TARGET_REGISTER, 1'b0, 0, 0, 0, STATUS_INVALID, value, high, scratch_accept, scratch_done);
    config_access(4'd5, TARGET_REGISTER, 1'b0, 0, 0, 0, STATUS_INVALID, value, high, scratch_accept, scratch_done);
    config_access(OPCODE_READ, 4'd9, 1'b0, 0, 0, 0, STATUS_INVALID, value, high, scratch_accept, scratch_done);
    if (num_banks < MAX_BANKS) begin
      config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, num_banks << 8, 0, 0, STATUS_INVALID, value, high,
                    scratch_accept, scratch_done);
      config_access(OPCODE_READ, TARGET_QUEUE_CONFIG, 1'b0, 12'h7FF, 0, 0, STATUS_INVALID, value, high,
                    scratch_accept, scratch_done);
    end else begin
      $display("no queue address lies outside %0d banks", num_banks);
    end
    config_access(OPCODE_WRITE, TARGET_VM_CONFIG, 1'b0, 250, 64'h1, 0, STATUS_INVALID, value, high,
                  scratch_accept, scratch_done);
    config_access(OPCODE_WRITE, TARGET_QUEUE_CONFIG, 1'b0, IDLE_QUEUE, 64'h1, 0, STATUS_INVALID, value, high,
                  scratch_accept, scratch_done);
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 8, 0, 0, STATUS_INVALID, value, high, scratch_accept,
                  scratch_done);
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 16 + num_banks, 0, 0, STATUS_INVALID, value, high,
                  scratch_accept, scratch_done);
    read_word(TARGET_VM_CONFIG, 1'b0, 250, value);
    if (value != accepted[3][63:0]) fail("an invalid write changed VM 250");

    // Read-back racing a grant of the same queue and of its VM
    for (int offset = 0; offset < 32; offset++) begin
      int d = offset % 2;
      int kind = offset / 16;
      int queue = RACE_QUEUE;
      send_demand(d, queue, 2, DEMAND_NORMAL);
      run_cycles(offset % 16);
      if (kind == 0) begin
        config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, queue, 0, 0, STATUS_OK, value, high, scratch_accept,
                      scratch_done);
        queue_readback(queue, value, scratch_accept, scratch_done, 48);
      end else begin
        config_access(OPCODE_READ, TARGET_VM_STATE, 1'(d), 200, 0, 0, STATUS_OK, value, high, scratch_accept,
                      scratch_done);
        node_readback(d, VM_BASE + 200, value, scratch_accept, scratch_done, 48);
      end
      if (outstanding[d][queue]) wait_granted(d, queue, 2000);
      if (scratch_accept > last_grant_s0[d][queue] && scratch_accept < last_grant_s0[d][queue] + WRITEBACK_LATENCY)
        strict++;
      run_cycles(60);
    end
    $display("%0d read-backs moved while the grant they race was in flight", strict);
    if (strict < 4) fail($sformatf("only %0d read-backs raced a grant in flight", strict));
    state_writes_in_traffic();
    drain(7 * 1024 + 4000);
    state_write_forwarding();
    final_checks(-1, -1);
  endtask

  // Node state words written among candidates of the same node. Tenant 51 and VM 201 neither refill
  // nor spend. The tenant is made to hold for queue 0FF, which never demands, with the longest length,
  // and holds less than a 1-unit demand and the held one together, so the 1-unit demands of its queues
  // in banks 0 and 1 are refused for that hold, paced, and return in every slot while the workload runs
  // on; their own buckets would pass. A write there must be refilled and capped with the written node's
  // own limits, whatever node a candidate read last, so the VM's balance, above every other node's
  // burst, must read back as written. The writes step through the first cycles of the slot, where the
  // returns are selected, and keep the hold.
  localparam int STILL_TENANT = TENANT_BASE + 51;
  localparam int STILL_VM = VM_BASE + 201;
  localparam int STILL_INDEX = 200;
  localparam int STILL_QUEUES = 16;
  localparam int STILL_HOLDER = 12'h0FF;
  localparam longint STILL_BALANCE = 2000000;
  localparam longint STILL_HELD_BALANCE = 3000;
  localparam int STILL_TRIALS = 32;

  task automatic write_still_tenant(input int d, input longint balance, input bit held);
    longint tick = now_value() >>> 6;
    write_word(TARGET_TENANT_STATE, 1'(d), STILL_TENANT - TENANT_BASE,
               {3'd0, 6'(held ? 63 : 0), held, 11'(held ? STILL_HOLDER : 0), 20'(tick), 23'(balance)});
    history_reset(d, STILL_TENANT, scratch_accept, balance, tick);
    if (held) history_epoch[d][STILL_TENANT][0] |= epoch_before_write[d][STILL_TENANT];
  endtask

  task automatic state_writes_in_traffic();
    logic [63:0] value;
    longint slot_length = longint'(1) << (9 + slot_shift);
    for (int d = 0; d < 2; d++) write_still_tenant(d, STILL_HELD_BALANCE, 1'b1);
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = STILL_INDEX; index < STILL_INDEX + STILL_QUEUES; index++) begin
        for (int d = 0; d < 2; d++) send_demand(d, bank * 256 + index, 1, DEMAND_NORMAL);
      end
    end
    run_cycles(8 * slot_length);
    for (int d = 0; d < 2; d++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int index = STILL_INDEX; index < STILL_INDEX + STILL_QUEUES; index++) begin
          if (!outstanding[d][bank * 256 + index])
            fail($sformatf("%s demand of still queue %h not outstanding 8 slots after it was sent", lane_name(d),
                           bank * 256 + index));
        end
      end
    end

    for (int trial = 0; trial < STILL_TRIALS; trial++) begin
      int d = trial % 2;
      while (now_value() % slot_length != 3 * (trial / 2)) step();
      write_still_tenant(d, STILL_HELD_BALANCE - trial, 1'b1);
      write_node_state(d, STILL_VM, STILL_BALANCE - 64 * trial);
      run_cycles(60);
      read_word(TARGET_TENANT_STATE, 1'(d), STILL_TENANT - TENANT_BASE, value);
      node_readback(d, STILL_TENANT, value, scratch_accept, scratch_done, 0);
      if (!value[54] || value[53:43] != STILL_HOLDER || value[60:55] != 63)
        fail($sformatf("tenant 51 lane %0d reads %h, written to hold for queue %h", d, value, STILL_HOLDER));
      read_word(TARGET_VM_STATE, 1'(d), STILL_VM - VM_BASE, value);
      node_readback(d, STILL_VM, value, scratch_accept, scratch_done, 0);
    end
    for (int d = 0; d < 2; d++) begin
      for (int bank = 0; bank < 2; bank++) begin
        for (int index = STILL_INDEX; index < STILL_INDEX + STILL_QUEUES; index++) begin
          if (!outstanding[d][bank * 256 + index])
            fail($sformatf("%s demand of still queue %h was granted while its tenant held for queue %h",
                           d == 0 ? "read" : "write", bank * 256 + index, STILL_HOLDER));
        end
      end
    end

    // Without the hold the still queues are granted at their next return, at most seven slots on
    for (int d = 0; d < 2; d++) write_still_tenant(d, STILL_BALANCE, 1'b0);
  endtask

  // Node state write forwarded to the next candidate. With the block idle, a read of tenant 0's
  // configuration leaves its burst in the lane, and tenant 51's state is then written far above that
  // burst. A 1-unit demand of a still queue is timed so that its candidate follows the write by 1 to 6
  // cycles and takes the written word from the decision loop, the write bus or a holder rather than
  // from the memory. That word must have been refilled and capped with tenant 51's own limits, which
  // the write reads from the tenant configuration memory, so the balance read back afterwards is the
  // written one less 64 bytes. The offsets of the demands step through that window in both lanes, and
  // one more lands just after it, where the candidate reads the memory.
  localparam int OTHER_TENANT = TENANT_BASE + 0;
  localparam longint FORWARD_BALANCE = 1500000;
  localparam int FORWARD_FIRST_OFFSET = -3;
  localparam int FORWARD_OFFSETS = 10;
  // The write's slot is selected 4 cycles after its request moves, so these are the candidates 1 to 6
  // cycles behind it
  localparam int FORWARD_LOW = 5;
  localparam int FORWARD_HIGH = 10;

  task automatic state_write_forwarding();
    logic [63:0] value;
    for (int d = 0; d < 2; d++) begin
      bit [FORWARD_HIGH:FORWARD_LOW] seen = '0;
      for (int trial = 0; trial < FORWARD_OFFSETS; trial++) begin
        int queue = (trial % 2) * 256 + STILL_INDEX + trial / 2;
        int offset = FORWARD_FIRST_OFFSET + trial;
        longint balance = FORWARD_BALANCE - 64 * trial;
        longint tick;
        longint accept;
        longint behind;
        read_word(TARGET_TENANT_CONFIG, 1'(d), OTHER_TENANT - TENANT_BASE, value);
        if (64 * longint'(value[42:28]) >= balance)
          fail($sformatf("tenant 0 lane %0d burst %0d bytes is not below the written balance %0d", d,
                         64 * longint'(value[42:28]), balance));
        run_cycles(20);

        // The tracker takes the write first, since the grant may show before the write's response
        tick = now_value() >>> 6;
        history_reset(d, STILL_TENANT, now_value(), balance, tick);
        if (offset < 0) begin
          send_demand(d, queue, 1, DEMAND_NORMAL);
          run_cycles(-offset);
        end else begin
          send_demand_later(d, queue, 1, offset);
        end
        write_word(TARGET_TENANT_STATE, 1'(d), STILL_TENANT - TENANT_BASE, {9'd0, 1'b0, 11'd0, 20'(tick),
                   23'(balance)});
        accept = scratch_accept;
        wait_granted(d, queue, 400);
        if (outstanding[d][queue]) begin
          fail($sformatf("%s demand of still queue %h not granted after the state write of tenant 51",
                         d == 0 ? "read" : "write", queue));
          continue;
        end
        behind = last_grant_s0[d][queue] - accept;
        if (behind < FORWARD_LOW)
          fail($sformatf("%s candidate of queue %h selected %0d cycles after the write's request moved, ahead of the write",
                         d == 0 ? "read" : "write", queue, behind));
        else if (behind <= FORWARD_HIGH) seen[behind] = 1'b1;
        read_word(TARGET_TENANT_STATE, 1'(d), STILL_TENANT - TENANT_BASE, value);
        node_readback(d, STILL_TENANT, value, scratch_accept, scratch_done, 0);
      end
      $display("lane %0d: candidates selected %0d down to %0d cycles after a tenant state write's request: %b", d,
               FORWARD_HIGH, FORWARD_LOW, seen);
      if (seen != '1)
        fail($sformatf("lane %0d: candidates selected %0d down to %0d cycles after a tenant state write's request: %b, expected every one",
                       d, FORWARD_HIGH, FORWARD_LOW, seen));
    end
  endtask

  // Waits for a cycle early in a slot, at least margin cycles from its end
  task automatic align_to_slot(input int low, input int high);
    longint slot_length = longint'(1) << (9 + slot_shift);
    while (now_value() % slot_length < low || now_value() % slot_length > high) step();
  endtask

  // Demands queue 5 of bank 0 with too few tokens and checks when it is granted again
  task automatic deferred_demand(input int units, input longint expected_wait);
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint now;
    align_to_slot(40, 120);
    write_queue_state(12'h005, -2000, 4 * longint'(set_table[12'h005][104:90]), units, 1);
    align_to_slot(40, 220);
    now = now_value();
    window_armed[0][12'h005] = 1'b1;
    window_low[0][12'h005] = (now / slot_length + expected_wait) * slot_length;
    window_high[0][12'h005] = window_low[0][12'h005] + 32;
    send_demand(0, 12'h005, units, DEMAND_NORMAL);
    step();
    step();
  endtask

  // Refill of idle buckets. VM 21 and tenant 20 start empty and refill 4,000 bytes per node tick
  // for about twelve node ticks. Their state words are written in the upper half of a 16-tick
  // period, so that the stored time has bit 3 set. Queue 200 of each bank refills 16 bytes per
  // queue tick from a balance 8 to 48 bytes under its burst of 4,224 bytes.
  localparam int REFILL_QUEUE = 200;
  localparam int REFILL_VM = VM_BASE + 21;
  localparam int REFILL_TENANT = TENANT_BASE + 20;
  localparam int IDLE_NODE_TICKS = 12;

  task automatic refill_checks();
    logic [63:0] value;
    longint written_tick;

    // Empty VM and tenant, read back at once
    while (((now_value() >>> 6) & 15) != 8) step();
    written_tick = now_value() >>> 6;
    for (int d = 0; d < 2; d++) begin
      write_node_state(d, REFILL_VM, 0);
      write_node_state(d, REFILL_TENANT, 0);
    end
    for (int d = 0; d < 2; d++) begin
      read_word(TARGET_VM_STATE, 1'(d), REFILL_VM - VM_BASE, value);
      node_readback(d, REFILL_VM, value, scratch_accept, scratch_done, 0);
      read_word(TARGET_TENANT_STATE, 1'(d), REFILL_TENANT - TENANT_BASE, value);
      node_readback(d, REFILL_TENANT, value, scratch_accept, scratch_done, 0);
    end

    // Queues just under their burst, demanded once the nodes have idled
    while ((now_value() >>> 6) < written_tick + IDLE_NODE_TICKS - 1) step();
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      int queue = bank * 256 + REFILL_QUEUE;
      write_queue_state(queue, node_burst[0][queue] - 8 - 16 * bank, node_burst[1][queue] - 16 - 16 * bank, 1, 1);
      send_demand(0, queue, 1, DEMAND_NORMAL);
      send_demand(1, queue, 1, DEMAND_NORMAL);
    end
    begin
      longint start = cycle_count;
      while ((demand_list[0].size() > 0 || demand_list[1].size() > 0 || demand_holding[0] || demand_holding[1] ||
              outstanding_total[0] + outstanding_total[1] > 0) && cycle_count - start < 200)
        step();
    end
    run_cycles(20);

    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      int queue = bank * 256 + REFILL_QUEUE;
      for (int d = 0; d < 2; d++) begin
        string lane = d == 0 ? "read" : "write";
        if (outstanding[d][queue])
          fail($sformatf("%s demand for queue %h with tokens at every level not granted", lane, queue));
      end
      config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, queue, 0, 0, STATUS_OK, value, scratch_high,
                    scratch_accept, scratch_done);
      queue_readback(queue, value, scratch_accept, scratch_done, 0);
    end
    for (int d = 0; d < 2; d++) begin
      read_word(TARGET_VM_STATE, 1'(d), REFILL_VM - VM_BASE, value);
      node_readback(d, REFILL_VM, value, scratch_accept, scratch_done, 0);
      read_word(TARGET_TENANT_STATE, 1'(d), REFILL_TENANT - TENANT_BASE, value);
      node_readback(d, REFILL_TENANT, value, scratch_accept, scratch_done, 0);
    end
  endtask

  // Calendar coverage. The queue of each bank, calendar word and slot is refused at the queue level
  // with the deficit that sends it to that slot, once per direction, and wakes with half a tick of
  // refill to spare. Lengths differ by direction, word and slot. Fast reads keep bank 1's demand
  // FIFO busy while the queues wake, and every woken queue must still be selected soon after the
  // start of the slot that the rules give.
  localparam int WAKE_BOUND = 40;

  function automatic int calendar_queue(input int bank, input int word, input int slot);
    return bank * 256 + 64 * word + 16 * (slot % 4) + 14 + slot / 4;
  endfunction

  function automatic int calendar_units(input int d, input int word, input int slot);
    return 1 + 8 * slot + 2 * word + d;
  endfunction

  task automatic calendar_deferrals();
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint first = now_value() / slot_length + 8;
    longint decide [MIN_BANKS][4][8];
    int     wait_for [MIN_BANKS][4][8];
    longint latest = 0;

    // State words aimed at the first two demand slots
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      for (int word = 0; word < 4; word++) begin
        for (int slot = 0; slot < 8; slot++) begin
          int queue = calendar_queue(bank, word, slot);
          int ahead = int'((slot - first) & 7);
          longint tick = now_value() >>> 9;
          longint balance [2];
          decide[bank][word][slot] = ahead == 0 ? first + 1 : first;
          wait_for[bank][word][slot] = ahead == 0 ? 7 : ahead;
          for (int d = 0; d < 2; d++) begin
            longint rate = node_rate[d][queue];
            longint length = 64 * calendar_units(d, word, slot);
            longint deficit = (wait_for[bank][word][slot] - 1) * rate + rate / 2;
            balance[d] = length - deficit - rate * (((decide[bank][word][slot] * slot_length) >>> 9) - tick);
          end
          write_queue_state(queue, balance[0], balance[1], 1, 1);
        end
      end
    end
    if (now_value() / slot_length >= first)
      fail($sformatf("calendar state writes ended in slot %0d, after the first demand slot %0d",
                     now_value() / slot_length, first));

    // Two rounds of demands, early in their slots
    for (int round = 0; round < 2; round++) begin
      while (now_value() < (first + round) * slot_length + 40) step();
      for (int bank = 0; bank < MIN_BANKS; bank++) begin
        for (int word = 0; word < 4; word++) begin
          for (int slot = 0; slot < 8; slot++) begin
            int queue = calendar_queue(bank, word, slot);
            if (decide[bank][word][slot] != first + round) continue;
            for (int d = 0; d < 2; d++) begin
              longint length = 64 * calendar_units(d, word, slot);
              longint q = level_at(d, queue, 0, ((first + round) * slot_length) >>> 9);
              window_armed[d][queue] = 1'b1;
              window_low[d][queue] = (first + round + queue_wait(length, q, queue, d, slot_shift, now_value())) *
                                     slot_length;
              window_high[d][queue] = window_low[d][queue] + WAKE_BOUND;
              if (window_high[d][queue] > latest) latest = window_high[d][queue];
              send_demand(d, queue, calendar_units(d, word, slot), DEMAND_NORMAL);
            end
          end
        end
      end
      while (demand_list[0].size() > 0 || demand_list[1].size() > 0 || demand_holding[0] || demand_holding[1])
        step();
    end

    select_traffic(0, 8'h02, 256, ROLE_TRAFFIC);
    start_traffic();
    while (now_value() <= latest) step();
    stop_traffic();
    $display("deferred queues selected up to %0d cycles after their slot start, bound %0d", window_latest,
             WAKE_BOUND);
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      for (int word = 0; word < 4; word++) begin
        for (int slot = 0; slot < 8; slot++) begin
          int queue = calendar_queue(bank, word, slot);
          for (int d = 0; d < 2; d++) begin
            string lane = d == 0 ? "read" : "write";
            if (outstanding[d][queue])
              fail($sformatf("%s queue %h deferred to slot %0d word %0d not selected by %0d", lane, queue, slot,
                             word, window_high[d][queue]));
          end
        end
      end
    end
  endtask

  // Read deferrals since the last call
  logic [63:0] deferrals_seen = '0;

  function automatic longint read_deferrals_since(input logic [63:0] value);
    longint count = longint'(value[31:0]) - longint'(deferrals_seen[31:0]);
    deferrals_seen = value;
    return count;
  endfunction

  // Slowest rates. Queue 200 of bank 0 refills 16 bytes per queue tick, so a refusal at its level waits
  // seven slots however small the deficit.
  task automatic saturated_wait();
    localparam int QUEUE = REFILL_QUEUE;
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint expected_wait = queue_wait(64, 0, QUEUE, 0, slot_shift, now_value());
    longint count;
    logic [63:0] value;
    read_register(6, value);
    void'(read_deferrals_since(value));
    $display("queue %h, short by 64 bytes at %0d bytes per queue tick, is expected to wait %0d slots", QUEUE,
             node_rate[0][QUEUE], expected_wait);
    align_to_slot(40, 120);
    write_queue_state(QUEUE, 0, node_burst[1][QUEUE], 1, 1);
    window_armed[0][QUEUE] = 1'b1;
    window_low[0][QUEUE] = (now_value() / slot_length + expected_wait) * slot_length;
    window_high[0][QUEUE] = window_low[0][QUEUE] + WAKE_BOUND;
    send_demand(0, QUEUE, 1, DEMAND_NORMAL);
    wait_granted(0, QUEUE, 9 * slot_length);
    if (outstanding[0][QUEUE]) fail($sformatf("queue %h not granted within 9 slots", QUEUE));
    read_register(6, value);
    count = read_deferrals_since(value);
    if (count != 1) fail($sformatf("queue %h deferred %0d times, expected once", QUEUE, count));
  endtask

  // Paced refusals. Tenant 24 refills 8,192 bytes per node tick and is written 50,000 bytes in debt in
  // the first two node ticks of a slot, so it can pay within that slot and every exact wait is one
  // slot. Twelve one-unit demands under it are refused in one slot: the first takes the hold and keeps
  // its wait, and the other eleven are paced. A state write then clears the hold and gives the tenant
  // tokens, so every queue is granted when it returns, and the slots of the grants show the waits.
  localparam int PACED_TENANT = TENANT_BASE + 24;
  localparam int PACED_INDEX = 210;
  localparam int PACED_QUEUES = 4 * MIN_BANKS;

  task automatic paced_refusals();
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint first;
    longint count;
    int granted_in [8];
    int expected_in [8];
    logic [63:0] value;
    read_register(6, value);
    void'(read_deferrals_since(value));
    for (int slot = 0; slot < 8; slot++) begin
      granted_in[slot] = 0;
      expected_in[slot] = 0;
    end
    expected_in[1] = 1;
    for (int paced = 0; paced < PACED_QUEUES - 1; paced++) expected_in[pace_floor(paced)]++;

    align_to_slot(40, 100);
    write_node_state(0, PACED_TENANT, -50000);
    align_to_slot(40, 160);
    first = now_value() / slot_length;
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      for (int index = PACED_INDEX; index < PACED_INDEX + 4; index++)
        send_demand(0, bank * 256 + index, 1, DEMAND_NORMAL);
    end
    while (now_value() % slot_length < 400) step();
    read_register(6, value);
    count = read_deferrals_since(value);
    if (now_value() / slot_length != first || count != PACED_QUEUES)
      fail($sformatf("%0d read deferrals by %0d, expected %0d in the slot from %0d", count, now_value(),
                     PACED_QUEUES, first * slot_length));
    write_node_state(0, PACED_TENANT, node_burst[0][PACED_TENANT]);

    while (now_value() < (first + 5) * slot_length) step();
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      for (int index = PACED_INDEX; index < PACED_INDEX + 4; index++) begin
        int queue = bank * 256 + index;
        longint s0 = last_grant_s0[0][queue];
        if (outstanding[0][queue]) begin
          fail($sformatf("paced queue %h not granted by %0d", queue, now_value()));
        end else begin
          granted_in[s0 / slot_length - first < 8 ? s0 / slot_length - first : 7]++;
          if (s0 % slot_length >= WAKE_BOUND)
            fail($sformatf("paced queue %h selected %0d cycles into its slot", queue, s0 % slot_length));
        end
      end
    end
    $display("paced queues granted 1, 2 and 3 slots after their refusal: %0d, %0d, %0d", granted_in[1],
             granted_in[2], granted_in[3]);
    for (int slot = 0; slot < 8; slot++) begin
      if (granted_in[slot] != expected_in[slot])
        fail($sformatf("%0d paced queues granted %0d slots after their refusal, expected %0d", granted_in[slot],
                       slot, expected_in[slot]));
    end
  endtask

  // Held demand. Tenant 22 refills 128 bytes per node tick from zero. Its 64-unit queue is refused and
  // takes the hold, and a 1-unit queue refused for that hold owes both demands, so it returns with the
  // holder about five slots later. Owing only its own 64 bytes, it would return in every slot. If it is
  // selected before the holder there, the tenant must pay both demands and keep 4,096 bytes.
  localparam int HELD_TENANT = TENANT_BASE + 22;
  localparam int HELD_INDEX = 220;
  localparam int HELD_MAX_DEFERRALS = 3;
  longint held_deferrals = 0;

  task automatic held_deficit();
    localparam int LARGE = HELD_INDEX;
    localparam int SMALL = 256 + HELD_INDEX;
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint small_kept = 0;
    logic [63:0] value;
    read_register(6, value);
    void'(read_deferrals_since(value));
    align_to_slot(40, 100);
    write_node_state(0, HELD_TENANT, 0);
    send_demand(0, LARGE, 64, DEMAND_NORMAL);
    run_cycles(40);
    send_demand(0, SMALL, 1, DEMAND_NORMAL);
    run_cycles(10);
    wait_granted(0, SMALL, 12 * slot_length);
    for (int age = 0; age < history_count[0][HELD_TENANT]; age++) begin
      int index = (history_head[0][HELD_TENANT] - age + HISTORY) % HISTORY;
      if (history_s0[0][HELD_TENANT][index] == last_grant_s0[0][SMALL])
        small_kept = history_balance[0][HELD_TENANT][index];
    end
    if (outstanding[0][LARGE] || outstanding[0][SMALL])
      fail("held-demand queues not granted within 12 slots");
    else if (last_grant_s0[0][SMALL] < last_grant_s0[0][LARGE] && small_kept < 64 * 64)
      fail($sformatf("the 1-unit queue was granted while the 64-unit queue held its tenant, which kept %0d bytes",
                     small_kept));
    read_register(6, value);
    held_deferrals = read_deferrals_since(value);
    $display("held demand: %0d read deferrals, large granted %0d and small %0d cycles after the small one moved",
             held_deferrals, last_grant_s0[0][LARGE] - outstanding_since[0][SMALL],
             last_grant_s0[0][SMALL] - outstanding_since[0][SMALL]);
    if (held_deferrals > HELD_MAX_DEFERRALS || held_deferrals < 2)
      fail($sformatf("%0d deferrals for one 64-unit and one 1-unit demand behind its hold, expected 2 to %0d",
                     held_deferrals, HELD_MAX_DEFERRALS));
  endtask

  // Slot-position queues of the second part, per lane: one per step of the wait and tick of the slot
  localparam int POSITION_STEPS = 6;
  localparam int POSITION_QUEUES = 2 * POSITION_STEPS;

  task automatic test_deferral();
    logic [63:0] value;
    longint expected_wait;
    watchdog_cycles = 70000;
    startup(10);
    set_slot_shift(0);
    load_set("set_deferral", present_banks(), 256);
    grant_ready_percent[0] = 100;

    // The wait the rules give: 2,064 bytes short at the queue level
    expected_wait = queue_wait(64, -2000, 12'h005, 0, slot_shift, now_value());
    $display("queue 005 is expected to wait %0d slots", expected_wait);

    // First deferral, and a second demand while deferred
    deferred_demand(1, expected_wait);
    run_cycles(80);
    read_register(6, value);
    if (value != 64'd1) fail($sformatf("register 6 reads %h after the first refusal, expected one read deferral", value));
    config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, 12'h005, 0, 0, STATUS_OK, value, scratch_high,
                  scratch_accept, scratch_done);
    if (value[31:26] != 0) fail($sformatf("deferred queue 005 holds length field %0d, demand was 1 unit", value[31:26]));
    queue_readback(12'h005, value, scratch_accept, scratch_done, 0);
    send_demand(0, 12'h005, 2, DEMAND_SECOND);
    if (num_banks < MAX_BANKS) begin
      send_demand(0, num_banks << 8, 1, DEMAND_BAD_BANK);
      send_demand(1, 12'h7FF, 1, DEMAND_BAD_BANK);
    end else begin
      $display("no demand can name a bank outside %0d banks", num_banks);
    end
    while (outstanding[0][12'h005]) step();
    run_cycles(40);

    // More than eight slots with no insert into that calendar word
    run_cycles(9 * 512 + 100);

    // A second deferral of the same queue
    deferred_demand(1, expected_wait);
    wait_granted(0, 12'h005, 8 * 512);
    run_cycles(40);
    if (grant_total[0] != 2) fail($sformatf("%0d read grants, expected 2", grant_total[0]));

    refill_checks();
    calendar_deferrals();
    saturated_wait();
    paced_refusals();
    held_deficit();
    drain(4000);
    final_checks(2 + 32 * MIN_BANKS + 1 + PACED_QUEUES + held_deferrals, 32 * MIN_BANKS);

    // Second part, at the reset value of slot_shift
    startup(10);
    configure_slot_nodes();
    slot_position();
    cap_near_burst();
    drain(4000);
    final_checks(POSITION_QUEUES + MIN_BANKS, POSITION_QUEUES + MIN_BANKS);
  endtask

  // Tenant 2 and VM 3 of the second part, with ample tokens in both lanes
  localparam int SLOT_TENANT = TENANT_BASE + 2;
  localparam int SLOT_VM = VM_BASE + 3;

  function automatic logic [59:0] queue_limits_word(input int rate, input int burst, input int ceiling);
    int inverse = rate == 0 ? 0 : (262144 / rate > 16383 ? 16383 : 262144 / rate);
    return {15'(ceiling), 15'(burst), 14'(inverse), 16'(rate)};
  endfunction

  task automatic configure_queue(input int queue, input logic [59:0] limits, input int vm);
    logic [127:0] word = {8'(vm - VM_BASE), limits, limits};
    write_wide(TARGET_QUEUE_CONFIG, queue, word);
    track_queue_config(queue, word);
  endtask

  task automatic configure_slot_nodes();
    logic [63:0] tenant = vm_word(16000, 8000, 0, 0);
    logic [63:0] vm = vm_word(16000, 8000, 0, SLOT_TENANT - TENANT_BASE);
    for (int d = 0; d < 2; d++) begin
      write_word(TARGET_TENANT_CONFIG, 1'(d), SLOT_TENANT - TENANT_BASE, tenant);
      track_node_config(d, SLOT_TENANT, tenant, 1'b0);
      write_node_state(d, SLOT_TENANT, node_burst[d][SLOT_TENANT]);
    end
    write_wide(TARGET_VM_CONFIG, SLOT_VM - VM_BASE, {vm, vm});
    for (int d = 0; d < 2; d++) begin
      track_node_config(d, SLOT_VM, vm, 1'b1);
      write_node_state(d, SLOT_VM, node_burst[d][SLOT_VM]);
    end
  endtask

  // Slot position at slot_shift 1. A queue at 1,000 bytes per tick that is short by w + 0.5 ticks of
  // refill can pay w + 1 ticks after its refill tick. Each lane has a queue for every step k of the
  // wait, with w = 2k + 1, decided once in each tick of the slot. It waits k + 1 slots from the first
  // tick and k + 2 from the second, and is granted at its first return. A queue of the second tick
  // that came back a slot early is refused a second time, and one of the first tick that came back a
  // slot late misses its window, so each lane must count exactly one deferral per queue and every
  // grant must fall in its window.
  localparam int POSITION_RATE = 1000;
  localparam int POSITION_BURST = 1774;
  localparam int POSITION_INDEX = 120;

  function automatic int position_queue(input int d, input int gone, input int step);
    int number = (2 * d + gone) * POSITION_STEPS + step;
    return number % MIN_BANKS * 256 + POSITION_INDEX + number / MIN_BANKS;
  endfunction

  function automatic longint position_ticks(input int step);
    return (longint'(step + 1) << slot_shift) - 1;
  endfunction

  task automatic slot_position();
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint first;
    longint latest = 0;
    logic [63:0] earlier;
    logic [63:0] value;
    for (int d = 0; d < 2; d++) begin
      for (int gone = 0; gone < 2; gone++) begin
        for (int step = 0; step < POSITION_STEPS; step++)
          configure_queue(position_queue(d, gone, step), queue_limits_word(POSITION_RATE, POSITION_BURST, 0),
                          SLOT_VM);
      end
    end
    read_register(6, earlier);

    // Balances aimed at the decision's tick, written in the slot before it
    align_to_slot(40, 100);
    first = now_value() / slot_length + 1;
    for (int d = 0; d < 2; d++) begin
      for (int gone = 0; gone < 2; gone++) begin
        for (int step = 0; step < POSITION_STEPS; step++) begin
          int queue = position_queue(d, gone, step);
          longint decision_tick = ((first * slot_length) >>> 9) + gone;
          longint deficit = POSITION_RATE * position_ticks(step) + POSITION_RATE / 2;
          longint balance = 64 - deficit - POSITION_RATE * (decision_tick - (now_value() >>> 9));
          longint full = 4 * POSITION_BURST;
          write_queue_state(queue, d == 0 ? balance : full, d == 1 ? balance : full, 1, 1);
        end
      end
    end
    if (now_value() >= first * slot_length + 100)
      fail($sformatf("slot-position state writes ended at %0d, after the start of slot %0d", now_value(), first));

    // Demands in the middle of each tick
    for (int gone = 0; gone < 2; gone++) begin
      bit moved_all = 1'b0;
      while (now_value() < first * slot_length + (gone << 9) + 160) step();
      for (int d = 0; d < 2; d++) begin
        for (int step = 0; step < POSITION_STEPS; step++) send_demand(d, position_queue(d, gone, step), 1, DEMAND_NORMAL);
      end
      while (!moved_all) begin
        step();
        moved_all = 1'b1;
        for (int d = 0; d < 2; d++) begin
          for (int step = 0; step < POSITION_STEPS; step++)
            if (!outstanding[d][position_queue(d, gone, step)]) moved_all = 1'b0;
        end
      end
      for (int d = 0; d < 2; d++) begin
        for (int step = 0; step < POSITION_STEPS; step++) begin
          int queue = position_queue(d, gone, step);
          longint moved = outstanding_since[d][queue];
          longint q = level_at(d, queue, 0, moved >>> 9);
          int expected = queue_wait(64, q, queue, d, slot_shift, moved);
          if (moved % 512 < 20 || moved % 512 > 440 || (moved >>> 9) != ((first * slot_length) >>> 9) + gone)
            fail($sformatf("slot-position demand for queue %h moved at %0d, outside the middle of tick %0d of its slot",
                           queue, moved, gone));
          if (expected != step + 1 + gone)
            fail($sformatf("the rules give queue %h (%0d ticks short, tick %0d of its slot) a wait of %0d slots, expected %0d",
                           queue, position_ticks(step), gone, expected, step + 1 + gone));
          window_armed[d][queue] = 1'b1;
          window_low[d][queue] = (moved / slot_length + expected) * slot_length;
          window_high[d][queue] = window_low[d][queue] + WAKE_BOUND;
          if (window_high[d][queue] > latest) latest = window_high[d][queue];
        end
      end
    end

    while (now_value() <= latest) step();
    read_register(6, value);
    for (int d = 0; d < 2; d++) begin
      longint count = d == 0 ? longint'(value[31:0]) - longint'(earlier[31:0])
                             : longint'(value[63:32]) - longint'(earlier[63:32]);
      string lane = d == 0 ? "read" : "write";
      for (int gone = 0; gone < 2; gone++) begin
        for (int step = 0; step < POSITION_STEPS; step++) begin
          int queue = position_queue(d, gone, step);
          if (outstanding[d][queue])
            fail($sformatf("%s slot-position queue %h not selected by %0d", lane, queue, window_high[d][queue]));
        end
      end
      $display("%s slot-position queues: %0d deferrals of %0d queues", lane, count, POSITION_QUEUES);
      if (count != POSITION_QUEUES)
        fail($sformatf("%s lane deferred its %0d slot-position queues %0d times, expected once each", lane,
                       POSITION_QUEUES, count));
    end
  endtask

  // Queue cap near the burst. One queue per bank has rate 0 and a burst of 4,160 bytes. Its halves hold
  // 4,100 to 4,140 bytes, less than 64 under the burst with bit 6 of the balance clear, so bit 6 alone
  // decides the refill's compare with the burst, and a refill must leave them as they are. A 64-unit
  // demand in each direction leaves 4 to 44 bytes, which the read-back shows. A 1-unit demand after it
  // is refused and waits seven slots, the wait of rate 0. A state write then gives each half 64 bytes,
  // and the queues are granted at their return.
  localparam int CAP_INDEX = 130;
  localparam int CAP_BURST = 1040;

  task automatic cap_near_burst();
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint latest = 0;
    logic [63:0] earlier;
    logic [63:0] value;
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      int queue = bank * 256 + CAP_INDEX;
      configure_queue(queue, queue_limits_word(0, CAP_BURST, 0), SLOT_VM);
      write_queue_state(queue, 4100 + 16 * bank, 4108 + 16 * bank, 1, 1);
    end

    // Granted from just under the burst
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      for (int d = 0; d < 2; d++) send_demand(d, bank * 256 + CAP_INDEX, 64, DEMAND_NORMAL);
    end
    begin
      longint start = cycle_count;
      while ((demand_list[0].size() > 0 || demand_list[1].size() > 0 || demand_holding[0] || demand_holding[1] ||
              outstanding_total[0] + outstanding_total[1] > 0) && cycle_count - start < 200)
        step();
    end
    run_cycles(20);
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      int queue = bank * 256 + CAP_INDEX;
      for (int d = 0; d < 2; d++) begin
        if (outstanding[d][queue])
          fail($sformatf("%s 64-unit demand for queue %h, just under its burst of %0d bytes, not granted",
                         d == 0 ? "read" : "write", queue, 4 * CAP_BURST));
      end
      config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, queue, 0, 0, STATUS_OK, value, scratch_high,
                    scratch_accept, scratch_done);
      queue_readback(queue, value, scratch_accept, scratch_done, 0);
    end

    // Refused for the 4 to 44 bytes left, then paid by a state write
    read_register(6, earlier);
    align_to_slot(40, 100);
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      for (int d = 0; d < 2; d++) send_demand(d, bank * 256 + CAP_INDEX, 1, DEMAND_NORMAL);
    end
    while (demand_list[0].size() > 0 || demand_list[1].size() > 0 || demand_holding[0] || demand_holding[1]) step();
    run_cycles(40);
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      int queue = bank * 256 + CAP_INDEX;
      for (int d = 0; d < 2; d++) begin
        window_armed[d][queue] = 1'b1;
        window_low[d][queue] = (outstanding_since[d][queue] / slot_length + 7) * slot_length;
        window_high[d][queue] = window_low[d][queue] + WAKE_BOUND;
        if (window_high[d][queue] > latest) latest = window_high[d][queue];
      end
    end
    read_register(6, value);
    if (value[31:0] - earlier[31:0] != MIN_BANKS || value[63:32] - earlier[63:32] != MIN_BANKS)
      fail($sformatf("%0d read and %0d write deferrals of the 1-unit demands under the cap, expected %0d each",
                     value[31:0] - earlier[31:0], value[63:32] - earlier[63:32], MIN_BANKS));
    align_to_slot(100, 400);
    for (int bank = 0; bank < MIN_BANKS; bank++) write_queue_state(bank * 256 + CAP_INDEX, 64, 64, 1, 1);
    while (now_value() <= latest) step();
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      for (int d = 0; d < 2; d++) begin
        if (outstanding[d][bank * 256 + CAP_INDEX])
          fail($sformatf("%s 1-unit demand for queue %h not selected by %0d", d == 0 ? "read" : "write",
                         bank * 256 + CAP_INDEX, latest));
      end
    end
  endtask

  // 4,096 bytes accrue at the tenant's 256 bytes per node tick in 16 node ticks once the hold stops other
  // debits, and a refusal waits at most 3 slots, so the 64-unit demand is granted within 6 slots of 512
  // cycles after its demand moves.
  localparam int HOLD_BOUND_SLOTS = 6;

  task automatic test_hold();
    localparam int LARGE_QUEUE = 12'h032;
    localparam int TENANT = TENANT_BASE + 30;
    longint moved_at;
    longint bound;
    logic [63:0] value;
    int hold_seen = 0;
    watchdog_cycles = 40000;
    startup(10);
    set_slot_shift(0);
    load_set("set_hold", present_banks(), 256);
    select_traffic(0, present_banks(), 256, ROLE_TRAFFIC);
    fixed_units = 1;
    start_traffic();
    run_cycles(1500);
    read_word(TARGET_TENANT_STATE, 1'b0, TENANT - TENANT_BASE, value);
    node_readback(0, TENANT, value, scratch_accept, scratch_done, 48);
    if (value[54])
      $display("before the 64-unit demand, tenant 30 holds for queue %h with %0d units", value[53:43],
               value[60:55] + 1);

    send_demand(0, LARGE_QUEUE, 64, DEMAND_NORMAL);
    while (!outstanding[0][LARGE_QUEUE]) step();
    moved_at = outstanding_since[0][LARGE_QUEUE];
    bound = HOLD_BOUND_SLOTS * (longint'(1) << (9 + slot_shift));
    while (outstanding[0][LARGE_QUEUE] && now_value() - moved_at <= bound) begin
      config_access(OPCODE_READ, TARGET_TENANT_STATE, 1'b0, TENANT - TENANT_BASE, 0, 0, STATUS_OK, value,
                    scratch_high, scratch_accept, scratch_done);
      node_readback(0, TENANT, value, scratch_accept, scratch_done, 48);
      if (value[54] && value[53:43] == LARGE_QUEUE) begin
        hold_seen++;
        if (value[60:55] != 63)
          fail($sformatf("tenant 30 holds for queue %h with length field %0d, its demand has 64 units",
                         LARGE_QUEUE, value[60:55]));
      end
      run_cycles(100);
    end
    if (outstanding[0][LARGE_QUEUE])
      fail($sformatf("the 64-unit demand that moved at %0d was not granted within %0d slots (%0d cycles) while one-unit demands took its tenant",
                     moved_at, HOLD_BOUND_SLOTS, bound));
    else
      $display("64-unit demand selected %0d cycles after it moved, bound %0d", last_grant_s0[0][LARGE_QUEUE] - moved_at,
               bound);
    $display("tenant 30 held for the 64-unit demand in %0d of its state reads", hold_seen);
    drain(8000);
    equal_nodes();
    drain(8000);
    final_checks(-1, 0);
  endtask

  // VM 42 and tenant 32 have the same rate and burst as tenant 30 and start empty, so they refuse
  // together. Four 1-unit queues demand without pause, and one 64-unit demand at a time is sent to
  // queue 090, each at another point of the slot. It takes both holds at a decision and is paid as
  // above, so each must be granted within the same bound. With a hold only where one node alone
  // refuses, the 1-unit queues take every refill and the 64-unit demand is never granted.
  localparam int EQUAL_VM = VM_BASE + 42;
  localparam int EQUAL_TENANT = TENANT_BASE + 32;
  localparam int EQUAL_LARGE = 12'h05A;
  localparam int ROLE_EQUAL = 4;
  localparam int EQUAL_DEMANDS = 6;

  task automatic equal_nodes();
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint bound = HOLD_BOUND_SLOTS * slot_length;
    longint moved_at;
    longint latest = 0;
    int granted = 0;
    // Both words carry one node tick, so that the two buckets stay equal
    while (now_value() % 64 > 4) step();
    write_node_state(0, EQUAL_VM, 0);
    write_node_state(0, EQUAL_TENANT, 0);
    if (current_time(0, EQUAL_VM) != current_time(0, EQUAL_TENANT))
      fail("VM 42 and tenant 32 written in different node ticks");
    select_traffic(0, present_banks(), 256, ROLE_EQUAL);
    fixed_units = 1;
    start_traffic();
    run_cycles(300);
    for (int demand = 0; demand < EQUAL_DEMANDS; demand++) begin
      // Each demand starts at its own point of the slot, after the 1-unit queues have run on
      run_cycles(slot_length);
      while (now_value() % slot_length != demand * slot_length / EQUAL_DEMANDS) step();
      send_demand(0, EQUAL_LARGE, 64, DEMAND_NORMAL);
      while (!outstanding[0][EQUAL_LARGE]) step();
      moved_at = outstanding_since[0][EQUAL_LARGE];
      while (outstanding[0][EQUAL_LARGE] && now_value() - moved_at <= bound) step();
      if (outstanding[0][EQUAL_LARGE]) begin
        fail($sformatf("64-unit demand %0d under a VM and a tenant alike, moved at %0d, not granted within %0d slots (%0d cycles)",
                       demand, moved_at, HOLD_BOUND_SLOTS, bound));
        break;
      end
      if (last_grant_s0[0][EQUAL_LARGE] - moved_at > latest) latest = last_grant_s0[0][EQUAL_LARGE] - moved_at;
      granted++;
    end
    $display("VM 42 and tenant 32 alike: %0d of %0d 64-unit demands granted, the latest %0d cycles after it moved, bound %0d",
             granted, EQUAL_DEMANDS, latest, bound);
  endtask

  // Nodes and queues of the directed hold and wait cases, set up through the configuration port. The
  // largest queue burst allows a rate of at most 63,486 bytes per queue tick at slot_shift 0.
  localparam int TOP_NODE_RATE = 16383;
  localparam int TOP_NODE_BURST = 32767;
  localparam int TOP_QUEUE_RATE = 63486;
  localparam int TOP_QUEUE_BURST = 32767;
  localparam int FIRST_SELECTION_BOUND = 10;

  function automatic int node_burst_floor(input int rate, input int shift);
    return (4096 + rate * (1 + 8 * (1 << shift)) + 63) / 64;
  endfunction

  function automatic int queue_burst_floor(input int rate, input int shift);
    return (4096 + rate * (1 + (1 << shift)) + 3) / 4;
  endfunction

  function automatic logic [59:0] top_queue_limits();
    return queue_limits_word(TOP_QUEUE_RATE, TOP_QUEUE_BURST, 0);
  endfunction

  task automatic configure_tenant(input int tenant, input logic [63:0] word);
    for (int d = 0; d < 2; d++) begin
      write_word(TARGET_TENANT_CONFIG, 1'(d), tenant - TENANT_BASE, word);
      track_node_config(d, tenant, word, 1'b0);
      write_node_state(d, tenant, node_burst[d][tenant]);
    end
  endtask

  // One word for both lanes
  task automatic configure_vm(input int vm, input logic [63:0] word);
    write_wide(TARGET_VM_CONFIG, vm - VM_BASE, {word, word});
    for (int d = 0; d < 2; d++) track_node_config(d, vm, word, 1'b1);
  endtask

  task automatic fill_node(input int node);
    for (int d = 0; d < 2; d++) write_node_state(d, node, node_burst[d][node]);
  endtask

  task automatic fill_queue(input int queue);
    write_queue_state(queue, node_burst[0][queue], node_burst[1][queue], 1, 1);
  endtask

  function automatic string lane_name(input int d);
    string name = "read";
    if (d == 1) name = "write";
    return name;
  endfunction

  function automatic string node_name(input int node);
    if (node >= TENANT_BASE) return $sformatf("tenant %0d", node - TENANT_BASE);
    return $sformatf("VM %0d", node - VM_BASE);
  endfunction

  task automatic read_node_state(input int d, input int node, output logic [63:0] value);
    read_word(node >= TENANT_BASE ? TARGET_TENANT_STATE : TARGET_VM_STATE, 1'(d),
              node >= TENANT_BASE ? node - TENANT_BASE : node - VM_BASE, value);
    node_readback(d, node, value, scratch_accept, scratch_done, 0);
  endtask

  // Hold epoch of a state word where the case tells it
  task automatic expect_epoch(input int d, input int node, input logic [63:0] value, input int epoch,
                              input string when);
    if (int'(value[63:61]) != epoch)
      fail($sformatf("%s %s reads %h %s, expected hold epoch %0d", lane_name(d), node_name(node), value, when, epoch));
  endtask

  function automatic longint lane_deferrals(input int d, input logic [63:0] value);
    return d == 0 ? longint'(value[31:0]) : longint'(value[63:32]);
  endfunction

  // A demand of a queue whose levels can all pay it, granted at its first selection
  task automatic demand_at_once(input int d, input int queue, input int units);
    logic [63:0] earlier;
    logic [63:0] later;
    read_register(6, earlier);
    send_demand(d, queue, units, DEMAND_NORMAL);
    wait_granted(d, queue, 60);
    read_register(6, later);
    if (outstanding[d][queue])
      fail($sformatf("%s %0d-unit demand of queue %03h, moved at %0d, not granted at its first selection", lane_name(d),
                     units, queue, outstanding_since[d][queue]));
    else if (last_grant_s0[d][queue] - outstanding_since[d][queue] > FIRST_SELECTION_BOUND)
      fail($sformatf("%s demand of queue %03h selected %0d cycles after it moved, bound %0d", lane_name(d), queue,
                     last_grant_s0[d][queue] - outstanding_since[d][queue], FIRST_SELECTION_BOUND));
    if (lane_deferrals(d, later) != lane_deferrals(d, earlier))
      fail($sformatf("%0d %s deferrals while the demand of queue %03h was decided", lane_deferrals(d, later) -
                     lane_deferrals(d, earlier), lane_name(d), queue));
  endtask

  // Holds ended by configuration writes, in the write lane. Tenant 1 refills 64 bytes per node tick
  // from empty, so a 64-unit demand of queue 00A under VM 1 takes its hold and waits seven slots. VM 1
  // is then moved to tenant 2, where queue 00A is granted. That write ends the hold, so a 1-unit demand
  // of queue 20B, under VM 2 and still tenant 1, is granted at its first selection once tenant 1 holds
  // 64 bytes. It goes out before queue 00A returns, while the tenant holds far less than the two
  // demands together, because a hold left in place refuses it only then. The second half does the
  // same one level down: VM 1, now slow and empty, holds for queue 00A, a queue configuration write
  // moves the queue to VM 3, and queue 10C, still under VM 1, follows.
  localparam int HOLD_TENANT = TENANT_BASE + 1;
  localparam int AMPLE_TENANT = TENANT_BASE + 2;
  localparam int HOLD_VM = VM_BASE + 1;
  localparam int SIBLING_VM = VM_BASE + 2;
  localparam int AMPLE_VM = VM_BASE + 3;
  localparam int MOVED_QUEUE = 12'h00A;
  localparam int TENANT_SIBLING = 12'h20B;
  localparam int VM_SIBLING = 12'h10C;
  localparam int SLOW_NODE_RATE = 64;
  localparam int MOVE_DELAY = 100;
  localparam int HELD_UNITS = 64;

  task automatic hold_then_move(input int d, input int node, input int sibling);
    longint slot_length = longint'(1) << (9 + slot_shift);
    longint moved_at;
    logic [63:0] value;
    bit vm_level = node < TENANT_BASE;
    string name = node_name(node);
    string move = "VM configuration write that moved VM 1 to tenant 2";
    if (vm_level) move = "queue configuration write that moved queue 00a to VM 3";

    // The hold
    align_to_slot(40, 100);
    send_demand(d, MOVED_QUEUE, HELD_UNITS, DEMAND_NORMAL);
    while (!outstanding[d][MOVED_QUEUE]) step();
    moved_at = outstanding_since[d][MOVED_QUEUE];
    run_cycles(30);
    read_node_state(d, node, value);
    if (!value[54] || value[53:43] != MOVED_QUEUE || value[60:55] != HELD_UNITS - 1)
      fail($sformatf("%s %s reads %h after the %0d-unit demand of queue %03h, expected its hold", lane_name(d), name,
                     value, HELD_UNITS, MOVED_QUEUE));
    // Tenant 1 takes its first hold since its state write. VM 1's epoch is cleared, since tenant 2 above it
    // has never taken a hold.
    expect_epoch(d, node, value, vm_level ? EPOCH_NONE : 1, "after the take");

    // The move
    while (now_value() < moved_at + MOVE_DELAY) step();
    if (vm_level) configure_queue(MOVED_QUEUE, top_queue_limits(), AMPLE_VM);
    else configure_vm(HOLD_VM, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, AMPLE_TENANT - TENANT_BASE));
    read_node_state(d, node, value);
    if (value[54])
      fail($sformatf("%s %s still holds for queue %03h (state %h) after the %s", lane_name(d), name, value[53:43],
                     value, move));

    // The other queue under the node
    while (level_at(d, node, 0, (now_value() + 9) >>> 6) < 64) step();
    $display("%s %s holds %0d bytes, its demand of queue %03h goes out at %0d", lane_name(d), name,
             level_at(d, node, 0, (now_value() + 9) >>> 6), sibling, now_value());
    if (level_at(d, node, 0, (now_value() + 9) >>> 6) >= 64 * (HELD_UNITS + 1))
      fail($sformatf("%s %s can pay the held demand and queue %03h's together, so a hold left in place would pass it",
                     lane_name(d), name, sibling));
    demand_at_once(d, sibling, 1);
    if (outstanding[d][sibling]) begin
      // A state write replaces the hold fields, so the run can go on
      write_node_state(d, node, level_at(d, node, 0, now_value() >>> 6));
      wait_granted(d, sibling, 9 * slot_length);
    end

    wait_granted(d, MOVED_QUEUE, 9 * slot_length);
    if (outstanding[d][MOVED_QUEUE])
      fail($sformatf("%s demand of queue %03h not granted within 9 slots of its move", lane_name(d), MOVED_QUEUE));
    // Read back against the tracker, which debited the new parent
    read_node_state(d, node, value);
  endtask

  task automatic hold_parent_in(input int lane);
    startup(10);
    set_slot_shift(0);
    configure_tenant(HOLD_TENANT, vm_word(SLOW_NODE_RATE, node_burst_floor(SLOW_NODE_RATE, 0) + 100, 0, 0));
    configure_tenant(AMPLE_TENANT, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, 0));
    configure_vm(HOLD_VM, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, HOLD_TENANT - TENANT_BASE));
    configure_vm(SIBLING_VM, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, HOLD_TENANT - TENANT_BASE));
    configure_vm(AMPLE_VM, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, AMPLE_TENANT - TENANT_BASE));
    for (int node = HOLD_VM; node <= AMPLE_VM; node++) fill_node(node);
    configure_queue(MOVED_QUEUE, top_queue_limits(), HOLD_VM);
    configure_queue(VM_SIBLING, top_queue_limits(), HOLD_VM);
    configure_queue(TENANT_SIBLING, top_queue_limits(), SIBLING_VM);
    fill_queue(MOVED_QUEUE);
    fill_queue(VM_SIBLING);
    fill_queue(TENANT_SIBLING);

    // Tenant hold, ended by a VM configuration write
    write_node_state(lane, HOLD_TENANT, 0);
    hold_then_move(lane, HOLD_TENANT, TENANT_SIBLING);

    // VM hold, ended by a queue configuration write
    configure_vm(HOLD_VM, vm_word(SLOW_NODE_RATE, node_burst_floor(SLOW_NODE_RATE, 0) + 100, 0,
                                  AMPLE_TENANT - TENANT_BASE));
    fill_node(HOLD_VM);
    write_node_state(lane, HOLD_VM, 0);
    hold_then_move(lane, HOLD_VM, VM_SIBLING);
    drain(4000);
    final_checks(lane == 0 ? 2 : 0, lane == 1 ? 2 : 0);
  endtask

  // Both lanes, each from reset
  task automatic test_hold_parent();
    watchdog_cycles = 60000;
    hold_parent_in(1);
    cycle_count = 0;
    hold_parent_in(0);
  endtask

  // Longer demands through a hold, in the read lane. Tenant 1 refills 1,000 bytes per node tick up to
  // 13,120 bytes and is written 3,000 bytes in debt, so a 1-unit demand of queue 00A takes its hold.
  // From then on, 11 cycles before each slot boundary, a fresh queue under the tenant demands one unit
  // more than the one before, from 2 units up to 30. The tenant can pay every one of them, so each must
  // be granted at its first selection, and the tenant, read back in the middle of each slot, must
  // never be full while one of them waits.
  localparam int LONGER_RATE = 1000;
  localparam int LONGER_QUEUES = 40;
  localparam int LONGER_LAST_UNITS = 30;
  localparam int LONGER_LEAD = 11;
  localparam longint LONGER_DEBT = -3000;
  localparam int LONGER_REPORTED = 4;

  function automatic int longer_queue(input int number);
    return (number % 3) * 256 + 10 + number;
  endfunction

  task automatic test_hold_longer();
    localparam int LANE = 0;
    longint slot_length;
    longint burst;
    logic [63:0] value;
    logic [63:0] earlier;
    int at_once = 0;
    int refused = 0;
    int full = 0;
    watchdog_cycles = 40000;
    startup(10);
    set_slot_shift(0);
    slot_length = longint'(1) << (9 + slot_shift);
    configure_tenant(HOLD_TENANT, vm_word(LONGER_RATE, node_burst_floor(LONGER_RATE, 0), 0, 0));
    configure_vm(HOLD_VM, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, HOLD_TENANT - TENANT_BASE));
    fill_node(HOLD_VM);
    for (int number = 0; number < LONGER_QUEUES; number++) begin
      configure_queue(longer_queue(number), top_queue_limits(), HOLD_VM);
      fill_queue(longer_queue(number));
    end
    burst = node_burst[LANE][HOLD_TENANT];
    read_register(6, earlier);

    // The hold of the 1-unit demand
    align_to_slot(40, 80);
    write_node_state(LANE, HOLD_TENANT, LONGER_DEBT);
    send_demand(LANE, longer_queue(0), 1, DEMAND_NORMAL);
    while (!outstanding[LANE][longer_queue(0)]) step();
    run_cycles(30);
    read_node_state(LANE, HOLD_TENANT, value);
    if (!value[54] || value[53:43] != longer_queue(0) || value[60:55] != 0)
      fail($sformatf("read tenant 1 reads %h after the 1-unit demand of queue %03h, expected its hold", value,
                     longer_queue(0)));
    // The take counts the tenant's epoch from 0 to 1 and marks the holder's VM with it
    expect_epoch(LANE, HOLD_TENANT, value, 1, "after the take");
    read_node_state(LANE, HOLD_VM, value);
    expect_epoch(LANE, HOLD_VM, value, 1, "after the take of its tenant's hold");

    // Longer demands, each just before a slot boundary
    for (int number = 1; number < LONGER_LAST_UNITS; number++) begin
      int queue = longer_queue(number);
      longint length = 64 * longint'(number + 1);
      longint boundary = (now_value() / slot_length + 1) * slot_length;
      longint level;
      longint stored;
      longint tick_now;
      int waiting = -1;

      // The tenant's balance, refilled to the tick of the read
      while (now_value() < boundary - slot_length / 2) step();
      read_node_state(LANE, HOLD_TENANT, value);
      tick_now = scratch_done >>> 6;
      stored = tick_now - ((tick_now - longint'(value[42:23])) & ((longint'(1) << 20) - 1));
      level = longint'(signed'(value[22:0])) + LONGER_RATE * (tick_now - stored);
      if (level > burst) level = burst;
      for (int older = 0; older < number; older++) begin
        if (outstanding[LANE][longer_queue(older)]) waiting = longer_queue(older);
      end
      if (waiting >= 0 && level >= burst) begin
        full++;
        if (full <= LONGER_REPORTED)
          fail($sformatf("read tenant 1 holds its burst of %0d bytes at %0d while the demand of queue %03h waits",
                         burst, scratch_done, waiting));
      end
      if (now_value() >= boundary - LONGER_LEAD)
        fail($sformatf("read-back of tenant 1 ended at %0d, after the demand of queue %03h was due", now_value(),
                       queue));

      while (now_value() < boundary - LONGER_LEAD) step();
      send_demand(LANE, queue, number + 1, DEMAND_NORMAL);
      run_cycles(40);
      if (!outstanding[LANE][queue] && last_grant_s0[LANE][queue] > boundary - LONGER_LEAD &&
          last_grant_s0[LANE][queue] - outstanding_since[LANE][queue] <= FIRST_SELECTION_BOUND) begin
        at_once++;
      end else begin
        longint s0 = outstanding_since[LANE][queue] + 1;
        longint can_pay = level_at(LANE, HOLD_TENANT, 0, (s0 + 9) >>> 6);
        if (can_pay < length) begin
          $display("tenant 1 had %0d bytes for the %0d-unit demand of queue %03h", can_pay, number + 1, queue);
        end else begin
          refused++;
          if (refused <= LONGER_REPORTED)
            fail($sformatf("read %0d-unit demand of queue %03h, moved at %0d, not granted at its first selection, where tenant 1 had %0d bytes",
                           number + 1, queue, outstanding_since[LANE][queue], can_pay));
        end
      end
    end
    $display("%0d of %0d longer demands granted at their first selection", at_once, LONGER_LAST_UNITS - 1);
    // The holder returns at the first boundary, so only the 2-unit demand meets the hold
    if (!outstanding[LANE][longer_queue(0)] && !outstanding[LANE][longer_queue(1)] &&
        last_grant_s0[LANE][longer_queue(1)] > last_grant_s0[LANE][longer_queue(0)])
      fail($sformatf("queue %03h was selected at %0d, after the holder's grant at %0d, so no longer demand met the hold",
                     longer_queue(1), last_grant_s0[LANE][longer_queue(1)], last_grant_s0[LANE][longer_queue(0)]));
    if (refused > 0)
      fail($sformatf("%0d of %0d longer demands that tenant 1 could pay were not granted at their first selection",
                     refused, LONGER_LAST_UNITS - 1));
    if (full > 0)
      fail($sformatf("read tenant 1 was full in %0d of %0d mid-slot read-backs while a longer demand waited", full,
                     LONGER_LAST_UNITS - 1));
    drain(8 * slot_length);
    read_node_state(LANE, HOLD_TENANT, value);
    final_checks(lane_deferrals(LANE, earlier) + 1, 0);
  endtask

  // Shorter demands through a hold, at slot_shift 1. A node that holds for another queue pays a shorter
  // demand once its balance covers that demand and the held one, less the VM's ceiling, and keeps its
  // hold. In each part the holding nodes are written early in a slot, a 64-unit demand sent in the
  // slot's second node tick is refused and takes the hold, and fresh queues under the node then demand
  // 1 and 2 units in turn at set node ticks. The bench's rules tell each outcome from the tracked
  // balances. A demand that the node can pay together with the held one must be granted at its first
  // selection, and any other must be deferred and granted in the slot that the rules give. The hold
  // must stay with its holder through all of them, and the holder must be granted when it returns.
  //
  // Tenant, read lane. Tenant 1 refills 256 bytes per node tick up to its burst of 8,448 bytes and VM 1
  // 64 bytes, and both are written empty. Queue 0FA under VM 1 takes both holds and waits four slots for
  // VM 1, while the tenant covers 4,224 bytes early in the second slot and reaches its burst early in the
  // third. Queues under the ample VM 2 demand in node ticks 4, 9 and 14 of each slot, so the three of
  // the first slot are deferred and the other nine granted. The tenant, read back after each demand,
  // must not be at its burst while one of them waits.
  //
  // VM, write lane. VM 4 refills 128 bytes per node tick with a ceiling of 1,024 bytes, under the ample
  // tenant 2, and is written with 896 bytes, so queue 1FA is 2,048 bytes short and waits two slots.
  // VM 4 covers the held demand less its ceiling (3,072 bytes) in node tick 17, counted from the
  // write's slot, and a shorter demand as well from tick 18. Of its queues' demands in ticks 5, 10, 15,
  // 17, 20, 23, 26 and 29, the first four are deferred and the last four granted, three of them while
  // the VM holds less than the two demands without the ceiling.
  //
  // Both levels, read lane. VM 5 is set up as VM 4 is, under tenant 3, which refills 128 bytes per node
  // tick as well. Both are written in one node tick, the tenant with 1,024 bytes more than the VM, so
  // queue 2FA is 2,048 bytes short at both and takes both holds, and both cover a shorter demand with
  // the held one from the same node tick on. Its queues demand in the ticks of VM 4's.
  localparam int SHORTER_TENANT_RATE = 256;
  localparam int SHORTER_QUEUE_RATE = 1000;
  localparam int SHORTER_RATE = 128;
  localparam int SHORTER_CEILING = 16;
  localparam longint SHORTER_VM_START = 896;
  localparam int SHORTER_HELD_UNITS = 64;
  localparam int SHORTER_HOLDER_INDEX = 12'h0FA;
  localparam int SHORTER_PROBE = 12'h0F0;
  localparam int SHORTER_PARTS = 3;
  localparam int SHORTER_SEND = 16;
  localparam int SHORTER_REPORTED = 2;
  localparam int SHORTER_SPREAD = 2;
  localparam int CEILING_VM = VM_BASE + 4;
  localparam int JOINT_VM = VM_BASE + 5;
  localparam int JOINT_TENANT = TENANT_BASE + 3;

  int     shorter_payable;
  int     shorter_at_once;
  int     shorter_other;
  int     shorter_deferred;
  int     shorter_moved;
  int     shorter_full;
  int     shorter_reads;
  int     shorter_epoch_off;
  longint shorter_low [QUEUES];
  longint shorter_deferrals [2];

  function automatic int shorter_holder(input int part);
    return part * 256 + SHORTER_HOLDER_INDEX;
  endfunction

  function automatic int shorter_queue(input int part, input int number);
    return (number % MIN_BANKS) * 256 + 12'h040 + 16 * part + number;
  endfunction

  function automatic int shorter_count(input int part);
    return part == 0 ? 12 : 8;
  endfunction

  // Demands that the node must pay with the held one, as worked out above
  function automatic int shorter_paid(input int part);
    return part == 0 ? 9 : 4;
  endfunction

  // Node ticks, counted from the start of the holder's slot, in which a part's shorter demands go out
  function automatic bit shorter_due(input int part, input int tick);
    if (part == 0) return tick < 64 && (tick % 16 == 4 || tick % 16 == 9 || tick % 16 == 14);
    return tick == 5 || tick == 10 || tick == 15 || tick == 17 || tick == 20 || tick == 23 || tick == 26 ||
           tick == 29;
  endfunction

  function automatic bit shorter_waiting(input int part, input int d);
    for (int number = 0; number < shorter_count(part); number++) begin
      if (outstanding[d][shorter_queue(part, number)]) return 1'b1;
    end
    return 1'b0;
  endfunction

  // The rules for a demand selected in cycle s0, from the tracked balances, with the bytes that its VM
  // and tenant hold for another queue. Each part has at most three refusals a slot, so the pace floor
  // stays at one slot.
  function automatic int rules_wait(input int d, input int queue, input int units, input longint s0,
                                    input longint vm_held, input longint tenant_held, input bit holder_vm,
                                    output bit vm_take, output bit tenant_take);
    int vm = node_parent[d][queue];
    int tenant = node_parent[d][vm];
    bit paced;
    return decide_wait(64 * longint'(units), level_at(d, queue, 0, (s0 + 3) >>> 9), level_at(d, vm, 0, (s0 + 9) >>> 6),
                       level_at(d, tenant, 0, (s0 + 9) >>> 6), node_ceiling[d][queue], node_ceiling[d][vm],
                       node_rate[d][queue], node_rate[d][vm], node_rate[d][tenant], vm_held, tenant_held, holder_vm,
                       0, slot_shift, slot_offset(s0, slot_shift, 1'b0),
                       slot_offset(s0, slot_shift, 1'b1), vm_take, tenant_take, paced);
  endfunction

  // The rules must give one outcome for selections a couple of cycles either side of s0
  task automatic spread_wait(input int d, input int queue, input int units, input longint s0, input longint vm_held,
                             input longint tenant_held, input bit holder_vm, output int slots, output bit vm_take,
                             output bit tenant_take);
    string listed = "";
    bit spread = 1'b0;
    slots = rules_wait(d, queue, units, s0, vm_held, tenant_held, holder_vm, vm_take, tenant_take);
    for (int shift = -SHORTER_SPREAD; shift <= SHORTER_SPREAD; shift++) begin
      bit other_vm;
      bit other_tenant;
      int other = rules_wait(d, queue, units, s0 + shift, vm_held, tenant_held, holder_vm, other_vm, other_tenant);
      if (other != slots || other_vm != vm_take || other_tenant != tenant_take) spread = 1'b1;
      listed = {listed, $sformatf(" %0d", other)};
    end
    if (spread)
      fail($sformatf("%s demand of queue %03h: the rules give waits%s for selections %0d to %0d cycles around %0d",
                     lane_name(d), queue, listed, -SHORTER_SPREAD, SHORTER_SPREAD, s0));
  endtask

  // Waits for a cycle of the part's schedule
  task automatic shorter_at(input longint cycle, input string label);
    if (now_value() > cycle) fail($sformatf("%s was due at %0d and went out at %0d", label, cycle, now_value()));
    while (now_value() < cycle) step();
  endtask

  function automatic longint read_level(input int d, input int node, input logic [63:0] value, input longint done);
    longint tick_now = done >>> 6;
    longint stored = tick_now - ((tick_now - longint'(value[42:23])) & ((longint'(1) << 20) - 1));
    longint level = longint'(signed'(value[22:0])) + node_rate[d][node] * (tick_now - stored);
    return level > node_burst[d][node] ? node_burst[d][node] : level;
  endfunction

  // A holding node, read back mid-slot. The holder took the tenant's hold once since the tenant's state
  // write, which gives the tenant and the holder's VM epoch 1, and a VM hold alone under a tenant that
  // never takes one leaves the VM at 0.
  task automatic shorter_hold_read(input int part, input int d, input int node, input int holder, input int epoch);
    logic [63:0] value;
    read_node_state(d, node, value);
    shorter_reads++;
    if (int'(value[63:61]) != epoch) begin
      shorter_epoch_off++;
      if (shorter_epoch_off <= SHORTER_REPORTED)
        fail($sformatf("%s %s reads %h at %0d, expected hold epoch %0d", lane_name(d), node_name(node), value,
                       scratch_done, epoch));
    end
    if (!value[54] || value[53:43] != holder || value[60:55] != SHORTER_HELD_UNITS - 1) begin
      shorter_moved++;
      if (shorter_moved <= SHORTER_REPORTED)
        fail($sformatf("%s %s reads %h at %0d, expected its hold for the %0d-unit demand of queue %03h",
                       lane_name(d), node_name(node), value, scratch_done, SHORTER_HELD_UNITS, holder));
    end
    if (shorter_waiting(part, d) && read_level(d, node, value, scratch_done) >= node_burst[d][node]) begin
      shorter_full++;
      if (shorter_full <= SHORTER_REPORTED)
        fail($sformatf("%s %s holds its burst of %0d bytes at %0d while a shorter demand under it waits",
                       lane_name(d), node_name(node), node_burst[d][node], scratch_done));
    end
  endtask

  task automatic shorter_demand(input int part, input int d, input int number, input longint vm_held,
                                input longint tenant_held, input longint select_delay);
    longint slot_length = longint'(1) << (9 + slot_shift);
    int holder = shorter_holder(part);
    int queue = shorter_queue(part, number);
    int units = 1 + number % 2;
    int vm = node_parent[d][queue];
    int tenant = node_parent[d][vm];
    int slots;
    bit vm_take;
    bit tenant_take;
    longint s0;
    string balances;
    send_demand(d, queue, units, DEMAND_NORMAL);
    while (!outstanding[d][queue]) step();
    s0 = outstanding_since[d][queue] + select_delay;
    // The shorter demands are the holder's siblings, or under a VM whose state word was written, so a
    // tenant that holds asks their VM for its held demand
    spread_wait(d, queue, units, s0, vm_held, tenant_held, 1'b1, slots, vm_take, tenant_take);
    balances = $sformatf("%s had %0d and %s %0d bytes", node_name(vm), level_at(d, vm, 0, (s0 + 9) >>> 6),
                         node_name(tenant), level_at(d, tenant, 0, (s0 + 9) >>> 6));
    if (vm_take || tenant_take)
      fail($sformatf("the rules give a hold to the %0d-unit demand of queue %03h, where %s", units, queue, balances));
    shorter_low[queue] = -1;
    if (slots > 0) shorter_low[queue] = (((s0 + 12) >>> (9 + slot_shift)) + slots) * slot_length;
    run_cycles(40);

    if (slots == 0) begin
      shorter_payable++;
      if (!outstanding[d][queue] && last_grant_s0[d][queue] - outstanding_since[d][queue] <= FIRST_SELECTION_BOUND)
        shorter_at_once++;
      else if (shorter_payable - shorter_at_once <= SHORTER_REPORTED)
        fail($sformatf("%s %0d-unit demand of queue %03h, moved at %0d, not granted at its first selection, where %s",
                       lane_name(d), units, queue, outstanding_since[d][queue], balances));
    end else begin
      shorter_other++;
      shorter_deferrals[d]++;
      if (outstanding[d][queue])
        shorter_deferred++;
      else
        fail($sformatf("%s %0d-unit demand of queue %03h granted at its first selection, where %s, too few for it and the held demand",
                       lane_name(d), units, queue, balances));
    end

    if (vm_held != 0) shorter_hold_read(part, d, vm, holder, tenant_held != 0 ? 1 : EPOCH_NONE);
    if (tenant_held != 0) shorter_hold_read(part, d, tenant, holder, 1);
  endtask

  // One part. The caller writes the holding nodes in the first node tick of the slot that starts at
  // start. takes gives the holds that the 64-unit demand must take, VM first.
  task automatic shorter_part(input int part, input int d, input int vm, input longint start, input bit [1:0] takes,
                              input longint select_delay);
    longint slot_length = longint'(1) << (9 + slot_shift);
    int holder = shorter_holder(part);
    int holder_vm = node_parent[d][holder];
    int tenant = node_parent[d][vm];
    int last_tick = part == 0 ? 63 : 31;
    int number = 0;
    int slots;
    int late = 0;
    bit vm_take;
    bit tenant_take;
    longint s0;
    longint holder_low;
    longint limit;
    longint vm_held;
    longint tenant_held;
    logic [63:0] value;
    string name = node_name(tenant);
    if (takes[1] && vm == holder_vm) name = takes[0] ? $sformatf("%s and %s", node_name(vm), node_name(tenant)) : node_name(vm);
    shorter_payable = 0;
    shorter_at_once = 0;
    shorter_other = 0;
    shorter_deferred = 0;
    shorter_moved = 0;
    shorter_full = 0;
    shorter_reads = 0;
    shorter_epoch_off = 0;

    // The hold
    shorter_at(start + 64 + SHORTER_SEND, $sformatf("the demand of queue %03h", holder));
    send_demand(d, holder, SHORTER_HELD_UNITS, DEMAND_NORMAL);
    while (!outstanding[d][holder]) step();
    s0 = outstanding_since[d][holder] + select_delay;
    spread_wait(d, holder, SHORTER_HELD_UNITS, s0, 0, 0, 1'b1, slots, vm_take, tenant_take);
    if (slots == 0 || {vm_take, tenant_take} != takes)
      fail($sformatf("the rules give the %0d-unit demand of queue %03h a wait of %0d and holds %b, expected a refusal and holds %b",
                     SHORTER_HELD_UNITS, holder, slots, {vm_take, tenant_take}, takes));
    holder_low = (((s0 + 12) >>> (9 + slot_shift)) + slots) * slot_length;
    shorter_deferrals[d]++;
    run_cycles(30);
    if (takes[1]) shorter_hold_read(part, d, holder_vm, holder, takes[0] ? 1 : EPOCH_NONE);
    if (takes[0]) shorter_hold_read(part, d, tenant, holder, 1);
    vm_held = takes[1] && vm == holder_vm ? 64 * SHORTER_HELD_UNITS : 0;
    tenant_held = takes[0] ? 64 * SHORTER_HELD_UNITS : 0;

    // Shorter demands of other queues
    for (int tick = 2; tick <= last_tick; tick++) begin
      if (!shorter_due(part, tick)) continue;
      shorter_at(start + 64 * tick + SHORTER_SEND, $sformatf("the demand of queue %03h", shorter_queue(part, number)));
      shorter_demand(part, d, number, vm_held, tenant_held, select_delay);
      number++;
    end

    // The holder's return, and every deferred demand in its slot
    wait_granted(d, holder, 8 * slot_length);
    if (outstanding[d][holder])
      fail($sformatf("%s demand of queue %03h, due back at %0d, not granted by %0d", lane_name(d), holder, holder_low,
                     now_value()));
    else if (last_grant_s0[d][holder] < holder_low || last_grant_s0[d][holder] >= holder_low + WAKE_BOUND)
      fail($sformatf("%s demand of queue %03h selected at %0d, due back at %0d", lane_name(d), holder,
                     last_grant_s0[d][holder], holder_low));
    limit = now_value() + 9 * slot_length;
    while (shorter_waiting(part, d) && now_value() < limit) step();
    for (int count = 0; count < number; count++) begin
      int queue = shorter_queue(part, count);
      if (outstanding[d][queue]) begin
        fail($sformatf("%s demand of queue %03h not granted by %0d", lane_name(d), queue, now_value()));
      end else if (shorter_low[queue] >= 0 && (last_grant_s0[d][queue] < shorter_low[queue] ||
                                               last_grant_s0[d][queue] >= shorter_low[queue] + WAKE_BOUND)) begin
        late++;
        if (late <= SHORTER_REPORTED)
          fail($sformatf("%s deferred demand of queue %03h selected at %0d, due back at %0d", lane_name(d), queue,
                         last_grant_s0[d][queue], shorter_low[queue]));
      end
    end

    // The holder's decision ended its holds and cleared its VM's epoch. The tenant keeps a nonzero one.
    if (takes[1]) begin
      read_node_state(d, holder_vm, value);
      if (value[54])
        fail($sformatf("%s %s reads %h after queue %03h was granted", lane_name(d), node_name(holder_vm), value, holder));
      expect_epoch(d, holder_vm, value, EPOCH_NONE, $sformatf("after queue %03h was granted", holder));
    end
    if (takes[0]) begin
      read_node_state(d, tenant, value);
      if (value[54])
        fail($sformatf("%s %s reads %h after queue %03h was granted", lane_name(d), node_name(tenant), value, holder));
      if (value[63:61] == 3'(EPOCH_NONE))
        fail($sformatf("%s %s reads %h after queue %03h was granted, expected a hold epoch of 1 to 7", lane_name(d),
                       node_name(tenant), value, holder));
    end
    if (shorter_epoch_off > 0)
      fail($sformatf("%s %s: hold epoch off in %0d of %0d read-backs", lane_name(d), name, shorter_epoch_off,
                     shorter_reads));

    $display("%s %s holding for queue %03h: %0d of %0d shorter demands that it could pay with the held one granted at their first selection, %0d of %0d others deferred",
             lane_name(d), name, holder, shorter_at_once, shorter_payable, shorter_deferred, shorter_other);
    $display("%s %s: hold kept in %0d of %0d read-backs, at its burst with a demand waiting in %0d",
             lane_name(d), name, shorter_reads - shorter_moved, shorter_reads, shorter_full);
    if (shorter_payable != shorter_paid(part) || shorter_other != number - shorter_paid(part))
      fail($sformatf("%s %s: the rules pay %0d and refuse %0d of the shorter demands, expected %0d and %0d",
                     lane_name(d), name, shorter_payable, shorter_other, shorter_paid(part),
                     number - shorter_paid(part)));
    if (shorter_payable > shorter_at_once)
      fail($sformatf("%0d of %0d shorter demands that %s could pay with the held one were not granted at their first selection",
                     shorter_payable - shorter_at_once, shorter_payable, name));
    if (shorter_full > 0)
      fail($sformatf("%s %s was at its burst in %0d of %0d read-backs while a shorter demand waited", lane_name(d),
                     name, shorter_full, shorter_reads));
    if (late > 0)
      fail($sformatf("%0d of %0d deferred shorter demands under %s were not granted in the slot that the rules give",
                     late, shorter_other, name));
  endtask

  // Shorter demands decided back to back. Three 1-unit demands of queues under one VM, one queue in
  // each bank, move in consecutive cycles, so they are decided in consecutive cycles and the second
  // and the third take the VM and tenant words from the decision just ahead of them. The node that
  // holds is written early in a slot with a hold for queue 07F, which never demands, and the VM with
  // a balance that covers a 1-unit demand and the held one less its ceiling, with 96 bytes to spare
  // in the slot's third node tick. The demands are decided in that tick, so the first two must be
  // granted at their first selection and the third, 32 bytes short, deferred. One slot of refill
  // then covers it, and it must be granted at its return while the hold stays in place.
  //
  // VM hold. VM 6 refills 32 bytes per node tick with a ceiling of 1,024 bytes under the ample
  // tenant 2, and holds for a 63-unit demand. The held length is odd because the unit count's low
  // bit is the one that the 64-unit demands of the other parts leave at zero.
  //
  // Tenant hold. Tenant 4 has the ample rate and burst and holds for a 64-unit demand, so it can pay
  // every candidate together with it, and VM 7 under it is set up as VM 6 without a hold. The hold is
  // written, so the tenant's hold epoch is 0 and it asks every candidate's VM. It then pays a candidate
  // only while VM 7 covers it and the tenant's held demand less its ceiling.
  localparam int FORWARD_RATE = 32;
  localparam int FORWARD_VM_UNITS = 63;
  localparam int FORWARD_TICK = 2;
  localparam int FORWARD_SEND = 8;
  localparam longint FORWARD_SPARE = 96;
  localparam int FORWARD_HOLDER = 12'h07F;
  localparam int FORWARD_INDEX = 12'h070;
  localparam int FORWARD_VM = VM_BASE + 6;
  localparam int FORWARD_CHILD = VM_BASE + 7;
  localparam int FORWARD_TENANT = TENANT_BASE + 4;

  function automatic int forward_queue(input int node, input int bank);
    return bank * 256 + FORWARD_INDEX + (node == FORWARD_TENANT ? 1 : 0);
  endfunction

  // A node state word that holds for another queue's demand
  task automatic write_held_state(input int d, input int node, input longint balance, input int holder,
                                  input int units);
    longint tick = now_value() >>> 6;
    write_word(node >= TENANT_BASE ? TARGET_TENANT_STATE : TARGET_VM_STATE, 1'(d),
               node >= TENANT_BASE ? node - TENANT_BASE : node - VM_BASE,
               {3'd0, 6'(units - 1), 1'b1, 11'(holder), 20'(tick), 23'(balance)});
    history_reset(d, node, scratch_accept, balance, tick);
    // A tenant that already held for that queue keeps its epoch
    history_epoch[d][node][0] |= epoch_before_write[d][node];
  endtask

  // node is the node that holds, VM 6 or tenant 4
  task automatic forward_case(input int d, input int node, input longint select_delay);
    longint slot_length = longint'(1) << (9 + slot_shift);
    bit vm_level = node < TENANT_BASE;
    int vm = vm_level ? FORWARD_VM : FORWARD_CHILD;
    int tenant = node_parent[d][vm];
    int units = vm_level ? FORWARD_VM_UNITS : SHORTER_HELD_UNITS;
    longint held = 64 * longint'(units);
    longint start;
    longint tick;
    longint v;
    longint t;
    longint s0 [MIN_BANKS];
    int slots [MIN_BANKS];
    string balances [MIN_BANKS];
    string outcome = "";
    bit vm_take;
    bit tenant_take;
    bit paced;
    logic [63:0] value;

    // The hold and the VM's balance
    align_to_slot(4, 12);
    start = now_value() / slot_length * slot_length;
    tick = (start >>> 6) + FORWARD_TICK;
    if (!vm_level) write_held_state(d, tenant, node_burst[d][tenant], FORWARD_HOLDER, units);
    v = 64 + held - node_ceiling[d][vm] + FORWARD_SPARE - FORWARD_RATE * (tick - (now_value() >>> 6));
    if (vm_level) write_held_state(d, vm, v, FORWARD_HOLDER, units);
    else write_node_state(d, vm, v);

    // Three demands in consecutive cycles, banks 0 to 2
    shorter_at(start + 64 * FORWARD_TICK + FORWARD_SEND, $sformatf("the demand of queue %03h", forward_queue(node, 0)));
    for (int bank = MIN_BANKS - 1; bank >= 0; bank--) send_demand(d, forward_queue(node, bank), 1, DEMAND_NORMAL);
    while (!outstanding[d][forward_queue(node, MIN_BANKS - 1)]) step();

    // The rules for each decision, after the grants ahead of it
    v = level_at(d, vm, 0, tick);
    t = level_at(d, tenant, 0, tick);
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      int queue = forward_queue(node, bank);
      s0[bank] = outstanding_since[d][queue] + select_delay;
      if (outstanding_since[d][queue] != outstanding_since[d][forward_queue(node, 0)] + bank)
        fail($sformatf("%s demand of queue %03h moved at %0d, not %0d cycles after queue %03h's at %0d", lane_name(d),
                       queue, outstanding_since[d][queue], bank, forward_queue(node, 0),
                       outstanding_since[d][forward_queue(node, 0)]));
      if (((s0[bank] + 9 - SHORTER_SPREAD) >>> 6) != tick || ((s0[bank] + 9 + SHORTER_SPREAD) >>> 6) != tick)
        fail($sformatf("%s demand of queue %03h selected at %0d, so not decided well inside node tick %0d", lane_name(d),
                       queue, s0[bank], tick));
      balances[bank] = $sformatf("%s had %0d and %s %0d bytes", node_name(vm), v, node_name(tenant), t);
      slots[bank] = decide_wait(64, level_at(d, queue, 0, (s0[bank] + 3) >>> 9), v, t, node_ceiling[d][queue],
                                node_ceiling[d][vm], node_rate[d][queue], node_rate[d][vm], node_rate[d][tenant],
                                vm_level ? held : 0, vm_level ? 0 : held, 1'b1, 0, slot_shift,
                                slot_offset(s0[bank], slot_shift, 1'b0), slot_offset(s0[bank], slot_shift, 1'b1),
                                vm_take, tenant_take, paced);
      if ((slots[bank] == 0) != (bank < MIN_BANKS - 1) || vm_take || tenant_take)
        fail($sformatf("the rules give the demand of queue %03h a wait of %0d and holds %b, where %s, expected %s",
                       queue, slots[bank], {vm_take, tenant_take}, balances[bank],
                       bank < MIN_BANKS - 1 ? "a grant" : "a refusal for the hold"));
      if (slots[bank] == 0) begin
        v -= 64;
        t -= 64;
      end
    end
    run_cycles(40);

    // Outcomes
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      int queue = forward_queue(node, bank);
      outcome = {outcome, outstanding[d][queue] ? " deferred" : " granted"};
      if (slots[bank] == 0) begin
        if (outstanding[d][queue] || last_grant_s0[d][queue] - outstanding_since[d][queue] > FIRST_SELECTION_BOUND)
          fail($sformatf("%s 1-unit demand of queue %03h, number %0d of %0d under %s decided back to back, not granted at its first selection, where %s",
                         lane_name(d), queue, bank + 1, MIN_BANKS, node_name(vm), balances[bank]));
      end else begin
        shorter_deferrals[d]++;
        if (!outstanding[d][queue]) begin
          fail($sformatf("%s 1-unit demand of queue %03h, number %0d of %0d under %s decided back to back, granted at its first selection, where %s, too few for it and the held demand",
                         lane_name(d), queue, bank + 1, MIN_BANKS, node_name(vm), balances[bank]));
        end else begin
          window_armed[d][queue] = 1'b1;
          window_low[d][queue] = (((s0[bank] + 12) >>> (9 + slot_shift)) + slots[bank]) * slot_length;
          window_high[d][queue] = window_low[d][queue] + WAKE_BOUND;
        end
      end
    end
    if (!outstanding[d][forward_queue(node, 0)] && !outstanding[d][forward_queue(node, 1)] &&
        last_grant_s0[d][forward_queue(node, 1)] != last_grant_s0[d][forward_queue(node, 0)] + 1)
      fail($sformatf("%s demands of queues %03h and %03h selected at %0d and %0d, not in consecutive cycles", lane_name(d),
                     forward_queue(node, 0), forward_queue(node, 1), last_grant_s0[d][forward_queue(node, 0)],
                     last_grant_s0[d][forward_queue(node, 1)]));
    read_node_state(d, node, value);
    if (!value[54] || value[53:43] != FORWARD_HOLDER || value[60:55] != units - 1)
      fail($sformatf("%s %s reads %h after the demands decided back to back, expected its hold for queue %03h",
                     lane_name(d), node_name(node), value, FORWARD_HOLDER));
    // Nothing takes the tenant's hold, and tenant 2 above VM 6 never takes one, so both read epoch 0
    expect_epoch(d, node, value, EPOCH_NONE, "after the demands decided back to back");
    $display("%s %s holding for a %0d-unit demand, 1-unit demands decided back to back in node tick %0d:%s",
             lane_name(d), node_name(node), units, tick, outcome);

    // The return of the deferred demand
    if (outstanding[d][forward_queue(node, MIN_BANKS - 1)]) begin
      wait_granted(d, forward_queue(node, MIN_BANKS - 1), 3 * slot_length);
      if (outstanding[d][forward_queue(node, MIN_BANKS - 1)])
        fail($sformatf("%s deferred demand of queue %03h not granted by %0d", lane_name(d),
                       forward_queue(node, MIN_BANKS - 1), now_value()));
    end
  endtask

  task automatic test_hold_shorter();
    longint slot_length;
    longint select_delay [2];
    longint start;
    logic [63:0] earlier;
    int node_burst_units;
    logic [59:0] queue_limits;
    watchdog_cycles = 40000;
    startup(10);
    set_slot_shift(1);
    slot_length = longint'(1) << (9 + slot_shift);
    node_burst_units = node_burst_floor(SHORTER_RATE, slot_shift);
    queue_limits = queue_limits_word(SHORTER_QUEUE_RATE, queue_burst_floor(SHORTER_QUEUE_RATE, slot_shift), 0);
    configure_tenant(HOLD_TENANT, vm_word(SHORTER_TENANT_RATE, node_burst_floor(SHORTER_TENANT_RATE, slot_shift), 0, 0));
    configure_tenant(AMPLE_TENANT, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, 0));
    configure_tenant(JOINT_TENANT, vm_word(SHORTER_RATE, node_burst_units, 0, 0));
    configure_vm(HOLD_VM, vm_word(SLOW_NODE_RATE, node_burst_floor(SLOW_NODE_RATE, slot_shift), 0,
                                  HOLD_TENANT - TENANT_BASE));
    configure_vm(SIBLING_VM, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, HOLD_TENANT - TENANT_BASE));
    configure_vm(AMPLE_VM, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, AMPLE_TENANT - TENANT_BASE));
    configure_vm(CEILING_VM, vm_word(SHORTER_RATE, node_burst_units, SHORTER_CEILING, AMPLE_TENANT - TENANT_BASE));
    configure_vm(JOINT_VM, vm_word(SHORTER_RATE, node_burst_units, SHORTER_CEILING, JOINT_TENANT - TENANT_BASE));
    configure_tenant(FORWARD_TENANT, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, 0));
    configure_vm(FORWARD_VM, vm_word(FORWARD_RATE, node_burst_floor(FORWARD_RATE, slot_shift), SHORTER_CEILING,
                                     AMPLE_TENANT - TENANT_BASE));
    configure_vm(FORWARD_CHILD, vm_word(FORWARD_RATE, node_burst_floor(FORWARD_RATE, slot_shift), SHORTER_CEILING,
                                        FORWARD_TENANT - TENANT_BASE));
    for (int node = HOLD_VM; node <= FORWARD_CHILD; node++) fill_node(node);
    configure_queue(SHORTER_PROBE, queue_limits, AMPLE_VM);
    fill_queue(SHORTER_PROBE);
    for (int part = 0; part < SHORTER_PARTS; part++) begin
      int vm = part == 0 ? SIBLING_VM : part == 1 ? CEILING_VM : JOINT_VM;
      configure_queue(shorter_holder(part), queue_limits, part == 0 ? HOLD_VM : vm);
      fill_queue(shorter_holder(part));
      for (int number = 0; number < shorter_count(part); number++) begin
        configure_queue(shorter_queue(part, number), queue_limits, vm);
        fill_queue(shorter_queue(part, number));
      end
    end
    for (int bank = 0; bank < MIN_BANKS; bank++) begin
      configure_queue(forward_queue(FORWARD_VM, bank), queue_limits, FORWARD_VM);
      configure_queue(forward_queue(FORWARD_TENANT, bank), queue_limits, FORWARD_CHILD);
      fill_queue(forward_queue(FORWARD_VM, bank));
      fill_queue(forward_queue(FORWARD_TENANT, bank));
    end
    measure_select_delay(0, SHORTER_PROBE, select_delay[0]);
    measure_select_delay(1, SHORTER_PROBE, select_delay[1]);
    read_register(6, earlier);
    shorter_deferrals[0] = 0;
    shorter_deferrals[1] = 0;

    // Tenant
    align_to_slot(4, 12);
    start = now_value() / slot_length * slot_length;
    write_node_state(0, HOLD_TENANT, 0);
    write_node_state(0, HOLD_VM, 0);
    shorter_part(0, 0, SIBLING_VM, start, 2'b11, select_delay[0]);

    // VM with a ceiling
    align_to_slot(4, 12);
    start = now_value() / slot_length * slot_length;
    write_node_state(1, CEILING_VM, SHORTER_VM_START);
    shorter_part(1, 1, CEILING_VM, start, 2'b10, select_delay[1]);

    // Both levels, from one node tick
    align_to_slot(4, 12);
    start = now_value() / slot_length * slot_length;
    write_node_state(0, JOINT_VM, SHORTER_VM_START);
    write_node_state(0, JOINT_TENANT, SHORTER_VM_START + 64 * SHORTER_CEILING);
    if (current_time(0, JOINT_VM) != current_time(0, JOINT_TENANT))
      fail("VM 5 and tenant 3 written in different node ticks");
    shorter_part(2, 0, JOINT_VM, start, 2'b11, select_delay[0]);

    // Back to back, write lane first
    for (int d = 1; d >= 0; d--) begin
      forward_case(d, FORWARD_VM, select_delay[d]);
      forward_case(d, FORWARD_TENANT, select_delay[d]);
    end

    drain(4000);
    final_checks(lane_deferrals(0, earlier) + shorter_deferrals[0], lane_deferrals(1, earlier) + shorter_deferrals[1]);
  endtask

  // Exact waits at slot_shift 0, where a slot is one queue tick and eight node ticks.
  //
  // VM level, read lane. VM 1 refills 17 bytes per node tick and is written 900 bytes in the sixth or
  // seventh node tick of a slot. A 15-unit demand is then 43 to 60 bytes short and can pay three or
  // four node ticks on, in the next slot, so it must wait two slots and be granted at that return.
  //
  // Queue level, write lane. Queue 10D refills 1,000 bytes per queue tick and is written 47 bytes early
  // in a tick. A 32-unit demand is 2,001 bytes short, can pay three ticks on, and must wait three slots.
  //
  // Each is run at four cycles of the slot, and each run must count exactly one deferral and be granted
  // soon after the boundary that the rules give.
  localparam int EXACT_VM = VM_BASE + 1;
  localparam int EXACT_TENANT = TENANT_BASE + 2;
  localparam int EXACT_VM_QUEUE = 12'h00A;
  localparam int EXACT_QUEUE = 12'h10D;
  localparam int EXACT_VM_RATE = 17;
  localparam longint EXACT_VM_BALANCE = 900;
  localparam int EXACT_VM_UNITS = 15;
  localparam int EXACT_VM_WAIT = 2;
  localparam int EXACT_QUEUE_RATE = 1000;
  localparam longint EXACT_QUEUE_BALANCE = 47;
  localparam int EXACT_QUEUE_UNITS = 32;
  localparam int EXACT_QUEUE_WAIT = 3;
  localparam int EXACT_CASES = 4;
  // Cycles of the slot where the state is written
  localparam int EXACT_VM_FIRST = 380;
  localparam int EXACT_QUEUE_FIRST = 16;
  localparam int EXACT_STEP = 6;
  // The selection can move a couple of cycles with the engines, so the rules must give one wait
  // over this range
  localparam int EXACT_SPREAD = 2;

  // Cycles from a demand's move to its selection in an idle bank, from a grant at the first selection
  task automatic measure_select_delay(input int d, input int queue, output longint delay);
    demand_at_once(d, queue, 1);
    delay = last_grant_s0[d][queue] - outstanding_since[d][queue];
    $display("%s demand of queue %03h selected %0d cycles after it moved", lane_name(d), queue, delay);
  endtask

  // The deferral count is read before the state write, so that the demand follows the write closely
  task automatic exact_case(input int d, input int queue, input int units, input longint select_delay,
                            input int expected_wait, input logic [63:0] earlier, input string label);
    longint slot_length = longint'(1) << (9 + slot_shift);
    int vm = node_parent[d][queue];
    int tenant = node_parent[d][vm];
    longint length = 64 * longint'(units);
    longint s0;
    int waits [2 * EXACT_SPREAD + 1];
    bit spread = 1'b0;
    string listed = "";
    logic [63:0] later;
    bit vm_take;
    bit tenant_take;
    bit paced;
    send_demand(d, queue, units, DEMAND_NORMAL);
    while (!outstanding[d][queue]) step();
    s0 = outstanding_since[d][queue] + select_delay;
    for (int shift = -EXACT_SPREAD; shift <= EXACT_SPREAD; shift++) begin
      longint s = s0 + shift;
      waits[shift + EXACT_SPREAD] = decide_wait(length, level_at(d, queue, 0, (s + 3) >>> 9),
                                                level_at(d, vm, 0, (s + 9) >>> 6),
                                                level_at(d, tenant, 0, (s + 9) >>> 6), node_ceiling[d][queue],
                                                node_ceiling[d][vm], node_rate[d][queue], node_rate[d][vm],
                                                node_rate[d][tenant], 0, 0, 1'b1, 0, slot_shift,
                                                slot_offset(s, slot_shift, 1'b0), slot_offset(s, slot_shift, 1'b1),
                                                vm_take, tenant_take, paced);
      if (waits[shift + EXACT_SPREAD] != expected_wait) spread = 1'b1;
      listed = {listed, $sformatf(" %0d", waits[shift + EXACT_SPREAD])};
    end
    if (spread)
      fail($sformatf("%s: the rules give waits%s for selections %0d to %0d cycles around %0d, expected %0d throughout",
                     label, listed, -EXACT_SPREAD, EXACT_SPREAD, s0, expected_wait));
    window_armed[d][queue] = 1'b1;
    window_low[d][queue] = (((s0 + 12) >>> (9 + slot_shift)) + waits[EXACT_SPREAD]) * slot_length;
    window_high[d][queue] = window_low[d][queue] + WAKE_BOUND;
    $display("%s: demand moved at %0d, due back at %0d", label, outstanding_since[d][queue], window_low[d][queue]);
    wait_granted(d, queue, 9 * slot_length);
    read_register(6, later);
    if (outstanding[d][queue])
      fail($sformatf("%s: demand of queue %03h not granted within 9 slots", label, queue));
    if (lane_deferrals(d, later) - lane_deferrals(d, earlier) != 1)
      fail($sformatf("%s: %0d %s deferrals of queue %03h, expected one", label, lane_deferrals(d, later) -
                     lane_deferrals(d, earlier), lane_name(d), queue));
  endtask

  task automatic test_wait_exact();
    longint slot_length;
    longint select_delay;
    logic [63:0] earlier;
    logic [63:0] top = vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, EXACT_TENANT - TENANT_BASE);
    watchdog_cycles = 60000;
    startup(10);
    set_slot_shift(0);
    slot_length = longint'(1) << (9 + slot_shift);
    configure_tenant(EXACT_TENANT, vm_word(TOP_NODE_RATE, TOP_NODE_BURST, 0, 0));
    configure_vm(EXACT_VM, vm_word(EXACT_VM_RATE, node_burst_floor(EXACT_VM_RATE, 0), 0, EXACT_TENANT - TENANT_BASE));
    configure_vm(AMPLE_VM, top);
    fill_node(EXACT_VM);
    fill_node(AMPLE_VM);
    configure_queue(EXACT_VM_QUEUE, top_queue_limits(), EXACT_VM);
    configure_queue(EXACT_QUEUE, queue_limits_word(EXACT_QUEUE_RATE, queue_burst_floor(EXACT_QUEUE_RATE, 0), 0),
                    AMPLE_VM);
    fill_queue(EXACT_VM_QUEUE);
    fill_queue(EXACT_QUEUE);

    // VM level
    measure_select_delay(0, EXACT_VM_QUEUE, select_delay);
    for (int number = 0; number < EXACT_CASES; number++) begin
      int cycle = EXACT_VM_FIRST + EXACT_STEP * number;
      read_register(6, earlier);
      while (now_value() % slot_length != cycle) step();
      write_node_state(0, EXACT_VM, EXACT_VM_BALANCE);
      exact_case(0, EXACT_VM_QUEUE, EXACT_VM_UNITS, select_delay, EXACT_VM_WAIT, earlier,
                 $sformatf("VM 1 written at cycle %0d of its slot", cycle));
    end

    // VM level in the write lane
    measure_select_delay(1, EXACT_VM_QUEUE, select_delay);
    for (int number = 0; number < EXACT_CASES; number++) begin
      int cycle = EXACT_VM_FIRST + EXACT_STEP * number;
      read_register(6, earlier);
      while (now_value() % slot_length != cycle) step();
      write_node_state(1, EXACT_VM, EXACT_VM_BALANCE);
      exact_case(1, EXACT_VM_QUEUE, EXACT_VM_UNITS, select_delay, EXACT_VM_WAIT, earlier,
                 $sformatf("write lane VM 1 written at cycle %0d of its slot", cycle));
    end

    // Queue level
    measure_select_delay(1, EXACT_QUEUE, select_delay);
    for (int number = 0; number < EXACT_CASES; number++) begin
      int cycle = EXACT_QUEUE_FIRST + EXACT_STEP * number;
      read_register(6, earlier);
      while (now_value() % slot_length != cycle) step();
      write_queue_state(EXACT_QUEUE, node_burst[0][EXACT_QUEUE], EXACT_QUEUE_BALANCE, 1, 1);
      exact_case(1, EXACT_QUEUE, EXACT_QUEUE_UNITS, select_delay, EXACT_QUEUE_WAIT, earlier,
                 $sformatf("queue 10d written at cycle %0d of its tick", cycle));
    end
    drain(4000);
    final_checks(EXACT_CASES, 2 * EXACT_CASES);
  endtask

  // Sweep of a bank that nothing selects. After the initialization the bank sweeps in every twelfth
  // cycle until it runs 64 queues ahead, and from then on in the first free cycle after each 256-cycle
  // interval ends. The intervals count from the end of the initialization, so index 67 of the first
  // round is swept at now 1,281, each later index 256 cycles after the one before, and every index
  // again 65,536 cycles later.
  localparam int SWEEP_INTERVAL = 256;
  localparam longint SWEEP_ROUND = 65536;
  localparam int SWEEP_FIRST_INDEX = 67;
  localparam longint SWEEP_FIRST_NOW = 1281;

  function automatic longint idle_sweep_now(input int index, input longint after);
    longint sweep = SWEEP_FIRST_NOW + SWEEP_INTERVAL * longint'(index - SWEEP_FIRST_INDEX);
    while (sweep < after) sweep += SWEEP_ROUND;
    return sweep;
  endfunction

  // Sweep timing seen at the ports. A state write holds off the sweep of its queue from its slot to
  // its landing, 18 cycles after its request moved, and a sweep after the landing refills the written
  // word. Two queues that nothing configures (burst 0) are written with 100 bytes, one landing just
  // before its sweep and one in the cycle of its sweep or just after, and must read back refilled to 0
  // and as written. The request port takes a request every other cycle, so each move is read back.
  localparam int WRITE_LANDS = 18;

  task automatic check_sweep_timing(input int queue);
    bit [1:0] seen = '0;
    logic [63:0] value;
    for (int k = 0; k < 2; k++) begin
      int probe = queue + k;
      longint sweep = idle_sweep_now(probe & 255, now_value() + 2 * WRITE_LANDS);
      longint tick;
      longint landed;
      bit refreshed;
      if (now_value() >= sweep - WRITE_LANDS - 3 + 2 * k)
        fail($sformatf("sweep timing probe of queue %h started late, at %0d", probe, now_value()));
      while (now_value() < sweep - WRITE_LANDS - 3 + 2 * k) step();
      tick = (now_value() + 1) >>> 9;
      write_word(TARGET_QUEUE_STATE, 1'b0, probe, {2{6'd0, 8'(tick), 18'd100}});
      landed = scratch_accept + WRITE_LANDS;
      refreshed = landed < sweep;
      seen[refreshed] = 1'b1;
      run_cycles(20);
      read_word(TARGET_QUEUE_STATE, 1'b0, probe, value);
      if (refreshed ? value[17:0] != 0 || value[49:32] != 0 : value != {2{6'd0, 8'(tick), 18'd100}})
        fail($sformatf("queue %h state write landed at %0d, the sweep was due at %0d, and the word reads %h",
                       probe, landed, sweep, value));
    end
    if (seen != 2'b11)
      fail($sformatf("sweep timing probes of queues %h and %h landed on one side of their sweeps", queue, queue + 1));
  endtask

  // A configuration access of one queue whose lock covers the sweep of that queue. The bank takes a
  // one-beat request 3 cycles after it moves and holds the queue until 18 cycles after it, with its
  // own slot at 7, so a request that moves 11 cycles before the sweep holds the queue from 7 cycles
  // before the sweep to 7 after. A wide write is taken 6 cycles later.
  localparam int LOCK_LEAD = 11;
  localparam int LOCK_LEAD_WIDE = 17;
  localparam int LOCK_SLACK = 2;

  task automatic access_over_sweep(input logic [3:0] opcode, input logic [3:0] target, input int queue,
                                   input logic [127:0] data, input longint sweep_now, output logic [63:0] read_low,
                                   output logic [63:0] read_high);
    longint lead = opcode == OPCODE_WRITE_WIDE ? LOCK_LEAD_WIDE : LOCK_LEAD;
    if (now_value() >= sweep_now - lead - 1)
      fail($sformatf("access to queue %h over the sweep at %0d started late, at %0d", queue, sweep_now, now_value()));
    while (now_value() < sweep_now - lead - 1) step();
    config_access(opcode, target, 1'b0, queue, data[63:0], data[127:64], STATUS_OK, read_low, read_high,
                  scratch_accept, scratch_done);
    // A request can wait a cycle or two for the port, and the lock then still spans the sweep
    if (scratch_accept < sweep_now - lead || scratch_accept > sweep_now - lead + LOCK_SLACK)
      fail($sformatf("access to queue %h moved at %0d, timed for %0d", queue, scratch_accept, sweep_now - lead));
  endtask

  // Queue 207 streams reads while its write half idles. The bank 0 queues stream reads at their
  // rate limit and, with the write engine ready in a quarter of the cycles, writes on borrowed
  // tokens that keep their write balances below the burst for the whole run. A debit lost to the sweep
  // then shows in a later read grant or in the write balances read back at the end.
  localparam int WRAP_QUEUE = 12'h207;
  localparam int WRAP_IDLE_INDEX = 250;

  // Bank 1 carries no traffic, so its idle queue is swept on the fixed schedule of an idle bank. Its
  // state is written low before one sweep, read while the next sweep reaches it, and read again
  // after the sweep after that, which is 256 queue ticks on from the first. Every read-back is held
  // to the refill rule from the written word, so a refresh lost to the read shows in the last one.
  // The two queues after it check the sweep timing at the ports first.
  localparam int WRAP_LOCK_QUEUE = 256 + WRAP_IDLE_INDEX;
  localparam int WRAP_LOCK_STEPS = 4;
  localparam int WRAP_LOCK_MARGIN = 1000;
  longint wrap_lock_sweep [WRAP_LOCK_STEPS];
  int     wrap_lock_step = 0;

  task automatic wrap_cycles(input longint cycles);
    longint stop = cycle_count + cycles;
    logic [63:0] value;
    logic [63:0] high;
    while (cycle_count < stop) begin
      if (wrap_lock_step < WRAP_LOCK_STEPS && now_value() >= wrap_lock_sweep[wrap_lock_step] - WRAP_LOCK_MARGIN) begin
        case (wrap_lock_step)
          0: write_queue_state(WRAP_LOCK_QUEUE, -2000, -1000, 1, 1);
          1: check_sweep_timing(WRAP_LOCK_QUEUE + 1);
          2: begin
            access_over_sweep(OPCODE_READ, TARGET_QUEUE_STATE, WRAP_LOCK_QUEUE, 0, wrap_lock_sweep[2], value, high);
            queue_readback(WRAP_LOCK_QUEUE, value, scratch_accept, scratch_done, 0);
          end
          default: begin
            while (now_value() < wrap_lock_sweep[3] + 40) step();
            config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, WRAP_LOCK_QUEUE, 0, 0, STATUS_OK, value, high,
                          scratch_accept, scratch_done);
            queue_readback(WRAP_LOCK_QUEUE, value, scratch_accept, scratch_done, 0);
          end
        endcase
        wrap_lock_step++;
      end else begin
        step();
      end
    end
  endtask

  task automatic test_wrap();
    logic [63:0] value;
    longint write_at;
    watchdog_cycles = 300000;
    startup(10);
    set_slot_shift(4);
    load_set("set_wrap", 8'h07, 256);
    select_traffic(0, 8'h05, 256, ROLE_SPECIAL);
    select_traffic(1, 8'h01, 256, ROLE_SPECIAL);
    fixed_units = 1;
    grant_ready_percent[1] = 25;
    wrap_lock_sweep[0] = idle_sweep_now(WRAP_IDLE_INDEX, now_value() + 2 * WRAP_LOCK_MARGIN);
    wrap_lock_sweep[1] = wrap_lock_sweep[0] + SWEEP_INTERVAL;
    wrap_lock_sweep[2] = wrap_lock_sweep[0] + SWEEP_ROUND;
    wrap_lock_sweep[3] = wrap_lock_sweep[0] + 2 * SWEEP_ROUND;
    wrap_lock_step = 0;
    start_traffic();
    for (int round = 0; round < 9; round++) begin
      wrap_cycles(30000);
      config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, WRAP_QUEUE, 0, 0, STATUS_OK, value, scratch_high,
                    scratch_accept, scratch_done);
      queue_readback(WRAP_QUEUE, value, scratch_accept, scratch_done, 48);
      // Only the sweep refreshes these, so after a few rounds a bank without it shows a stale time
      for (int bank = 0; bank < MIN_BANKS; bank++) begin
        config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, bank * 256 + WRAP_IDLE_INDEX, 0, 0, STATUS_OK, value,
                      scratch_high, scratch_accept, scratch_done);
        queue_readback(bank * 256 + WRAP_IDLE_INDEX, value, scratch_accept, scratch_done, 0);
      end
    end
    if (wrap_lock_step != WRAP_LOCK_STEPS)
      fail($sformatf("only %0d of the %0d timed accesses of queue %h ran", wrap_lock_step, WRAP_LOCK_STEPS,
                     WRAP_LOCK_QUEUE));
    for (int queue = 0; queue < 256; queue++) begin
      if (!traffic_queue[1][queue]) continue;
      config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, queue, 0, 0, STATUS_OK, value, scratch_high,
                    scratch_accept, scratch_done);
      queue_readback(queue, value, scratch_accept, scratch_done, 48);
    end
    stop_traffic();
    grant_ready_percent[1] = 100;
    while (outstanding[0][WRAP_QUEUE] || demand_holding[0] || outstanding_total[1] > 0 || demand_holding[1]) step();
    $display("%0d read and %0d write grants streamed over %0d cycles", grant_total[0], grant_total[1], now_value());
    send_demand(1, WRAP_QUEUE, 64, DEMAND_NORMAL);
    write_at = now_value();
    wait_granted(1, WRAP_QUEUE, 20000);
    if (last_grant_s0[1][WRAP_QUEUE] < write_at || last_grant_s0[1][WRAP_QUEUE] - write_at > 64)
      fail($sformatf("write half idle past two wraps: 64-unit write selected at %0d, demand sent at %0d",
                     last_grant_s0[1][WRAP_QUEUE], write_at));
    drain(20000);
    final_checks(-1, 0);
  endtask

  // Sweep under a configuration access, at slot_shift 1. Queue 048 refills 17 bytes per queue tick up to
  // 4,148 bytes, and its VM and tenant have ample tokens. Both halves are written as 86 bytes just
  // before the queue's first sweep at the bank's lead. One round later a configuration read (or a
  // configuration word write of the same word) holds the queue while the sweep reaches it, and one
  // round after that the sweep meets the word 256 queue ticks after its last refresh. The refill rule
  // gives a full bucket from then on, so the state read-back must show 4,148 bytes and a 4 KiB demand
  // in each direction must be granted at its first selection. A refresh lost to the access leaves the
  // word at 86 bytes with a time that has wrapped, and the demands wait about 121,000 cycles. Index 72
  // is used because the bank reaches it at its lead soon after the set-up, where a low index would
  // first come round some 50,000 cycles later.
  localparam int LOCK_QUEUE = 12'h048;
  localparam int LOCK_RATE = 17;
  localparam int LOCK_BURST = 1037;
  localparam longint LOCK_BALANCE = 86;
  localparam int LOCK_UNITS = 64;
  localparam int LOCK_SELECT_BOUND = 10;
  localparam int LOCK_GRANT_WAIT = 400;

  task automatic test_sweep_lock(input bit config_write);
    logic [59:0] limits = queue_limits_word(LOCK_RATE, LOCK_BURST, 0);
    logic [127:0] word = {8'(SLOT_VM - VM_BASE), limits, limits};
    longint first;
    longint locked;
    logic [63:0] value;
    logic [63:0] high;
    logic [63:0] earlier;
    watchdog_cycles = 2 * SWEEP_ROUND + 20000;
    startup(10);
    configure_slot_nodes();
    configure_queue(LOCK_QUEUE, limits, SLOT_VM);
    check_sweep_timing(LOCK_QUEUE - 4);
    first = idle_sweep_now(LOCK_QUEUE & 255, now_value() + 400);
    while (now_value() < first - 200) step();
    write_queue_state(LOCK_QUEUE, LOCK_BALANCE, LOCK_BALANCE, 1, 1);

    // Lock over the next sweep
    locked = first + SWEEP_ROUND;
    if (config_write) begin
      access_over_sweep(OPCODE_WRITE_WIDE, TARGET_QUEUE_CONFIG, LOCK_QUEUE, word, locked, value, high);
    end else begin
      access_over_sweep(OPCODE_READ, TARGET_QUEUE_CONFIG, LOCK_QUEUE, 0, locked, value, high);
      if ({high, value} != word)
        fail($sformatf("queue %h configuration reads %h%h, written %h", LOCK_QUEUE, high, value, word));
    end
    $display("%s of queue %h moved at %0d, over its sweep at %0d", config_write ? "configuration write" :
             "configuration read", LOCK_QUEUE, scratch_accept, locked);

    // State after the sweep that follows
    while (now_value() < locked + SWEEP_ROUND + 40) step();
    config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, LOCK_QUEUE, 0, 0, STATUS_OK, value, high, scratch_accept,
                  scratch_done);
    $display("queue %h state at %0d: read half %0d bytes at tick %0d, write half %0d bytes at tick %0d",
             LOCK_QUEUE, scratch_done, signed'(value[17:0]), value[25:18], signed'(value[49:32]), value[57:50]);
    queue_readback(LOCK_QUEUE, value, scratch_accept, scratch_done, 0);
    run_cycles(20);

    // 4 KiB demands, granted at their first selection
    read_register(6, earlier);
    for (int d = 0; d < 2; d++) send_demand(d, LOCK_QUEUE, LOCK_UNITS, DEMAND_NORMAL);
    while (demand_list[0].size() > 0 || demand_list[1].size() > 0 || demand_holding[0] || demand_holding[1]) step();
    run_cycles(LOCK_GRANT_WAIT);
    for (int d = 0; d < 2; d++) begin
      string lane = d == 0 ? "read" : "write";
      if (outstanding[d][LOCK_QUEUE])
        fail($sformatf("%s demand of %0d bytes for queue %h, moved at %0d, not granted within %0d cycles, where its bucket holds %0d bytes",
                       lane, 64 * LOCK_UNITS, LOCK_QUEUE, outstanding_since[d][LOCK_QUEUE], LOCK_GRANT_WAIT,
                       level_at(d, LOCK_QUEUE, 0, now_value() >>> 9)));
      else if (last_grant_s0[d][LOCK_QUEUE] - outstanding_since[d][LOCK_QUEUE] > LOCK_SELECT_BOUND)
        fail($sformatf("%s demand for queue %h selected %0d cycles after it moved, bound %0d", lane, LOCK_QUEUE,
                       last_grant_s0[d][LOCK_QUEUE] - outstanding_since[d][LOCK_QUEUE], LOCK_SELECT_BOUND));
      else
        $display("%s demand for queue %h selected %0d cycles after it moved", lane, LOCK_QUEUE,
                 last_grant_s0[d][LOCK_QUEUE] - outstanding_since[d][LOCK_QUEUE]);
    end
    read_register(6, value);
    if (value != earlier)
      fail($sformatf("register 6 reads %h after the 4 KiB demands, %h before them", value, earlier));
    // A refused demand would wait for most of a round, so the run ends here
    if (failures > 0) finish_run();
    final_checks(-1, -1);
  endtask

  // Other VMs paid through a tenant hold, in the read lane at slot_shift 1. Tenant 5 refills 512 bytes
  // per node tick up to 21,504 bytes, and its VMs refill 24 bytes per node tick up to their least burst
  // of 4,544 bytes. None of them can reach L + H - Cv = 8,192 bytes for a 4 KiB demand beside the
  // tenant's held 4 KiB, and release 2.4 asked every candidate's VM for that.
  //
  // First part. Tenant 5 and VM 8 are written early in a slot with 0 and 1,600 bytes, and queue 0C0 of
  // VM 8 demands 4 KiB in the slot's second node tick. It takes both holds, which gives the tenant and
  // VM 8 epoch 1, and waits seven slots for VM 8, which can pay it at its return. State writes of VM 8
  // and of the tenant that keep their balances and their holds for queue 0C0 must keep their epochs
  // too, or the tenant would ask every VM for its held demand. One queue of each of 16 other VMs demands
  // 4 KiB as the hold starts. The tenant pays them whenever it holds L + H, and they return at every
  // slot boundary, so over the six slots that end at the holder's return it keeps at most L + H and
  // one slot of refill out of the 49,152 bytes that it accrues. It must pay at least 32,768 bytes of
  // them, and read back mid-slot it must hold for queue 0C0 with epoch 1 and stay under its burst.
  // Release 2.4 refused every other VM's demand for the hold and capped the tenant.
  //
  // Second part. Tenant 5 and VM 9 are written early in a slot with 0 and 4,100 bytes, and queue 1C1 of
  // VM 9 demands 4 KiB in the second node tick. VM 9 pays it, so the queue takes only the tenant's hold
  // and waits one slot for the tenant. In node tick 10, with the tenant above 4,608 bytes, 8-unit
  // demands of queue 0C3 of VM 10 and of queue 2C2, the holder's sibling under VM 9, are decided. Both
  // VMs hold less than 512 + 4,096 bytes and can pay 512. The tenant must pay VM 10's demand at once and
  // refuse the sibling for its hold (design review, R10-2).
  localparam int THROUGH_TENANT = TENANT_BASE + 5;
  localparam int THROUGH_HOLDER_VM = VM_BASE + 8;
  localparam int THROUGH_SIBLING_VM = VM_BASE + 9;
  localparam int THROUGH_CONTRAST_VM = VM_BASE + 10;
  localparam int THROUGH_FIRST_VM = VM_BASE + 16;
  localparam int THROUGH_VMS = 16;
  localparam int THROUGH_HOLDER = 12'h0C0;
  localparam int THROUGH_SECOND_HOLDER = 12'h1C1;
  localparam int THROUGH_SIBLING = 12'h2C2;
  localparam int THROUGH_CONTRAST = 12'h0C3;
  localparam int THROUGH_TENANT_RATE = 512;
  localparam int THROUGH_TENANT_BURST = 336;
  localparam int THROUGH_VM_RATE = 24;
  localparam int THROUGH_VM_BURST = 71;
  localparam int THROUGH_QUEUE_RATE = 42324;
  localparam int THROUGH_QUEUE_BURST = 32767;
  localparam longint THROUGH_HOLDER_START = 1600;
  localparam longint THROUGH_SIBLING_START = 4100;
  localparam int THROUGH_HELD_UNITS = 64;
  localparam int THROUGH_SHORT_UNITS = 8;
  localparam int THROUGH_HOLDER_WAIT = 7;
  localparam int THROUGH_WINDOW_SLOTS = 6;
  localparam int THROUGH_SHORT_TICK = 10;
  localparam int THROUGH_REPORTED = 2;

  function automatic int through_queue(input int number);
    return (number % MIN_BANKS) * 256 + 12'h080 + number;
  endfunction

  function automatic int through_vm(input int number);
    return THROUGH_FIRST_VM + number;
  endfunction

  // A read of tenant 5 while it holds for a queue. Returns 1 when the word is off.
  task automatic through_tenant_read(input int holder, input string when, output bit off);
    logic [63:0] value;
    longint level;
    read_node_state(0, THROUGH_TENANT, value);
    level = read_level(0, THROUGH_TENANT, value, scratch_done);
    off = !value[54] || value[53:43] != holder || value[60:55] != THROUGH_HELD_UNITS - 1 || value[63:61] != 3'd1 ||
          level >= node_burst[0][THROUGH_TENANT];
    if (off)
      $display("read tenant 5 reads %h %s: hold %0d for queue %03h with %0d units, epoch %0d, %0d of %0d bytes",
               value, when, value[54], value[53:43], value[60:55] + 1, value[63:61], level,
               node_burst[0][THROUGH_TENANT]);
  endtask

  task automatic test_hold_other_vms();
    localparam int LANE = 0;
    longint slot_length;
    longint select_delay;
    longint start;
    longint s0;
    longint holder_low;
    longint window_low;
    longint window_high;
    longint paid = 0;
    longint refill;
    longint bound;
    longint limit;
    int slots;
    int during_hold = 0;
    int in_window = 0;
    int reads_off = 0;
    int reads = 0;
    bit off;
    bit vm_take;
    bit tenant_take;
    logic [63:0] value;
    watchdog_cycles = 40000;
    startup(10);
    set_slot_shift(1);
    slot_length = longint'(1) << (9 + slot_shift);
    configure_tenant(THROUGH_TENANT, vm_word(THROUGH_TENANT_RATE, THROUGH_TENANT_BURST, 0, 0));
    for (int vm = THROUGH_HOLDER_VM; vm <= THROUGH_CONTRAST_VM; vm++) begin
      configure_vm(vm, vm_word(THROUGH_VM_RATE, THROUGH_VM_BURST, 0, THROUGH_TENANT - TENANT_BASE));
      fill_node(vm);
    end
    for (int number = 0; number < THROUGH_VMS; number++) begin
      configure_vm(through_vm(number), vm_word(THROUGH_VM_RATE, THROUGH_VM_BURST, 0, THROUGH_TENANT - TENANT_BASE));
      fill_node(through_vm(number));
      configure_queue(through_queue(number), queue_limits_word(THROUGH_QUEUE_RATE, THROUGH_QUEUE_BURST, 0),
                      through_vm(number));
      fill_queue(through_queue(number));
    end
    configure_queue(THROUGH_HOLDER, queue_limits_word(THROUGH_QUEUE_RATE, THROUGH_QUEUE_BURST, 0), THROUGH_HOLDER_VM);
    configure_queue(THROUGH_SECOND_HOLDER, queue_limits_word(THROUGH_QUEUE_RATE, THROUGH_QUEUE_BURST, 0),
                    THROUGH_SIBLING_VM);
    configure_queue(THROUGH_SIBLING, queue_limits_word(THROUGH_QUEUE_RATE, THROUGH_QUEUE_BURST, 0), THROUGH_SIBLING_VM);
    configure_queue(THROUGH_CONTRAST, queue_limits_word(THROUGH_QUEUE_RATE, THROUGH_QUEUE_BURST, 0),
                    THROUGH_CONTRAST_VM);
    fill_queue(THROUGH_HOLDER);
    fill_queue(THROUGH_SECOND_HOLDER);
    fill_queue(THROUGH_SIBLING);
    fill_queue(THROUGH_CONTRAST);

    measure_select_delay(LANE, through_queue(0), select_delay);

    // First part: the hold
    align_to_slot(4, 12);
    start = now_value() / slot_length * slot_length;
    write_node_state(LANE, THROUGH_TENANT, 0);
    write_node_state(LANE, THROUGH_HOLDER_VM, THROUGH_HOLDER_START);
    shorter_at(start + 64 + SHORTER_SEND, "the demand of queue 0c0");
    send_demand(LANE, THROUGH_HOLDER, THROUGH_HELD_UNITS, DEMAND_NORMAL);
    while (!outstanding[LANE][THROUGH_HOLDER]) step();
    s0 = outstanding_since[LANE][THROUGH_HOLDER] + select_delay;
    spread_wait(LANE, THROUGH_HOLDER, THROUGH_HELD_UNITS, s0, 0, 0, 1'b1, slots, vm_take, tenant_take);
    if (slots != THROUGH_HOLDER_WAIT || !vm_take || !tenant_take)
      fail($sformatf("the rules give the 64-unit demand of queue 0c0 a wait of %0d and holds %b, expected %0d slots and both holds",
                     slots, {vm_take, tenant_take}, THROUGH_HOLDER_WAIT));
    holder_low = (((s0 + 12) >>> (9 + slot_shift)) + slots) * slot_length;
    window_high = holder_low;
    window_low = window_high - THROUGH_WINDOW_SLOTS * slot_length;
    run_cycles(20);
    for (int number = 0; number < THROUGH_VMS; number++)
      send_demand(LANE, through_queue(number), THROUGH_HELD_UNITS, DEMAND_NORMAL);
    run_cycles(40);
    read_node_state(LANE, THROUGH_HOLDER_VM, value);
    if (!value[54] || value[53:43] != THROUGH_HOLDER)
      fail($sformatf("read VM 8 reads %h after the demand of queue 0c0, expected its hold", value));
    expect_epoch(LANE, THROUGH_HOLDER_VM, value, 1, "after the take of its tenant's hold");
    write_held_state(LANE, THROUGH_HOLDER_VM, level_at(LANE, THROUGH_HOLDER_VM, 0, now_value() >>> 6), THROUGH_HOLDER,
                     THROUGH_HELD_UNITS);
    read_node_state(LANE, THROUGH_HOLDER_VM, value);
    expect_epoch(LANE, THROUGH_HOLDER_VM, value, 1, "after a state write during its queue's hold");
    write_held_state(LANE, THROUGH_TENANT, level_at(LANE, THROUGH_TENANT, 0, now_value() >>> 6), THROUGH_HOLDER,
                     THROUGH_HELD_UNITS);
    read_node_state(LANE, THROUGH_TENANT, value);
    expect_epoch(LANE, THROUGH_TENANT, value, 1, "after a state write of its balance and its hold");

    // The window, with the tenant read back in the middle of each slot
    for (int slot = 1; slot <= THROUGH_WINDOW_SLOTS; slot++) begin
      while (now_value() < start + slot * slot_length + slot_length / 2) step();
      through_tenant_read(THROUGH_HOLDER, $sformatf("in slot %0d of the hold", slot), off);
      reads++;
      if (off) begin
        reads_off++;
        if (reads_off <= THROUGH_REPORTED)
          fail($sformatf("read tenant 5 at %0d, in slot %0d of its hold for queue 0c0, is not holding with epoch 1 under its burst",
                         scratch_done, slot));
      end
    end

    // The holder's return
    wait_granted(LANE, THROUGH_HOLDER, 2 * slot_length);
    if (outstanding[LANE][THROUGH_HOLDER])
      fail($sformatf("read demand of queue 0c0, due back at %0d, not granted by %0d", holder_low, now_value()));
    else if (last_grant_s0[LANE][THROUGH_HOLDER] < holder_low ||
             last_grant_s0[LANE][THROUGH_HOLDER] >= holder_low + WAKE_BOUND)
      fail($sformatf("read demand of queue 0c0 selected at %0d, due back at %0d", last_grant_s0[LANE][THROUGH_HOLDER],
                     holder_low));
    for (int number = 0; number < THROUGH_VMS; number++) begin
      int queue = through_queue(number);
      if (outstanding[LANE][queue]) continue;
      if (last_grant_s0[LANE][queue] > s0 && last_grant_s0[LANE][queue] < last_grant_s0[LANE][THROUGH_HOLDER])
        during_hold++;
      if (last_grant_s0[LANE][queue] >= window_low && last_grant_s0[LANE][queue] < window_high) begin
        in_window++;
        paid += 64 * THROUGH_HELD_UNITS;
      end
    end
    refill = longint'(THROUGH_TENANT_RATE) * THROUGH_WINDOW_SLOTS * (slot_length >>> 6);
    bound = refill - (2 * 64 * THROUGH_HELD_UNITS + longint'(THROUGH_TENANT_RATE) * (slot_length >>> 6));
    $display("read tenant 5 holding for queue 0c0: %0d of %0d other VMs' 4 KiB demands granted while it held, %0d in the %0d slots before its return",
             during_hold, THROUGH_VMS, in_window, THROUGH_WINDOW_SLOTS);
    $display("read tenant 5 paid %0d bytes in those slots, %0d%% of the %0d bytes of its refill, bound %0d; %0d of %0d mid-slot read-backs off",
             paid, paid * 100 / refill, refill, bound, reads_off, reads);
    if (during_hold * 64 * THROUGH_HELD_UNITS < bound)
      fail($sformatf("read tenant 5 granted %0d demands of other VMs while it held for queue 0c0, expected at least %0d",
                     during_hold, bound / (64 * THROUGH_HELD_UNITS)));
    if (paid < bound)
      fail($sformatf("read tenant 5 paid %0d bytes in the %0d slots before its holder's return, under %0d of its %0d bytes of refill",
                     paid, THROUGH_WINDOW_SLOTS, bound, refill));
    if (reads_off > 0)
      fail($sformatf("read tenant 5 was off in %0d of %0d mid-slot read-backs while it held", reads_off, reads));

    // The holder's decision ended VM 8's hold and cleared its epoch. The other VMs' demands that are
    // left may take the tenant's hold again, so the tenant is read once they are all granted, when it
    // can hold for none of them and keeps a counted epoch.
    read_node_state(LANE, THROUGH_HOLDER_VM, value);
    if (value[54]) fail($sformatf("read VM 8 reads %h after queue 0c0 was granted", value));
    expect_epoch(LANE, THROUGH_HOLDER_VM, value, EPOCH_NONE, "after queue 0c0 was granted");
    limit = now_value() + 12 * slot_length;
    while (outstanding_total[LANE] > 0 && now_value() < limit) step();
    for (int number = 0; number < THROUGH_VMS; number++) begin
      if (outstanding[LANE][through_queue(number)])
        fail($sformatf("read demand of queue %03h not granted by %0d", through_queue(number), now_value()));
    end
    read_node_state(LANE, THROUGH_TENANT, value);
    if (value[54] || value[63:61] == 3'(EPOCH_NONE))
      fail($sformatf("read tenant 5 reads %h once its demands were granted, expected no hold and an epoch of 1 to 7",
                     value));

    // Second part: the holder's sibling
    align_to_slot(4, 12);
    start = now_value() / slot_length * slot_length;
    write_node_state(LANE, THROUGH_TENANT, 0);
    write_node_state(LANE, THROUGH_SIBLING_VM, THROUGH_SIBLING_START);
    shorter_at(start + 64 + SHORTER_SEND, "the demand of queue 1c1");
    send_demand(LANE, THROUGH_SECOND_HOLDER, THROUGH_HELD_UNITS, DEMAND_NORMAL);
    while (!outstanding[LANE][THROUGH_SECOND_HOLDER]) step();
    s0 = outstanding_since[LANE][THROUGH_SECOND_HOLDER] + select_delay;
    spread_wait(LANE, THROUGH_SECOND_HOLDER, THROUGH_HELD_UNITS, s0, 0, 0, 1'b1, slots, vm_take, tenant_take);
    if (slots != 1 || vm_take || !tenant_take)
      fail($sformatf("the rules give the 64-unit demand of queue 1c1 a wait of %0d and holds %b, expected one slot and the tenant's hold",
                     slots, {vm_take, tenant_take}));

    shorter_at(start + 64 * THROUGH_SHORT_TICK + SHORTER_SEND, "the demands of queues 0c3 and 2c2");
    send_demand(LANE, THROUGH_SIBLING, THROUGH_SHORT_UNITS, DEMAND_NORMAL);
    send_demand(LANE, THROUGH_CONTRAST, THROUGH_SHORT_UNITS, DEMAND_NORMAL);
    while (!outstanding[LANE][THROUGH_SIBLING] || !outstanding[LANE][THROUGH_CONTRAST]) step();
    for (int i = 0; i < 2; i++) begin
      int queue = i == 0 ? THROUGH_CONTRAST : THROUGH_SIBLING;
      bit sibling = i == 1;
      bit other_take;
      bit other_tenant_take;
      int other;
      // The epochs decide: the sibling shares the holder's VM, VM 10 does not. The other choice must
      // give the other outcome, so the VM term alone decides.
      s0 = outstanding_since[LANE][queue] + select_delay;
      spread_wait(LANE, queue, THROUGH_SHORT_UNITS, s0, 0, 64 * THROUGH_HELD_UNITS, sibling, slots, vm_take,
                  tenant_take);
      other = rules_wait(LANE, queue, THROUGH_SHORT_UNITS, s0, 0, 64 * THROUGH_HELD_UNITS, !sibling, other_take,
                         other_tenant_take);
      if ((slots == 0) == sibling || (other == 0) != sibling || vm_take || tenant_take)
        fail($sformatf("the rules give the 8-unit demand of queue %03h a wait of %0d, and %0d with the VM term %s, where VM %0d had %0d and tenant 5 %0d bytes",
                       queue, slots, other, sibling ? "dropped" : "asked", node_parent[LANE][queue] - VM_BASE,
                       level_at(LANE, node_parent[LANE][queue], 0, (s0 + 9) >>> 6),
                       level_at(LANE, THROUGH_TENANT, 0, (s0 + 9) >>> 6)));
    end
    run_cycles(40);
    if (outstanding[LANE][THROUGH_CONTRAST] ||
        last_grant_s0[LANE][THROUGH_CONTRAST] - outstanding_since[LANE][THROUGH_CONTRAST] > FIRST_SELECTION_BOUND)
      fail($sformatf("read 8-unit demand of queue 0c3 under VM 10, moved at %0d, not granted at its first selection while tenant 5 held for queue 1c1 of VM 9",
                     outstanding_since[LANE][THROUGH_CONTRAST]));
    if (!outstanding[LANE][THROUGH_SIBLING])
      fail($sformatf("read 8-unit demand of queue 2c2, moved at %0d, granted while tenant 5 held for its sibling 1c1 and VM 9 could not keep the held demand",
                     outstanding_since[LANE][THROUGH_SIBLING]));
    read_node_state(LANE, THROUGH_TENANT, value);
    if (!value[54] || value[53:43] != THROUGH_SECOND_HOLDER || value[60:55] != THROUGH_HELD_UNITS - 1)
      fail($sformatf("read tenant 5 reads %h after the demand of queue 1c1, expected its hold", value));
    expect_epoch(LANE, THROUGH_TENANT, value, 1, "after the take since its state write");
    read_node_state(LANE, THROUGH_SIBLING_VM, value);
    if (value[54]) fail($sformatf("read VM 9 reads %h, which paid queue 1c1 and holds for nobody", value));
    expect_epoch(LANE, THROUGH_SIBLING_VM, value, 1, "after the take of its tenant's hold");
    read_node_state(LANE, THROUGH_CONTRAST_VM, value);
    expect_epoch(LANE, THROUGH_CONTRAST_VM, value, EPOCH_NONE, "with another VM's queue holding its tenant");

    wait_granted(LANE, THROUGH_SECOND_HOLDER, 3 * slot_length);
    wait_granted(LANE, THROUGH_SIBLING, 4 * slot_length);
    if (outstanding[LANE][THROUGH_SECOND_HOLDER] || outstanding[LANE][THROUGH_SIBLING])
      fail($sformatf("read demands of queues 1c1 and 2c2 outstanding %b by %0d", {outstanding[LANE][THROUGH_SECOND_HOLDER],
                     outstanding[LANE][THROUGH_SIBLING]}, now_value()));
    drain(4000);
    final_checks(-1, 0);
  endtask

  // The five tests of the hold and wait rules in one run, since the sign-off bench takes at most 12
  // runs. Each starts from reset, and the watchdog counts each alone.
  task automatic test_hold_wait();
    test_hold_other_vms();
    cycle_count = 0;
    test_hold_parent();
    cycle_count = 0;
    test_hold_longer();
    cycle_count = 0;
    test_wait_exact();
    cycle_count = 0;
    test_hold_shorter();
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test_name));
    for (int d = 0; d < 2; d++) begin
      grant_ready_percent[d] = 100;
      demand_holding[d] = 1'b0;
      grants_moved[d] = 0;
    end
    tracker_clear();
    clear_bench_state();
    case (test_name)
      "workload": test_workload();
      "forwarding": test_forwarding();
      // Bank order shares this run, since the sign-off bench takes at most 12 runs
      "two_bank": begin
        test_two_bank();
        cycle_count = 0;
        test_bank_order();
      end
      "reset": test_reset();
      "ready_toggle": test_ready_toggle();
      "config": test_config();
      "deferral": test_deferral();
      "hold": test_hold();
      "wrap": test_wrap();
      "sweep_lock_read": test_sweep_lock(1'b0);
      "sweep_lock_write": test_sweep_lock(1'b1);
      "hold_wait": test_hold_wait();
      "hold_parent": test_hold_parent();
      "hold_longer": test_hold_longer();
      "hold_shorter": test_hold_shorter();
      "wait_exact": test_wait_exact();
      "hold_other_vms": test_hold_other_vms();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
