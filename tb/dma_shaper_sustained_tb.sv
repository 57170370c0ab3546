// Sustained read traffic in bank 0 and write traffic in bank 1, past the start of the forced sweep

// The bench mixes 64-bit cycle counts with 32-bit fields throughout
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module dma_shaper_sustained_tb;

  localparam int MIN_BANKS = 3;
  localparam int MAX_BANKS = 8;
  localparam int QUEUES = 2048;
  localparam int VERSION = 1;

  // Queues 0 to 47 of bank 0 take read demands and those of bank 1 write demands, one unit each, under
  // one VM and tenant with ample tokens. A queue asks again as soon as its grant leaves. Half as many
  // queues still keep both banks selected in every cycle, and +queues=N sets another count.
  localparam int READ_BANK = 0;
  localparam int WRITE_BANK = 1;
  localparam int QUEUES_PER_BANK = 48;
  localparam int UNITS = 1;
  localparam int TENANT = 2;
  localparam int VM = 2;
  localparam int AMPLE_NODE_RATE = 16000;
  localparam int AMPLE_NODE_BURST = 8000;
  localparam int QUEUE_RATE = 30000;
  localparam int QUEUE_BURST = 23524;

  // One idle queue in each busy bank, empty at the start and refilled 64 bytes per queue tick. Over the
  // run it stays far below its burst, so its balance tells when its word was last refreshed, and that
  // must lie within the timestamp range of the read-back.
  localparam int IDLE_INDEX = 200;
  localparam int IDLE_RATE = 64;
  localparam int QUEUE_TICK_SHIFT = 9;
  localparam longint QUEUE_RANGE_TICKS = 256;

  localparam int SWEEP_INTERVAL = 256;
  // Both banks sweep ahead while idle, so they take their lead before the traffic starts
  localparam int IDLE_CYCLES = 4 * SWEEP_INTERVAL;
  localparam int SETTLE_CYCLES = 300;
  // Before the forced sweep, two grants in every cycle and no forced slot. The specification's
  // lossless stretch is 191 whole intervals, and one is left for the register read that ends it.
  localparam int EARLY_CYCLES = 190 * SWEEP_INTERVAL - SETTLE_CYCLES;
  // The forced sweep must show within one timestamp range of the start, since an idle queue in a
  // busy bank is refreshed in no other way.
  localparam longint ONSET_LIMIT = 131072;
  localparam int WINDOW_CYCLES = 128 * SWEEP_INTERVAL;
  localparam int FLOOR_PER_KCYCLE = 2000;
  // Forced slots and lost grants may differ by one slot of each bank at the window edges
  localparam int EDGE_TOLERANCE = 2;
  localparam int CONFIG_TIMEOUT = 3000;
  localparam longint WATCHDOG_CYCLES = 200000;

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
  localparam int REGISTER_FORCED = 7;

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

  longint edge_index = -1;

  always @(posedge clk) edge_index <= rst_n ? edge_index + 1 : -1;

  function automatic longint now_value();
    return edge_index - 3;
  endfunction

  // Results
  int     failures = 0;
  string  first_failure = "";
  longint cycle_count = 0;

  task automatic fail(input string message);
    if (failures == 0) first_failure = message;
    failures++;
    $display("BENCH FAIL: [%0d] %s", now_value(), message);
    if (failures >= 30) begin
      $display("BENCH FAIL: too many failures, stopping");
      $finish;
    end
  endtask

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in the sustained two-bank run, first: %s", failures, first_failure);
    $finish;
  endtask

  // Engines
  int      demand_list [2][$];
  bit      demand_holding [2];
  int      demand_held [2];
  bit      outstanding [2][QUEUES];
  longint  grants_moved [2];
  int      queues_per_bank = QUEUES_PER_BANK;
  int      num_banks = MIN_BANKS;

  // Lost selections: a cycle without a grant in a direction once the traffic runs
  bit      traffic_on = 1'b0;
  longint  traffic_start = 0;
  longint  missed [2];
  longint  first_miss [2];

  // Configuration port
  bit           request_active = 1'b0;
  int           request_beats = 0;
  int           request_sent = 0;
  logic [127:0] request_beat [2];
  logic [127:0] response_beats [$];

  function automatic int bank_of(input int d);
    return d == 0 ? READ_BANK : WRITE_BANK;
  endfunction

  function automatic string direction_name(input int d);
    if (d == 0) return "read";
    return "write";
  endfunction

  // One cycle at the ports, run at the falling edge
  task automatic port_cycle();
    cycle_count++;
    if (cycle_count > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: still running after %0d cycles", cycle_count));
      finish_run();
    end

    // Grants, taken in every cycle
    for (int d = 0; d < 2; d++) begin
      bit valid = d == 0 ? rd_grant_valid : wr_grant_valid;
      logic [63:0] word = d == 0 ? rd_grant_data : wr_grant_data;
      string name = direction_name(d);
      int queue = int'(word[10:0]);
      if (valid && rst_n && edge_index >= 0) begin
        if (word[15:11] != 0 || word[23:22] != 0 || word[63:32] != 0)
          fail($sformatf("%s grant word %h has nonzero reserved bits", name, word));
        if (int'(word[10:8]) != bank_of(d))
          fail($sformatf("%s grant word %h names bank %0d", name, word, word[10:8]));
        if (!outstanding[d][queue])
          fail($sformatf("%s grant %h for queue %03h with no outstanding demand", name, word, queue));
        else if (int'(word[21:16]) + 1 != UNITS)
          fail($sformatf("%s grant %h carries %0d units, demand had %0d", name, word, word[21:16] + 1, UNITS));
        outstanding[d][queue] = 1'b0;
        grants_moved[d]++;
        demand_list[d].push_back(queue);
      end else if (traffic_on && cycle_count > traffic_start + SETTLE_CYCLES) begin
        if (missed[d] == 0) first_miss[d] = cycle_count - traffic_start;
        missed[d]++;
      end
    end

    // Demands
    for (int d = 0; d < 2; d++) begin
      bit demand_ready = d == 0 ? rd_demand_ready : wr_demand_ready;
      if (!demand_holding[d] && demand_list[d].size() > 0) begin
        demand_held[d] = demand_list[d].pop_front();
        demand_holding[d] = 1'b1;
      end
      if (d == 0) begin
        rd_demand_valid = demand_holding[d];
        rd_demand_data = {42'd0, 6'(UNITS - 1), 5'd0, 11'(demand_held[d])};
      end else begin
        wr_demand_valid = demand_holding[d];
        wr_demand_data = {42'd0, 6'(UNITS - 1), 5'd0, 11'(demand_held[d])};
      end
      if (demand_holding[d] && demand_ready && rst_n) begin
        if (outstanding[d][demand_held[d]])
          $fatal(1, "testbench sent a second demand for queue %03h", demand_held[d]);
        outstanding[d][demand_held[d]] = 1'b1;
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

  task automatic read_forced(output longint count);
    logic [63:0] value;
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, REGISTER_FORCED, 0, 0, value);
    count = longint'(value[31:0]);
  endtask

  function automatic int inverse_of(input int rate);
    return rate == 0 ? 0 : (262144 / rate > 16383 ? 16383 : 262144 / rate);
  endfunction

  function automatic logic [63:0] node_word(input int rate, input int burst, input int parent);
    return {6'(parent), 15'd0, 15'(burst), 14'(inverse_of(rate)), 14'(rate)};
  endfunction

  function automatic logic [59:0] queue_limits(input int rate);
    return {15'd0, 15'(QUEUE_BURST), 14'(inverse_of(rate)), 16'(rate)};
  endfunction

  task automatic write_node_state(input logic [3:0] target, input bit lane, input int address, input longint balance);
    write_word(target, lane, address, {3'd0, 6'd0, 1'b0, 11'd0, 20'(now_value() >>> 6), 23'(balance)});
  endtask

  task automatic configure_queue(input int queue, input int rate, input int balance, output longint tick);
    logic [127:0] word = {8'(VM), queue_limits(rate), queue_limits(rate)};
    logic [31:0] half;
    config_access(OPCODE_WRITE_WIDE, TARGET_QUEUE_CONFIG, 1'b0, queue, word[63:0], word[127:64], scratch);
    tick = now_value() >>> QUEUE_TICK_SHIFT;
    half = {6'd0, 8'(tick), 18'(balance)};
    write_word(TARGET_QUEUE_STATE, 1'b0, queue, {half, half});
  endtask

  // Idle queue read-back: the refill since the written tick gives the tick of the last refresh
  task automatic check_idle_queue(input int queue, input longint written_tick, inout longint oldest);
    logic [63:0] word;
    longint read_tick;
    config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, queue, 0, 0, word);
    read_tick = now_value() >>> QUEUE_TICK_SHIFT;
    for (int d = 0; d < 2; d++) begin
      longint balance = longint'($signed(word[32 * d +: 18]));
      longint stamp = longint'(word[32 * d + 18 +: 8]);
      longint refreshed = written_tick + balance / IDLE_RATE;
      string name = $sformatf("queue %03h %s half", queue, direction_name(d));
      if (balance < 0 || balance % IDLE_RATE != 0 || refreshed % QUEUE_RANGE_TICKS != stamp) begin
        fail($sformatf("%s reads balance %0d at tick %0d, not a refill of %0d bytes per tick since tick %0d", name,
                       balance, stamp, IDLE_RATE, written_tick % QUEUE_RANGE_TICKS));
      end else begin
        if (read_tick - refreshed > oldest) oldest = read_tick - refreshed;
        if (read_tick - refreshed >= QUEUE_RANGE_TICKS)
          fail($sformatf("%s last refreshed at tick %0d, %0d ticks before its read-back at tick %0d", name,
                         refreshed, read_tick - refreshed, read_tick));
      end
    end
  endtask

  function automatic longint per_kcycle(input longint grants, input longint cycles);
    return grants * 1000 / cycles;
  endfunction

  // Sequence
  initial begin
    logic [63:0] value;
    longint forced_at_start;
    longint forced_after_early;
    longint forced_at_window;
    longint forced_at_end;
    longint run_start;
    longint run_moved;
    longint early_moved;
    longint window_start;
    longint window_moved;
    longint run_end_moved;
    longint window_missed [2];
    longint early_rate;
    longint window_rate;
    longint window_lost;
    longint window_forced;
    longint run_rate;
    longint written_tick;
    longint idle_tick [2];
    longint oldest_refresh;
    bit onset_seen;

    void'($value$plusargs("queues=%d", queues_per_bank));
    for (int d = 0; d < 2; d++) begin
      demand_holding[d] = 1'b0;
      grants_moved[d] = 0;
      missed[d] = 0;
      first_miss[d] = 0;
    end
    repeat (10) step();
    rst_n = 1'b1;
    while (!(rd_demand_ready && wr_demand_ready && cfg_req_ready)) step();

    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 0, 0, 0, value);
    if (value[63:16] != 0 || value[15:8] != VERSION || value[7:0] < MIN_BANKS || value[7:0] > MAX_BANKS) begin
      fail($sformatf("register 0 reads %h", value));
      finish_run();
    end
    num_banks = int'(value[7:0]);
    if (queues_per_bank < 1 || queues_per_bank > IDLE_INDEX) begin
      fail($sformatf("%0d queues per bank", queues_per_bank));
      finish_run();
    end
    $display("NUM_BANKS %0d, %0d read queues in bank %0d and %0d write queues in bank %0d", num_banks,
             queues_per_bank, READ_BANK, queues_per_bank, WRITE_BANK);

    // Nodes and queues
    for (int d = 0; d < 2; d++) begin
      write_word(TARGET_TENANT_CONFIG, 1'(d), TENANT, node_word(AMPLE_NODE_RATE, AMPLE_NODE_BURST, 0));
      write_node_state(TARGET_TENANT_STATE, 1'(d), TENANT, 64 * AMPLE_NODE_BURST);
    end
    config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, VM, node_word(AMPLE_NODE_RATE, AMPLE_NODE_BURST, TENANT),
                  node_word(AMPLE_NODE_RATE, AMPLE_NODE_BURST, TENANT), scratch);
    for (int d = 0; d < 2; d++) write_node_state(TARGET_VM_STATE, 1'(d), VM, 64 * AMPLE_NODE_BURST);
    for (int index = 0; index < queues_per_bank; index++) begin
      configure_queue((READ_BANK << 8) + index, QUEUE_RATE, 4 * QUEUE_BURST, written_tick);
      configure_queue((WRITE_BANK << 8) + index, QUEUE_RATE, 4 * QUEUE_BURST, written_tick);
    end
    for (int d = 0; d < 2; d++) configure_queue((bank_of(d) << 8) + IDLE_INDEX, IDLE_RATE, 0, idle_tick[d]);
    run_cycles(IDLE_CYCLES);

    // Traffic
    read_forced(forced_at_start);
    for (int index = 0; index < queues_per_bank; index++) begin
      demand_list[0].push_back((READ_BANK << 8) + index);
      demand_list[1].push_back((WRITE_BANK << 8) + index);
    end
    traffic_start = cycle_count;
    traffic_on = 1'b1;
    run_cycles(SETTLE_CYCLES);
    run_start = cycle_count;
    run_moved = grants_moved[0] + grants_moved[1];

    // Lossless stretch
    run_cycles(EARLY_CYCLES);
    early_moved = grants_moved[0] + grants_moved[1] - run_moved;
    read_forced(forced_after_early);

    // Wait for a lost selection in both directions, or for the onset limit
    onset_seen = 1'b0;
    while (!onset_seen && cycle_count - traffic_start < ONSET_LIMIT) begin
      step();
      onset_seen = missed[0] != 0 && missed[1] != 0;
    end

    // Window over whole sweep intervals from there. The register is read at both ends after the same
    // delay, so that it counts over a window of the same length.
    window_start = cycle_count;
    window_moved = grants_moved[0] + grants_moved[1];
    window_missed[0] = missed[0];
    window_missed[1] = missed[1];
    read_forced(forced_at_window);
    run_cycles(WINDOW_CYCLES - (cycle_count - window_start));
    run_end_moved = grants_moved[0] + grants_moved[1];
    window_moved = run_end_moved - window_moved;
    window_missed[0] = missed[0] - window_missed[0];
    window_missed[1] = missed[1] - window_missed[1];
    read_forced(forced_at_end);
    traffic_on = 1'b0;
    oldest_refresh = 0;
    for (int d = 0; d < 2; d++) check_idle_queue((bank_of(d) << 8) + IDLE_INDEX, idle_tick[d], oldest_refresh);

    // Figures
    early_rate = per_kcycle(early_moved, EARLY_CYCLES);
    window_rate = per_kcycle(window_moved, WINDOW_CYCLES);
    run_rate = per_kcycle(run_end_moved - run_moved, window_start + WINDOW_CYCLES - run_start);
    window_lost = 2 * WINDOW_CYCLES - window_moved;
    window_forced = forced_at_end - forced_at_window;
    if (onset_seen)
      $display("first lost selection after %0d cycles of read traffic and %0d of write traffic", first_miss[0],
               first_miss[1]);
    else
      $display("no lost selection in both directions within %0d cycles, window taken from there", ONSET_LIMIT);
    $display("window from traffic cycle %0d: %0d grants, lost %0d read and %0d write, %0d forced slots",
             window_start - traffic_start, window_moved, window_missed[0], window_missed[1], window_forced);
    $display("FIGURE sustained_two_bank_early_grants_per_kcycle %0d", early_rate);
    $display("FIGURE sustained_two_bank_window_grants_per_kcycle %0d", window_rate);
    $display("FIGURE sustained_two_bank_run_grants_per_kcycle %0d", run_rate);
    $display("FIGURE sustained_two_bank_run_cycles %0d", window_start + WINDOW_CYCLES - run_start);
    $display("FIGURE sustained_two_bank_window_forced_slots %0d", window_forced);
    $display("FIGURE sustained_two_bank_run_forced_slots %0d", forced_at_end - forced_at_start);
    $display("FIGURE sustained_two_bank_read_onset_cycles %0d", first_miss[0]);
    $display("FIGURE sustained_two_bank_write_onset_cycles %0d", first_miss[1]);
    $display("FIGURE sustained_two_bank_idle_refresh_age_ticks %0d", oldest_refresh);

    // Checks
    if (early_rate < FLOOR_PER_KCYCLE)
      fail($sformatf("%0d grants per kcycle in the first %0d cycles, before any forced slot, floor %0d", early_rate,
                     EARLY_CYCLES, FLOOR_PER_KCYCLE));
    if (forced_after_early != forced_at_start)
      fail($sformatf("%0d forced slots in the first %0d cycles of traffic, while both banks had their lead",
                     forced_after_early - forced_at_start, EARLY_CYCLES));
    if (window_rate < FLOOR_PER_KCYCLE)
      fail($sformatf("%0d grants per kcycle over %0d cycles of the forced sweep, floor %0d", window_rate,
                     WINDOW_CYCLES, FLOOR_PER_KCYCLE));
    if (window_lost > window_forced + EDGE_TOLERANCE || window_forced > window_lost + EDGE_TOLERANCE)
      fail($sformatf("%0d selections lost in the window against %0d forced slots in register %0d", window_lost,
                     window_forced, REGISTER_FORCED));
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 3, 0, 0, value);
    if (value != 0) fail($sformatf("register 3 reads %h, demands were dropped", value));
    finish_run();
  end

endmodule

// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
