Release 2.1 records
===================

These are the report lines behind the figures that the README gives for
release 2.1. They come from four runs on one build of commit ``5c0f720`` and
from CI on ``7f4b6fe``. Each block is headed by its run, command, commit and
the time at which its log was last written (UTC, from the file). Lines are
copied as printed, and ``...`` marks text left out of a line.

===============  =============================================  ===========  ==================  ===========
Run              Command                                        Commit       Log written (UTC)   Length
===============  =============================================  ===========  ==================  ===========
31               ``make signoff SIGNOFF_FLAGS=--record`` from   ``5c0f720``  2026-12-25 17:27    73 min 27 s
                 a clean checkout
31, release run  ``signoff run signoff/dma_shaper.toml          ``5c0f720``  2026-12-25 18:22    53 min 57 s
                 --release`` on run 31's build
31, hand-off     ``make handoff`` on run 31's build             ``5c0f720``  2026-12-25 17:59    30 min 4 s
31, macro paths  ``make macro_paths`` on run 31's build         ``5c0f720``  2026-12-25 18:36    not timed
CI               ``.ci/run`` from a clean checkout with an      ``7f4b6fe``  2026-12-25 18:50    22 min 52 s
                 empty HOME
===============  =============================================  ===========  ==================  ===========

The sign-off command's report.json of run 31 was not kept. The release run
emptied the sign-off folder of the build and wrote its own report there, so
the figures that only that report holds are quoted from the release run's
report (see Figures without a record).

Run 31: make signoff
--------------------

Run 31, ``make signoff SIGNOFF_FLAGS=--record`` at ``5c0f720``, 2026-12-25
17:27, make's own output::

    PASS layout (11 min)
    PASS signoff_run (39 min)
    PASS scan_shift (2 min)
    PASS reset_x (0 min)
    PASS check_clock (3 min)
    PASS check_slvt (0 min)
    PASS check_crossbar (0 min)
    PASS check_floorplan (1 min)
    PASS overflow (0 min)
        overflow: 0 tracks (max H 0, max V 0), usage 24.09%, the last of 1 reports in build/route/route.log
    PASS storm (0 min)
    PASS age (12 min)
    PASS lane_unit (0 min)
    OPEN sustained_two_bank (0 min): listed 1,992, measured 1,992 grants per kcycle
    signoff: OPEN, pending rows sustained_two_bank handoff dma_shaper:goals:power_outside_macros_mw dma_shaper:goals:cell_area_um2; logs in build/signoff-parts

The ``handoff`` row is still listed here, because ``5c0f720`` still has it in
signoff/pending. The time file gives ``real 73m26.736s`` after
``make: *** [Makefile:319: signoff] Error 1``, the non-zero exit of an OPEN
result.

Run 31, the sign-off command inside ``make signoff`` at ``5c0f720``,
2026-12-25 17:04, build/signoff-parts/signoff_run.log, lines 14, 18, 23, 48
to 52, 60, 67, 74 to 80::

    PASS  bench        14 of 14 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 282 s
    PASS  slack        36 of 36 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 1401 s
            note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 14 (all): rtl/shaper_timebase.sv:30: u_timebase.slot_index[2] inverted (Yosys's $dff, pin Q, bit 2 of 3)
            note: survivor 20 (all): rtl/sram_1rw_256x64.sv:11: g_lane[1].u_lane.u_vm_config.enable stuck at 1 at pin ce_in of g_lane[1].u_lane.u_vm_config.u_macro
            note: survivor 98 (control): rtl/shaper_lane_node.sv:272: 'age_epoch && age[node] != 2'd3' stuck at 0, in the logic of g_lane[1].u_lane.u_vm.age
    PASS  ir           2 of 2 items passed, 1891 s
    PASS  clocks       10 of 10 items passed, 2276 s
    OPEN  goals        6 of 8 items passed, 0 s
            fail power_outside_macros_mw: 31.079 (at most 30.3) [open: ...]
            fail cell_area_um2: 18148 (at most 17700) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: bench_grants_per_kcycle=1929 bench_select_to_grant_cycles=10 bench_select_to_writeback_cycles=12 bench_two_bank_grants_per_kcycle=2000 bench_two_bank_forced_sweep_slots=0 synth_cells=1.0564e+05 die_area_um2=39961 core_area_um2=39097 cell_area_um2=18148 wire_length_um=8.9987e+05 power_mw=223.11 period_ns=0.851 setup_slack_ns=0.047865 hold_slack_ns=0.005984 timed_endpoints=1.1338e+05 exceptions=5 excepted_endpoints=4 max_delays_ns=0.851 power_outside_macros_mw=31.079
    SIGNOFF OPEN dma_shaper (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench, coverage and mutants lines give a verdict and the survivors, but
no percentage or count. Three mutants survive, two of the whole set and one
of the control set. The macros' 192.03 mW is the difference of the two power
figures (223.11 less 31.079).

Run 31, ``make storm`` inside ``make signoff`` at ``5c0f720``, 2026-12-25
17:14, build/signoff-parts/storm.log and the first line of build/storm/all.log::

    FIGURE storm_tenant_grants_per_kcycle 1937
    storm tenant: PASS
    FIGURE storm_vm_grants_per_kcycle 1937
    storm vm: PASS
    FIGURE storm_all_grants_per_kcycle 1888
    storm all: PASS
    run all: NUM_BANKS 3, slot of 1024 cycles, 720 deferred queues of tenant 1

Run 31, ``make sustained_two_bank`` inside ``make signoff`` at ``5c0f720``,
2026-12-25 17:27, build/signoff-parts/sustained_two_bank.log::

    FIGURE sustained_two_bank_early_grants_per_kcycle 2000
    FIGURE sustained_two_bank_window_grants_per_kcycle 1992
    FIGURE sustained_two_bank_read_onset_cycles 49141
    FIGURE sustained_two_bank_write_onset_cycles 49141
    BENCH FAIL: [88901] 1992 grants per kcycle over 32768 cycles of the forced sweep, floor 2000

Run 31, ``make check_clock`` inside ``make signoff`` at ``5c0f720``,
2026-12-25 17:11, build/signoff-parts/check_clock.log, lines 4 to 14 (SS) and
18 to 27 (FF), functional mode::

    corner slow, mode func: 21643 flop and 39 macro clock pins, bound 380 ps
    latest flop  350.4 ps at g_lane[0].u_lane.tenant_state_s6[38]$_DFF_P_/CLK
    latest macro 329.6 ps at g_lane[1].u_lane.g_vm_state[0].u_vm_state.u_macro/rclk
    earliest     277.0 ps at g_bank[0].u_bank.s2_skip[1]$_DFF_P_/CLK, skew 73.4 ps
    mean         314.2 ps over all 21682 clock pins
    port flops   285.2 / 288.5 / 304.9 ps (earliest / mean / latest) over 365 flops
    port region  center     285.6 / 288.7 / 291.0 ps over 247 flops
    port region  read_lane  285.2 / 287.6 / 296.9 ps over 59 flops
    port region  write_lane 286.7 / 288.7 / 304.9 ps over 59 flops
    port spread  19.7 ps, bound 20 ps
    check_clock: PASS
    corner fast, mode func: 21643 flop and 39 macro clock pins, bound 380 ps
    latest flop  238.3 ps at g_lane[0].u_lane.tenant_state_s6[38]$_DFF_P_/CLK
    latest macro 227.3 ps at g_lane[1].u_lane.g_vm_state[0].u_vm_state.u_macro/rclk
    earliest     190.8 ps at g_bank[0].u_bank.g_direction[0].u_direction.u_picker.group_pointer[50]$_DFFE_PP_/CLK, skew 47.6 ps
    mean         213.0 ps over all 21682 clock pins
    port flops   191.2 / 194.4 / 206.4 ps (earliest / mean / latest) over 365 flops
    port region  center     191.2 / 193.5 / 195.2 ps over 247 flops
    port region  read_lane  193.2 / 195.5 / 199.2 ps over 59 flops
    port region  write_lane 195.7 / 197.3 / 206.4 ps over 59 flops
    port spread  15.2 ps, bounded at the slow corner only

Run 31, ``make check_slvt``, ``make check_floorplan``, ``make scan_shift`` and
``make reset_x`` inside ``make signoff`` at ``5c0f720``, 2026-12-25 17:12,
17:14, 17:07 and 17:08, from their logs in build/signoff-parts::

    netlist build/final/dma_shaper.v, module dma_shaper: 123365 cells, 258246 macros, taps and fillers left out
    SLVT share 16.6%, bound 28.0%
    die 223.236 x 179.010 um (39961.5 um2), core 221.076 x 176.850 um
    spares: B0 32, B1 32, B2 32, read_lane 32, write_lane 32, center 32
    scan: region B0, 2 chains of 1596 to 1597 flops
    scan: region read_lane, 2 chains of 2378 to 2378 flops
    scan: region center, 2 chains of 1264 to 1265 flops
    check_floorplan: PASS
    scan_shift: PASS, 12 chains, 21620 flops
    reset_x: PASS

Run 31, layout stage of ``make signoff`` at ``5c0f720``, 2026-12-25 16:25,
build/signoff-parts/layout.log line 34::

    unit_groups: 21791 cells named, 105639 in all: B0 17300, B1 16972, B2 17087, read_lane 22245, write_lane 21834, center 10201

The synthesis report of the same run counts 105,661 cells, which include the
22 macros. The README's 105,639 is the count without them.

Run 31, hold stage of ``make signoff`` at ``5c0f720``, 2026-12-25 16:24,
build/hold/hold.log lines 252 and 538 to 540 (run 30 printed the same lines)::

    hold: center gives back a delay buffer, from 294.8 ps to 276.6
    hold: tap read_lane with 0 trim buffers and BUFx8_ASAP7_75t_L, port registers at 286.6 ps against 289.0
    hold: tap center with 1 trim buffers and BUFx16f_ASAP7_75t_L, port registers at 289.2 ps against 289.0
    hold: tap write_lane with 0 trim buffers and BUFx16f_ASAP7_75t_L, port registers at 288.9 ps against 289.0

Run 31, ``make macro_paths`` on run 31's build at ``5c0f720``, 2026-12-25
18:36, functional mode (the macro paths in Release 2.1 layout, section
Release 2.0 against 2.1)::

    macro_paths: func SS from a macro, setup 280.8 ps, g_lane[1].u_lane.u_vm_config.u_macro/rd_out[59] to ...
    macro_paths: func SS into a macro, setup 123.4 ps, u_reset.init_busy$_DFFE_PP_/QN to ...
    macro_paths: func SS into a macro, hold 46.4 ps, g_bank[0].u_bank.access[24]$_DFF_P_/QN to ...
    macro_paths: func FF from a macro, hold 106.6 ps, g_lane[0].u_lane.u_tenant_state.u_macro/rdata_out[38] to ...
    macro_paths: func FF into a macro, hold 11.7 ps, g_bank[1].u_bank.u_calendar.drain_slot[2]$_DFFE_PP_/QN to ...

The release run
---------------

Run 31's build, ``signoff run signoff/dma_shaper.toml --release`` at
``5c0f720``, 2026-12-25 18:22, lines 73 to 79 of its output::

    FAIL  goals        6 of 8 items passed, 0 s
            fail power_outside_macros_mw: 31.079 (at most 30.3) [open: ...]
            fail cell_area_um2: 18148 (at most 17700) [open: ...]
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_grants_per_kcycle=1929 ... setup_slack_ns=0.047865 hold_slack_ns=0.005984 ... power_outside_macros_mw=31.079
    SIGNOFF FAIL dma_shaper (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of this run printed PASS or N/A, with the same notes as
run 31. The record check's 21 items are two about the list itself
(``listed`` and ``measured``) and the 19 figures that run 31 wrote. The
run's report.json (2026-12-25 18:22) holds the items below, given here as
check/item, status and text, with the figures by name::

    goals/setup_slack_func_SS_ns     pass  0.047865 (at least 0.02)
    slack/hold/func/SS               pass  0.020675 ns (at least 0), g_lane[1].u_lane.u_tenant.forward_deficit_s8[2]$_DFF_P_/QN to ...
    slack/hold/func/TT               pass  0.01145 ns (at least 0), g_bank[0].u_bank.lock_bit[8]$_DFF_P_/QN to ...
    slack/hold/func/FF               pass  0.005984 ns (at least 0), g_lane[1].u_lane.u_tenant.forward_deficit_s8[2]$_DFF_P_/QN to ...
    slack/setup/shift/SS             pass  0.72518 ns (at least 0), rst_n to u_reset.u_sync.stage1$_DFF_P_/D
    coverage/lines                   pass  99.709 % (at least 90), 1370 of 1374 covered; ...
    coverage/branches                pass  98.45 % (at least 90), 508 of 516 covered; ...
    mutants/all                      pass  93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside); ...
    mutants/control                  pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent); ...
    ir/drop/VDD                      pass  1.7829 % (at most 2), 12.5 mV at clkbuf_macro_2 (41.526, 175.77)
    ir/drop/VSS                      pass  1.7917 % (at most 2), 12.5 mV at clkbuf_macro_2 (41.526, 175.5)
    clocks/port_skew/func/SS/core_clk   pass  0.028055 ns (at most 0.04255), ...; 0 of 376 port registers over
    clocks/port_skew/shift/SS/core_clk  pass  0.032808 ns (at most 0.5), ...; 0 of 21620 port registers over
    routing/rules                    pass  0 violations
    drc/deck                         pass  ran 258 rules; markers in .../drc/violations.txt
    lvs/ports                        pass  0 of 553 ports lack their label on their pin
    figures: clock_skew_ns 0.06542899999999999, cell_area_um2 18147.9447, macro_power_mw 192.0332639794797, router_violations 0, drc_stock_markers 61935

The hand-off
------------

Run 31's build, ``make handoff`` at ``5c0f720``, 2026-12-25 17:59, line 70 of
its output and the read-back reports in build/handoff/checks (17:29 to 17:59)::

    handoff_manifest: build/handoff/manifest.txt, 17 views, all 34 checks passed
    handoff_gds: PASS
    outline, and every pin's direction, use, layer and shapes, equal to the reference
    handoff_pins: PASS
    handoff_netlists: PASS

The hand-off SDC timed alone against the flow's constraints, and each Liberty
view against the final netlist, from the heads of the twelve reports::

    sdc_func_SS.txt    most optimistic     +0.01 ps at cfg_rsp_data[10] late (tolerance +5 ps)
    sdc_func_SS.txt    most pessimistic    -0.01 ps at cfg_rsp_data[92] early (bound -5 ps)
    sdc_func_TT.txt    most optimistic     +0.01 ps at cfg_rsp_data[64] late (tolerance +5 ps)
    sdc_func_TT.txt    most pessimistic    -0.01 ps at rd_demand_data[8] setup (bound -5 ps)
    sdc_func_FF.txt    most optimistic     +0.01 ps at rd_demand_data[19] setup (tolerance +5 ps)
    sdc_func_FF.txt    most pessimistic    -0.01 ps at cfg_rsp_data[10] late (bound -5 ps)
    sdc_shift_SS.txt   most optimistic     +0.01 ps at cfg_req_data[6] hold (tolerance +5 ps)
    sdc_shift_SS.txt   most pessimistic    -0.01 ps at cfg_req_data[53] setup (bound -5 ps)
    sdc_shift_TT.txt   most optimistic     +0.01 ps at cfg_rsp_data[0] late (tolerance +5 ps)
    sdc_shift_TT.txt   most pessimistic    -0.01 ps at cfg_req_data[1] setup (bound -5 ps)
    sdc_shift_FF.txt   most optimistic     +0.01 ps at cfg_req_data[4] setup (tolerance +5 ps)
    sdc_shift_FF.txt   most pessimistic    -0.01 ps at cfg_rsp_data[7] late (bound -5 ps)
    view_func_SS.txt   most optimistic     +0.33 ps at cfg_req_data[24] hold (tolerance +5 ps)
    view_func_SS.txt   most pessimistic    -7.37 ps at wr_grant_ready hold (bound -8 ps)
    view_func_TT.txt   most optimistic     +0.28 ps at cfg_req_data[121] hold (tolerance +5 ps)
    view_func_TT.txt   most pessimistic    -3.75 ps at wr_grant_ready hold (bound -8 ps)
    view_func_FF.txt   most optimistic     +0.24 ps at cfg_req_data[121] hold (tolerance +5 ps)
    view_func_FF.txt   most pessimistic    -2.71 ps at cfg_rsp_ready hold (bound -8 ps)
    view_shift_SS.txt  most optimistic     +0.33 ps at cfg_req_data[24] hold (tolerance +5 ps)
    view_shift_SS.txt  most pessimistic    -7.37 ps at wr_grant_ready hold (bound -8 ps)
    view_shift_TT.txt  most optimistic     +0.28 ps at cfg_req_data[121] hold (tolerance +5 ps)
    view_shift_TT.txt  most pessimistic    -3.75 ps at wr_grant_ready hold (bound -8 ps)
    view_shift_FF.txt  most optimistic     +0.24 ps at cfg_req_data[121] hold (tolerance +5 ps)
    view_shift_FF.txt  most pessimistic    -2.71 ps at cfg_rsp_ready hold (bound -8 ps)

Each of the twelve reports ends in PASS. The two ready inputs that kept the
hand-off row of release 2.0 open now read, at SS in the functional mode
(view_func_SS.txt)::

    port                   dir    check   reference   compared difference
    wr_grant_ready         input  hold        74.29      66.92      -7.37
    cfg_rsp_ready          input  hold        89.24      84.21      -5.03

In release 2.0 (run 25) they read 8.54 and 10.60 ps more pessimistic than the
final netlist. This read-back closes the hand-off row. ``5c0f720``, the
release commit, still lists it in signoff/pending (run 31 prints it among the
pending rows above), and ``7f4b6fe`` removes it.

CI
--

``.ci/run`` from a clean checkout of ``7f4b6fe`` with an empty HOME,
2026-12-25 18:50, lines 2 to 5, 18, 20, 24, 25 and 41 to 49 of its output::

    PASS synthesis (0.5 min)
    PASS early (9.0 min)
    PASS function (14.6 min)
        signoff run signoff/dma_shaper.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff-function
        SIGNOFF PARTIAL dma_shaper (not signed off): 5 passed; not run: gatesim, size, equiv, ...
    PASS storm (0.4 min)
    PASS lane_unit (0.2 min)
    OPEN sustained_two_bank (0.3 min): listed 1,992, measured 1,992 grants per kcycle
    PASS layout (11.1 min)
    PASS overflow (0.1 min)
        overflow: 0 tracks (max H 0, max V 0), usage 24.09%, the last of 1 reports in build/route/route.log
        overflow: PASS
    PASS floorplan_check (1.3 min)
    PASS equivalence (0.8 min)
    1 open items listed in signoff/pending
    CI took 22.8 min
    10 passed, 0 failed

Nine steps printed PASS and one OPEN. The summary counts an open step among
the passed ones (scripts/ci_steps.py), so "10 passed" includes the two-bank
run. The steps' own times add up to 38.3 minutes against 22.8 in all, because
the function and layout lanes ran side by side.

Figures without a record
------------------------

The README's figures for release 2.1 were checked one by one against the
logs above. These have no line in any of them, or differ from it.

==========================================  ===============================================================
README figure                               What is missing
==========================================  ===============================================================
Hold +20.7 ps SS and +11.5 ps TT, shift     No line of run 31. Run 31 prints only the worst hold (+6.0 ps)
setup +725.2 ps                             and setup (+47.9 ps). The figures are the release run's, on the
                                            same build.
Coverage 99.7% and 98.4%, mutants 28 of     Run 31 prints only "3 of 3" and "2 of 2 items passed" with the
30 and 19 of 20                             three survivors. The figures are the release run's.
Static IR 1.78% (12.5 mV) VDD, 1.79% VSS    Run 31 prints only "2 of 2 items passed". The release run's.
Whole tree skew 65.4 ps, port skew 32.8 ps  The release run's only. Its 32.8 ps is the shift mode's port
against a 42.5 ps bound                     skew, whose bound is 500 ps. The 42.55 ps bound holds in the
                                            functional mode, where the port skew is 28.1 ps at SS.
2,000 grants "within the first 48,896       48,896 is the specification's lossless stretch (191 intervals),
cycles"                                     not a measurement. The two-bank bench prints no cycle count, and
                                            the sustained run gives its first lost selection at 49,141.
Record "of 21 figures" (release run)        The check has 21 items, two about the list and 19 figures.
CI "10 steps passed" besides the open       Nine passed and one was open (see CI).
two-bank run
Selection to grant and write-back in        From Per-bank latency and crossbar slack, which was made from
every bank and on synthesized and final     run 31's sign-off folder before the release run emptied it.
netlists                                    Run 31's log gives only the bench's 10 and 12 cycles.
Tree 10.89 mW (12.72 in 2.0), power         ``make power_breakdown`` on run 30 and on run 26, whose logs are
outside the macros 32.89 mW in 2.0          not among these. In run 31's log the figures appear only in the
                                            pending row's text that the goals check echoes.
Hold buffers 8,684                          ``make hold_buffers`` on run 30, whose log is not among these.
24 spare tie cells                          No project check counts them. Only a placement warning of run 31
                                            names 24 constant outputs of the spare ties.
Macro ratio 1.442 and 0.747, macro          Parameters of the specification (Memories), not printed by run
clock-to-output 345.8 ps at SS              31. The macro view lines give only the number of tables scaled.
Clock entry 2 um, 2.0 to 2.7 fF, 251 um     Measured on run 29 (design review R7-2 and R7-14). No line of run
trunk, double spacing on M4 to M7           31.
87 um of clock wire hidden by the view      Release 2.0's layout (R7-2). No line of run 31.
``make handoff`` at three jobs of four      The log does not record the jobs or threads. The time file gives
threads                                     119 min 49 s of user time in 30 min 4 s.
DRC "found nothing"                         The deck judged 0 violations on 83 of 414 windows. It also left
                                            61,935 markers in 14 rules that stock blocks break unjudged.
==========================================  ===============================================================

The macros' 192.03 mW and the cell area of 18,147.9 um2 are in the release
run's report (192.033 and 18,147.9447). Run 31 prints 223.11, 31.079 and
18148. The README's other figures for release 2.1 each have a line above.
