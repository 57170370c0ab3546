// Configuration unit: parses request packets, checks configuration words,
// serves the registers and counters, and passes memory accesses to a bank or
// to the lanes. One request is served at a time: a beat taken at the port is
// decoded, checked and sent out, the answer is collected, and the response
// leaves through a register whose load enable follows cfg_rsp_ready. A write of
// a configuration word spends three more cycles before decode, in which one
// two-stage multiplier checks the inverse of each direction in turn.
module shaper_cfg
  import shaper_pkg::*;
#(
  parameter int NUM_BANKS = 3
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 init_busy,

  // Port
  input  logic                                 cfg_req_valid,
  output logic                                 cfg_req_ready,
  // Bits [111:97] of a request beat are zero and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                         cfg_req_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                                 cfg_rsp_valid,
  input  logic                                 cfg_rsp_ready,
  output logic [127:0]                         cfg_rsp_data,

  // Settings
  output logic [SLOT_SHIFT_BITS-1:0]           slot_shift,

  // Bank accesses
  output bank_access_t [NUM_BANKS-1:0]         bank_access,
  input  logic [NUM_BANKS-1:0]                 bank_access_ready,
  input  logic [NUM_BANKS-1:0]                 bank_rsp_valid,
  input  logic [NUM_BANKS-1:0][127:0]          bank_rsp_data,

  // Lane accesses, delivered in S3 of the allocator's lane slot
  output logic [1:0]                           lane_request,
  input  logic [1:0]                           lane_slot,
  output lane_access_t [1:0]                   lane_access,
  input  logic [1:0]                           lane_rsp_valid,
  input  logic [1:0][63:0]                     lane_rsp_data,

  // Status
  input  logic [NUM_BANKS-1:0][1:0]            drop_second,
  input  logic [1:0]                           bad_bank,
  input  logic [1:0]                           grant_pulse,
  input  logic [1:0]                           deferral_pulse,
  input  logic [NUM_BANKS-1:0]                 forced_sweep,
  input  logic [NUM_BANKS-1:0][STAMP_BITS-1:0] latency_read,
  input  logic [NUM_BANKS-1:0][STAMP_BITS-1:0] latency_write
);

  localparam logic [7:0] VERSION      = 8'd1;
  localparam int         BANK_REGISTER = 16;
  localparam int         COUNT_BITS   = $clog2(NUM_BANKS + 1);
  localparam int         PRODUCT_BITS = QUEUE_RATE_BITS + INVERSE_BITS;
  localparam int         HALF_BITS    = INVERSE_BITS / 2;
  localparam int         PARTIAL_BITS = QUEUE_RATE_BITS + HALF_BITS;
  // Rates up to this one get the largest inverse the field holds
  localparam int         INVERSE_FULL_RATE = (1 << INVERSE_SHIFT) / ((1 << INVERSE_BITS) - 1);

  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_BEAT1,
    STATE_CHECK,
    STATE_DECODE,
    STATE_BANK_OFFER,
    STATE_BANK_WAIT,
    STATE_LANE_SLOT,
    STATE_LANE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t                    state;

  // Port stage
  logic                      port_valid;
  logic [15:0]               port_header;
  logic                      port_lane;
  logic [31:0]               port_address;
  logic [63:0]               port_low;
  logic                      port_taken;
  logic                      beat_arrived;

  // Request
  logic [3:0]                request_opcode;
  logic [3:0]                request_target;
  logic [7:0]                request_tag;
  logic                      request_lane;
  logic [31:0]               request_address;
  logic [63:0]               request_low;
  logic [63:0]               request_high;

  // Decode
  logic                      is_read;
  logic                      is_write;
  logic                      is_wide;
  logic                      opcode_known;
  logic                      register_exists;
  logic [BANK_BITS-1:0]      request_bank;
  logic                      bank_exists;
  logic                      request_invalid;
  logic                      request_refused;
  logic                      slot_shift_locked;
  logic                      target_bank;
  logic                      target_lane;
  logic [63:0]               register_value;
  logic [1:0]                lane_memory;
  logic [1:0]                lane_mask;
  logic [NUM_BANKS-1:0]      bank_offered;
  queue_limits_t [1:0]       queue_limits;
  vm_config_t [1:0]          vm_word;
  logic [NODE_RATE_BITS-1:0] tenant_rate;
  logic [LIMIT_BITS-1:0]     tenant_burst;

  // Inverse check
  // A tenant word as it arrives, of which the check reads rate and inverse
  /* verilator lint_off UNUSEDSIGNAL */
  vm_config_t                port_node;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0][QUEUE_RATE_BITS-1:0] check_rate;
  logic [1:0][INVERSE_BITS-1:0]    check_inverse;
  logic [1:0]                check_step;
  logic [QUEUE_RATE_BITS-1:0] check_rate_operand;
  logic [INVERSE_BITS-1:0]   check_inverse_operand;
  logic [1:0][PARTIAL_BITS-1:0] check_partial;
  logic [PRODUCT_BITS-1:0]   check_product;
  logic                      first_inverse_refused;
  logic                      inverse_refused;
  logic                      limits_refused;

  // Lane slot pipeline
  logic [1:0]                lane_wanted;
  logic                      reading_parent;
  logic                      moves_parent;
  logic [1:0]                lane_moves_parent;
  logic [1:0]                lane_slot_s1;
  logic [1:0]                lane_slot_s2;
  logic [1:0]                lane_answered;

  // Answers
  logic                      bank_answer_valid;
  logic [127:0]              bank_answer;
  logic [1:0]                lane_answer_valid;
  logic [1:0][63:0]          lane_answer;

  // Response
  status_t                   response_status;
  logic [63:0]               response_low;
  logic [63:0]               response_high;
  logic                      response_two_beats;
  logic [127:0]              beat0;
  logic [127:0]              beat1;
  logic [1:0]                beats_left;
  logic                      second_beat;
  logic                      response_enable;

  // Counters
  logic [1:0][NUM_BANKS-1:0] drop_second_pulse;
  logic [1:0]                bad_bank_pulse;
  logic [1:0]                grant_seen;
  logic [1:0]                deferral_seen;
  logic [NUM_BANKS-1:0]      forced_sweep_pulse;
  logic [1:0][15:0]          second_demand_count;
  logic [1:0][15:0]          bad_bank_count;
  logic [15:0]               refused_count;
  logic [15:0]               invalid_count;
  logic [1:0][31:0]          grant_count;
  logic [1:0][31:0]          deferral_count;
  logic [31:0]               forced_sweep_count;
  logic                      count_refused;
  logic                      count_invalid;

  function automatic logic [15:0] saturate16(input logic [15:0] value, input logic [COUNT_BITS-1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, value} + 17'(increment);
    return sum[16] ? 16'hffff : sum[15:0];
  endfunction

  function automatic logic [31:0] saturate32(input logic [31:0] value, input logic [COUNT_BITS-1:0] increment);
    logic [32:0] sum;
    sum = {1'b0, value} + 33'(increment);
    return sum[32] ? 32'hffff_ffff : sum[31:0];
  endfunction

  function automatic logic [COUNT_BITS-1:0] ones(input logic [NUM_BANKS-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      total = total + COUNT_BITS'(bits[b]);
    end
    return total;
  endfunction

  // Rate times the slots of refill that a full bucket must have room for. That
  // is one slot, or seven at the saturated rates (1 to 16), which always wait
  // 7 slots.
  function automatic logic [QUEUE_RATE_BITS-1:0] slot_refill(input logic [QUEUE_RATE_BITS-1:0] rate);
    if (rate <= QUEUE_RATE_BITS'(INVERSE_FULL_RATE)) begin
      return QUEUE_RATE_BITS'(7 * rate[4:0]);
    end
    return rate;
  endfunction

  // A full queue bucket must hold one maximum demand plus the refill of one
  // tick and of the slots it may wait.
  function automatic logic queue_limits_refused(
    input logic [QUEUE_RATE_BITS-1:0] rate,
    input logic [LIMIT_BITS-1:0]      burst,
    input logic [SLOT_SHIFT_BITS-1:0] shift
  );
    logic [21:0] burst_bytes;
    logic [21:0] needed;
    burst_bytes = {5'd0, burst, 2'd0};
    needed      = 22'(MAX_DEMAND_BYTES) + 22'(rate) + (22'(slot_refill(rate)) << shift);
    return burst_bytes < needed;
  endfunction

  // VM and tenant buckets must also fill from their floor within half the
  // timestamp range, so that an aged bucket can be taken as full. A tenant
  // passes a zero ceiling, because it never borrows.
  function automatic logic node_limits_refused(
    input logic [NODE_RATE_BITS-1:0]  rate,
    input logic [LIMIT_BITS-1:0]      burst,
    input logic [LIMIT_BITS-1:0]      ceiling,
    input logic [SLOT_SHIFT_BITS-1:0] shift
  );
    logic [33:0] burst_bytes;
    logic [33:0] fill_bytes;
    logic [33:0] slot_bytes;
    logic [33:0] needed;
    logic [33:0] half_range_fill;
    burst_bytes     = {13'd0, burst, 6'd0};
    fill_bytes      = burst_bytes + {13'd0, ceiling, 6'd0};
    slot_bytes      = 34'(slot_refill(QUEUE_RATE_BITS'(rate))) << (3 + 32'(shift));
    needed          = 34'(MAX_DEMAND_BYTES) + 34'(rate) + slot_bytes;
    half_range_fill = 34'(rate) << 19;
    return (burst_bytes < needed) || (rate != '0 && fill_bytes > half_range_fill);
  endfunction

  // The inverse must be min(16383, floor(2^18 / rate)), and 0 for a zero rate.
  // Above the saturated rates we test inverse * rate <= 2^18 < (inverse + 1) *
  // rate, which needs the product only.
  function automatic logic inverse_wrong(
    input logic [QUEUE_RATE_BITS-1:0] rate,
    input logic [INVERSE_BITS-1:0]    inverse,
    input logic [PRODUCT_BITS-1:0]    product
  );
    logic [PRODUCT_BITS:0] next_product;
    next_product = {1'b0, product} + (PRODUCT_BITS + 1)'(rate);
    if (rate == '0) begin
      return inverse != '0;
    end
    if (rate <= QUEUE_RATE_BITS'(INVERSE_FULL_RATE)) begin
      return inverse != '1;
    end
    return product > PRODUCT_BITS'(1 << INVERSE_SHIFT) || next_product <= (PRODUCT_BITS + 1)'(1 << INVERSE_SHIFT);
  endfunction

  // Writes that carry a configuration word
  function automatic logic checked_write(input logic [3:0] opcode, input logic [3:0] target);
    return ((target == TARGET_QUEUE_CONFIG || target == TARGET_VM_CONFIG) && opcode == OPCODE_WRITE_WIDE)
           || (target == TARGET_TENANT_CONFIG && opcode == OPCODE_WRITE);
  endfunction

  // Port registers, with nothing in front of them
  always_ff @(posedge clk) begin
    port_valid   <= cfg_req_valid;
    port_header  <= cfg_req_data[127:112];
    port_lane    <= cfg_req_data[96];
    port_address <= cfg_req_data[95:64];
    port_low     <= cfg_req_data[63:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_taken <= 1'b0;
    end else begin
      port_taken <= cfg_req_ready;
    end
  end

  assign beat_arrived = port_valid & port_taken;

  // Ready is raised for single cycles while a beat is awaited, because it is
  // registered and we learn of a transfer only one cycle later.
  always_ff @(posedge clk) begin
    if (rst || init_busy) begin
      cfg_req_ready <= 1'b0;
    end else begin
      cfg_req_ready <= (state == STATE_IDLE || state == STATE_BEAT1) && !cfg_req_ready && !beat_arrived;
    end
  end

  // Decode
  assign is_read      = request_opcode == OPCODE_READ;
  assign moves_parent = is_wide && (request_target == TARGET_QUEUE_CONFIG || request_target == TARGET_VM_CONFIG);
  assign is_write     = request_opcode == OPCODE_WRITE;
  assign is_wide      = request_opcode == OPCODE_WRITE_WIDE;
  assign opcode_known = is_read || is_write || is_wide;
  assign request_bank = request_address[QUEUE_BITS-1 -: BANK_BITS];
  assign bank_exists  = {1'b0, request_bank} < (BANK_BITS + 1)'(NUM_BANKS);
  assign target_bank  = request_target == TARGET_QUEUE_CONFIG || request_target == TARGET_QUEUE_STATE;
  assign target_lane  = request_target >= TARGET_VM_CONFIG && request_target <= TARGET_TENANT_STATE;
  assign queue_limits[0] = request_low[59:0];
  assign queue_limits[1] = {request_high[55:0], request_low[63:60]};
  assign vm_word[0]   = request_low;
  assign vm_word[1]   = request_high;
  assign tenant_rate  = request_low[NODE_RATE_BITS-1:0];
  assign tenant_burst = request_low[42:28];

  assign register_exists = request_address < 32'd8
                           || (request_address >= 32'(BANK_REGISTER) && request_address < 32'(BANK_REGISTER + NUM_BANKS));

  always_comb begin
    request_invalid = !opcode_known;
    case (request_target)
      TARGET_REGISTER: begin
        if (is_read) begin
          request_invalid = !register_exists;
        end else begin
          request_invalid = !is_write || request_address != 32'd1;
        end
      end
      TARGET_QUEUE_CONFIG: begin
        request_invalid = !(is_read || is_wide) || !bank_exists;
      end
      TARGET_QUEUE_STATE: begin
        request_invalid = !(is_read || is_write) || !bank_exists;
      end
      TARGET_VM_CONFIG: begin
        request_invalid = !(is_read || is_wide);
      end
      TARGET_VM_STATE, TARGET_TENANT_CONFIG, TARGET_TENANT_STATE: begin
        request_invalid = !(is_read || is_write);
      end
      default: begin
        request_invalid = 1'b1;
      end
    endcase
  end

  // Inverse operands of both directions or lanes. A tenant word has the VM
  // layout, and its request_high is zero, so its second check passes.
  always_comb begin
    for (int d = 0; d < 2; d++) begin
      if (request_target == TARGET_QUEUE_CONFIG) begin
        check_rate[d]    = queue_limits[d].rate;
        check_inverse[d] = queue_limits[d].inverse;
      end else begin
        check_rate[d]    = QUEUE_RATE_BITS'(vm_word[d].rate);
        check_inverse[d] = vm_word[d].inverse;
      end
    end
  end

  assign port_node = port_low;

  // One multiplier for both directions. The products of the two inverse
  // halves are registered and summed in the next cycle, because a whole
  // 16 x 14 multiply left almost no slack. The first operands are loaded as
  // the word's last beat arrives (a tenant word's from the port), so the split
  // costs no cycle. The first product is judged while the second is summed,
  // and the second in decode.
  always_ff @(posedge clk) begin
    if (rst) begin
      check_step            <= '0;
      check_rate_operand    <= '0;
      check_inverse_operand <= '0;
      check_partial         <= '0;
      check_product         <= '0;
      first_inverse_refused <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          check_rate_operand    <= QUEUE_RATE_BITS'(port_node.rate);
          check_inverse_operand <= port_node.inverse;
        end
        STATE_BEAT1: begin
          check_rate_operand    <= check_rate[0];
          check_inverse_operand <= check_inverse[0];
        end
        STATE_CHECK: begin
          check_step            <= check_step == 2'd2 ? 2'd0 : check_step + 2'd1;
          check_rate_operand    <= check_rate[1];
          check_inverse_operand <= check_inverse[1];
          check_partial[0]      <= PARTIAL_BITS'(check_rate_operand)
                                   * PARTIAL_BITS'(check_inverse_operand[HALF_BITS-1:0]);
          check_partial[1]      <= PARTIAL_BITS'(check_rate_operand)
                                   * PARTIAL_BITS'(check_inverse_operand[INVERSE_BITS-1:HALF_BITS]);
          check_product         <= PRODUCT_BITS'(check_partial[0]) + (PRODUCT_BITS'(check_partial[1]) << HALF_BITS);
          if (check_step == 2'd2) begin
            first_inverse_refused <= inverse_wrong(check_rate[0], check_inverse[0], check_product);
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign inverse_refused = first_inverse_refused || inverse_wrong(check_rate[1], check_inverse[1], check_product);

  // Burst and fill-time checks, registered while the inverses are checked
  always_ff @(posedge clk) begin
    if (rst) begin
      limits_refused <= 1'b0;
    end else if (state == STATE_CHECK) begin
      case (request_target)
        TARGET_QUEUE_CONFIG: begin
          limits_refused <= queue_limits_refused(queue_limits[0].rate, queue_limits[0].burst, slot_shift)
                            || queue_limits_refused(queue_limits[1].rate, queue_limits[1].burst, slot_shift);
        end
        TARGET_VM_CONFIG: begin
          limits_refused <= node_limits_refused(vm_word[0].rate, vm_word[0].burst, vm_word[0].ceiling, slot_shift)
                            || node_limits_refused(vm_word[1].rate, vm_word[1].burst, vm_word[1].ceiling, slot_shift);
        end
        TARGET_TENANT_CONFIG: begin
          limits_refused <= node_limits_refused(tenant_rate, tenant_burst, '0, slot_shift);
        end
        default: begin
          limits_refused <= 1'b0;
        end
      endcase
    end
  end

  // Configuration checks
  always_comb begin
    request_refused = 1'b0;
    case (request_target)
      TARGET_REGISTER: begin
        request_refused = is_write && (slot_shift_locked
                                       || request_low[SLOT_SHIFT_BITS-1:0] > SLOT_SHIFT_BITS'(SLOT_SHIFT_MAX));
      end
      TARGET_QUEUE_CONFIG, TARGET_VM_CONFIG: begin
        request_refused = is_wide && (limits_refused || inverse_refused);
      end
      TARGET_TENANT_CONFIG: begin
        request_refused = is_write && (limits_refused || inverse_refused);
      end
      default: begin
        request_refused = 1'b0;
      end
    endcase
  end

  // Register read
  always_comb begin
    register_value = '0;
    case (request_address)
      32'd0: register_value = {48'd0, VERSION, 8'(NUM_BANKS)};
      32'd1: register_value = {61'd0, slot_shift};
      32'd2: register_value = {63'd0, init_busy};
      32'd3: register_value = {bad_bank_count[1], bad_bank_count[0], second_demand_count[1], second_demand_count[0]};
      32'd4: register_value = {32'd0, invalid_count, refused_count};
      32'd5: register_value = {grant_count[1], grant_count[0]};
      32'd6: register_value = {deferral_count[1], deferral_count[0]};
      32'd7: register_value = {32'd0, forced_sweep_count};
      default: begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (request_address == 32'(BANK_REGISTER + b)) begin
            register_value = {48'd0, latency_write[b], latency_read[b]};
          end
        end
      end
    endcase
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_offered[b] = bank_access[b].valid;
    end
  end

  // Lane memory and lanes addressed
  always_comb begin
    case (request_target)
      TARGET_VM_CONFIG:     lane_memory = LANE_VM_CONFIG;
      TARGET_VM_STATE:      lane_memory = LANE_VM_STATE;
      TARGET_TENANT_CONFIG: lane_memory = LANE_TENANT_CONFIG;
      default:              lane_memory = LANE_TENANT_STATE;
    endcase
    if (request_target == TARGET_VM_CONFIG && is_wide) begin
      lane_mask = 2'b11;
    end else begin
      lane_mask = request_lane ? 2'b10 : 2'b01;
    end
  end

  // Request sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state              <= STATE_IDLE;
      request_opcode     <= '0;
      request_target     <= '0;
      request_tag        <= '0;
      request_lane       <= 1'b0;
      request_address    <= '0;
      request_low        <= '0;
      request_high       <= '0;
      slot_shift         <= SLOT_SHIFT_BITS'(SLOT_SHIFT_RESET);
      slot_shift_locked  <= 1'b0;
      bank_access        <= '0;
      lane_request       <= '0;
      lane_wanted        <= '0;
      lane_answered      <= '0;
      reading_parent     <= 1'b0;
      lane_moves_parent  <= '0;
      response_status    <= STATUS_OK;
      response_low       <= '0;
      response_high      <= '0;
      response_two_beats <= 1'b0;
      count_refused      <= 1'b0;
      count_invalid      <= 1'b0;
    end else begin
      count_refused <= 1'b0;
      count_invalid <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (beat_arrived) begin
            request_opcode  <= port_header[15:12];
            request_target  <= port_header[11:8];
            request_tag     <= port_header[7:0];
            request_lane    <= port_lane;
            request_address <= port_address;
            request_low     <= port_low;
            request_high    <= '0;
            if (port_header[15:12] == OPCODE_WRITE_WIDE) begin
              state <= STATE_BEAT1;
            end else if (checked_write(port_header[15:12], port_header[11:8])) begin
              state <= STATE_CHECK;
            end else begin
              state <= STATE_DECODE;
            end
          end
        end

        STATE_BEAT1: begin
          if (beat_arrived) begin
            request_high <= port_low;
            state        <= checked_write(request_opcode, request_target) ? STATE_CHECK : STATE_DECODE;
          end
        end

        STATE_CHECK: begin
          if (check_step == 2'd2) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          response_low       <= '0;
          response_high      <= '0;
          response_two_beats <= 1'b0;
          if (request_invalid) begin
            response_status <= STATUS_INVALID;
            count_invalid   <= 1'b1;
            state           <= STATE_RESPOND;
          end else if (request_refused) begin
            response_status <= STATUS_REFUSED;
            count_refused   <= 1'b1;
            state           <= STATE_RESPOND;
          end else begin
            response_status <= STATUS_OK;
            // Every burst check so far used this slot_shift, so the first
            // accepted configuration word fixes it until reset.
            if (checked_write(request_opcode, request_target)) begin
              slot_shift_locked <= 1'b1;
            end
            // A write of a queue or VM configuration word reads the word it
            // replaces first, so that the holds end only when a parent moves.
            reading_parent    <= moves_parent;
            lane_moves_parent <= '0;
            if (target_bank) begin
              for (int b = 0; b < NUM_BANKS; b++) begin
                bank_access[b].valid         <= request_bank == BANK_BITS'(b);
                bank_access[b].write         <= !is_read && !moves_parent;
                bank_access[b].config_word   <= request_target == TARGET_QUEUE_CONFIG;
                bank_access[b].release_holds <= 1'b0;
                bank_access[b].index         <= request_address[INDEX_BITS-1:0];
                bank_access[b].data          <= {request_high, request_low};
              end
              state <= STATE_BANK_OFFER;
            end else if (target_lane) begin
              lane_request  <= lane_mask;
              lane_wanted   <= lane_mask;
              lane_answered <= '0;
              state         <= STATE_LANE_SLOT;
            end else begin
              if (is_read) begin
                response_low <= register_value;
              end else begin
                slot_shift <= request_low[SLOT_SHIFT_BITS-1:0];
              end
              state <= STATE_RESPOND;
            end
          end
        end

        STATE_BANK_OFFER: begin
          if ((bank_access_ready & bank_offered) != '0) begin
            for (int b = 0; b < NUM_BANKS; b++) begin
              bank_access[b].valid <= 1'b0;
            end
            state <= STATE_BANK_WAIT;
          end
        end

        STATE_BANK_WAIT: begin
          if (bank_answer_valid && reading_parent) begin
            reading_parent <= 1'b0;
            for (int b = 0; b < NUM_BANKS; b++) begin
              bank_access[b].valid         <= request_bank == BANK_BITS'(b);
              bank_access[b].write         <= 1'b1;
              bank_access[b].release_holds <= bank_answer[127:120] != request_high[63:56];
            end
            state <= STATE_BANK_OFFER;
          end else if (bank_answer_valid) begin
            if (is_read) begin
              response_low       <= bank_answer[63:0];
              response_high      <= bank_answer[127:64];
              response_two_beats <= request_target == TARGET_QUEUE_CONFIG;
            end
            state <= STATE_RESPOND;
          end
        end

        STATE_LANE_SLOT: begin
          if ((lane_slot & lane_request) != '0) begin
            lane_request <= '0;
            state        <= STATE_LANE_WAIT;
          end
        end

        STATE_LANE_WAIT: begin
          lane_answered <= lane_answered | lane_answer_valid;
          if ((lane_answered | lane_answer_valid) == lane_wanted && reading_parent) begin
            reading_parent    <= 1'b0;
            lane_moves_parent <= {lane_answer[1][63:58] != request_high[63:58],
                                  lane_answer[0][63:58] != request_low[63:58]};
            lane_request      <= lane_wanted;
            lane_answered     <= '0;
            state             <= STATE_LANE_SLOT;
          end else if ((lane_answered | lane_answer_valid) == lane_wanted) begin
            if (is_read) begin
              response_low <= request_lane ? lane_answer[1] : lane_answer[0];
            end
            state <= STATE_RESPOND;
          end
        end

        default: begin
          if (beats_left == '0) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Lane accesses follow the slot to S3
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_slot_s1 <= '0;
      lane_slot_s2 <= '0;
      lane_access  <= '0;
    end else begin
      lane_slot_s1 <= lane_slot & lane_request;
      lane_slot_s2 <= lane_slot_s1;
      for (int d = 0; d < 2; d++) begin
        lane_access[d].valid   <= lane_slot_s2[d];
        lane_access[d].write   <= !is_read && !reading_parent;
        lane_access[d].memory  <= lane_memory;
        lane_access[d].release_holds <= lane_moves_parent[d];
        lane_access[d].address <= request_address[7:0];
        lane_access[d].data    <= (d == 1 && is_wide) ? request_high : request_low;
      end
    end
  end

  // Answers, registered at our edge
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_answer_valid <= 1'b0;
      bank_answer       <= '0;
      lane_answer_valid <= '0;
      lane_answer       <= '0;
    end else begin
      bank_answer_valid <= bank_rsp_valid != '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (bank_rsp_valid[b]) begin
          bank_answer <= bank_rsp_data[b];
        end
      end
      lane_answer_valid <= lane_rsp_valid;
      for (int d = 0; d < 2; d++) begin
        if (lane_rsp_valid[d]) begin
          lane_answer[d] <= lane_rsp_data[d];
        end
      end
    end
  end

  // Response beats
  always_ff @(posedge clk) begin
    if (rst) begin
      beat0 <= '0;
      beat1 <= '0;
    end else if (state == STATE_RESPOND && beats_left == '0) begin
      beat0 <= {response_status, request_target, request_tag, 48'd0, response_low};
      beat1 <= {64'd0, response_high};
    end
  end

  // The response register loads whenever it is empty or its beat moves, so
  // cfg_rsp_ready drives its enable directly.
  assign response_enable = !cfg_rsp_valid || cfg_rsp_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rsp_valid <= 1'b0;
      cfg_rsp_data  <= '0;
      beats_left    <= '0;
      second_beat   <= 1'b0;
    end else begin
      if (state == STATE_RESPOND && beats_left == '0) begin
        beats_left  <= response_two_beats ? 2'd2 : 2'd1;
        second_beat <= 1'b0;
      end else if (response_enable && beats_left != '0) begin
        beats_left  <= beats_left - 2'd1;
        second_beat <= 1'b1;
      end
      if (response_enable) begin
        cfg_rsp_valid <= beats_left != '0;
        cfg_rsp_data  <= second_beat ? beat1 : beat0;
      end
    end
  end

  // Counter pulses, registered at our edge
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_second_pulse  <= '0;
      bad_bank_pulse     <= '0;
      grant_seen         <= '0;
      deferral_seen      <= '0;
      forced_sweep_pulse <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        drop_second_pulse[0][b] <= drop_second[b][0];
        drop_second_pulse[1][b] <= drop_second[b][1];
      end
      bad_bank_pulse     <= bad_bank;
      grant_seen         <= grant_pulse;
      deferral_seen      <= deferral_pulse;
      forced_sweep_pulse <= forced_sweep;
    end
  end

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      second_demand_count <= '0;
      bad_bank_count      <= '0;
      refused_count       <= '0;
      invalid_count       <= '0;
      grant_count         <= '0;
      deferral_count      <= '0;
      forced_sweep_count  <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        second_demand_count[d] <= saturate16(second_demand_count[d], ones(drop_second_pulse[d]));
        bad_bank_count[d]      <= saturate16(bad_bank_count[d], COUNT_BITS'(bad_bank_pulse[d]));
        grant_count[d]         <= saturate32(grant_count[d], COUNT_BITS'(grant_seen[d]));
        deferral_count[d]      <= saturate32(deferral_count[d], COUNT_BITS'(deferral_seen[d]));
      end
      refused_count      <= saturate16(refused_count, COUNT_BITS'(count_refused));
      invalid_count      <= saturate16(invalid_count, COUNT_BITS'(count_invalid));
      forced_sweep_count <= saturate32(forced_sweep_count, ones(forced_sweep_pulse));
    end
  end

endmodule
