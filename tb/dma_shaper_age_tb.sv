// Node age at the ports: buckets left alone past the node timestamp range

// The bench mixes 64-bit cycle counts with 32-bit fields throughout
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC

module dma_shaper_age_tb;

  localparam int MIN_BANKS = 3;
  localparam int MAX_BANKS = 8;
  localparam int VERSION = 1;
  localparam int CONFIG_TIMEOUT = 3000;
  // A demand that the node can pay is granted in about ten cycles
  localparam int GRANT_TIMEOUT = 40;
  localparam int REFUSAL_TIMEOUT = 200;
  // A check up to 8 node ticks late still sees a modulo refill far below one demand
  localparam int LATE_CYCLES = 512;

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

  // Time base
  localparam longint AGE_EPOCH = longint'(1) << 24;
  localparam longint NODE_RANGE_TICKS = longint'(1) << 20;
  localparam int NODE_TICK_SHIFT = 6;

  // Slow nodes refill 256 bytes per node tick up to 132 units (8,448 bytes). A VM may borrow 64 units
  // (4,096 bytes), so it fills from its floor in 49 node ticks, far inside half the range.
  localparam int SLOW_RATE = 256;
  localparam int SLOW_BURST = 132;
  localparam int SLOW_CEILING = 64;
  localparam int AMPLE_RATE = 16000;
  localparam int AMPLE_BURST = 8000;
  localparam int QUEUE_RATE = 30000;
  localparam int QUEUE_BURST = 23524;
  localparam int DEMAND_UNITS = 64;

  // Nodes of each lane: a slow VM and a slow tenant that are drained at the start and left alone, and
  // a second pair whose state words are written after the third epoch
  localparam int AMPLE_TENANT = 1;
  localparam int AGED_TENANT = 2;
  localparam int WRITTEN_TENANT = 3;
  localparam int AMPLE_VM = 1;
  localparam int AGED_VM = 2;
  localparam int WRITTEN_VM = 3;
  localparam int UNDER_AGED_TENANT = 4;
  localparam int UNDER_WRITTEN_TENANT = 5;

  // Queues, one per node to test, in bank 0
  localparam int QUEUE_AGED_VM = 12'h010;
  localparam int QUEUE_AGED_TENANT = 12'h011;
  localparam int QUEUE_WRITTEN_VM = 12'h012;
  localparam int QUEUE_WRITTEN_TENANT = 12'h013;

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
  int failures = 0;

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL: [%0d] %s", now_value(), message);
  endtask

  task automatic finish_run();
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed in the age run", failures);
    $finish;
  endtask

  // Watchdog: the run ends a little after 2^26 cycles
  initial begin
    #(0.851ns * 72_000_000);
    fail("watchdog: still running after 72,000,000 cycles");
    finish_run();
  end

  // Grants, taken in every cycle. Each queue has at most one demand outstanding.
  bit     outstanding [2][2048];
  longint granted_s0 [2][2048];

  task automatic take_grants();
    for (int d = 0; d < 2; d++) begin
      bit valid = d == 0 ? rd_grant_valid : wr_grant_valid;
      logic [63:0] word = d == 0 ? rd_grant_data : wr_grant_data;
      if (valid && rst_n && edge_index >= 0) begin
        int queue = int'(word[10:0]);
        longint now = now_value();
        if (!outstanding[d][queue]) fail($sformatf("grant %h with no outstanding demand", word));
        outstanding[d][queue] = 1'b0;
        granted_s0[d][queue] = now - longint'((now[7:0] - word[31:24]) & 8'hFF);
      end
    end
  endtask

  always @(negedge clk) take_grants();

  // Demands, one at a time
  task automatic demand(input int d, input int queue, input int units);
    if (d == 0) begin
      rd_demand_data = {42'd0, 6'(units - 1), 5'd0, 11'(queue)};
      rd_demand_valid = 1'b1;
      do @(negedge clk); while (!rd_demand_ready);
      @(posedge clk);
      #0.1ns rd_demand_valid = 1'b0;
    end else begin
      wr_demand_data = {42'd0, 6'(units - 1), 5'd0, 11'(queue)};
      wr_demand_valid = 1'b1;
      do @(negedge clk); while (!wr_demand_ready);
      @(posedge clk);
      #0.1ns wr_demand_valid = 1'b0;
    end
    outstanding[d][queue] = 1'b1;
  endtask

  // Demand and wait; returns 1 if the grant came within the timeout
  task automatic demand_granted(input int d, input int queue, input int timeout, output bit granted,
                                output longint latency);
    longint moved;
    demand(d, queue, DEMAND_UNITS);
    moved = now_value();
    for (int cycle = 0; cycle < timeout && outstanding[d][queue]; cycle++) @(negedge clk);
    granted = !outstanding[d][queue];
    latency = granted ? granted_s0[d][queue] - moved : -1;
  endtask

  // Configuration transactions, one beat or two
  logic [7:0] next_tag = 8'h00;

  task automatic config_access(input logic [3:0] opcode, input logic [3:0] target, input bit lane,
                               input logic [31:0] address, input logic [63:0] data_low,
                               input logic [63:0] data_high, output logic [63:0] read_low);
    logic [7:0] tag = next_tag;
    int beats = opcode == OPCODE_WRITE_WIDE ? 2 : 1;
    int waited = 0;
    next_tag++;
    for (int beat = 0; beat < beats; beat++) begin
      cfg_req_data = beat == 0 ? {opcode, target, tag, 15'd0, lane, address, data_low} : {64'd0, data_high};
      cfg_req_valid = 1'b1;
      do @(negedge clk); while (!cfg_req_ready);
      @(posedge clk);
      #0.1ns cfg_req_valid = 1'b0;
    end
    while (!(cfg_rsp_valid && rst_n)) begin
      @(negedge clk);
      if (++waited > CONFIG_TIMEOUT) begin
        fail($sformatf("no response to request opcode %0d target %0d address %h", opcode, target, address));
        finish_run();
      end
    end
    if (cfg_rsp_data[127:124] != STATUS_OK || cfg_rsp_data[123:120] != target || cfg_rsp_data[119:112] != tag)
      fail($sformatf("response %h to opcode %0d target %0d address %h tag %h", cfg_rsp_data, opcode, target,
                     address, tag));
    read_low = cfg_rsp_data[63:0];
    @(negedge clk);
  endtask

  logic [63:0] scratch;

  function automatic int inverse_of(input int rate);
    return rate == 0 ? 0 : (262144 / rate > 16383 ? 16383 : 262144 / rate);
  endfunction

  function automatic logic [63:0] node_word(input int rate, input int burst, input int ceiling, input int parent);
    return {6'(parent), 15'(ceiling), 15'(burst), 14'(inverse_of(rate)), 14'(rate)};
  endfunction

  task automatic write_node_state(input logic [3:0] target, input bit lane, input int address, input longint balance);
    config_access(OPCODE_WRITE, target, lane, address,
                  {3'd0, 6'd0, 1'b0, 11'd0, 20'(now_value() >>> NODE_TICK_SHIFT), 23'(balance)}, 0, scratch);
  endtask

  task automatic configure_queue(input int queue, input int vm);
    logic [59:0] limits = {15'd0, 15'(QUEUE_BURST), 14'(inverse_of(QUEUE_RATE)), 16'(QUEUE_RATE)};
    logic [127:0] word = {8'(vm), limits, limits};
    logic [31:0] half = {6'd0, 8'(now_value() >>> 9), 18'(4 * QUEUE_BURST)};
    config_access(OPCODE_WRITE_WIDE, TARGET_QUEUE_CONFIG, 1'b0, queue, word[63:0], word[127:64], scratch);
    config_access(OPCODE_WRITE, TARGET_QUEUE_STATE, 1'b0, queue, {half, half}, 0, scratch);
  endtask

  function automatic longint node_tick(input longint cycle);
    return cycle >>> NODE_TICK_SHIFT;
  endfunction

  // Long waits pass as plain time, so that the bench costs nothing per cycle. The period is measured,
  // because the simulator rounds the half period to its time precision.
  realtime clock_period = 0;

  task automatic run_until(input longint target);
    if (clock_period == 0) begin
      realtime start;
      @(posedge clk);
      start = $realtime;
      @(posedge clk);
      clock_period = $realtime - start;
    end
    if (target - now_value() > 1000) #((target - now_value() - 500) * clock_period);
    while (now_value() < target) @(negedge clk);
  endtask

  // Node tick of each aged node's last decision, by lane and node (VM, tenant)
  longint last_drain_tick [2][2];

  // Past the timestamp range: a few node ticks after the aged node's time comes round again, the
  // modulo difference alone would give it a few ticks of refill and refuse a 4 KiB demand. Its age is
  // 3, so it is taken as full and the demand is granted at once. The nodes were drained in the order
  // of the checks.
  task automatic check_aged(input int d, input int node);
    int queue = node == 0 ? QUEUE_AGED_VM : QUEUE_AGED_TENANT;
    string name = node == 0 ? $sformatf("VM %0d", AGED_VM) : $sformatf("tenant %0d", AGED_TENANT);
    longint due = (last_drain_tick[d][node] + NODE_RANGE_TICKS + 2) << NODE_TICK_SHIFT;
    bit granted;
    longint latency;
    if (now_value() > due + LATE_CYCLES) fail($sformatf("lane %0d: %s checked late, at %0d", d, name, now_value()));
    run_until(due);
    demand_granted(d, queue, GRANT_TIMEOUT, granted, latency);
    if (granted)
      $display("lane %0d: %s, untouched since node tick %0d, granted %0d cycles after the demand moved at %0d", d,
               name, last_drain_tick[d][node], latency, now_value());
    else
      $display("lane %0d: %s, untouched since node tick %0d, not granted after the demand moved at %0d", d, name,
               last_drain_tick[d][node], now_value());
    if (!granted || latency > 20)
      fail($sformatf("lane %0d: %s aged past the timestamp range was not taken as full", d, name));
  endtask

  // Sequence

  initial begin
    logic [63:0] value;
    bit granted;
    longint latency;

    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    while (!(rd_demand_ready && wr_demand_ready && cfg_req_ready)) @(negedge clk);
    config_access(OPCODE_READ, TARGET_REGISTER, 1'b0, 0, 0, 0, value);
    if (value[63:16] != 0 || value[15:8] != VERSION || value[7:0] < MIN_BANKS || value[7:0] > MAX_BANKS) begin
      fail($sformatf("register 0 reads %h", value));
      finish_run();
    end

    // Nodes of both lanes
    for (int d = 0; d < 2; d++) begin
      config_access(OPCODE_WRITE, TARGET_TENANT_CONFIG, 1'(d), AMPLE_TENANT, node_word(AMPLE_RATE, AMPLE_BURST, 0, 0),
                    0, scratch);
      for (int tenant = AGED_TENANT; tenant <= WRITTEN_TENANT; tenant++)
        config_access(OPCODE_WRITE, TARGET_TENANT_CONFIG, 1'(d), tenant, node_word(SLOW_RATE, SLOW_BURST, 0, 0), 0,
                      scratch);
      write_node_state(TARGET_TENANT_STATE, 1'(d), AMPLE_TENANT, 64 * AMPLE_BURST);
      write_node_state(TARGET_TENANT_STATE, 1'(d), AGED_TENANT, 64 * SLOW_BURST);
      write_node_state(TARGET_TENANT_STATE, 1'(d), WRITTEN_TENANT, 64 * SLOW_BURST);
    end
    config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, AMPLE_VM,
                  node_word(AMPLE_RATE, AMPLE_BURST, 0, AMPLE_TENANT),
                  node_word(AMPLE_RATE, AMPLE_BURST, 0, AMPLE_TENANT), scratch);
    for (int vm = AGED_VM; vm <= WRITTEN_VM; vm++)
      config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, vm,
                    node_word(SLOW_RATE, SLOW_BURST, SLOW_CEILING, AMPLE_TENANT),
                    node_word(SLOW_RATE, SLOW_BURST, SLOW_CEILING, AMPLE_TENANT), scratch);
    config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, UNDER_AGED_TENANT,
                  node_word(AMPLE_RATE, AMPLE_BURST, 0, AGED_TENANT),
                  node_word(AMPLE_RATE, AMPLE_BURST, 0, AGED_TENANT), scratch);
    config_access(OPCODE_WRITE_WIDE, TARGET_VM_CONFIG, 1'b0, UNDER_WRITTEN_TENANT,
                  node_word(AMPLE_RATE, AMPLE_BURST, 0, WRITTEN_TENANT),
                  node_word(AMPLE_RATE, AMPLE_BURST, 0, WRITTEN_TENANT), scratch);
    for (int d = 0; d < 2; d++) begin
      write_node_state(TARGET_VM_STATE, 1'(d), AMPLE_VM, 64 * AMPLE_BURST);
      for (int vm = AGED_VM; vm <= WRITTEN_VM; vm++) write_node_state(TARGET_VM_STATE, 1'(d), vm, 64 * SLOW_BURST);
      write_node_state(TARGET_VM_STATE, 1'(d), UNDER_AGED_TENANT, 64 * AMPLE_BURST);
      write_node_state(TARGET_VM_STATE, 1'(d), UNDER_WRITTEN_TENANT, 64 * AMPLE_BURST);
    end
    configure_queue(QUEUE_AGED_VM, AGED_VM);
    configure_queue(QUEUE_AGED_TENANT, UNDER_AGED_TENANT);
    configure_queue(QUEUE_WRITTEN_VM, WRITTEN_VM);
    configure_queue(QUEUE_WRITTEN_TENANT, UNDER_WRITTEN_TENANT);

    // Borrowing: three 4 KiB grants take each slow VM from its burst to 3,840 bytes below zero, and
    // two take each slow tenant to 256 bytes. The decision tick of the last grant is the node's time.
    for (int d = 0; d < 2; d++) begin
      for (int grant = 0; grant < 3; grant++) begin
        demand_granted(d, QUEUE_AGED_VM, GRANT_TIMEOUT, granted, latency);
        if (!granted) fail($sformatf("lane %0d: borrowing grant %0d of VM %0d refused", d, grant, AGED_VM));
      end
      last_drain_tick[d][0] = node_tick(granted_s0[d][QUEUE_AGED_VM] + 9);
      for (int grant = 0; grant < 2; grant++) begin
        demand_granted(d, QUEUE_AGED_TENANT, GRANT_TIMEOUT, granted, latency);
        if (!granted) fail($sformatf("lane %0d: grant %0d of tenant %0d refused", d, grant, AGED_TENANT));
      end
      last_drain_tick[d][1] = node_tick(granted_s0[d][QUEUE_AGED_TENANT] + 9);
    end
    config_access(OPCODE_READ, TARGET_VM_STATE, 1'b1, AGED_VM, 0, 0, value);
    $display("write lane VM %0d after borrowing: balance %0d at node tick %0d", AGED_VM, $signed(value[22:0]),
             value[42:23]);
    if ($signed(value[22:0]) > -3000)
      fail($sformatf("write lane VM %0d holds %0d bytes after borrowing, expected about -3,840", AGED_VM,
                     $signed(value[22:0])));

    // After the third epoch: nodes written then are not taken as full. Each is written just below its
    // floor, and a 4 KiB demand a node tick later must be refused, which shows as no grant within the
    // timeout. In that time the node refills 256 bytes per node tick, far from the demand.
    run_until(3 * AGE_EPOCH + 1000);
    $display("third age epoch passed at %0d", 3 * AGE_EPOCH);
    for (int d = 0; d < 2; d++) begin
      write_node_state(TARGET_VM_STATE, 1'(d), WRITTEN_VM, -64 * SLOW_CEILING + 256);
      run_until(now_value() + 64);
      demand_granted(d, QUEUE_WRITTEN_VM, REFUSAL_TIMEOUT, granted, latency);
      if (granted) fail($sformatf("lane %0d: VM %0d, written after the third epoch, was taken as full", d, WRITTEN_VM));
      write_node_state(TARGET_TENANT_STATE, 1'(d), WRITTEN_TENANT, 0);
      run_until(now_value() + 64);
      demand_granted(d, QUEUE_WRITTEN_TENANT, REFUSAL_TIMEOUT, granted, latency);
      if (granted)
        fail($sformatf("lane %0d: tenant %0d, written after the third epoch, was taken as full", d, WRITTEN_TENANT));
    end

    for (int d = 0; d < 2; d++) begin
      for (int node = 0; node < 2; node++) check_aged(d, node);
    end
    $display("FIGURE age_run_cycles %0d", now_value());
    finish_run();
  end

endmodule

// verilator lint_on WIDTHEXPAND
// verilator lint_on WIDTHTRUNC
