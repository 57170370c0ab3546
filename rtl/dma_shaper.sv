// Nested-tenant DMA shaper: queue banks, allocator, crossbar, two grant lanes,
// demand ingress, configuration unit, time base and reset
module dma_shaper
  import shaper_pkg::*;
#(
  parameter int NUM_BANKS = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // Chains are stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out,

  // West: DMA read engine
  input  logic         rd_demand_valid,
  output logic         rd_demand_ready,
  input  logic [63:0]  rd_demand_data,
  output logic         rd_grant_valid,
  input  logic         rd_grant_ready,
  output logic [63:0]  rd_grant_data,

  // East: DMA write engine
  input  logic         wr_demand_valid,
  output logic         wr_demand_ready,
  input  logic [63:0]  wr_demand_data,
  output logic         wr_grant_valid,
  input  logic         wr_grant_ready,
  output logic [63:0]  wr_grant_data,

  // North: management fabric
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic [127:0] cfg_req_data,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [127:0] cfg_rsp_data
);

  // Reset and initialization
  logic                                 rst_timebase;
  logic                                 rst_ingress_read;
  logic                                 rst_ingress_write;
  logic                                 rst_alloc;
  logic                                 rst_xbar;
  logic                                 rst_cfg;
  logic [1:0]                           rst_lane;
  logic [NUM_BANKS-1:0]                 rst_bank;
  logic                                 init_busy;
  logic [7:0]                           init_address;

  // Time base
  logic [SLOT_SHIFT_BITS-1:0]           slot_shift;
  logic [NOW_BITS-1:0]                  now;
  logic [SLOT_BITS-1:0]                 slot_index;
  logic                                 slot_start;
  logic                                 age_epoch;

  // Demands, index 0 read and 1 write
  logic [1:0][NUM_BANKS-1:0]            demand_valid;
  logic [1:0][INDEX_BITS-1:0]           demand_index;
  logic [1:0][LENGTH_BITS-1:0]          demand_length;
  logic [1:0][NUM_BANKS-1:0]            demand_credit;
  logic [1:0]                           bad_bank;

  // Banks
  logic [NUM_BANKS-1:0][1:0][1:0]       cand_count;
  logic [NUM_BANKS-1:0][1:0]            read_count;
  logic [NUM_BANKS-1:0][1:0]            write_count;
  logic [NUM_BANKS-1:0]                 config_request;
  logic [NUM_BANKS-1:0][VM_BITS-1:0]    parent_vm;
  candidate_t [NUM_BANKS-1:0]           bank_candidate;
  logic [NUM_BANKS-1:0]                 bank_candidate_dir;
  writeback_t [NUM_BANKS-1:0]           bank_writeback;
  logic [NUM_BANKS-1:0]                 bank_writeback_dir;
  bank_access_t [NUM_BANKS-1:0]         bank_access;
  logic [NUM_BANKS-1:0]                 bank_access_ready;
  logic [NUM_BANKS-1:0]                 bank_rsp_valid;
  logic [NUM_BANKS-1:0][127:0]          bank_rsp_data;
  logic [NUM_BANKS-1:0][STAMP_BITS-1:0] latency_read;
  logic [NUM_BANKS-1:0][STAMP_BITS-1:0] latency_write;
  logic [NUM_BANKS-1:0][1:0]            drop_second;
  logic [NUM_BANKS-1:0]                 forced_sweep;
  logic [NUM_BANKS-1:0]                 config_written_s7;

  // The lanes count deferrals at their decision, so the banks' copies of
  // the same events are left unread.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_BANKS-1:0][1:0]            bank_deferral;
  /* verilator lint_on UNUSEDSIGNAL */

  // Allocator and crossbar
  selection_t [NUM_BANKS-1:0]           sel;
  logic [1:0]                           lane_slot;
  logic [1:0]                           lane_request;
  logic [1:0]                           credit_lost;

  // Lanes, index 0 read and 1 write
  logic [1:0][VM_BITS-1:0]              lane_parent_vm;
  logic [1:0]                           lane_parent_valid;
  candidate_t [1:0]                     lane_candidate;
  writeback_t [1:0]                     lane_writeback;
  lane_access_t [1:0]                   lane_access;
  logic [1:0]                           lane_rsp_valid;
  logic [1:0][63:0]                     lane_rsp_data;
  logic [1:0]                           grant_valid;
  logic [1:0]                           grant_ready;
  logic [1:0][63:0]                     grant_data;
  logic [1:0][1:0]                      credit_return;
  logic [1:0]                           grant_pulse;
  logic [1:0]                           deferral_pulse;

  assign scan_out = '0;

  shaper_reset #(
    .NUM_BANKS (NUM_BANKS)
  ) u_reset (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_timebase      (rst_timebase),
    .rst_ingress_read  (rst_ingress_read),
    .rst_ingress_write (rst_ingress_write),
    .rst_alloc         (rst_alloc),
    .rst_xbar          (rst_xbar),
    .rst_cfg           (rst_cfg),
    .rst_lane          (rst_lane),
    .rst_bank          (rst_bank),
    .init_busy         (init_busy),
    .init_address      (init_address)
  );

  shaper_timebase u_timebase (
    .clk        (clk),
    .rst_early  (rst_timebase),
    .slot_shift (slot_shift),
    .now        (now),
    .slot_index (slot_index),
    .slot_start (slot_start),
    .age_epoch  (age_epoch)
  );

  // Demand ports
  shaper_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_read_ingress (
    .clk          (clk),
    .rst          (rst_ingress_read),
    .init_busy    (init_busy),
    .demand_valid (rd_demand_valid),
    .demand_ready (rd_demand_ready),
    .demand_data  (rd_demand_data),
    .bank_valid   (demand_valid[0]),
    .bank_index   (demand_index[0]),
    .bank_length  (demand_length[0]),
    .bank_credit  (demand_credit[0]),
    .bad_bank     (bad_bank[0])
  );

  shaper_ingress #(
    .NUM_BANKS (NUM_BANKS)
  ) u_write_ingress (
    .clk          (clk),
    .rst          (rst_ingress_write),
    .init_busy    (init_busy),
    .demand_valid (wr_demand_valid),
    .demand_ready (wr_demand_ready),
    .demand_data  (wr_demand_data),
    .bank_valid   (demand_valid[1]),
    .bank_index   (demand_index[1]),
    .bank_length  (demand_length[1]),
    .bank_credit  (demand_credit[1]),
    .bad_bank     (bad_bank[1])
  );

  // Banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [1:0] bank_demand_valid;
    logic [1:0] bank_demand_credit;

    assign bank_demand_valid   = {demand_valid[1][b], demand_valid[0][b]};
    assign demand_credit[0][b] = bank_demand_credit[0];
    assign demand_credit[1][b] = bank_demand_credit[1];
    assign read_count[b]       = cand_count[b][0];
    assign write_count[b]      = cand_count[b][1];

    shaper_bank #(
      .BANK_ID (b)
    ) u_bank (
      .clk            (clk),
      .rst            (rst_bank[b]),
      .scan_en        (scan_en),
      .init_busy      (init_busy),
      .init_address   (init_address),
      .now            (now),
      .slot_index     (slot_index),
      .slot_start     (slot_start),
      .slot_shift     (slot_shift),
      .dem_valid      (bank_demand_valid),
      .dem_index      (demand_index),
      .dem_length     (demand_length),
      .dem_credit     (bank_demand_credit),
      .cand_count     (cand_count[b]),
      .sel            (sel[b]),
      .parent_vm      (parent_vm[b]),
      .cand_out       (bank_candidate[b]),
      .cand_dir       (bank_candidate_dir[b]),
      .wb_in          (bank_writeback[b]),
      .wb_dir         (bank_writeback_dir[b]),
      .acc_in         (bank_access[b]),
      .acc_ready      (bank_access_ready[b]),
      .config_request (config_request[b]),
      .acc_rsp_valid  (bank_rsp_valid[b]),
      .acc_rsp_data   (bank_rsp_data[b]),
      .config_written_s7 (config_written_s7[b]),
      .latency_read   (latency_read[b]),
      .latency_write  (latency_write[b]),
      .drop_second    (drop_second[b]),
      .forced_sweep   (forced_sweep[b]),
      .deferral       (bank_deferral[b])
    );
  end

  shaper_alloc #(
    .NUM_BANKS (NUM_BANKS)
  ) u_alloc (
    .clk            (clk),
    .rst            (rst_alloc),
    .now_stamp      (now[STAMP_BITS-1:0]),
    .read_count     (read_count),
    .write_count    (write_count),
    .config_request (config_request),
    .lane_request   (lane_request),
    .credit_return  (credit_return),
    .credit_lost    (credit_lost),
    .sel            (sel),
    .lane_slot      (lane_slot)
  );

  shaper_xbar #(
    .NUM_BANKS (NUM_BANKS)
  ) u_xbar (
    .clk                (clk),
    .rst                (rst_xbar),
    .sel                (sel),
    .bank_parent_vm     (parent_vm),
    .lane_parent_vm     (lane_parent_vm),
    .lane_parent_valid  (lane_parent_valid),
    .bank_candidate     (bank_candidate),
    .bank_candidate_dir (bank_candidate_dir),
    .lane_candidate     (lane_candidate),
    .credit_lost        (credit_lost),
    .lane_writeback     (lane_writeback),
    .bank_writeback     (bank_writeback),
    .bank_writeback_dir (bank_writeback_dir)
  );

  // Lanes
  assign grant_ready    = {wr_grant_ready, rd_grant_ready};
  assign rd_grant_valid = grant_valid[0];
  assign rd_grant_data  = grant_data[0];
  assign wr_grant_valid = grant_valid[1];
  assign wr_grant_data  = grant_data[1];

  for (genvar d = 0; d < 2; d++) begin : g_lane
    shaper_lane #(
      .DIRECTION (1'(d))
    ) u_lane (
      .clk             (clk),
      .rst             (rst_lane[d]),
      .scan_en         (scan_en),
      .init_busy       (init_busy),
      .init_address    (init_address),
      .now             (now),
      .age_epoch       (age_epoch),
      .slot_shift      (slot_shift),
      .slot_start      (slot_start),
      .parent_vm_s2    (lane_parent_vm[d]),
      .parent_valid_s2 (lane_parent_valid[d]),
      .queue_config_written_s7 (|config_written_s7),
      .cand_in         (lane_candidate[d]),
      .acc_in          (lane_access[d]),
      .acc_rsp_valid   (lane_rsp_valid[d]),
      .acc_rsp_data    (lane_rsp_data[d]),
      .grant_valid     (grant_valid[d]),
      .grant_ready     (grant_ready[d]),
      .grant_data      (grant_data[d]),
      .credit_return   (credit_return[d]),
      .wb_out          (lane_writeback[d]),
      .grant_pulse     (grant_pulse[d]),
      .deferral_pulse  (deferral_pulse[d])
    );
  end

  shaper_cfg #(
    .NUM_BANKS (NUM_BANKS)
  ) u_cfg (
    .clk               (clk),
    .rst               (rst_cfg),
    .init_busy         (init_busy),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_req_data      (cfg_req_data),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_ready     (cfg_rsp_ready),
    .cfg_rsp_data      (cfg_rsp_data),
    .slot_shift        (slot_shift),
    .bank_access       (bank_access),
    .bank_access_ready (bank_access_ready),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_data     (bank_rsp_data),
    .lane_request      (lane_request),
    .lane_slot         (lane_slot),
    .lane_access       (lane_access),
    .lane_rsp_valid    (lane_rsp_valid),
    .lane_rsp_data     (lane_rsp_data),
    .drop_second       (drop_second),
    .bad_bank          (bad_bank),
    .grant_pulse       (grant_pulse),
    .deferral_pulse    (deferral_pulse),
    .forced_sweep      (forced_sweep),
    .latency_read      (latency_read),
    .latency_write     (latency_write)
  );

endmodule
