Release 2.5 layout
==================

Release 2.5 links a tenant's hold to the holder's VM by hold epochs in the
node state words (design review, R11-1 to R11-3), places the macros' tie
cells beside their pins at every legalization, keeps the lanes' pin channels
free of logic at global placement, stops a stage whose route does not close
and gives the hold stage five rounds. The outline, the pins, the macro
positions, the clock plan and the other flow settings are those of release
2.4. Runs 57 to 63 were made in working builds, and run 64 is ``make
signoff`` from a clean checkout. Figures are from the flow's own extraction
unless they name the sign-off command.

A new layout, not an ECO
------------------------

The hold epochs add three bits to every word that the lanes' node levels
carry (the macro word's registers in S6 to S8, the holders of missed writes,
the history, the write bus, the S9 pipe and the decision loop), the compares
and the written-back epochs in S9, and for a tenant state write the compare
of its hold with the newest word in S6, S8 and S9: 138 registers and 1,022
cells in the two lane regions (22,276 to 22,414 registers and 98,019 to
99,041 cells in the synthesis report). The VM and tenant state macros are now also read for state writes.
The spares are combinational only (specification, Spare cells), so no
functional ECO on 2.4's database could supply the registers, and 2.4's
database is not kept between sessions either. The flow rebuilds a layout in
8 to 11 minutes, deterministically, so the block was laid out again through
the whole stage chain.

Runs 57 to 63
-------------

Runs 57 to 61 laid out the RTL as its rule for state writes changed (design
review, R11-2 and R11-3). Run 57 had a VM state write set the VM's epoch to 7,
run 58 to 0, run 59 kept it, run 60 dropped an equivalent write-back mux and
was stopped at routing when run 61 was started in the same build by mistake,
and run 61 kept a tenant's epoch where a state write holds for the same
queue. The sign-off command's slack and electrical checks passed on runs 57,
59 and 61 (setup at SS +50.5, +51.8 and +55.9 ps; hold at FF +4.3, +2.5 and
+3.2 ps); the epoch compares do not reach the worst paths.

Run 61's flow ended with 0 router faults, but the sign-off's routing check
found 225 violations, most over the lanes' tenant macros::

    FAIL  routing      3 of 19 items passed, 1255 s
        fail rules/Lef58CutSpacingTable/V5: 32 in .../routing/violations.txt: _026966_ and net14573 at 163.044 20.304 um, ...
        fail rules/Lef58EolKeepOut/M6: 48 in .../routing/violations.txt: _026966_ and net14573 at 163.044 20.288 um, ...

Of the 152 nets named, 78 were ties of the tenant macros' write masks. The
hold stage's route had left 224 violations after its fourth call and gone on,
since ``route_again`` returned after four rounds without a word. The ties
stood 20 to 27 um from their pins: the place stage moved them beside their
pins, but the two macros of a lane pair face each other across an 11 um pin
channel that global placement had filled with lane logic, so legalization
put them across the neighbouring macro, and every later ``repair_design``
makes the ties anew where the old ones stood. The flow now moves every tie
that stands more than 5 um from its place beside its first pin ahead of each
legalization, gives the four lane pin channels soft blockages as it gives
the narrow ones, and stops a stage whose route still reports violations on
signal nets after four more calls. Run 62's first detailed route closed
without a further call, and every tie stood within 3.6 um of its pin after
placement::

    floorplan: 4 soft blockages in the lanes' pin channels
    ties: 76 tie cells moved beside their macro pins

Run 62's hold stage then stopped with a bank state macro's write data pin
0.6 ps short in the shift mode after its three rounds (19, 5 and 2
endpoints), a neighbour of one buffered in the round before, as in run 40.
Run 63 gives the stage five rounds (19, 5, 2, 1 and 0 endpoints), and the
sign-off's slack, electrical and routing checks passed on it::

    PASS  slack        36 of 36 items passed, 837 s
    PASS  routing      5 of 5 items passed, 940 s
    figures: wire_length_um=8.9605e+05 period_ns=0.851 setup_slack_ns=0.055954 hold_slack_ns=0.002855

==========================  ============  ============  ============  ============  ============  ============  ============
Run                         57            58            59            61            62            63            64
==========================  ============  ============  ============  ============  ============  ============  ============
Reached                     GDS           GDS           GDS           GDS           hold stage    GDS           sign-off
Setup at SS, flow           +43.8 ps      +44.5 ps      +42.8 ps      +50.0 ps      not read      +46.7 ps      +46.7 ps    
Hold at FF, flow            +4.3 ps       +4.1 ps       +4.2 ps       +2.9 ps       not read      +4.1 ps       +4.1 ps    
Setup / hold, sign-off      +50.5 / +4.3  not run       +51.8 / +2.5  +55.9 / +3.2  not run       +56.0 / +2.9  +56.0 / +2.9
Synthesized cells           99,074        not read      98,922        99,041        99,041        99,041        99,041  
Registers                   22,402        not read      22,406        22,414        22,414        22,414        22,414 
Design area, flow           27,330 um2    not read      27,412 um2    27,289 um2    not read      27,348 um2    27,348 um2
Router calls that left      0 / 0         not read      2 / 0         5 / 35        0 / --        0 / 0         0 / 0   
violations, route / hold
Sign-off routing check      not run       not run       not run       225           not run       pass          pass      
==========================  ============  ============  ============  ============  ============  ============  ============

Run 64: sign-off of release 2.5
-------------------------------

Run 64 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``89fe6eb``, the RTL, bench, model and flow of run 63. Its layout is run 63's
byte for byte (final DEF and synthesized netlist). The command's first call
in that checkout built the layout and then lost its sign-off run to the
machine's memory limit (the kernel stopped a 6 GB process of the sign-off
command while a separate slack, electrical and routing check of run 63 ran
beside it), and was stopped. The second call, with nothing else running,
took that layout as it stood; its lines are these::

    PASS layout (0 min)
    PASS signoff_run (37 min)
        SIGNOFF PASS dma_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS scan_shift (2 min)
    PASS reset_x (0 min)
    PASS reset_bench (1 min)
    PASS reset_bench_mutant (0 min)
    PASS check_clock (2 min)
    PASS check_slvt (0 min)
    PASS check_crossbar (0 min)
    PASS check_floorplan (0 min)
    PASS overflow (0 min)
    PASS storm (0 min)
    PASS age (12 min)
    PASS lane_unit (0 min)
    OPEN sustained_two_bank (0 min): listed 1,992, measured 1,992 grants per kcycle
    signoff: OPEN, pending rows sustained_two_bank; logs in build/signoff-parts

The second call took 60 minutes. The sustained two-bank run lost its first
selection after 49,156 cycles in both busy banks, as in 2.4.

The figures that its sign-off recorded (runs/signoff.csv)::

    figures: bench_grants_per_kcycle=1926 bench_select_to_grant_cycles=10 bench_select_to_writeback_cycles=12
    bench_two_bank_grants_per_kcycle=2000 bench_two_bank_forced_sweep_slots=0 synth_cells=99019 die_area_um2=39961
    core_area_um2=39097 cell_area_um2=17061 wire_length_um=8.9605e+05 power_mw=217.07 period_ns=0.851
    setup_slack_ns=0.055954 hold_slack_ns=0.002855 timed_endpoints=1.1819e+05 exceptions=5 excepted_endpoints=4
    max_delays_ns=0.851 power_outside_macros_mw=25.037

Other report lines of run 64:

::

    slack: setup func SS/TT/FF 0.055954 / 0.14832 / 0.18261 ns, shift SS 0.70271 ns
    slack: hold func and shift SS/TT/FF 0.015387 / 0.008236 / 0.002855 ns
    clocks: clock_skew_ns 0.0473, port_skew/func/SS 0.018594 ns (at most 0.04255), port_skew/shift/SS 0.023737 ns
    clocks: mean arrival func SS/TT/FF 0.2913 / 0.2302 / 0.1974 ns
    ir: drop/VDD 1.4199 % (at most 2), 9.94 mV; drop/VSS 1.4904 %, 10.4 mV
    power: 217.1 mW on the run test=workload, mode func, corner TT; macros 192.03 mW; outside 25.037 mW
    coverage: lines 99.727 % (1460 of 1464), branches 98.743 % (550 of 557)
    mutants: 27 of 30 caught (at least 85 %), 18 of 20 in control (at least 70 %)
    placement: placed_cells 111724, cell_area_um2 17061.30, utilisation 69.9 %
    routing: router_violations 0, wire length 896,049 um
    check_clock: latest flop 362.3 ps, latest macro 340.4 ps at SS; port spread 11.8 ps (bound 20)
    check_clock: latest flop 242.8 ps, latest macro 234.6 ps at FF; port spread 12.5 ps
    check_slvt: SLVT share 16.5%, bound 28.0%
    storm: tenant 1933, vm 1933, all 1888 grants per kcycle
    scan_shift: PASS, 12 chains, 22413 flops

Its mutants check caught 27 of 30 and 18 of 20 in control. The survivors are
5, 14 and 20 of release 2.2, 100 (the reset value of a lane's VM release
pulse, which cannot be seen at the ports) and 104 (the VM age step, which
only the age testbench runs); none lies in the new logic.

Release 2.5 against 2.4
-----------------------

Run 64 is ``make signoff`` of release 2.5 and run 56 of 2.4, each from a
clean checkout; figures are the sign-off command's unless they name another
check.

=====================================  ====================  ====================
Figure                                 2.4 (run 56)          2.5 (run 64)
=====================================  ====================  ====================
Setup at SS, func / shift              +51.8 / +704.2 ps     +56.0 / +702.7 ps
Setup at TT / FF, func                 +150.1 / +188.6 ps    +148.3 / +182.6 ps
Hold at SS / TT / FF                   +11.2 / +5.3 / +3.3   +15.4 / +8.2 / +2.9
Latest flop at SS / FF (check_clock)   350.4 / 236.5 ps      362.3 / 242.8 ps
Latest macro pin at SS (check_clock)   332.9 ps              340.4 ps
Port registers' spread at SS / FF      16.0 / 16.7 ps        11.8 / 12.5 ps
Sign-off skew at SS                    51.2 ps               47.3 ps
Mean arrival SS / TT / FF              284.7 / 224.7 /       291.3 / 230.2 /
                                       192.5 ps              197.4 ps
Port skew at SS, func / shift          13.7 / 26.6 ps        18.6 / 23.7 ps
Power in all (TT)                      216.76 mW             217.07 mW
Power outside the macros               24.73 mW              25.04 mW
Placed cell area                       17,029.7 um2          17,061.3 um2
Placed cells                           111,280               111,724
Synthesized cells                      97,997                99,019
Registers                              22,276                22,414
SLVT share (check_slvt)                15.1%                 16.5%
Static IR drop, VDD / VSS              1.59 / 1.49%          1.42 / 1.49%
Wire length                            890,966 um            896,049 um
Sustained workload                     1,926                 1,926
Storms, tenant / VM / all              1,933/1,933/1,888     1,933/1,933/1,888
Coverage, lines / branches             99.72 / 98.69%        99.73 / 98.74%
Mutants, all / control                 26 / 17               27 / 18
=====================================  ====================  ====================

The hold epochs add 1,022 synthesized cells and 138 registers, and the
placed cell area grows by 32 um2, within the goal of 17,700 um2. The clock
tree comes out 6.6 ps later on average at SS and its latest flop 11.9 ps
later, still 17.7 ps inside the bound of 380 ps; the port registers lie
within 11.8 ps at SS.
