Release 2.3 layout
==================

Release 2.3 changes the hold and wait rules of the lanes (design review, R9-1
to R9-4) and mends the hold stage and the chain stage of the layout flow
(R9-5, R9-9, R9-10). The outline, the pins, the macro positions, the clock
plan and the flow's settings are those of release 2.2. Runs 40 to 43 were
made in working builds, runs 44 to 46 are ``make signoff`` from clean
checkouts.
Figures are from the flow's own extraction unless they name the sign-off
command.

A new layout, not an ECO
------------------------

The change reaches the configuration unit's sequencer, the bank's candidate
register (the queue's 16-bit rate replaces its 14-bit inverse on the way to
the lanes), the crossbar, and the lanes' S7 to S10 logic, where the node's
inverse multipliers give way to one small product and six compares and each
lane gains 320 release marks. That is several thousand cells and some 700
registers in three unit regions. The spares of release 2.2 are combinational
only (specification, Spare cells), so no functional ECO on 2.2's database
could supply the registers, and 2.2's database is not kept between sessions
either: the flow rebuilds a layout in 12 to 19 minutes, deterministically. So
the block was laid out again through the whole stage chain, with the flow of
2.2 and the stage fixes below.

Runs 40 to 43
-------------

Run 40 laid out the new rules before the configuration unit read the old
word (every queue or VM configuration write then ended the holds; R9-6 changed
that). Its hold stage was the first to time the shift pass with ``scan_en``
free, and listed its paths:

::

    hold: shift at slow, worst hold from scan_en to g_bank[1].u_bank.sweep_write_mask[58]$_DFF_P_/SE, 41.4 ps
    hold: shift at fast, worst hold from scan_en to g_bank[1].u_bank.sweep_write_mask[58]$_DFF_P_/SE, 7.0 ps
    hold: 4 endpoints under 4.0 ps

The sign-off's slack and electrical checks on run 40 passed, with +44.1 ps of
setup at SS and +2.1 ps of hold.

Run 41 added the read of the old word. Its hold stage stopped: a buffer on
one state macro's write data pin moved its neighbour on the same net from
over 4 ps to -0.8 ps, and the stage measured only once (R9-9)::

    Error: hold.tcl, 296 hold: g_bank[2].u_bank.g_state[1].u_state.u_macro/wdata_in[33] still -0.807098 ps short in shift

Run 42 repairs in rounds (16, 4 and 0 endpoints under 4 ps). The sign-off's
slack check passed (+61.4 ps of setup at SS, +2.3 ps of hold), but its
electrical check failed on ``scan_en``, which drove one scan-out gate directly
(R9-10)::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Run 43 hangs the scan-out gates behind the port buffer. The sign-off's slack
and electrical checks pass (+46.0 ps of setup at SS, +2.3 ps of hold), and so
do ``make check_clock``, ``check_slvt``, ``check_crossbar`` and
``check_floorplan``.

==========================  ============  ============  ============  ============
Run                         40            41            42            43
==========================  ============  ============  ============  ============
Reached                     GDS           hold stage    GDS           GDS
Setup at SS, flow           +38.2 ps      not read      +53.1 ps      +40.9 ps
Hold at FF, flow            +4.1 ps       not read      +1.8 ps       +1.0 ps
Setup / hold, sign-off      +44.1 / +2.1  not run       +61.4 / +2.3  +46.0 / +2.3
Hold stage rounds           1             1, stopped    3             2
Design area, flow           26,932 um2    not read      not read      27,060 um2
==========================  ============  ============  ============  ============

The flow's hold at FF after the final stage reads lower than the sign-off's
on the port paths: the final stage reads the functional constraints before it
extracts, so the port budgets count from a register chosen on unextracted
arrivals, 4 ps earlier than one chosen on extracted wires at FF. The hold
stage and the sign-off both choose it on extracted wires.

Runs 44 and 45: sign-off
------------------------

Run 44 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``dee14e3``. It rebuilt run 43's final DEF byte for byte, and the sign-off
command passed 27 checks but failed the design check, because the bench listed
14 runs and the check takes at most 12::

    bench/runs fail 14 runs (at most 12)
    SIGNOFF FAIL dma_shaper (not signed off): 27 passed; failed: design; not applicable: frozen, antenna, rebuilt, levels, faults, record

The three new tests then became one run, ``+test=hold_wait``, and run 45 is
``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of ``08faa71``.
It rebuilt the same layout, and every own check passed but the listed
two-bank run::

    PASS layout (5 min)
    PASS signoff_run (30 min)
        SIGNOFF PASS dma_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan_shift (2 min)
    PASS reset_x (0 min)
    PASS reset_bench (0 min)
    PASS reset_bench_mutant (0 min)
    PASS check_clock (1 min)
    PASS check_slvt (0 min)
    PASS check_crossbar (0 min)
    PASS check_floorplan (0 min)
    PASS overflow (0 min)
    PASS storm (0 min)

The figures that its sign-off recorded (runs/signoff.csv)::

    figures: bench_grants_per_kcycle=1918 bench_select_to_grant_cycles=10 bench_select_to_writeback_cycles=12
    bench_two_bank_grants_per_kcycle=2000 bench_two_bank_forced_sweep_slots=0 synth_cells=96745 die_area_um2=39961
    core_area_um2=39097 cell_area_um2=16773 wire_length_um=8.6256e+05 power_mw=216.16 period_ns=0.851
    setup_slack_ns=0.045951 hold_slack_ns=0.00227 timed_endpoints=1.1654e+05 exceptions=5 excepted_endpoints=4
    max_delays_ns=0.851 power_outside_macros_mw=24.133

Its mutants check caught 26 of 30 and 17 of 20 in control logic, at the bars
of 26 and 14. Two survivors lay in the new logic: mutant 92 (the read lane
tenant's release mark stuck at 0) and mutant 28 (bit 9 of the write lane VM's
refill of the ticks gone stuck at 1), because the parent-move cases ran in the
write lane only and the VM's exact wait in the read lane only. Commit
``00b6e07`` runs both in both lanes; with the sign-off's mutated RTL of run 44
and that bench, ``+test=hold_wait`` fails on both mutants (4 checks each) and
passes with none. Mutant 99 (the reset value of the lane's VM release pulse
inverted) marks every VM once after reset, when every hold is already clear,
so no test at the ports can catch it. The other survivors (5, 14, 20 and
102) are those of release 2.2.

Run 46 is ``make signoff`` (without ``--record``) from a clean checkout of
``00b6e07``, which adds the two bench cases. It rebuilt the same layout; its
mutants check caught 27 of 30 and 18 of 20 (mutants 28 and 92 now caught, 99
and the four of 2.2 surviving), and every other check and own part passed as
in run 45 but one: its record check compared the figures with
runs/signoff.csv as that commit held it, still release 2.2's, and failed on
the four figures that 2.3 changes by more than 2%::

    fail cell_area_um2 16773, recorded as 17428 (within 349)
    fail power_outside_macros_mw 24.133, recorded as 25.06 (within 0.501)
    fail synth_cells 96745, recorded as 1.0221e+05 (within 2.04e+03)
    fail wire_length_um 8.6256e+05, recorded as 9.1144e+05 (within 1.82e+04)
    SIGNOFF FAIL dma_shaper (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Commit ``86c53b0`` carries run 45's record, which run 46's figures equal; a
``make signoff`` of a commit after it was not run.

Other report lines of run 45:

::

    slack: setup func SS/TT/FF 0.045951 / 0.132056 / 0.174107 ns, shift SS 0.702953 ns
    slack: hold func and shift SS/TT/FF 0.017827 / 0.009347 / 0.00227 ns
    clocks: clock_skew_ns 0.0427, port_skew/func/SS 0.017063 ns (at most 0.04255), port_skew/shift/SS 0.025966 ns
    clocks: mean arrival func SS/TT/FF 0.2696 / 0.2130 / 0.1828 ns
    ir: drop/VDD 1.3419 % (at most 2), 9.39 mV; drop/VSS 1.3663 %, 9.56 mV
    power: 216.2 mW on the run test=workload, mode func, corner TT; macros 192.03 mW; outside 24.133 mW
    coverage: lines 99.717 % (1409 of 1413), branches 98.654 % (513 of 520)
    placement: placed_cells 109465, cell_area_um2 16772.98, utilisation 69.2 %
    check_clock: latest flop 332.8 ps, latest macro 315.3 ps at SS; port spread 8.4 ps (bound 20)
    check_clock: latest flop 225.8 ps, latest macro 222.9 ps at FF; port spread 8.7 ps
    check_slvt: SLVT share 16.8%, bound 28.0%
    storm: tenant 1933, vm 1933, all 1888 grants per kcycle
    sustained_two_bank: window 1992, onset 49156 cycles (listed 1,992)
    scan_shift: PASS, 12 chains, 22091 flops

Release 2.3 against 2.2
-----------------------

Run 45 is ``make signoff`` of release 2.3 and run 39 of 2.2, each from a
clean checkout; figures are the sign-off command's unless they name another
check.

=====================================  ====================  ====================
Figure                                 2.2 (run 39)          2.3 (run 45)
=====================================  ====================  ====================
Setup at SS, func / shift              +55.6 / +699.9 ps     +46.0 / +703.0 ps
Setup at TT / FF, func                 +151.3 / +187.7 ps    +132.1 / +174.1 ps
Hold at SS / TT / FF                   +14.6 / +8.1 / +1.2   +17.8 / +9.3 / +2.3
Latest flop at SS / FF (check_clock)   353.6 / 234.5 ps      332.8 / 225.8 ps
Latest macro pin at SS (check_clock)   326.4 ps              315.3 ps
Port registers' spread at SS / FF      17.6 / 8.1 ps         8.4 / 8.7 ps
Sign-off skew at SS                    46.1 ps               42.7 ps
Mean arrival SS / TT / FF              287.1 / 226.7 /       269.6 / 213.0 /
                                       194.1 ps              182.8 ps
Port skew at SS, func / shift          14.0 / 25.0 ps        17.1 / 26.0 ps
Power in all (TT)                      217.09 mW             216.16 mW
Power outside the macros               25.06 mW              24.13 mW
Placed cell area                       17,428.5 um2          16,773.0 um2
Placed cells                           115,324               109,465
Synthesized cells                      102,214               96,745
SLVT share (check_slvt)                19.9%                 16.8%
Static IR drop, VDD / VSS              1.35 / 1.36%          1.34 / 1.37%
Sustained workload                     1,929                 1,918
Storms, tenant / VM / all              1,937/1,937/1,888     1,933/1,933/1,888
Coverage, lines / branches             99.71 / 98.45%        99.72 / 98.65%
Mutants, all / control                 28 / 19               26 / 17
=====================================  ====================  ====================

The node's wait now needs one small product and compares where 2.2 had four
multipliers on the inverse, and synthesis gives 5,469 cells fewer; the release
marks add 640 registers (22,092 in all). The sustained workload loses 11
grants per thousand cycles and the storms 4, all above 1,800. The cause was
not traced. One candidate is the configuration unit's read of the old word,
which delays the end of the benches' configuration phase: the two-bank run's
first lost selection moved from cycle 49,141 to 49,156.

``make handoff`` on run 45's build (17 minutes at three jobs of four
threads) wrote every view and passed all 34 of its checks::

    handoff_manifest: build/handoff/manifest.txt, 17 views, all 34 checks passed
    handoff_pins: PASS (593 pin shapes, reference tests/fixtures/dma_shaper_1.1_pins.txt: 593)
    sdc, every mode and corner: most optimistic +0.01 ps, most pessimistic -0.01 ps
    view_shift_SS: most optimistic +0.28 ps at scan_out[9] early, most pessimistic -5.12 ps at wr_grant_ready hold (bound -8 ps)
    latency: func SS mean 269.56, early 248.28, late 290.83 ps; FF 182.82 / 169.26 / 196.38 ps

CI from a clean checkout of ``4881d65`` with an empty HOME::

    PASS function (15.2 min)
        PASS  lock         3 of 3 items passed, 0 s
        PASS  design       14 of 14 items passed, 7 s
        PASS  bench        15 of 15 items passed, 436 s
        PASS  coverage     3 of 3 items passed, 446 s
        PASS  mutants      2 of 2 items passed, 906 s
    OPEN sustained_two_bank (0.3 min): listed 1,992, measured 1,992 grants per kcycle
    13 passed, 0 failed

Not run on release 2.3: the sign-off command's ``--release`` run, and the
measures of ``make measure`` and ``make macro_paths``, so the hold buffers by
cell, the power by part and the macro path slacks of release 2.2's record
have no 2.3 counterpart.
