// Wake-up storm of one throttled tenant or VM against the grant rate of the others

// The bench mixes 64-bit cycle counts with 32-bit fields throughout
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module dma_shaper_storm_tb;

  localparam int MIN_BANKS = 3;
  localparam int MAX_BANKS = 8;
  localparam int QUEUES = 2048;
  localparam int VERSION = 1;

  // Throttled node, read only: its queues wait deferred and wake together. It refills 4,096 bytes, one
  // 64-unit demand, per slot of 1,024 cycles. The tenant run throttles tenant 1, the VM run VM 1 under
  // an ample tenant 1, and the all run tenant 1 with every read queue that tenant 2 leaves.
  localparam int STORM_UNITS = 64;
  localparam int STORM_TENANT = 1;
  localparam int STORM_VM = 1;
  localparam int THROTTLED_RATE = 256;
  localparam int THROTTLED_BURST = 132;

  // Tenant 2 (ample tokens, both directions): one-unit demands in every bank
  localparam int FRESH_QUEUES_PER_BANK = 16;
  localparam int FRESH_UNITS = 1;
  localparam int FRESH_TENANT = 2;
  localparam int FRESH_VM = 2;

  localparam int AMPLE_NODE_RATE = 16000;
  localparam int AMPLE_NODE_BURST = 8000;
  localparam int QUEUE_RATE = 30000;
  localparam int QUEUE_BURST = 23524;

  localparam int SLOT_SHIFT = 1;
  localparam int SLOT_CYCLES = 512 << SLOT_SHIFT;
  // The pacing bound is an average over seven slots, and a herd that settles at seven slots returns
  // mostly in one of them, so the run settles for seven slots and measures over fourteen.
  localparam int SETTLE_SLOTS = 7;
  localparam int MEASURE_SLOTS = 14;
  localparam int FLOOR_PER_KCYCLE = 1800;
  localparam int CONFIG_TIMEOUT = 3000;
  localparam longint WATCHDOG_CYCLES = 150000;

  // The throttled node pays one demand per slot. Its stock at either end of the window lies between
  // zero and its burst of just over two demands, so the grants in fourteen slots lie within two of
  // fourteen.
  localparam int THROTTLED_EXPECTED = MEASURE_SLOTS;
  localparam int THROTTLED_TOLERANCE = 2;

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
  logic         rd_grant_ready = 1'b1;
  wire  [63:0]  rd_grant_data;
  logic         wr_demand_valid = 1'b0;
  wire          wr_demand_ready;
  logic [63:0]  wr_demand_data = '0;
  wire          wr_grant_valid;
  logic         wr_grant_ready = 1'b1;
  wire  [63:0]  wr_grant_data;
  logic         cfg_req_valid = 1'b0;
  wire          cfg_req_ready;
  logic [127:0] cfg_req_data = '0;
  wire          cfg_rsp_valid;
  logic         cfg_rsp_ready = 1'b1;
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
  initial begin
    // verilator lint_off ZERODLY
    forever #(0.4255ns) clk = ~clk;
    // verilator lint_on ZERODLY
  end

  // Edges since edge 0; now is the block's cycle counter
  longint edge_index = -1;

  always @(posedge clk) edge_index <= rst_n ? edge_index + 1 : -1;

  function automatic longint now_value();
    return edge_index - 3;
  endfunction

  // Results
  int     failures = 0;
  longint cycle_count = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: [%0d] %s", now_value(), message);
    if (failures >= 30) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in the storm run", failures);
    $finish;
  endtask

  // Engines: one demand list per direction, and the outstanding demand of every queue
  typedef struct {
    int queue;
    int units;
  } demand_t;

  demand_t demand_list [2][$];
  bit      demand_holding [2];
  demand_t demand_held [2];
  bit      outstanding [2][QUEUES];
  int      outstanding_units [2][QUEUES];
  bit      redemand_on = 1'b1;
  longint  grants_moved [2];
  longint  storm_grants_moved = 0;
  int      num_banks = MIN_BANKS;

  // Run: the throttled level, its queue count and their first index in each bank
  string   run_name = "tenant";
  bit      throttle_vm = 1'b0;
  string   throttled_level = "tenant";
  int      storm_queues = 384;
  int      storm_index_base = 128;

  // Configuration port
  bit           request_active = 1'b0;
  int           request_beats = 0;
  int           request_sent = 0;
  logic [127:0] request_beat [2];
  logic [127:0] response_beats [$];

  function automatic bit is_storm_queue(input int queue);
    return (queue & 255) >= storm_index_base;
  endfunction

  // One cycle at the ports, run at the falling edge
  task automatic port_cycle();
    bit demand_ready;
    cycle_count++;
    if (cycle_count > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle_count));
      finish_run();
    end

    // Grants, taken in every cycle
    for (int d = 0; d < 2; d++) begin
      bit valid = d == 0 ? rd_grant_valid : wr_grant_valid;
      logic [63:0] word = d == 0 ? rd_grant_data : wr_grant_data;
      int queue = int'(word[10:0]);
      if (valid && rst_n && edge_index >= 0) begin
        if (word[15:11] != 0 || word[23:22] != 0 || word[63:32] != 0)
          fail($sformatf("%s grant word %h has nonzero reserved bits", d == 0 ? "read" : "write", word));
        if (int'(word[10:8]) >= num_banks)
          fail($sformatf("%s grant word %h names bank %0d", d == 0 ? "read" : "write", word, word[10:8]));
        if (!outstanding[d][queue])
          fail($sformatf("%s grant %h for queue %h with no outstanding demand", d == 0 ? "read" : "write", word,
                         queue));
        else if (outstanding_units[d][queue] != int'(word[21:16]) + 1)
          fail($sformatf("%s grant %h carries %0d units, demand had %0d", d == 0 ? "read" : "write", word,
                         word[21:16] + 1, outstanding_units[d][queue]));
        outstanding[d][queue] = 1'b0;
        grants_moved[d]++;
        if (d == 0 && is_storm_queue(queue)) storm_grants_moved++;
        if (redemand_on)
          demand_list[d].push_back('{queue: queue, units: is_storm_queue(queue) ? STORM_UNITS : FRESH_UNITS});
      end
    end

    // Demands
    for (int d = 0; d < 2; d++) begin
      demand_ready = d == 0 ? rd_demand_ready : wr_demand_ready;
      if (!demand_holding[d] && demand_list[d].size() > 0) begin
        demand_held[d] = demand_list[d].pop_front();
        demand_holding[d] = 1'b1;
      end
      if (d == 0) begin
        rd_demand_valid = demand_holding[d];
        rd_demand_data = {42'd0, 6'(demand_held[d].units - 1), 5'd0, 11'(demand_held[d].queue)};
      end else begin
        wr_demand_valid = demand_holding[d];
        wr_demand_data = {42'd0, 6'(demand_held[d].units - 1), 5'd0, 11'(demand_held[d].queue)};
      end
      if (demand_holding[d] && demand_ready && rst_n) begin
        if (outstanding[d][demand_held[d].queue]) $fatal(1, "testbench sent a second demand for queue %h",
                                                         demand_held[d].queue);
        outstanding[d][demand_held[d].queue] = 1'b1;
        outstanding_units[d][demand_held[d].queue] = demand_held[d].units;
        demand_holding[d] = 1'b0;
      end
    end

    // Configuration requests and responses
    if (request_active && request_sent < request_beats) begin
      cfg_req_valid = 1'b1;
      cfg_req_data = request_beat[request_sent];
      if (cfg_req_ready && rst_n) request_sent++;
    end else begin
      cfg_req_valid = 1'b0;
    end
    if (cfg_rsp_valid && rst_n && edge_index >= 0) begin
      if (!request_active) fail($sformatf("response beat %h with no request", cfg_rsp_data));
      response_beats.push_back(cfg_rsp_data);
    end
  endtask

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
  logic [7:0] next_tag = 8'h00;

  task automatic config_access(input logic [3:0] opcode, input logic [3:0] target, input bit lane,
                               input logic [31:0] address, input logic [63:0] data_low,
                               input logic [63:0] data_high, output logic [63:0] read_low);
    logic [7:0] tag = next_tag;
    logic [127:0] beat;
    longint start = cycle_count;
    next_tag++;
    request_beat[0] = {opcode, target, tag, 15'd0, lane, address, data_low};
    request_beat[1] = {64'd0, data_high};
    request_beats = opcode == OPCODE_WRITE_WIDE ? 2 : 1;
    request_sent = 0;
    request_active = 1'b1;
    while (response_beats.size() == 0) begin
      step();
      if (cycle_count - start > CONFIG_TIMEOUT) begin
        fail($sformatf("no response to request opcode %0d target %0d address %h", opcode, target, address));
        finish_run();
      end
    end
    request_active = 1'b0;
    beat = response_beats.pop_front();
    if (beat[127:124] != STATUS_OK || beat[123:120] != target || beat[119:112] != tag)
      fail($sformatf("response %h to opcode %0d target %0d address %h tag %h", beat, opcode, target, address, tag));
    read_low = beat[63:0];
  endtask

  logic [63:0] scratch;

  task automatic write_word(input logic [3:0] target, input bit lane, input int address, input logic [63:0] data);
    config_access(OPCODE_WRITE, target, lane, address, data, 64'd0, scratch);
  endtask

  function automatic int inverse_of(input int rate);
    return rate == 0 ? 0 : (262144 / rate > 16383 ? 16383 : 262144 / rate);
  endfunction

  function automatic logic [63:0] node_word(input int rate, input int burst, input int parent);
    return {6'(parent), 15'd0, 15'(burst), 14'(inverse_of(rate)), 14'(rate)};
  endfunction

  function automatic logic [59:0] queue_limits();
    return {15'd0, 15'(QUEUE_BURST), 14'(inverse_of(QUEUE_RATE)), 16'(QUEUE_RATE)};
  endfunction

  task automatic write_node_state(input logic [3:0] target, input bit lane, input int address, input longint balance);
    write_word(target, lane, address, {3'd0, 6'd0, 1'b0, 11'd0, 20'(now_value() >>> 6), 23'(balance)});
  endtask

  task automatic configure_queue(input int queue, input int vm);
    logic [127:0] word = {8'(vm), queue_limits(), queue_limits()};
    logic [31:0] half;
    config_access(OPCODE_WRITE_WIDE, TARGET_QUEUE_CONFIG, 1'b0, queue, word[63:0], word[127:64], scratch);
    half = {6'd0, 8'(now_value() >>> 9), 18'(4 * QUEUE_BURST)};
    write_word(TARGET_QUEUE_STATE, 1'b0, queue, {half, half});
  endtask

  function automatic int storm_queue(input int number);
    return ((number % num_banks) << 8) + storm_index_base + number / num_banks;
  endfunction

  // Sequence
  initial begin
    logic [63:0] value;
    longint start_cycle;
    longint start_moved [2];
    longint start_storm;
    longint read_rate;
    longint write_rate;
    longint throttled_grants;
    int storm_tenant_rate;
    int storm_tenant_burst;
    int storm_vm_rate;
    int storm_vm_burst;

    void'($value$plusargs("run=%s", run_name));
    case (run_name)
      "tenant": ;
      "vm": begin
        throttle_vm = 1'b1;
        throttled_level = "VM";
      end
      "all": storm_index_base = FRESH_QUEUES_PER_BANK;
      default: begin
        fail($sformatf("unknown run %s", run_name));
        finish_run();
      end
    endcase
    for (int d = 0; d < 2; d++) begin
      demand_holding[d] = 1'b0;
      grants_moved[d] = 0;
    end
    repeat (10) step();
    rst_n = 1'b1;
    while (!(rd_demand_ready && wr_demand_ready && cfg_req_ready)) step();

    // Bank count and slot length
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 0, 0, 0, value);
    if (value[63:16] != 0 || value[15:8] != VERSION || value[7:0] < MIN_BANKS || value[7:0] > MAX_BANKS) begin
      fail($sformatf("register 0 reads %h", value));
      finish_run();
    end
    num_banks = int'(value[7:0]);
    if (run_name == "all") storm_queues = num_banks * (256 - storm_index_base);
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 1, 0, 0, value);
    if (value != SLOT_SHIFT) fail($sformatf("slot_shift reads %h, expected %0d", value, SLOT_SHIFT));
    $display("run %s: NUM_BANKS %0d, slot of %0d cycles, %0d deferred queues of %s %0d", run_name, num_banks,
             SLOT_CYCLES, storm_queues, throttled_level, throttle_vm ? STORM_VM : STORM_TENANT);
    if (storm_queues > num_banks * (256 - storm_index_base)) begin
      fail($sformatf("%0d throttled queues do not fit in %0d banks", storm_queues, num_banks));
      finish_run();
    end

    // Tenants and VMs
    storm_tenant_rate = throttle_vm ? AMPLE_NODE_RATE : THROTTLED_RATE;
    storm_tenant_burst = throttle_vm ? AMPLE_NODE_BURST : THROTTLED_BURST;
    storm_vm_rate = throttle_vm ? THROTTLED_RATE : AMPLE_NODE_RATE;
    storm_vm_burst = throttle_vm ? THROTTLED_BURST : AMPLE_NODE_BURST;
    for (int d = 0; d < 2; d++) begin
      write_word(TARGET_TENANT_CONFIG, 1'(d), FRESH_TENANT, node_word(AMPLE_NODE_RATE, AMPLE_NODE_BURST, 0));
      write_node_state(TARGET_TENANT_STATE, 1'(d), FRESH_TENANT, 64 * AMPLE_NODE_BURST);
    end
    write_word(TARGET_TENANT_CONFIG, 1'b0, STORM_TENANT, node_word(storm_tenant_rate, storm_tenant_burst, 0));
    write_node_state(TARGET_TENANT_STATE, 1'b0, STORM_TENANT, throttle_vm ? 64 * AMPLE_NODE_BURST : 0);
    config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, STORM_VM,
                  node_word(storm_vm_rate, storm_vm_burst, STORM_TENANT),
                  node_word(storm_vm_rate, storm_vm_burst, STORM_TENANT), scratch);
    config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, FRESH_VM,
                  node_word(AMPLE_NODE_RATE, AMPLE_NODE_BURST, FRESH_TENANT),
                  node_word(AMPLE_NODE_RATE, AMPLE_NODE_BURST, FRESH_TENANT), scratch);
    for (int d = 0; d < 2; d++) begin
      write_node_state(TARGET_VM_STATE, 1'(d), STORM_VM, throttle_vm ? 0 : 64 * AMPLE_NODE_BURST);
      write_node_state(TARGET_VM_STATE, 1'(d), FRESH_VM, 64 * AMPLE_NODE_BURST);
    end

    // Queues
    for (int bank = 0; bank < num_banks; bank++) begin
      for (int index = 0; index < FRESH_QUEUES_PER_BANK; index++) configure_queue((bank << 8) + index, FRESH_VM);
    end
    for (int number = 0; number < storm_queues; number++) configure_queue(storm_queue(number), STORM_VM);

    // The throttled node's demands first, so that they are all deferred before tenant 2 starts
    for (int number = 0; number < storm_queues; number++)
      demand_list[0].push_back('{queue: storm_queue(number), units: STORM_UNITS});
    while (demand_list[0].size() > 0 || demand_holding[0]) step();
    run_cycles(100);
    for (int index = 0; index < FRESH_QUEUES_PER_BANK; index++) begin
      for (int bank = 0; bank < num_banks; bank++) begin
        for (int d = 0; d < 2; d++) demand_list[d].push_back('{queue: (bank << 8) + index, units: FRESH_UNITS});
      end
    end

    // Measurement over whole slots
    run_cycles(SETTLE_SLOTS * SLOT_CYCLES);
    while (now_value() % SLOT_CYCLES != 0) step();
    start_cycle = cycle_count;
    start_moved[0] = grants_moved[0];
    start_moved[1] = grants_moved[1];
    start_storm = storm_grants_moved;
    run_cycles(MEASURE_SLOTS * SLOT_CYCLES);
    read_rate = (grants_moved[0] - start_moved[0]) * 1000 / (cycle_count - start_cycle);
    write_rate = (grants_moved[1] - start_moved[1]) * 1000 / (cycle_count - start_cycle);
    throttled_grants = storm_grants_moved - start_storm;
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 6, 0, 0, value);
    $display("deferrals since reset: read %0d write %0d", value[31:0], value[63:32]);
    if (value[31:0] < storm_queues)
      fail($sformatf("%0d read deferrals, fewer than the %0d throttled queues", value[31:0], storm_queues));
    $display("FIGURE storm_%s_grants_per_kcycle %0d", run_name, read_rate + write_rate);
    $display("FIGURE storm_%s_read_grants_per_kcycle %0d", run_name, read_rate);
    $display("FIGURE storm_%s_write_grants_per_kcycle %0d", run_name, write_rate);
    $display("FIGURE storm_%s_throttled_grants_in_%0d_slots %0d", run_name, MEASURE_SLOTS, throttled_grants);
    if (read_rate + write_rate < FLOOR_PER_KCYCLE)
      fail($sformatf("%0d grants per kcycle while the throttled queues wake, floor %0d", read_rate + write_rate,
                     FLOOR_PER_KCYCLE));
    if (throttled_grants < THROTTLED_EXPECTED - THROTTLED_TOLERANCE ||
        throttled_grants > THROTTLED_EXPECTED + THROTTLED_TOLERANCE)
      fail($sformatf("throttled %s granted %0d demands in %0d slots, expected %0d to %0d at its rate",
                     throttled_level, throttled_grants, MEASURE_SLOTS,
                     THROTTLED_EXPECTED - THROTTLED_TOLERANCE, THROTTLED_EXPECTED + THROTTLED_TOLERANCE));
    finish_run();
  end

endmodule

// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
