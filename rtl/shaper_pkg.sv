// Shared widths, word layouts and unit-to-unit records
package shaper_pkg;

  // Identifiers
  localparam int BANK_BITS   = 3;
  localparam int INDEX_BITS  = 8;
  localparam int QUEUE_BITS  = BANK_BITS + INDEX_BITS;
  localparam int VM_BITS     = 8;
  localparam int TENANT_BITS = 6;
  localparam int LENGTH_BITS = 6;
  localparam int STAMP_BITS  = 8;
  localparam int SLOT_BITS   = 3;
  localparam int WAIT_BITS   = 3;
  localparam int WAIT_STEPS  = (1 << WAIT_BITS) - 2;

  // Time base
  localparam int NOW_BITS          = 32;
  localparam int QUEUE_TICK_SHIFT  = 9;
  localparam int QUEUE_TIME_BITS   = 8;
  localparam int NODE_TICK_SHIFT   = 6;
  localparam int NODE_TIME_BITS    = 20;
  localparam int AGE_EPOCH_SHIFT   = 24;
  localparam int SLOT_SHIFT_BITS   = 3;
  localparam int SLOT_SHIFT_MAX    = 4;
  localparam int SLOT_SHIFT_RESET  = 1;
  localparam int SLOT_TIME_BITS    = QUEUE_TICK_SHIFT + SLOT_SHIFT_MAX;

  // Balances in bytes, two's complement
  localparam int QUEUE_BALANCE_BITS = 18;
  localparam int NODE_BALANCE_BITS  = 23;

  // Configuration fields
  localparam int QUEUE_RATE_BITS    = 16;
  localparam int NODE_RATE_BITS     = 14;
  localparam int INVERSE_BITS       = 14;
  localparam int LIMIT_BITS         = 15;
  localparam int INVERSE_SHIFT      = 18;
  localparam int MAX_DEMAND_BYTES   = 4096;

  // Grant FIFO of each lane
  localparam int GRANT_FIFO_DEPTH   = 16;

  // Memory initialization after reset
  localparam int INIT_CYCLES        = 256;

  // Queue state half, 32 bits: {length minus one, time, balance}
  typedef struct packed {
    logic [LENGTH_BITS-1:0]               length;
    logic [QUEUE_TIME_BITS-1:0]           time_tick;
    logic signed [QUEUE_BALANCE_BITS-1:0] balance;
  } queue_half_t;

  // One direction of a queue configuration word, 60 bits
  typedef struct packed {
    logic [LIMIT_BITS-1:0]      ceiling;
    logic [LIMIT_BITS-1:0]      burst;
    logic [INVERSE_BITS-1:0]    inverse;
    logic [QUEUE_RATE_BITS-1:0] rate;
  } queue_limits_t;

  // Queue configuration word, 128 bits
  typedef struct packed {
    logic [VM_BITS-1:0] parent_vm;
    queue_limits_t      write_limits;
    queue_limits_t      read_limits;
  } queue_config_t;

  // VM configuration word of one lane, 64 bits
  typedef struct packed {
    logic [TENANT_BITS-1:0]    parent_tenant;
    logic [LIMIT_BITS-1:0]     ceiling;
    logic [LIMIT_BITS-1:0]     burst;
    logic [INVERSE_BITS-1:0]   inverse;
    logic [NODE_RATE_BITS-1:0] rate;
  } vm_config_t;

  // Tenant configuration word of one lane, 64 bits
  typedef struct packed {
    logic [20:0]               reserved;
    logic [LIMIT_BITS-1:0]     burst;
    logic [INVERSE_BITS-1:0]   inverse;
    logic [NODE_RATE_BITS-1:0] rate;
  } tenant_config_t;

  // Hold epochs of the VM and tenant state words. A tenant's epoch is that of
  // its hold, 1 to 7, counted on at each take, or 0 where its holder's VM is
  // not known. A VM's epoch is that of the tenant hold that one of its queues
  // took, or 0 for none. A state write keeps a VM's epoch, which describes
  // the tenant's hold. It keeps a tenant's only where it names the same holder
  // as the hold it replaces, and clears it otherwise.
  localparam int HOLD_EPOCH_BITS = 3;

  // VM and tenant state word, 64 bits
  typedef struct packed {
    logic [HOLD_EPOCH_BITS-1:0]          hold_epoch;
    logic [LENGTH_BITS-1:0]              hold_length;
    logic                                hold_valid;
    logic [QUEUE_BITS-1:0]               hold_queue;
    logic [NODE_TIME_BITS-1:0]           time_tick;
    logic signed [NODE_BALANCE_BITS-1:0] balance;
  } node_state_t;

  // Allocator selection of one bank, registered (cycle S0)
  typedef struct packed {
    logic read;
    logic write;
    logic config_slot;
    logic [STAMP_BITS-1:0] stamp;
  } selection_t;

  // Bank to lane, leaves the bank register in S6
  typedef struct packed {
    logic                                 valid;
    logic [QUEUE_BITS-1:0] queue_id;
    logic [LENGTH_BITS-1:0]               length;
    logic [STAMP_BITS-1:0]                stamp;
    logic signed [QUEUE_BALANCE_BITS-1:0] balance;
    logic [QUEUE_TIME_BITS-1:0]           time_tick;
    logic [LIMIT_BITS-1:0]                ceiling;
    logic [QUEUE_RATE_BITS-1:0]           rate;
  } candidate_t;

  // Lane to bank, leaves the lane register in S11, lands in S12
  typedef struct packed {
    logic                                 valid;
    logic [QUEUE_BITS-1:0] queue_id;
    logic                                 granted;
    logic signed [QUEUE_BALANCE_BITS-1:0] balance;
    logic [QUEUE_TIME_BITS-1:0]           time_tick;
    logic [LENGTH_BITS-1:0]               length;
    logic [WAIT_BITS-1:0]                 wait_slots;
    logic [STAMP_BITS-1:0]                stamp;
  } writeback_t;

  // Configuration targets (request bits [123:120])
  typedef enum logic [3:0] {
    TARGET_REGISTER      = 4'd0,
    TARGET_QUEUE_CONFIG  = 4'd1,
    TARGET_QUEUE_STATE   = 4'd2,
    TARGET_VM_CONFIG     = 4'd3,
    TARGET_VM_STATE      = 4'd4,
    TARGET_TENANT_CONFIG = 4'd5,
    TARGET_TENANT_STATE  = 4'd6
  } target_t;

  // Configuration opcodes (request bits [127:124])
  typedef enum logic [3:0] {
    OPCODE_READ       = 4'd1,
    OPCODE_WRITE      = 4'd2,
    OPCODE_WRITE_WIDE = 4'd3
  } opcode_t;

  // Response status (response bits [127:124])
  typedef enum logic [3:0] {
    STATUS_OK      = 4'd0,
    STATUS_REFUSED = 4'd1,
    STATUS_INVALID = 4'd2
  } status_t;

  // Configuration access to a bank's memories
  typedef struct packed {
    logic                  valid;
    logic                  write;
    logic                  config_word;
    logic                  release_holds;
    logic [INDEX_BITS-1:0] index;
    logic [127:0]          data;
  } bank_access_t;

  // Configuration access to a lane's memories
  typedef struct packed {
    logic          valid;
    logic          write;
    logic [1:0]    memory;
    logic          release_holds;
    logic [7:0]    address;
    logic [63:0]   data;
  } lane_access_t;

  localparam logic [1:0] LANE_VM_CONFIG     = 2'd0;
  localparam logic [1:0] LANE_VM_STATE      = 2'd1;
  localparam logic [1:0] LANE_TENANT_CONFIG = 2'd2;
  localparam logic [1:0] LANE_TENANT_STATE  = 2'd3;

endpackage
