// Grant lane of one direction: the VM and tenant levels, the grant rule and the grant port
//
// The parent VM id arrives raw in S2 and addresses the VM memories in S3, and
// the VM configuration's parent tenant addresses the tenant memories in S4.
// Both node levels are refilled on the way to the decision in S9, which
// forwards its result to the next cycle's decision. Configuration accesses use
// slots that the allocator left empty and ride the same pipeline, so they are
// ordered with the grants and answered in S10.
module shaper_lane
  import shaper_pkg::*;
#(
  parameter bit DIRECTION = 1'b0
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       init_busy,
  input  logic [7:0]                 init_address,
  input  logic [NOW_BITS-1:0]        now,
  input  logic                       age_epoch,
  input  logic [SLOT_SHIFT_BITS-1:0] slot_shift,
  input  logic                       slot_start,

  input  logic [VM_BITS-1:0]         parent_vm_s2,
  input  logic                       parent_valid_s2,
  input  logic                       queue_config_written_s7,
  input  candidate_t                 cand_in,

  input  lane_access_t               acc_in,
  output logic                       acc_rsp_valid,
  output logic [63:0]                acc_rsp_data,

  output logic                       grant_valid,
  input  logic                       grant_ready,
  output logic [63:0]                grant_data,
  output logic [1:0]                 credit_return,
  output writeback_t                 wb_out,
  output logic                       grant_pulse,
  output logic                       deferral_pulse
);

  // Both lanes are built alike, and DIRECTION only tells the instances apart
  logic       direction_unused;
  logic [5:0] now_high_unused;

  assign direction_unused = DIRECTION;
  assign now_high_unused  = now[NOW_BITS-1:26];

  typedef struct packed {
    logic       valid;
    logic       write;
    logic [1:0] memory;
  } access_kind_t;

  typedef struct packed {
    logic [LIMIT_BITS-1:0]     ceiling;
    logic [LIMIT_BITS-1:0]     burst;
    logic [INVERSE_BITS-1:0]   inverse;
    logic [NODE_RATE_BITS-1:0] rate;
  } limits_t;

  typedef struct packed {
    logic [LIMIT_BITS-1:0]     burst;
    logic [INVERSE_BITS-1:0]   inverse;
    logic [NODE_RATE_BITS-1:0] rate;
  } tenant_limits_t;

  // A node state word as a state write gives it, less the hold epoch, which the
  // write does not take
  localparam int NODE_WORD_BITS = NODE_BALANCE_BITS + NODE_TIME_BITS + QUEUE_BITS + 1 + LENGTH_BITS;

  typedef logic [NODE_WORD_BITS-1:0] node_word_t;

  // A state write's word with the hold epoch it keeps
  function automatic node_state_t written_state(input node_word_t word, input logic [HOLD_EPOCH_BITS-1:0] hold_epoch);
    return node_state_t'({hold_epoch, word});
  endfunction

  function automatic logic is_access(input access_kind_t kind, input logic [1:0] memory, input logic write);
    return kind.valid && kind.memory == memory && kind.write == write;
  endfunction

  function automatic logic touches(input logic valid, input logic [1:0] kind_memory, input logic [1:0] memory);
    return valid && kind_memory == memory;
  endfunction

  // S3: parent VM id, registered from the raw crossbar output
  logic [VM_BITS-1:0] vm_id_s3;
  logic               candidate_s3;

  // Timing exception: the id comes from the bank's configuration macro output
  // without a register, so this path is reported with the crossbar slack.
  always_ff @(posedge clk) begin
    vm_id_s3 <= parent_vm_s2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_s3 <= 1'b0;
    end else begin
      candidate_s3 <= parent_valid_s2;
    end
  end

  access_kind_t access_s3;
  logic         vm_access_s3;
  logic [7:0]   vm_address_s3;
  logic         vm_state_read_s3;
  logic         vm_config_enable_s3;
  logic         vm_config_write_s3;

  assign access_s3           = '{valid: acc_in.valid, write: acc_in.write, memory: acc_in.memory};
  assign vm_access_s3        = touches(acc_in.valid, acc_in.memory, LANE_VM_CONFIG) || touches(acc_in.valid, acc_in.memory, LANE_VM_STATE);
  assign vm_address_s3       = vm_access_s3 ? acc_in.address : vm_id_s3;
  // A VM state write reads the old word too, for the hold epoch that it keeps
  assign vm_state_read_s3    = candidate_s3 || touches(acc_in.valid, acc_in.memory, LANE_VM_STATE);
  assign vm_config_write_s3  = is_access(access_s3, LANE_VM_CONFIG, 1'b1);
  assign vm_config_enable_s3 = candidate_s3 || vm_access_s3;

  // VM configuration memory, read in S3 for every slot that uses the VM
  logic [63:0] vm_config_raw;

  sram_1rw_256x64 u_vm_config (
    .clk          (clk),
    .enable       (init_busy || vm_config_enable_s3),
    .write_enable (init_busy || vm_config_write_s3),
    .address      (init_busy ? init_address : vm_address_s3),
    .write_data   (init_busy ? 64'd0 : acc_in.data),
    .read_data    (vm_config_raw)
  );

  // VM state memories, split on the id's top bit, written in S10
  logic [63:0]        vm_state_raw [2];
  logic               vm_write_enable_s10;
  logic [VM_BITS-1:0] vm_write_id_s10;
  node_state_t        vm_write_word_s10;

  for (genvar half = 0; half < 2; half++) begin : g_vm_state
    logic write_here;

    assign write_here = init_busy ? (init_address[7] == half)
                                  : (vm_write_enable_s10 && vm_write_id_s10[7] == half);

    sram_1r1w_128x64 u_vm_state (
      .clk           (clk),
      .read_enable   (!init_busy && vm_state_read_s3 && vm_address_s3[7] == half),
      .read_address  (vm_address_s3[6:0]),
      .read_data     (vm_state_raw[half]),
      .write_enable  (write_here),
      .write_address (init_busy ? init_address[6:0] : vm_write_id_s10[6:0]),
      .write_data    (init_busy ? 64'd0 : 64'(vm_write_word_s10)),
      .write_mask    ({64{1'b1}})
    );
  end

  // S4 registers
  logic         candidate_s4;
  access_kind_t access_s4;
  logic [TENANT_BITS-1:0] access_address_s4;
  logic [63:0]  access_data_s4;
  logic [7:0]   vm_id_s4;
  logic [1:0]   vm_state_read_s4;
  logic         vm_config_read_s4;
  logic         clk_access_s4;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_s4      <= 1'b0;
      access_s4         <= '0;
      vm_state_read_s4  <= '0;
      vm_config_read_s4 <= 1'b0;
    end else begin
      candidate_s4        <= candidate_s3;
      access_s4           <= access_s3;
      vm_state_read_s4[0] <= vm_state_read_s3 && !vm_address_s3[7];
      vm_state_read_s4[1] <= vm_state_read_s3 && vm_address_s3[7];
      vm_config_read_s4   <= vm_config_enable_s3 && !vm_config_write_s3;
    end
  end

  always_ff @(posedge clk) begin
    vm_id_s4 <= vm_address_s3;
  end

  clock_gate u_gate_access_s4 (
    .clk         (clk),
    .enable      (acc_in.valid),
    .test_enable (scan_en),
    .gated_clk   (clk_access_s4)
  );

  always_ff @(posedge clk_access_s4) begin
    access_address_s4 <= acc_in.address[TENANT_BITS-1:0];
    access_data_s4    <= acc_in.data;
  end

  // S4: tenant memories, addressed straight from the VM configuration output
  logic               tenant_access_s4;
  logic [TENANT_BITS-1:0] tenant_address_s4;
  logic               tenant_state_read_s4;
  logic               tenant_config_read_s4;
  logic               tenant_config_write_s4;
  logic [63:0]        tenant_state_raw;
  logic [63:0]        tenant_config_raw;
  logic               tenant_write_enable_s10;
  logic [TENANT_BITS-1:0] tenant_write_id_s10;
  node_state_t        tenant_write_word_s10;
  logic               init_tenant;
  vm_config_t         vm_config_out;

  assign vm_config_out          = vm_config_t'(vm_config_raw);
  assign tenant_access_s4       = touches(access_s4.valid, access_s4.memory, LANE_TENANT_CONFIG)
                                  || touches(access_s4.valid, access_s4.memory, LANE_TENANT_STATE);

  // Timing exception: the tenant address is the VM configuration macro's
  // output, unregistered, to read the tenant memories one cycle after the VM's.
  assign tenant_address_s4      = tenant_access_s4 ? access_address_s4
                                                   : vm_config_out.parent_tenant;
  // A tenant state write reads the old word too, for its hold and epoch
  assign tenant_state_read_s4   = candidate_s4 || touches(access_s4.valid, access_s4.memory, LANE_TENANT_STATE);
  assign tenant_config_read_s4  = candidate_s4 || touches(access_s4.valid, access_s4.memory, LANE_TENANT_STATE)
                                  || is_access(access_s4, LANE_TENANT_CONFIG, 1'b0);
  assign tenant_config_write_s4 = is_access(access_s4, LANE_TENANT_CONFIG, 1'b1);
  assign init_tenant            = init_address[7:6] == 2'd0;

  sram_1r1w_64x64 u_tenant_state (
    .clk           (clk),
    .read_enable   (!init_busy && tenant_state_read_s4),
    .read_address  (tenant_address_s4),
    .read_data     (tenant_state_raw),
    .write_enable  (init_busy ? init_tenant : tenant_write_enable_s10),
    .write_address (init_busy ? init_address[5:0] : tenant_write_id_s10),
    .write_data    (init_busy ? 64'd0 : 64'(tenant_write_word_s10)),
    .write_mask    ({64{1'b1}})
  );

  sram_1r1w_64x64 u_tenant_config (
    .clk           (clk),
    .read_enable   (!init_busy && tenant_config_read_s4),
    .read_address  (tenant_address_s4),
    .read_data     (tenant_config_raw),
    .write_enable  (init_busy ? init_tenant : tenant_config_write_s4),
    .write_address (init_busy ? init_address[5:0] : access_address_s4),
    .write_data    (init_busy ? 64'd0 : access_data_s4),
    .write_mask    ({64{1'b1}})
  );

  // S5 registers, VM memory outputs next to the macros
  logic                   candidate_s5;
  access_kind_t           access_s5;
  node_word_t             access_data_s5;
  node_state_t            vm_state_s5 [2];
  logic                   vm_half_s5;
  vm_config_t             vm_config_s5;
  logic [TENANT_BITS-1:0] tenant_id_s5;
  logic [1:0]             tenant_read_s5;
  logic                   clk_access_s5;
  logic                   clk_vm_config_s5;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_s5   <= 1'b0;
      access_s5      <= '0;
      tenant_read_s5 <= '0;
    end else begin
      candidate_s5      <= candidate_s4;
      access_s5         <= access_s4;
      tenant_read_s5[0] <= tenant_state_read_s4;
      tenant_read_s5[1] <= tenant_config_read_s4;
    end
  end

  always_ff @(posedge clk) begin
    tenant_id_s5 <= tenant_address_s4;
    vm_half_s5   <= vm_id_s4[7];
  end

  clock_gate u_gate_access_s5 (
    .clk         (clk),
    .enable      (access_s4.valid),
    .test_enable (scan_en),
    .gated_clk   (clk_access_s5)
  );

  always_ff @(posedge clk_access_s5) begin
    access_data_s5 <= access_data_s4[NODE_WORD_BITS-1:0];
  end

  for (genvar half = 0; half < 2; half++) begin : g_vm_state_out
    logic        half_clk;
    node_state_t half_word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (vm_state_read_s4[half]),
      .test_enable (scan_en),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      half_word <= node_state_t'(vm_state_raw[half]);
    end

    assign vm_state_s5[half] = half_word;
  end

  clock_gate u_gate_vm_config_s5 (
    .clk         (clk),
    .enable      (vm_config_read_s4),
    .test_enable (scan_en),
    .gated_clk   (clk_vm_config_s5)
  );

  always_ff @(posedge clk_vm_config_s5) begin
    vm_config_s5 <= vm_config_out;
  end

  // S5: VM word for the refill, or the configuration write's word
  logic        vm_active_s4;
  logic        vm_active_s5;
  logic        vm_overwrite_s5;
  node_state_t vm_base_s6;
  limits_t     vm_limits_s6;
  logic        clk_vm_s6;

  assign vm_active_s4    = candidate_s4 || touches(access_s4.valid, access_s4.memory, LANE_VM_STATE);
  assign vm_active_s5    = candidate_s5 || touches(access_s5.valid, access_s5.memory, LANE_VM_STATE);
  assign vm_overwrite_s5 = is_access(access_s5, LANE_VM_STATE, 1'b1);

  clock_gate u_gate_vm_s6 (
    .clk         (clk),
    .enable      (vm_active_s5),
    .test_enable (scan_en),
    .gated_clk   (clk_vm_s6)
  );

  always_ff @(posedge clk_vm_s6) begin
    vm_base_s6   <= vm_overwrite_s5 ? written_state(access_data_s5, vm_state_s5[vm_half_s5].hold_epoch)
                                    : vm_state_s5[vm_half_s5];
    vm_limits_s6 <= '{ceiling: vm_config_s5.ceiling, burst: vm_config_s5.burst,
                      inverse: vm_config_s5.inverse, rate: vm_config_s5.rate};
  end

  // S6 registers, tenant memory outputs next to the macros
  logic         candidate_s6;
  access_kind_t access_s6;
  node_word_t   access_data_s6;
  node_state_t  tenant_state_s6;
  tenant_limits_t tenant_config_s6;
  logic [20:0]    tenant_reserved_unused;
  logic         clk_access_s6;
  logic         clk_tenant_state_s6;
  logic         clk_tenant_config_s6;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_s6 <= 1'b0;
      access_s6    <= '0;
    end else begin
      candidate_s6 <= candidate_s5;
      access_s6    <= access_s5;
    end
  end

  clock_gate u_gate_access_s6 (
    .clk         (clk),
    .enable      (access_s5.valid),
    .test_enable (scan_en),
    .gated_clk   (clk_access_s6)
  );

  always_ff @(posedge clk_access_s6) begin
    access_data_s6 <= access_data_s5;
  end

  clock_gate u_gate_tenant_state_s6 (
    .clk         (clk),
    .enable      (tenant_read_s5[0]),
    .test_enable (scan_en),
    .gated_clk   (clk_tenant_state_s6)
  );

  always_ff @(posedge clk_tenant_state_s6) begin
    tenant_state_s6 <= node_state_t'(tenant_state_raw);
  end

  clock_gate u_gate_tenant_config_s6 (
    .clk         (clk),
    .enable      (tenant_read_s5[1]),
    .test_enable (scan_en),
    .gated_clk   (clk_tenant_config_s6)
  );

  always_ff @(posedge clk_tenant_config_s6) begin
    tenant_config_s6.burst    <= tenant_config_raw[42:28];
    tenant_config_s6.inverse  <= tenant_config_raw[27:14];
    tenant_config_s6.rate     <= tenant_config_raw[13:0];
  end

  assign tenant_reserved_unused = tenant_config_raw[63:43];

  // S6: tenant word for the refill, or the configuration write's word
  logic           tenant_active_s5;
  logic           tenant_active_s6;
  logic           tenant_overwrite_s6;
  node_state_t    tenant_base_s6;
  limits_t        vm_limits_s7;
  tenant_limits_t tenant_limits_s7;
  logic           clk_vm_s7;
  logic           clk_tenant_s7;

  assign tenant_active_s5    = candidate_s5 || touches(access_s5.valid, access_s5.memory, LANE_TENANT_STATE);
  assign tenant_active_s6    = candidate_s6 || touches(access_s6.valid, access_s6.memory, LANE_TENANT_STATE);
  assign tenant_overwrite_s6 = is_access(access_s6, LANE_TENANT_STATE, 1'b1);
  assign tenant_base_s6      = tenant_overwrite_s6 ? written_state(access_data_s6, tenant_state_s6.hold_epoch)
                                                   : tenant_state_s6;

  // A tenant state write keeps the epoch if it holds for the queue that the
  // old word holds for. The node checks newer words on the way.
  logic tenant_same_hold_s6;

  assign tenant_same_hold_s6 = tenant_state_s6.hold_valid && tenant_base_s6.hold_valid
                               && tenant_state_s6.hold_queue == tenant_base_s6.hold_queue;

  clock_gate u_gate_vm_s7 (
    .clk         (clk),
    .enable      (candidate_s6 || touches(access_s6.valid, access_s6.memory, LANE_VM_STATE)),
    .test_enable (scan_en),
    .gated_clk   (clk_vm_s7)
  );

  always_ff @(posedge clk_vm_s7) begin
    vm_limits_s7 <= vm_limits_s6;
  end

  clock_gate u_gate_tenant_s7 (
    .clk         (clk),
    .enable      (tenant_active_s6),
    .test_enable (scan_en),
    .gated_clk   (clk_tenant_s7)
  );

  always_ff @(posedge clk_tenant_s7) begin
    tenant_limits_s7 <= tenant_config_s6;
  end

  // Configuration read-back of a configuration word, held until S9. One
  // request is served at a time, so one register serves both memories.
  logic [63:0] config_readback;
  logic        clk_readback;
  logic        vm_config_readback_s5;
  logic        tenant_config_readback_s6;

  assign vm_config_readback_s5     = is_access(access_s5, LANE_VM_CONFIG, 1'b0);
  assign tenant_config_readback_s6 = is_access(access_s6, LANE_TENANT_CONFIG, 1'b0);

  clock_gate u_gate_readback (
    .clk         (clk),
    .enable      (vm_config_readback_s5 || tenant_config_readback_s6),
    .test_enable (scan_en),
    .gated_clk   (clk_readback)
  );

  always_ff @(posedge clk_readback) begin
    if (vm_config_readback_s5) begin
      config_readback <= 64'(vm_config_s5);
    end else begin
      config_readback <= {21'd0, tenant_config_s6.burst, tenant_config_s6.inverse, tenant_config_s6.rate};
    end
  end

  // Access kind and candidate flag, S7 to S9
  logic         candidate_s7;
  access_kind_t access_s7;
  access_kind_t access_s8;
  access_kind_t access_s9;

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_s7 <= 1'b0;
      access_s7    <= '0;
      access_s8    <= '0;
      access_s9    <= '0;
    end else begin
      candidate_s7 <= candidate_s6;
      access_s7    <= access_s6;
      access_s8    <= access_s7;
      access_s9    <= access_s8;
    end
  end

  // Hold ends
  // A queue configuration write that moves a queue to another VM, or a VM
  // configuration write that moves a VM to another tenant, leaves the holder
  // deciding at its new parents only. Such writes end the holds it may have
  // left behind, in step with the write's S8, which every candidate that read
  // the old word has passed.
  logic [7:4] vm_config_write_stage;
  logic       release_vm_s8;
  logic       release_tenant_s8;

  always_ff @(posedge clk) begin
    if (rst) begin
      vm_config_write_stage <= '0;
      release_vm_s8         <= 1'b0;
      release_tenant_s8     <= 1'b0;
    end else begin
      vm_config_write_stage <= {vm_config_write_stage[6:4], vm_config_write_s3 && acc_in.release_holds};
      release_vm_s8         <= queue_config_written_s7;
      release_tenant_s8     <= queue_config_written_s7 || vm_config_write_stage[7];
    end
  end

  // Queue level and grant rule
  logic [12:0]             length_bytes_s7;
  logic [QUEUE_BITS-1:0]   queue_s8;
  logic [QUEUE_BITS-1:0]   queue_s9;
  logic [LENGTH_BITS-1:0]  length_s8;
  logic                    vm_enough_s9;
  logic                    vm_pass_s9;
  logic                    vm_hold_other_s9;
  logic                    vm_longer_s9;
  logic                    vm_pays_both_s9;
  logic                    tenant_pass_s9;
  logic                    tenant_hold_other_s9;
  logic                    tenant_longer_s9;
  logic                    tenant_pays_both_s9;
  logic                    vm_pays_tenant_held_s9;
  logic [HOLD_EPOCH_BITS-1:0] vm_hold_epoch_s9;
  logic [HOLD_EPOCH_BITS-1:0] tenant_hold_epoch_s9;
  logic [HOLD_EPOCH_BITS-1:0] vm_hold_epoch_next_s9;
  logic [HOLD_EPOCH_BITS-1:0] tenant_hold_epoch_next_s9;
  logic [LENGTH_BITS-1:0]  tenant_hold_length_next_s8;
  logic                    tenant_forward_next_s8;
  logic                    grant_s9;
  logic                    take_vm_hold_s9;
  logic                    take_tenant_hold_s9;
  logic [LENGTH_BITS-1:0]  length_s9;
  logic [STAMP_BITS-1:0]   stamp_s9;
  logic signed [7:0]       node_ticks_gone_s7;
  logic [WAIT_STEPS-1:0]   vm_wait_steps_s10;
  logic [WAIT_STEPS-1:0]   tenant_wait_steps_s10;
  logic                    refused_s10;
  node_state_t             vm_state_s9;
  node_state_t             tenant_state_s9;

  shaper_lane_decide u_decide (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .slot_shift            (slot_shift),
    .slot_start            (slot_start),
    .now_low               (now[SLOT_TIME_BITS-1:0]),
    .candidate_s7          (candidate_s7),
    .cand_in               (cand_in),
    .length_bytes_s7       (length_bytes_s7),
    .queue_s8              (queue_s8),
    .queue_s9              (queue_s9),
    .length_s8             (length_s8),
    .vm_enough_s9          (vm_enough_s9),
    .vm_pass_s9            (vm_pass_s9),
    .vm_hold_other_s9      (vm_hold_other_s9),
    .vm_longer_s9          (vm_longer_s9),
    .vm_pays_both_s9       (vm_pays_both_s9),
    .tenant_pass_s9        (tenant_pass_s9),
    .tenant_hold_other_s9  (tenant_hold_other_s9),
    .tenant_longer_s9      (tenant_longer_s9),
    .tenant_pays_both_s9   (tenant_pays_both_s9),
    .vm_pays_tenant_held_s9 (vm_pays_tenant_held_s9),
    .vm_hold_epoch_s9      (vm_hold_epoch_s9),
    .tenant_hold_epoch_s9  (tenant_hold_epoch_s9),
    .vm_hold_epoch_next_s9 (vm_hold_epoch_next_s9),
    .tenant_hold_epoch_next_s9 (tenant_hold_epoch_next_s9),
    .grant_s9              (grant_s9),
    .take_vm_hold_s9       (take_vm_hold_s9),
    .take_tenant_hold_s9   (take_tenant_hold_s9),
    .length_s9             (length_s9),
    .stamp_s9              (stamp_s9),
    .node_ticks_gone_s7    (node_ticks_gone_s7),
    .vm_wait_steps_s10     (vm_wait_steps_s10),
    .tenant_wait_steps_s10 (tenant_wait_steps_s10),
    .refused_s10           (refused_s10),
    .grant_pulse           (grant_pulse),
    .deferral_pulse        (deferral_pulse),
    .wb_out                (wb_out)
  );

  // VM level
  shaper_lane_node #(
    .FIRST_STAGE (4),
    .ID_BITS     (VM_BITS),
    .HAS_CEILING (1'b1),
    .PAYS_PARENT (1'b1),
    .WRITE_KEEPS_HOLD_EPOCH (1'b1)
  ) u_vm (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .now              (now[25:0]),
    .age_epoch        (age_epoch),
    .slot_shift       (slot_shift),
    .ticks_gone_s7    (node_ticks_gone_s7),
    .release_s8       (release_vm_s8),
    .active_first     (vm_active_s4),
    .writes_first     (candidate_s4 || is_access(access_s4, LANE_VM_STATE, 1'b1)),
    .overwrite_first  (is_access(access_s4, LANE_VM_STATE, 1'b1)),
    .id_first         (vm_id_s4),
    .base_s6          (vm_base_s6),
    .same_hold_s6     (1'b1),
    .rate_s7          (vm_limits_s7.rate),
    .inverse_s7       (vm_limits_s7.inverse),
    .burst_s7         (vm_limits_s7.burst),
    .ceiling_s7       (vm_limits_s7.ceiling),
    .length_bytes_s7  (length_bytes_s7),
    .queue_s8         (queue_s8),
    .queue_s9         (queue_s9),
    .length_s8        (length_s8),
    .length_s9        (length_s9),
    .enough_s9        (vm_enough_s9),
    .pass_s9          (vm_pass_s9),
    .hold_other_s9    (vm_hold_other_s9),
    .longer_s9        (vm_longer_s9),
    .pays_both_s9     (vm_pays_both_s9),
    /* verilator lint_off PINCONNECTEMPTY */
    .hold_length_next_s8   (),
    .forward_next_s8       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .parent_hold_length_s8 (tenant_hold_length_next_s8),
    .parent_forward_next_s8 (tenant_forward_next_s8),
    .parent_take_hold_s9   (take_tenant_hold_s9),
    .pays_parent_held_s9   (vm_pays_tenant_held_s9),
    .grant_s9         (grant_s9),
    .take_hold_s9     (take_vm_hold_s9),
    .hold_epoch_s9    (vm_hold_epoch_s9),
    .hold_epoch_next_s9 (vm_hold_epoch_next_s9),
    .state_s9         (vm_state_s9),
    .write_enable_s10 (vm_write_enable_s10),
    .write_id_s10     (vm_write_id_s10),
    .write_word_s10   (vm_write_word_s10),
    .wait_steps_s10   (vm_wait_steps_s10)
  );

  // Tenant level
  shaper_lane_node #(
    .FIRST_STAGE (5),
    .ID_BITS     (TENANT_BITS),
    .HAS_CEILING (1'b0),
    .PAYS_PARENT (1'b0),
    .WRITE_KEEPS_HOLD_EPOCH (1'b0)
  ) u_tenant (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .now              (now[25:0]),
    .age_epoch        (age_epoch),
    .slot_shift       (slot_shift),
    .ticks_gone_s7    (node_ticks_gone_s7),
    .release_s8       (release_tenant_s8),
    .active_first     (tenant_active_s5),
    .writes_first     (candidate_s5 || is_access(access_s5, LANE_TENANT_STATE, 1'b1)),
    .overwrite_first  (is_access(access_s5, LANE_TENANT_STATE, 1'b1)),
    .id_first         (tenant_id_s5),
    .base_s6          (tenant_base_s6),
    .same_hold_s6     (tenant_same_hold_s6),
    .rate_s7          (tenant_limits_s7.rate),
    .inverse_s7       (tenant_limits_s7.inverse),
    .burst_s7         (tenant_limits_s7.burst),
    .ceiling_s7       ('0),
    .length_bytes_s7  (length_bytes_s7),
    .queue_s8         (queue_s8),
    .queue_s9         (queue_s9),
    .length_s8        (length_s8),
    .length_s9        (length_s9),
    // The tenant has no ceiling, so its pass term is its enough term
    /* verilator lint_off PINCONNECTEMPTY */
    .enough_s9        (),
    /* verilator lint_on PINCONNECTEMPTY */
    .pass_s9          (tenant_pass_s9),
    .hold_other_s9    (tenant_hold_other_s9),
    .longer_s9        (tenant_longer_s9),
    .pays_both_s9     (tenant_pays_both_s9),
    .hold_length_next_s8   (tenant_hold_length_next_s8),
    .forward_next_s8       (tenant_forward_next_s8),
    .parent_hold_length_s8 ('0),
    .parent_forward_next_s8 (1'b0),
    .parent_take_hold_s9   (1'b0),
    /* verilator lint_off PINCONNECTEMPTY */
    .pays_parent_held_s9   (),
    /* verilator lint_on PINCONNECTEMPTY */
    .grant_s9         (grant_s9),
    .take_hold_s9     (take_tenant_hold_s9),
    .hold_epoch_s9    (tenant_hold_epoch_s9),
    .hold_epoch_next_s9 (tenant_hold_epoch_next_s9),
    .state_s9         (tenant_state_s9),
    .write_enable_s10 (tenant_write_enable_s10),
    .write_id_s10     (tenant_write_id_s10),
    .write_word_s10   (tenant_write_word_s10),
    .wait_steps_s10   (tenant_wait_steps_s10)
  );

  // Grant FIFO and port register
  logic grant_leaves;

  shaper_lane_grant_fifo u_grant_fifo (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (grant_s9),
    .push_queue   (queue_s9),
    .push_length  (length_s9),
    .push_stamp   (stamp_s9),
    .grant_valid  (grant_valid),
    .grant_ready  (grant_ready),
    .grant_data   (grant_data),
    .grant_leaves (grant_leaves)
  );

  // Credits back to the allocator: a refusal, and a grant leaving the port
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= '0;
    end else begin
      credit_return <= 2'(refused_s10) + 2'(grant_leaves);
    end
  end

  // Access response, S10
  logic [63:0] response_s9;

  always_comb begin
    response_s9 = '0;
    if (is_access(access_s9, LANE_VM_STATE, 1'b0)) begin
      response_s9 = 64'(vm_state_s9);
    end else if (is_access(access_s9, LANE_TENANT_STATE, 1'b0)) begin
      response_s9 = 64'(tenant_state_s9);
    end else if (is_access(access_s9, LANE_VM_CONFIG, 1'b0) || is_access(access_s9, LANE_TENANT_CONFIG, 1'b0)) begin
      response_s9 = config_readback;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_rsp_valid <= 1'b0;
    end else begin
      acc_rsp_valid <= access_s9.valid;
    end
  end

  always_ff @(posedge clk) begin
    if (access_s9.valid) begin
      acc_rsp_data <= response_s9;
    end
  end

endmodule
