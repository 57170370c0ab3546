# Synthesis of dma_shaper at the slow corner
# Usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# Libraries, LVT first so that flops and buffers default to it
foreach vt {LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt].lib.gz
  }
}

# The port driver named by the constraints is an RVT buffer, read for timing only.
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
set_dont_use *_ASAP7_75t_R

foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128 fakeram_256x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef -tech $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
source $::env(PLATFORM_DIR)/setRC.tcl

# Barred cells
# Flops without a scan twin stay out, since scan swaps each flop for an SDFH after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF* ICGx*}
unset_dont_use ICGx2_ASAP7_75t_L

# SLVT cells count as larger, so they go only where timing needs them.
set_layout_estimate -figures {leak_price 0.3}

# Sources
read_rtl -top dma_shaper {*}$rtl_files

# Registers as written, never stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates on the enables of free-running registers
# Left free: the reset logic, the port registers, whose clock the tree holds within 20 ps, and the
# registers whose enable is on in over half the cycles of the sustained workload.
set_clock_gating -cells ICGx2_ASAP7_75t_L -not_behind_gates -min_bits 4 -except {
  u_reset.*
  u_cfg.cfg_req_ready* u_cfg.cfg_rsp_* u_cfg.port_* u_cfg.beats_left* u_cfg.second_beat*
  u_read_ingress.demand_ready* u_read_ingress.port_* u_write_ingress.demand_ready* u_write_ingress.port_*
  g_lane*.u_lane.credit_return* g_lane*.u_lane.u_grant_fifo.port_entry* g_lane*.u_lane.u_grant_fifo.count*
  g_lane*.u_lane.u_grant_fifo.head* g_lane*.u_lane.u_grant_fifo.tail* g_lane*.u_lane.u_grant_fifo.grant_valid*
  g_bank*.u_bank.lock_group*
}

synthesize -effort medium -stages $out_dir/stages

write_netlist $out_dir/dma_shaper.v
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
