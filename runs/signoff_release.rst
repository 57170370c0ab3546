Release 1.0 (run 13)
====================

Run 13 is the release build. ``make signoff`` ran from a clean checkout of
commit ``955d128``, in which the lane node's stage arrays are declared from 10
down (runs/rtl_check.rst). The synthesized netlist and the final DEF are byte
for byte those of run 12, so every layout figure of run 12 stands. The whole
``make signoff`` took 43 minutes::

    PASS layout (2 min)
    PASS signoff_run (28 min)
    PASS scan_shift (1 min)
    PASS reset_x (0 min)
    PASS check_clock (1 min)
    PASS check_slvt (0 min)
    PASS check_crossbar (0 min)
    PASS check_floorplan (0 min)
    PASS overflow (0 min)
        overflow: 0 tracks (max H 0, max V 0), usage 21.76%, the last of 1 reports in build/route/route.log
    PASS storm (0 min)
    PASS age (8 min)
    PASS lane_unit (0 min)
    signoff: PASS

The sign-off command inside it gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dma_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make handoff`` then built every view from the same build in 9 minutes and
read each back. The Liberty views differ from the final netlist's port slacks
by 5.37 ps at most (cfg_rsp_ready hold at FF, tolerance 8 ps).

Last, the sign-off command ran once more on that build with the release bars
(``signoff run signoff/dma_shaper.toml --release``), in which nothing may be
open. signoff/pending is empty::

    PASS  rtl          7 of 7 items passed, 1437 s
            note: not a full proof: 1051 of 68034 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 1115 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dma_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compares the run's 20 main figures with runs/signoff.csv,
written at run 12, and every figure matched, so the file was not written
again.

=====================================  ==================================
Figure                                 Run 13 (the same as run 12)
=====================================  ==================================
Setup WNS, func, SS / TT / FF          +40.3 / +139.3 / +176.0 ps
Setup WNS, shift, SS                   +809.5 ps
Hold WNS, SS / TT / FF (both modes)    +36.2 / +22.7 / +15.0 ps
Clock latency (mean) / skew            257.3 ps / 35.2 ps
Synthesized cells                      105,837 (registers 21,621)
Placed cells, cell area                138,351, 19,175 um2 (75.4% with macros)
Wire length                            831,236 um, no router violation
Overflow                               0 tracks
Static IR drop                         1.85% (13.0 mV)
Power, sustained workload              221.6 mW, 192.0 mW of it in macros (estimate)
Coverage                               99.7% lines, 98.4% branches
Mutants                                26 of 30, 19 of 20 in control logic
Bench                                  1,929 grants per kcycle; two banks 2,000, no forced slot
=====================================  ==================================

The mutants that survived are those of run 12: bit 2 of the slot index and
the always-enabled VM configuration macro (argued unobservable in the
testbench notes), the age epoch count (caught by the age and lane testbenches
only), bit 0 of the slot position in the wait and one bit of the queue
refill's cap compare.

What the release does not meet is listed in the README (Release). The notes of
the sign-off command that limit what it judged are unchanged from run 12: the
macros' timing, power and IR figures rest on typical-only views, the DRC deck
ran on 83 of 414 windows, and ASAP7 has no LVS deck, so the GDS was traced to
the cells' pins.
