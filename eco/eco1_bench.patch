--- a/tb/dma_shaper_tb.sv
+++ b/tb/dma_shaper_tb.sv
@@ -2397,6 +2397,78 @@
              granted, EQUAL_DEMANDS, latest, bound);
   endtask
 
+  // Sweep of a bank that nothing selects. After the initialization the bank sweeps in every twelfth
+  // cycle until it runs 64 queues ahead, and from then on in the first free cycle after each 256-cycle
+  // interval ends. The intervals count from the end of the initialization, so index 67 of the first
+  // round is swept at now 1,281, each later index 256 cycles after the one before, and every index
+  // again 65,536 cycles later.
+  localparam int SWEEP_INTERVAL = 256;
+  localparam longint SWEEP_ROUND = 65536;
+  localparam int SWEEP_FIRST_INDEX = 67;
+  localparam longint SWEEP_FIRST_NOW = 1281;
+
+  function automatic longint idle_sweep_now(input int index, input longint after);
+    longint sweep = SWEEP_FIRST_NOW + SWEEP_INTERVAL * longint'(index - SWEEP_FIRST_INDEX);
+    while (sweep < after) sweep += SWEEP_ROUND;
+    return sweep;
+  endfunction
+
+  // Sweep timing seen at the ports. A state write holds off the sweep of its queue from its slot to
+  // its landing, 18 cycles after its request moved, and a sweep after the landing refills the written
+  // word. Two queues that nothing configures (burst 0) are written with 100 bytes, one landing just
+  // before its sweep and one in the cycle of its sweep or just after, and must read back refilled to 0
+  // and as written. The request port takes a request every other cycle, so each move is read back.
+  localparam int WRITE_LANDS = 18;
+
+  task automatic check_sweep_timing(input int queue);
+    bit [1:0] seen = '0;
+    logic [63:0] value;
+    for (int k = 0; k < 2; k++) begin
+      int probe = queue + k;
+      longint sweep = idle_sweep_now(probe & 255, now_value() + 2 * WRITE_LANDS);
+      longint tick;
+      longint landed;
+      bit refreshed;
+      if (now_value() >= sweep - WRITE_LANDS - 3 + 2 * k)
+        fail($sformatf("sweep timing probe of queue %h started late, at %0d", probe, now_value()));
+      while (now_value() < sweep - WRITE_LANDS - 3 + 2 * k) step();
+      tick = (now_value() + 1) >>> 9;
+      write_word(TARGET_QUEUE_STATE, 1'b0, probe, {2{6'd0, 8'(tick), 18'd100}});
+      landed = scratch_accept + WRITE_LANDS;
+      refreshed = landed < sweep;
+      seen[refreshed] = 1'b1;
+      run_cycles(20);
+      read_word(TARGET_QUEUE_STATE, 1'b0, probe, value);
+      if (refreshed ? value[17:0] != 0 || value[49:32] != 0 : value != {2{6'd0, 8'(tick), 18'd100}})
+        fail($sformatf("queue %h state write landed at %0d, the sweep was due at %0d, and the word reads %h",
+                       probe, landed, sweep, value));
+    end
+    if (seen != 2'b11)
+      fail($sformatf("sweep timing probes of queues %h and %h landed on one side of their sweeps", queue, queue + 1));
+  endtask
+
+  // A configuration access of one queue whose lock covers the sweep of that queue. The bank takes a
+  // one-beat request 3 cycles after it moves and holds the queue until 18 cycles after it, with its
+  // own slot at 7, so a request that moves 11 cycles before the sweep holds the queue from 7 cycles
+  // before the sweep to 7 after. A wide write is taken 6 cycles later.
+  localparam int LOCK_LEAD = 11;
+  localparam int LOCK_LEAD_WIDE = 17;
+  localparam int LOCK_SLACK = 2;
+
+  task automatic access_over_sweep(input logic [3:0] opcode, input logic [3:0] target, input int queue,
+                                   input logic [127:0] data, input longint sweep_now, output logic [63:0] read_low,
+                                   output logic [63:0] read_high);
+    longint lead = opcode == OPCODE_WRITE_WIDE ? LOCK_LEAD_WIDE : LOCK_LEAD;
+    if (now_value() >= sweep_now - lead - 1)
+      fail($sformatf("access to queue %h over the sweep at %0d started late, at %0d", queue, sweep_now, now_value()));
+    while (now_value() < sweep_now - lead - 1) step();
+    config_access(opcode, target, 1'b0, queue, data[63:0], data[127:64], STATUS_OK, read_low, read_high,
+                  scratch_accept, scratch_done);
+    // A request can wait a cycle or two for the port, and the lock then still spans the sweep
+    if (scratch_accept < sweep_now - lead || scratch_accept > sweep_now - lead + LOCK_SLACK)
+      fail($sformatf("access to queue %h moved at %0d, timed for %0d", queue, scratch_accept, sweep_now - lead));
+  endtask
+
   // Queue 207 streams reads while its write half idles. The bank 0 queues stream reads at their
   // rate limit and, with the write engine ready in a quarter of the cycles, writes on borrowed
   // tokens that keep their write balances below the burst for the whole run. A debit lost to the sweep
@@ -2404,6 +2476,44 @@
   localparam int WRAP_QUEUE = 12'h207;
   localparam int WRAP_IDLE_INDEX = 250;
 
+  // Bank 1 carries no traffic, so its idle queue is swept on the fixed schedule of an idle bank. Its
+  // state is written low before one sweep, read while the next sweep reaches it, and read again
+  // after the sweep after that, which is 256 queue ticks on from the first. Every read-back is held
+  // to the refill rule from the written word, so a refresh lost to the read shows in the last one.
+  // The two queues after it check the sweep timing at the ports first.
+  localparam int WRAP_LOCK_QUEUE = 256 + WRAP_IDLE_INDEX;
+  localparam int WRAP_LOCK_STEPS = 4;
+  localparam int WRAP_LOCK_MARGIN = 1000;
+  longint wrap_lock_sweep [WRAP_LOCK_STEPS];
+  int     wrap_lock_step = 0;
+
+  task automatic wrap_cycles(input longint cycles);
+    longint stop = cycle_count + cycles;
+    logic [63:0] value;
+    logic [63:0] high;
+    while (cycle_count < stop) begin
+      if (wrap_lock_step < WRAP_LOCK_STEPS && now_value() >= wrap_lock_sweep[wrap_lock_step] - WRAP_LOCK_MARGIN) begin
+        case (wrap_lock_step)
+          0: write_queue_state(WRAP_LOCK_QUEUE, -2000, -1000, 1, 1);
+          1: check_sweep_timing(WRAP_LOCK_QUEUE + 1);
+          2: begin
+            access_over_sweep(OPCODE_READ, TARGET_QUEUE_STATE, WRAP_LOCK_QUEUE, 0, wrap_lock_sweep[2], value, high);
+            queue_readback(WRAP_LOCK_QUEUE, value, scratch_accept, scratch_done, 0);
+          end
+          default: begin
+            while (now_value() < wrap_lock_sweep[3] + 40) step();
+            config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, WRAP_LOCK_QUEUE, 0, 0, STATUS_OK, value, high,
+                          scratch_accept, scratch_done);
+            queue_readback(WRAP_LOCK_QUEUE, value, scratch_accept, scratch_done, 0);
+          end
+        endcase
+        wrap_lock_step++;
+      end else begin
+        step();
+      end
+    end
+  endtask
+
   task automatic test_wrap();
     logic [63:0] value;
     longint write_at;
@@ -2415,9 +2525,14 @@
     select_traffic(1, 8'h01, 256, ROLE_SPECIAL);
     fixed_units = 1;
     grant_ready_percent[1] = 25;
+    wrap_lock_sweep[0] = idle_sweep_now(WRAP_IDLE_INDEX, now_value() + 2 * WRAP_LOCK_MARGIN);
+    wrap_lock_sweep[1] = wrap_lock_sweep[0] + SWEEP_INTERVAL;
+    wrap_lock_sweep[2] = wrap_lock_sweep[0] + SWEEP_ROUND;
+    wrap_lock_sweep[3] = wrap_lock_sweep[0] + 2 * SWEEP_ROUND;
+    wrap_lock_step = 0;
     start_traffic();
     for (int round = 0; round < 9; round++) begin
-      run_cycles(30000);
+      wrap_cycles(30000);
       config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, WRAP_QUEUE, 0, 0, STATUS_OK, value, scratch_high,
                     scratch_accept, scratch_done);
       queue_readback(WRAP_QUEUE, value, scratch_accept, scratch_done, 48);
@@ -2428,6 +2543,9 @@
         queue_readback(bank * 256 + WRAP_IDLE_INDEX, value, scratch_accept, scratch_done, 0);
       end
     end
+    if (wrap_lock_step != WRAP_LOCK_STEPS)
+      fail($sformatf("only %0d of the %0d timed accesses of queue %h ran", wrap_lock_step, WRAP_LOCK_STEPS,
+                     WRAP_LOCK_QUEUE));
     for (int queue = 0; queue < 256; queue++) begin
       if (!traffic_queue[1][queue]) continue;
       config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, queue, 0, 0, STATUS_OK, value, scratch_high,
@@ -2448,6 +2566,88 @@
     final_checks(-1, 0);
   endtask
 
+  // Sweep under a configuration access, at slot_shift 1. Queue 048 refills 17 bytes per queue tick up to
+  // 4,148 bytes, and its VM and tenant have ample tokens. Both halves are written as 86 bytes just
+  // before the queue's first sweep at the bank's lead. One round later a configuration read (or a
+  // configuration word write of the same word) holds the queue while the sweep reaches it, and one
+  // round after that the sweep meets the word 256 queue ticks after its last refresh. The refill rule
+  // gives a full bucket from then on, so the state read-back must show 4,148 bytes and a 4 KiB demand
+  // in each direction must be granted at its first selection. A refresh lost to the access leaves the
+  // word at 86 bytes with a time that has wrapped, and the demands wait about 121,000 cycles. Index 72
+  // is used because the bank reaches it at its lead soon after the set-up, where a low index would
+  // first come round some 50,000 cycles later.
+  localparam int LOCK_QUEUE = 12'h048;
+  localparam int LOCK_RATE = 17;
+  localparam int LOCK_BURST = 1037;
+  localparam longint LOCK_BALANCE = 86;
+  localparam int LOCK_UNITS = 64;
+  localparam int LOCK_SELECT_BOUND = 10;
+  localparam int LOCK_GRANT_WAIT = 400;
+
+  task automatic test_sweep_lock(input bit config_write);
+    logic [59:0] limits = queue_limits_word(LOCK_RATE, LOCK_BURST, 0);
+    logic [127:0] word = {8'(SLOT_VM - VM_BASE), limits, limits};
+    longint first;
+    longint locked;
+    logic [63:0] value;
+    logic [63:0] high;
+    logic [63:0] earlier;
+    watchdog_cycles = 2 * SWEEP_ROUND + 20000;
+    startup(10);
+    configure_slot_nodes();
+    configure_queue(LOCK_QUEUE, limits, SLOT_VM);
+    check_sweep_timing(LOCK_QUEUE - 4);
+    first = idle_sweep_now(LOCK_QUEUE & 255, now_value() + 400);
+    while (now_value() < first - 200) step();
+    write_queue_state(LOCK_QUEUE, LOCK_BALANCE, LOCK_BALANCE, 1, 1);
+
+    // Lock over the next sweep
+    locked = first + SWEEP_ROUND;
+    if (config_write) begin
+      access_over_sweep(OPCODE_WRITE_WIDE, TARGET_QUEUE_CONFIG, LOCK_QUEUE, word, locked, value, high);
+    end else begin
+      access_over_sweep(OPCODE_READ, TARGET_QUEUE_CONFIG, LOCK_QUEUE, 0, locked, value, high);
+      if ({high, value} != word)
+        fail($sformatf("queue %h configuration reads %h%h, written %h", LOCK_QUEUE, high, value, word));
+    end
+    $display("%s of queue %h moved at %0d, over its sweep at %0d", config_write ? "configuration write" :
+             "configuration read", LOCK_QUEUE, scratch_accept, locked);
+
+    // State after the sweep that follows
+    while (now_value() < locked + SWEEP_ROUND + 40) step();
+    config_access(OPCODE_READ, TARGET_QUEUE_STATE, 1'b0, LOCK_QUEUE, 0, 0, STATUS_OK, value, high, scratch_accept,
+                  scratch_done);
+    $display("queue %h state at %0d: read half %0d bytes at tick %0d, write half %0d bytes at tick %0d",
+             LOCK_QUEUE, scratch_done, signed'(value[17:0]), value[25:18], signed'(value[49:32]), value[57:50]);
+    queue_readback(LOCK_QUEUE, value, scratch_accept, scratch_done, 0);
+    run_cycles(20);
+
+    // 4 KiB demands, granted at their first selection
+    read_register(6, earlier);
+    for (int d = 0; d < 2; d++) send_demand(d, LOCK_QUEUE, LOCK_UNITS, DEMAND_NORMAL);
+    while (demand_list[0].size() > 0 || demand_list[1].size() > 0 || demand_holding[0] || demand_holding[1]) step();
+    run_cycles(LOCK_GRANT_WAIT);
+    for (int d = 0; d < 2; d++) begin
+      string lane = d == 0 ? "read" : "write";
+      if (outstanding[d][LOCK_QUEUE])
+        fail($sformatf("%s demand of %0d bytes for queue %h, moved at %0d, not granted within %0d cycles, where its bucket holds %0d bytes",
+                       lane, 64 * LOCK_UNITS, LOCK_QUEUE, outstanding_since[d][LOCK_QUEUE], LOCK_GRANT_WAIT,
+                       level_at(d, LOCK_QUEUE, 0, now_value() >>> 9)));
+      else if (last_grant_s0[d][LOCK_QUEUE] - outstanding_since[d][LOCK_QUEUE] > LOCK_SELECT_BOUND)
+        fail($sformatf("%s demand for queue %h selected %0d cycles after it moved, bound %0d", lane, LOCK_QUEUE,
+                       last_grant_s0[d][LOCK_QUEUE] - outstanding_since[d][LOCK_QUEUE], LOCK_SELECT_BOUND));
+      else
+        $display("%s demand for queue %h selected %0d cycles after it moved", lane, LOCK_QUEUE,
+                 last_grant_s0[d][LOCK_QUEUE] - outstanding_since[d][LOCK_QUEUE]);
+    end
+    read_register(6, value);
+    if (value != earlier)
+      fail($sformatf("register 6 reads %h after the 4 KiB demands, %h before them", value, earlier));
+    // A refused demand would wait for most of a round, so the run ends here
+    if (failures > 0) finish_run();
+    final_checks(-1, -1);
+  endtask
+
   // Sequence
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -2468,6 +2668,8 @@
       "deferral": test_deferral();
       "hold": test_hold();
       "wrap": test_wrap();
+      "sweep_lock_read": test_sweep_lock(1'b0);
+      "sweep_lock_write": test_sweep_lock(1'b1);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -105,6 +105,23 @@
     assert m.refill_wrapped(-200, 5, 5 + 256, 10, 5000, 8)[0] == -200
 
 
+def test_sweep_gap_keeps_the_refill_exact():
+    # Queue at 17 bytes per tick with a burst of 4,148 bytes, written as 86 bytes at tick 40
+    rate, burst, start = 17, 4148, 40
+    round_ticks = 256 * m.SWEEP_INTERVAL >> m.QUEUE_TICK_SHIFT
+    longest_gap = 114688 >> m.QUEUE_TICK_SHIFT
+    exact = m.Bucket(86, start, rate, burst)
+    # Refreshed once per round, or after the schedule's longest gap, the stored word gives the exact value
+    balance, stored = 86, start
+    for tick in (start + round_ticks, start + 2 * round_ticks):
+        balance, stored = m.refill_wrapped(balance, stored, tick, rate, burst, 8)
+        assert balance == exact.level_at(tick)
+    assert m.refill_wrapped(86, start, start + longest_gap, rate, burst, 8)[0] == exact.level_at(start + longest_gap)
+    # A refresh lost for one round leaves 256 ticks, which read as none
+    assert m.refill_wrapped(86, start, start + 2 * round_ticks, rate, burst, 8) == (86, start)
+    assert exact.level_at(start + 2 * round_ticks) == burst
+
+
 # Grant rules
 
 @pytest.mark.parametrize("q, v, t, granted", [
