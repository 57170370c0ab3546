Release 2.2 records
===================

The report lines behind the README's figures for release 2.2. Release 2.2 is
commit ``4c101c7``; run 39 is ``make signoff SIGNOFF_FLAGS=--record`` on a
clean checkout of it. Each block below is copied from the log that the named
command wrote, cut to the lines that carry a figure.

===  =================================================  ===========  ================  ======
Run  Command                                            Commit       Started (UTC)     Length
===  =================================================  ===========  ================  ======
39   ``make signoff SIGNOFF_FLAGS=--record``            ``4c101c7``  2026-12-25 22:39  72 min
39   ``signoff run signoff/dma_shaper.toml --release``  ``4c101c7``  2026-12-26 00:17  48 min
39   ``make handoff -j3 THREADS=4``                     ``4c101c7``  2026-12-25 23:57  31 min
CI   ``.ci/run``, empty HOME                            ``063c018``  2026-12-25 23:57  39 min
CI   ``.ci/run``, empty HOME, alone                     ``657c2c3``  2026-12-26 01:06  23 min
===  =================================================  ===========  ================  ======

For its first 14 minutes, while the layout was rebuilt, run 39 shared the
machine with the sign-off parts of run 38 (power, clocks, slack and
electrical, stopped once run 39's layout was built), with a scan shift
simulation and, for its first minute, two equivalence runs; from then on it
ran alone. Its final DEF is byte for byte run
38's.

Run 39, ``make signoff``
------------------------

::

    PASS layout (12 min)
    PASS signoff_run (37 min)
    PASS scan_shift (2 min)
    PASS reset_x (0 min)
    PASS reset_bench (1 min)
    PASS reset_bench_mutant (0 min)
    PASS check_clock (2 min)
    PASS check_slvt (0 min)
    PASS check_crossbar (0 min)
    PASS check_floorplan (0 min)
    PASS overflow (0 min)
        overflow: 0 tracks (max H 0, max V 0), usage 24.70%, the last of 1 reports in build/route/route.log
    PASS storm (0 min)
    PASS age (12 min)
    PASS lane_unit (0 min)
    OPEN sustained_two_bank (0 min): listed 1,992, measured 1,992 grants per kcycle
    signoff: OPEN, pending rows sustained_two_bank; logs in build/signoff-parts

The sign-off command in it, one line a check:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 79 s
    PASS  placement    4 of 4 items passed, 101 s
    PASS  structure    7 of 7 items passed, 132 s
    PASS  design       14 of 14 items passed, 142 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  bench        14 of 14 items passed, 199 s
    PASS  coverage     3 of 3 items passed, 276 s
    PASS  crossings    6 of 6 items passed, 302 s
    PASS  equiv        6 of 6 items passed, 318 s
    PASS  electrical   13 of 13 items passed, 619 s
    PASS  parasitics   3 of 3 items passed, 622 s
    PASS  slack        36 of 36 items passed, 642 s
    PASS  corners      11 of 11 items passed, 644 s
    PASS  lvs          7 of 7 items passed, 871 s
    PASS  macros       19 of 19 items passed, 1196 s
    PASS  gatesim      22 of 22 items passed, 1320 s
    PASS  power        3 of 3 items passed, 1559 s
    PASS  drc          3 of 3 items passed, 1580 s
    PASS  mutants      2 of 2 items passed, 1627 s
    PASS  routing      5 of 5 items passed, 1642 s
    PASS  ir           2 of 2 items passed, 1756 s
    PASS  rtl          7 of 7 items passed, 2119 s
    PASS  exceptions   3 of 3 items passed, 2176 s
    PASS  clocks       10 of 10 items passed, 2178 s
    PASS  constrained  19 of 19 items passed, 2178 s
    PASS  sdc          22 of 22 items passed, 2178 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dma_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its items behind the README's figures (``build/signoff/dma_shaper/report.json``,
kept as a copy before the ``--release`` run emptied the folder):

::

    PASS  slack
        pass setup/func/SS: 0.055579 ns (at least 0), g_lane[0].u_lane.tenant_limits_s7[2]$_DFF_P_/QN to g_lane[0].u_lane.u_tenant.refill_s8[17]$_DFF_P_/D
        pass hold/func/SS: 0.014567 ns (at least 0), scan_in[5] to g_bank[2].u_bank.s5_length[5]$_DFF_P_/SI
        pass output_hold/func/SS: 0.07935 ns (at least 0), g_lane[1].u_lane.u_grant_fifo.port_entry[3]$_DFFE_PP_/QN to wr_grant_data[3]
        pass setup/func/TT: 0.1513 ns (at least 0), cfg_rsp_ready to u_cfg.cfg_rsp_data[16]$_DFFE_PP_/D
        pass hold/func/TT: 0.008142 ns (at least 0), g_lane[1].u_lane.u_tenant.limits_s10[52]$_DFF_P_/QN to g_lane[1].u_lane.u_vm.limits_s10[57]$_DFF_P_/S
        pass output_hold/func/TT: 0.053703 ns (at least 0), g_lane[1].u_lane.u_grant_fifo.port_entry[3]$_DFFE_PP_/QN to wr_grant_data[3]
        pass setup/func/FF: 0.18771 ns (at least 0), cfg_rsp_ready to u_cfg.cfg_rsp_data[93]$_DFFE_PP_/D
        pass hold/func/FF: 0.001165 ns (at least 0), g_bank[2].u_bank.access[56]$_DFF_P_/QN to g_bank[2].u_bank.u_config.u_macro/wd_in[56]
        pass output_hold/func/FF: 0.039579 ns (at least 0), g_lane[0].u_lane.u_grant_fifo.port_entry[1]$_DFFE_PP_/QN to rd_grant_data[1]
        pass setup/shift/SS: 0.69989 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D
        pass hold/shift/SS: 0.014567 ns (at least 0), scan_in[5] to g_bank[2].u_bank.s5_length[5]$_DFF_P_/SI
        pass output_hold/shift/SS: 0.07935 ns (at least 0), g_lane[1].u_lane.u_grant_fifo.port_entry[3]$_DFFE_PP_/QN to wr_grant_data[3]
        pass setup/shift/TT: 0.74838 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D
        pass hold/shift/TT: 0.008142 ns (at least 0), g_lane[1].u_lane.u_tenant.limits_s10[52]$_DFF_P_/QN to g_lane[1].u_lane.u_vm.limits_s10[57]$_DFF_P_/
        pass output_hold/shift/TT: 0.053703 ns (at least 0), g_lane[1].u_lane.u_grant_fifo.port_entry[3]$_DFFE_PP_/QN to wr_grant_data[3]
        pass setup/shift/FF: 0.77765 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D
        pass hold/shift/FF: 0.001165 ns (at least 0), g_bank[2].u_bank.access[56]$_DFF_P_/QN to g_bank[2].u_bank.u_config.u_macro/wd_in[56]
        pass output_hold/shift/FF: 0.039579 ns (at least 0), g_lane[0].u_lane.u_grant_fifo.port_entry[1]$_DFFE_PP_/QN to rd_grant_data[1]
    PASS  clocks
        pass port_skew/func/SS/core_clk: 0.013996 ns (at most 0.04255), g_bank[1].u_bank.candidate[19]$_DFF_P_/CLK at 0.2731, mean 0.2871; 0 of 376 port r
        pass slew/func/TT: 34.903 ps (at most 60), g_bank[1].u_bank.sweep_write_data[63]$_DFF_P_/CLK; 0 of 21621 pins over
        pass port_skew/shift/SS/core_clk: 0.025008 ns (at most 0.5), g_lane[0].u_lane.tenant_state_s6[2]$_DFF_P_/CLK at 0.3121, mean 0.2871; 0 of 21620 po
    PASS  power
        pass total: 217.1 mW on the run test=workload, mode func, corner TT
    PASS  ir
        pass drop/VDD: 1.354 % (at most 2), 9.48 mV at clkbuf_macro_17 (205.146, 2.97)
        pass drop/VSS: 1.3627 % (at most 2), 9.54 mV at clkbuf_macro_17 (205.146, 3.24)
    PASS  coverage
        pass lines: 99.709 % (at least 90), 1370 of 1374 covered; not rtl/shaper_cfg.sv:418, rtl/shaper_cfg.sv:419, rtl/shap
        pass branches: 98.45 % (at least 90), 508 of 516 covered; not rtl/shaper_cfg.sv:175 (cond_then), rtl/shaper_cfg.sv:1
    PASS  mutants
        pass all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside); see /var/cach
        pass control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see /var/cache/albertite/r
    PASS  goals
        pass bench_grants_per_kcycle: 1929 (at least 1800)
        pass bench_max_select_to_grant_cycles: 10 (at most 12)
        pass bench_max_select_to_writeback_cycles: 12 (at most 14)
        pass die_area_um2/min: 39961 (at least 39960)
        pass die_area_um2/max: 39961 (at most 39963)
        pass power_outside_macros_mw: 25.06 (at most 30.3)
        pass cell_area_um2: 17428 (at most 17700)
        pass setup_slack_func_SS_ns: 0.055579 (at least 0.02)
    PASS  electrical
        pass slew/func/SS: 0 pins over; worst hold23573/Y 0.2698 ns (at most 0.32)
        pass capacitance/func/SS: 0 pins over; worst hold23573/Y 14.31 fF (at most 23.04)
    PASS  equiv
        pass outputs: 262 of 262 outputs proved equal to the synthesised netlist
        pass registers: 21621 of 21621 registers' next states proved equal to the synthesised netlist
        pass clocks: 21621 of 21621 registers' clocks and edges proved equal to the synthesised netlist
        pass resets: 21621 of 21621 registers' resets and sets proved equal to the synthesised netlist
    PASS  size
        pass cells: 1.0167e+05 cells (at most 2.4e+05), buffers and ties aside; 160000 planned

The project's own checks in it:

::

    corner slow, mode func: 21643 flop and 39 macro clock pins, bound 380 ps
    latest flop  353.6 ps at g_bank[2].u_bank.g_direction[0].u_direction.u_fifo.entries[11]$_DFFE_PP_/CLK
    latest macro 326.4 ps at g_lane[1].u_lane.u_tenant_config.u_macro/rclk
    earliest     300.2 ps at g_lane[1].u_lane.g_vm_state[1].u_vm_state.u_macro/wclk, skew 53.3 ps
    mean         325.1 ps over all 21682 clock pins
    port flops   295.3 / 306.6 / 312.9 ps (earliest / mean / latest) over 365 flops
    port spread  17.6 ps, bound 20 ps
    port flops behind an inferred gate: 0
    check_clock: PASS
    corner fast, mode func: 21643 flop and 39 macro clock pins, bound 380 ps
    port spread  8.1 ps, bounded at the slow corner only
    scan_shift: PASS, 12 chains, 21620 flops
    reset_x: PASS
    BENCH PASS
    reset_bench: PASS
    BENCH FAIL: [312] register 16 reads 000000000000000c after reset
    BENCH FAIL: [312] register 16 reads 000000000000000c after reset
    BENCH FAIL: 2 checks failed in test reset
    reset_bench_mutant: PASS, the reset test fails on the mutant
    python3 scripts/check_slvt.py --netlist build/final/dma_shaper.v --max-pct 28
    SLVT share 19.9%, bound 28.0%
    check_slvt: PASS
    B0         191.5      124.6      254.2  u_xbar.bank_writeback[33]$_DFF_P_/QN -> g_bank[0].u_bank.g_state[0].u_state.u_macro/wdata_in[8]
    B1         167.5      174.1      245.2  g_bank[1].u_bank.cand_dir$_DFF_P_/QN -> u_xbar.lane_candidate[66]$_DFF_P_/D
    B2         191.4      128.5      232.9  u_xbar.bank_writeback[155]$_DFF_P_/QN -> g_bank[2].u_bank.g_state[1].u_state.u_macro/wmask_in[27]
    check_crossbar: PASS
    python3 scripts/check_floorplan.py --floorplan build/floorplan/dma_shaper.def --placed build/final/dma_shaper.def \
    check_floorplan: PASS
    overflow: 0 tracks (max H 0, max V 0), usage 24.70%, the last of 1 reports in build/route/route.log
    overflow: PASS
    FIGURE storm_tenant_grants_per_kcycle 1937
    storm tenant: PASS
    FIGURE storm_vm_grants_per_kcycle 1937
    storm vm: PASS
    FIGURE storm_all_grants_per_kcycle 1888
    storm all: PASS
    FIGURE sustained_two_bank_early_grants_per_kcycle 2000
    FIGURE sustained_two_bank_window_grants_per_kcycle 1992
    FIGURE sustained_two_bank_run_grants_per_kcycle 1996
    FIGURE sustained_two_bank_read_onset_cycles 49141
    FIGURE sustained_two_bank_write_onset_cycles 49141
    BENCH FAIL: [88901] 1992 grants per kcycle over 32768 cycles of the forced sweep, floor 2000
    BENCH FAIL: 1 checks failed in the sustained two-bank run, first: 1992 grants per kcycle over 32768 cycles of the forced sweep, floor 2000


``signoff run signoff/dma_shaper.toml --release`` on run 39's build
-------------------------------------------------------------------

The first attempt, started at 23:57 beside CI, the hand-off and a leakage
measure, was stopped nine minutes in by the machine's memory limit (the
kernel's out-of-memory report names the sign-off command's process). The run
below started at 00:17 once CI's function lane had ended.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 146 s
    PASS  size         2 of 2 items passed, 152 s
    PASS  placement    4 of 4 items passed, 201 s
    PASS  structure    7 of 7 items passed, 209 s
    PASS  grid         7 of 7 items passed, 295 s
    PASS  bench        14 of 14 items passed, 300 s
    PASS  coverage     3 of 3 items passed, 404 s
    PASS  crossings    6 of 6 items passed, 462 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  parasitics   3 of 3 items passed, 938 s
    PASS  electrical   13 of 13 items passed, 939 s
    PASS  slack        36 of 36 items passed, 969 s
    PASS  corners      11 of 11 items passed, 970 s
    PASS  lvs          7 of 7 items passed, 1178 s
    PASS  macros       19 of 19 items passed, 1688 s
    PASS  gatesim      22 of 22 items passed, 1834 s
    PASS  drc          3 of 3 items passed, 2023 s
    PASS  mutants      2 of 2 items passed, 2084 s
    PASS  power        3 of 3 items passed, 2191 s
    PASS  routing      5 of 5 items passed, 2336 s
    PASS  ir           2 of 2 items passed, 2422 s
    PASS  rtl          7 of 7 items passed, 2514 s
    PASS  exceptions   3 of 3 items passed, 2835 s
    PASS  constrained  19 of 19 items passed, 2837 s
    PASS  clocks       10 of 10 items passed, 2837 s
    PASS  sdc          22 of 22 items passed, 2838 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dma_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Measures on run 39
------------------

From the copy of run 39's sign-off output, with ``SIGNOFF_OUT`` set to it:
``make power_breakdown``, ``make register_power``, ``make hold_buffers``,
``make leakage`` and ``make macro_paths``.

::

    part                                    cells    area um2internal mWswitching mW leakage mW   total mW
    macros                                     22    10,065.4    123.176      0.020      2.836    126.033
    clock trunk                                 1         0.3      0.010      0.026      0.000      0.036
    clock H-tree nodes                          3         1.0      0.070      0.020      0.000      0.090
    clock taps                                  6         1.4      0.038      0.076      0.000      0.114
    clock tap delay buffers                     6         1.9      0.053      0.010      0.000      0.063
    clock macro buffers                        22         6.6      0.186      0.564      0.000      0.751
    clock local roots and inner               533       142.0      2.602      2.025      0.030      4.656
    clock local leaves                      1,732       252.8      1.762      2.562      0.005      4.330
    clock gates                               522       155.9      0.357      0.090      0.002      0.449
    registers                              21,621     7,934.4     10.639      0.389      0.119     11.147
    combinational                          86,045     8,589.5      0.890      2.012      0.320      3.222
    hold buffers                            3,346       249.3      0.044      0.116      0.003      0.164
    port cells                                375        32.5      0.013      0.020      0.006      0.039
    spares                                    216        21.8      0.000      0.000      0.000      0.000
    tie cells                                 896        39.2      0.000      0.000      0.000      0.000
    fillers and taps                      282,517     7,879.4      0.000      0.000      0.000      0.000
    clock tree, every part                  2,303       405.9      4.721      5.283      0.036     10.040
    outside the macros                    397,841    25,307.8     16.664      7.909      0.487     25.060
    macros                                     22    10,065.4    123.176      0.020      2.836    126.033
    design                                397,863    35,373.3    139.841      7.930      3.323    151.093

::

    unit             registers  rtl gate  inferred    free  gates
    g_bank[0]             3193      2338       644     211     82
    g_bank[1]             3193      2338       644     211     82
    g_bank[2]             3193      2338       644     211     82
    g_lane[0]             4634      4330        64     240      5
    g_lane[1]             4634      4330        64     240      5
    u_cfg                 2043         0      1348     695     98
    u_xbar                 362         0         0     362      0
    u_alloc                 63         0         0      63      0
    u_read_ingress         122         0        84      38     10
    u_write_ingress        122         0        84      38     10
    u_timebase              38         0         0      38      0
    u_reset                 24         0         0      24      0
    all                  21621     15674      3576    2371    374

::

    endpoint kind     buffers   area um2  endpoints         cts       route        hold
    register D          1,338       90.5      1,230         994         344           0
    scan-in               465       29.4        467           0         457           8
    macro input           989       82.5        956         902          84           3
    logic                 542       46.0        380         512          30           0
    mixed                  12        0.9          0           1          11           0
    all                 3,346      249.3      3,033       2,409         926          11
    cells: BUFx2_ASAP7_75t_L 102, BUFx2_ASAP7_75t_SL 128, BUFx3_ASAP7_75t_SL 3, BUFx4_ASAP7_75t_L 115, BUFx6f_ASAP7_75t_SL 2, HB1xp67_ASAP7_75t_L 1433, HB2xp67_ASAP7_75t_L 459, HB3xp67_ASAP7_75t_L 646, HB4xp67_ASAP7_75t_L 458

::

    leakage, mW                                   SS          TT          FF
    outside the macros                        2.7125      0.3756      0.2287
      LVT                                     1.0712      0.1092      0.0590
      SLVT                                    1.6413      0.2664      0.1697
    macros (typical view at every corner)      2.8358      2.8358      2.8358
    design                                    5.5483      3.2114      3.0645

::

    macro_paths: func SS from a macro, setup 235.2 ps, g_bank[2].u_bank.u_config.u_macro/rd_out[122] to g_lane[1].u_lane.vm_id_s3[2]$_DFF_P_/D
    macro_paths: func SS from a macro, hold 131.1 ps, g_lane[0].u_lane.u_tenant_state.u_macro/rdata_out[6] to g_lane[0].u_lane.tenant_state_s6[6]$_DFF_P_/D
    macro_paths: func SS into a macro, setup 117.2 ps, g_bank[2].u_bank.u_calendar.drain_step[0]$_DFFE_PP_/QN to g_bank[2].u_bank.u_calendar.u_calendar.u_macro/ren_in
    macro_paths: func SS into a macro, hold 35.8 ps, g_bank[2].u_bank.access[55]$_DFF_P_/QN to g_bank[2].u_bank.u_config.u_macro/wd_in[55]
    macro_paths: func TT from a macro, setup 393.2 ps, g_bank[2].u_bank.u_config.u_macro/rd_out[122] to g_lane[1].u_lane.vm_id_s3[2]$_DFF_P_/D
    macro_paths: func TT from a macro, hold 145.6 ps, g_lane[0].u_lane.u_tenant_state.u_macro/rdata_out[6] to g_lane[0].u_lane.tenant_state_s6[6]$_DFF_P_/D
    macro_paths: func TT into a macro, setup 328.2 ps, g_bank[2].u_bank.u_calendar.drain_step[0]$_DFFE_PP_/QN to g_bank[2].u_bank.u_calendar.u_calendar.u_macro/ren_in
    macro_paths: func TT into a macro, hold 24.9 ps, g_bank[2].u_bank.access[55]$_DFF_P_/QN to g_bank[2].u_bank.u_config.u_macro/wd_in[55]
    macro_paths: func FF from a macro, setup 422.9 ps, g_bank[2].u_bank.u_config.u_macro/rd_out[122] to g_lane[1].u_lane.vm_id_s3[2]$_DFF_P_/D
    macro_paths: func FF from a macro, hold 103.3 ps, g_lane[0].u_lane.u_tenant_state.u_macro/rdata_out[4] to g_lane[0].u_lane.tenant_state_s6[4]$_DFF_P_/D
    macro_paths: func FF into a macro, setup 414.0 ps, u_reset.init_busy$_DFFE_PP_/QN to g_bank[0].u_bank.g_state[1].u_state.u_macro/wmask_in[43]
    macro_paths: func FF into a macro, hold 1.2 ps, g_bank[2].u_bank.access[56]$_DFF_P_/QN to g_bank[2].u_bank.u_config.u_macro/wd_in[56]


``make handoff`` on run 39's build
----------------------------------

::

    handoff_sdc: build/handoff/dma_shaper_func_SS.sdc from constraints/func.sdc, port delays against core_clk_inputs, core_clk_outputs with latency core_clk 264.84/309.41 ps, nothing left out
    handoff_manifest: build/handoff/dma_shaper_latency.txt, 6 arrivals
    handoff_manifest: build/handoff/manifest.txt, 17 views, all 34 checks passed
    most optimistic     +0.17 ps at cfg_req_data[16] hold (tolerance +5 ps)
    most pessimistic    -3.36 ps at wr_grant_ready hold (bound -8 ps)
    handoff_view func FF: PASS
    most optimistic     +0.28 ps at cfg_req_data[3] hold (tolerance +5 ps)
    most pessimistic    -5.14 ps at rd_grant_ready hold (bound -8 ps)
    handoff_view func SS: PASS
    most optimistic     +0.29 ps at cfg_req_data[16] hold (tolerance +5 ps)
    most pessimistic    -6.03 ps at rd_grant_ready hold (bound -8 ps)
    handoff_view func TT: PASS
    most optimistic     +0.17 ps at cfg_req_data[16] hold (tolerance +5 ps)
    most pessimistic    -3.36 ps at wr_grant_ready hold (bound -8 ps)
    handoff_view shift FF: PASS
    most optimistic     +0.28 ps at cfg_req_data[3] hold (tolerance +5 ps)
    most pessimistic    -5.14 ps at rd_grant_ready hold (bound -8 ps)
    handoff_view shift SS: PASS
    most optimistic     +0.29 ps at cfg_req_data[16] hold (tolerance +5 ps)
    most pessimistic    -6.03 ps at rd_grant_ready hold (bound -8 ps)
    handoff_view shift TT: PASS
    handoff_sdc func FF: PASS
    handoff_sdc func SS: PASS
    most optimistic     +0.01 ps at scan_in[3] setup (tolerance +5 ps)
    most pessimistic    -0.01 ps at rd_grant_data[10] late (bound -5 ps)
    handoff_sdc func TT: PASS
    handoff_sdc shift FF: PASS
    handoff_sdc shift SS: PASS
    handoff_sdc shift TT: PASS
    handoff_pins: PASS
    mode   corner clock      mean_ps early_ps  late_ps  reference_pin
    func   SS     core_clk    287.13   264.84   309.41  u_cfg.grant_count[38]$_DFF_P_/CLK
    func   FF     core_clk    194.07   179.72   208.43  g_bank[0].u_bank.g_refill[1].u_refill.product_low_s5[10]$_DFF_P_/CLK
    func   TT     core_clk    226.65   210.29   243.01  g_bank[1].u_bank.u_calendar.drain_bits[7]$_DFF_P_/CLK
    shift  SS     core_clk    287.13   264.84   309.41  u_cfg.grant_count[38]$_DFF_P_/CLK
    shift  FF     core_clk    194.07   179.72   208.43  g_bank[0].u_bank.g_refill[1].u_refill.product_low_s5[10]$_DFF_P_/CLK
    shift  TT     core_clk    226.65   210.29   243.01  g_bank[1].u_bank.u_calendar.drain_bits[7]$_DFF_P_/CLK

CI, ``.ci/run``
---------------

::

    PASS synthesis (0.5 min)
    PASS synthesis_equivalence (0.8 min)
    PASS early (13.5 min)
    PASS function (19.8 min)
    PASS storm (0.5 min)
    PASS lane_unit (0.4 min)
    OPEN sustained_two_bank (0.5 min): listed 1,992, measured 1,992 grants per kcycle
    PASS layout (17.5 min)
    PASS overflow (0.1 min)
    PASS floorplan_check (1.4 min)
    PASS equivalence (0.9 min)
    PASS reset_bench (2.2 min)
    PASS reset_bench_mutant (2.2 min)
    1 open items listed in signoff/pending
    CI took 39.1 min
    13 passed, 0 failed

CI again from a clean checkout of ``657c2c3``, with every record of the
release, alone on the machine (started 2026-12-26 01:06 UTC):

::

    PASS synthesis (0.3 min)
    PASS synthesis_equivalence (0.6 min)
    PASS early (7.8 min)
    PASS function (13.0 min)
    PASS storm (0.4 min)
    PASS lane_unit (0.2 min)
    OPEN sustained_two_bank (0.4 min): listed 1,992, measured 1,992 grants per kcycle
    PASS layout (9.5 min)
    PASS overflow (0.1 min)
    PASS floorplan_check (1.2 min)
    PASS equivalence (0.7 min)
    PASS reset_bench (1.9 min)
    PASS reset_bench_mutant (0.6 min)
    1 open items listed in signoff/pending
    CI took 22.7 min
    13 passed, 0 failed
