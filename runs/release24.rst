Release 2.4 layout
==================

Release 2.4 changes the hold rule of the lanes (design review, R10-1 to
R10-4) and places the tie cells of the macro pins beside those pins. The
outline, the pins, the macro positions, the clock plan and the other flow
settings are those of release 2.3. Runs 47 to 52, 54 and 55 were made in
working builds, and runs 53 and 56 are ``make signoff`` from clean
checkouts. Figures are
from the flow's own extraction unless they name the sign-off command.

A new layout, not an ECO
------------------------

The change adds to each node level of both lanes the room terms for the
candidate and the held demand, prepared in S8 for the word from the macros
and for the forwarded word, and to each VM level the same terms for the
tenant's held demand. That is about 1,300 cells and 184 registers (22,092 to
22,276) in the two lane regions. The spares are combinational only
(specification, Spare cells), so no functional ECO on 2.3's database could
supply the registers, and 2.3's database is not kept between sessions
either. The flow rebuilds a layout in 7 to 11 minutes, deterministically, so
the block was laid out again through the whole stage chain.

Runs 47 to 52
-------------

Run 47 laid out the first version of the rule. Its sign-off slack and
electrical checks passed with +45.6 ps of setup at SS and +2.3 ps of hold.
The first review of the rule then found R10-2, and run 48 added the tenant's
term on the candidate's VM: +56.3 ps and +2.6 ps in the same checks.

The second review found R10-3 and R10-4. Run 49 tried a record of each
tenant holder's VM per lane, so that the tenant would ask only the holder's
VM. The record is 1,152 registers with their read and write logic, and it
cost about 900 um2 of cells and 26 ps of setup at SS against run 50, which
lacks it. The placed cells came to about 17,870 um2 by the flow's count
(design area less the macros), over the goal of 17,700 um2, and the record
was dropped (specification, Open items). Run 50 has the joint takeover of two
holders, and its sign-off slack and electrical checks passed with +47.0 ps of
setup and +1.2 ps of hold.

Run 50's detailed route did not close. Four more calls on the nets with
violations left 146 to 174, and the hold stage's route left 63::

    Violations left: 55 Short on M6, 23 Metal Spacing on M4, 21 Lef58SpacingEndOfLine on M4, 19 Short on M4, ...
    [WARNING DRT-9910] 174 violations are left after 4 rounds; this call does not close the route.
    [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over g_lane\[1\].u_lane.u_tenant_config.u_macro): ...

Most of them lay over the write lane's tenant configuration macro, which
blocks M1 to M4, so every horizontal wire over it runs on M6. The nets there
led from cells left of that macro to the pins of the tenant state macro on
its right, among them the 64 tie cells of the state macro's write mask,
placed 27 um from their pins. Release 2.3's layout had the same 80 crossing
connections and routed clean, so the lanes' added cells tipped it over. Run
51 cut the global router's capacity over the lanes' tenant macros (half of
M6, a third of M5) to send the wires round, and overflowed by 185 tracks.
Run 52 instead puts each tie cell that drives pins of one macro alone beside
its first pin before legalization (530 tie cells). Its first detailed route
still left 187 violations over the same macro, and the first call of
``route_again`` cleared them::

    [WARNING DRT-9910] 187 violations are left after 5 rounds; this call does not close the route.
    route: routing 131 nets again
    [INFO DRT-9905] check_wiring: 0 faults.

The hold stage's routes ended with 0 faults as well, and the sign-off's slack
and electrical checks passed with +51.8 ps of setup at SS and +3.3 ps of
hold.

The routing logs of runs 47 to 49 were overwritten before run 50's faults
were seen, so their router figures were not read.

==========================  ============  ============  ============  ============  ============  ============
Run                         47            48            49            50            51            52
==========================  ============  ============  ============  ============  ============  ============
Reached                     GDS           GDS           GDS           GDS           routing       GDS
Setup at SS, flow           +38.6 ps      +46.0 ps      +14.6 ps      +40.3 ps      not read      +47.9 ps
Hold at FF, flow            +2.8 ps       +4.5 ps       +4.1 ps       +4.0 ps       not read      +4.1 ps
Setup / hold, sign-off      +45.6 / +2.3  +56.3 / +2.6  not run       +47.0 / +1.2  not run       +51.8 / +3.3
Synthesized cells           98,609        99,030        103,730       98,019        98,019        98,019
Registers                   22,226        22,276        23,460        22,276        22,276        22,276
Design area, flow           not read      not read      28,155 um2    27,259 um2    not read      27,317 um2
Router faults at the end    not read      not read      not read      63            stopped       0
==========================  ============  ============  ============  ============  ============  ============

Run 53: sign-off, and the port registers' spread
------------------------------------------------

Run 53 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``af7b132``, the RTL, bench and flow of run 52. It rebuilt run 52's final DEF
byte for byte, and the sign-off command passed every check::

    SIGNOFF PASS dma_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every own check passed and the two-bank run stayed at its listed 1,992
grants per kcycle, but one: ``make check_clock`` found the port registers
spread over 21.6 ps at SS, against its bound of 20 ps::

    port region  write_lane 284.6 / 286.7 / 306.2 ps over 59 flops
    port spread  21.6 ps, bound 20 ps
    check_clock: FAIL, port registers spread over 21.6 ps, above 20 ps

The latest port register was the write ingress's ``demand_ready`` at
306.2 ps, on a leaf of six loads 11.7 ps after the write lane's port mean,
and the earliest the ingress's other port registers at 284.7 ps. In release
2.3 the same register was the latest too, at 286.3 ps with a spread of
8.4 ps: the tree builder balances a region's leaves only coarsely, and the
placement of 2.4 put that register 25 um from the ingress. The hold stage
now moves a port register on an ungated leaf more than 6 ps from its
region's port mean to the ungated leaf within 25 um whose registers lie
nearest that mean. Run 54 made the move after the tap trim, and rerouting
the two leaves' feeds lowered the write lane's port mean by 7 ps (spread
21.0 ps). Run 55 makes it ahead of the trim::

    hold: port register u_write_ingress.demand_ready$_DFF_P_ moves from 306.7 ps to a leaf at 289.7, mean 296.0
    port region  write_lane 289.9 / 291.9 / 305.9 ps over 59 flops
    port spread  16.0 ps, bound 20 ps
    check_clock: PASS

Run 56: sign-off of release 2.4
-------------------------------

Run 56 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``316b477``, the hold stage's move with the RTL, bench and flow of run 53. It
rebuilt run 55's final DEF byte for byte, and every own check passed but the
listed two-bank run::

    PASS layout (6 min)
    PASS signoff_run (38 min)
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
    PASS age (11 min)
    PASS lane_unit (0 min)
    OPEN sustained_two_bank (0 min): listed 1,992, measured 1,992 grants per kcycle
    signoff: OPEN, pending rows sustained_two_bank; logs in build/signoff-parts

The figures that its sign-off recorded (runs/signoff.csv)::

    figures: bench_grants_per_kcycle=1926 bench_select_to_grant_cycles=10 bench_select_to_writeback_cycles=12
    bench_two_bank_grants_per_kcycle=2000 bench_two_bank_forced_sweep_slots=0 synth_cells=97997 die_area_um2=39961
    core_area_um2=39097 cell_area_um2=17030 wire_length_um=8.9097e+05 power_mw=216.76 period_ns=0.851
    setup_slack_ns=0.05176 hold_slack_ns=0.003305 timed_endpoints=1.1746e+05 exceptions=5 excepted_endpoints=4
    max_delays_ns=0.851 power_outside_macros_mw=24.732

Other report lines of run 56:

::

    slack: setup func SS/TT/FF 0.05176 / 0.15014 / 0.18858 ns, shift SS 0.7042 ns
    slack: hold func and shift SS/TT/FF 0.011235 / 0.005343 / 0.003305 ns
    clocks: clock_skew_ns 0.0512, port_skew/func/SS 0.013673 ns (at most 0.04255), port_skew/shift/SS 0.026604 ns
    clocks: mean arrival func SS/TT/FF 0.2847 / 0.2247 / 0.1925 ns
    ir: drop/VDD 1.5893 % (at most 2), 11.1 mV; drop/VSS 1.4861 %, 10.4 mV
    power: 216.8 mW on the run test=workload, mode func, corner TT; macros 192.03 mW; outside 24.732 mW
    coverage: lines 99.72 % (1425 of 1429), branches 98.694 % (529 of 536)
    mutants: 26 of 30 caught (at least 85 %), 17 of 20 in control (at least 70 %)
    placement: placed_cells 111280, cell_area_um2 17029.67, utilisation 69.9 %
    check_clock: latest flop 350.4 ps, latest macro 332.9 ps at SS; port spread 16.0 ps (bound 20)
    check_clock: latest flop 236.5 ps, latest macro 225.7 ps at FF; port spread 16.7 ps
    check_slvt: SLVT share 15.1%, bound 28.0%
    storm: tenant 1933, vm 1933, all 1888 grants per kcycle
    sustained_two_bank: window 1992, onset 49156 cycles (listed 1,992)
    scan_shift: PASS, 12 chains

Its mutants check caught 26 of 30 and 17 of 20 in control, at the bars of 26
and 14, as in 2.3. Two survivors lie in the new logic, both in the write lane
VM's terms for a forwarded word (a candidate decided one cycle after another
of the same VM): mutant 27 (the low bit of the kept held demand's unit count
stuck at 0, so an odd held length reads one unit short) and mutant 92 (the
VM's term for the tenant's held demand inverted). The bench's shorter-demand
part held the write lane's VM on words from the macros and with even held
lengths. Commit ``5cdeba5`` adds three shorter demands of one write lane VM
decided back to back, under a VM hold of 63 units and under a tenant hold.
With the sign-off's mutated design of run 53 (the RTL of run 56) and that
bench, ``+test=hold_wait`` fails
on both mutants and passes with none, and the sign-off command's bench check
passes 15 of 15. CI (``.ci/run`` with an empty HOME) of ``fba2a7d``, which
holds that bench, passed 13 steps in 26 minutes, and its mutants check, with
the same draw, caught 27 of 30 and 18 of 20 in control: 27 and 92 are caught
and 5, 14, 20, 100 and 104 survive. No ``make signoff`` of that commit was
run::

    mutant 27: BENCH FAIL: [15539] write 1-unit demand of queue 270, number 3 of 3 under VM 6 decided back to back,
      granted at its first selection, where VM 6 had 3040 and tenant 2 2096960 bytes, too few for it and the held demand
    mutant 92: BENCH FAIL: [17587] write 1-unit demand of queue 171, number 2 of 3 under VM 7 decided back to back,
      not granted at its first selection, where VM 7 had 3168 and tenant 4 2097024 bytes
    no mutant: BENCH PASS

Mutant 100 (the reset value of a lane's VM release pulse) marks every
VM once after reset, when no hold exists, and mutant 104 (the VM age step)
is run only by the age testbench; 5, 14 and 20 are those of release 2.2.

Release 2.4 against 2.3
-----------------------

Run 56 is ``make signoff`` of release 2.4 and run 45 of 2.3, each from a
clean checkout; figures are the sign-off command's unless they name another
check.

=====================================  ====================  ====================
Figure                                 2.3 (run 45)          2.4 (run 56)
=====================================  ====================  ====================
Setup at SS, func / shift              +46.0 / +703.0 ps     +51.8 / +704.2 ps
Setup at TT / FF, func                 +132.1 / +174.1 ps    +150.1 / +188.6 ps
Hold at SS / TT / FF                   +17.8 / +9.3 / +2.3   +11.2 / +5.3 / +3.3
Latest flop at SS / FF (check_clock)   332.8 / 225.8 ps      350.4 / 236.5 ps
Latest macro pin at SS (check_clock)   315.3 ps              332.9 ps
Port registers' spread at SS / FF      8.4 / 8.7 ps          16.0 / 16.7 ps
Sign-off skew at SS                    42.7 ps               51.2 ps
Mean arrival SS / TT / FF              269.6 / 213.0 /       284.7 / 224.7 /
                                       182.8 ps              192.5 ps
Port skew at SS, func / shift          17.1 / 26.0 ps        13.7 / 26.6 ps
Power in all (TT)                      216.16 mW             216.76 mW
Power outside the macros               24.13 mW              24.73 mW
Placed cell area                       16,773.0 um2          17,029.7 um2
Placed cells                           109,465               111,280
Synthesized cells                      96,745                97,997
Registers                              22,092                22,276
SLVT share (check_slvt)                16.8%                 15.1%
Static IR drop, VDD / VSS              1.34 / 1.37%          1.59 / 1.49%
Sustained workload                     1,918                 1,926
Storms, tenant / VM / all              1,933/1,933/1,888     1,933/1,933/1,888
Coverage, lines / branches             99.72 / 98.65%        99.72 / 98.69%
Mutants, all / control                 26 / 17               26 / 17
=====================================  ====================  ====================

The room terms add 1,252 synthesized cells and 184 registers, and the placed
cell area grows by 257 um2, within the goal of 17,700 um2. The clock tree
comes out 15 ps later on average and its skew 8.5 ps larger; the port
registers lie within 16.0 ps at SS after the hold stage's move. The IR drop
grows by a quarter of a percent on VDD, at a macro clock buffer by the north
edge.

Not run on release 2.4: the sign-off command's ``--release`` run, and the
measures of ``make measure`` and ``make macro_paths``.
