Sign-off of the final RTL (run 12)
==================================

``make signoff`` ran from a clean checkout of commit ``87bdbb0``: the RTL with
retry pacing, the held-demand and ceiling terms of the wait, joint holds, the
longer sweep schedule and the new configuration checks, and the layout
scripts with the frozen outline and the new clock tree. The layout took two
minutes from synthesis to GDS, and the sign-off command 25 minutes.

::

    PASS layout (2 min)
    FAIL signoff_run (25 min)
        FAIL  record       16 of 20 items passed
        SIGNOFF FAIL dma_shaper (not signed off): 26 passed; failed: rtl, record
    PASS scan_shift (1 min)
    PASS reset_x (0 min)
    PASS check_clock (1 min)
    PASS check_slvt (0 min)
    PASS check_crossbar (0 min)
    PASS check_floorplan (0 min)
    PASS overflow (0 min)
    PASS storm (0 min)
    PASS age (9 min)
    PASS lane_unit (0 min)
    signoff: FAIL, logs in build/signoff-parts

The age testbench ran 67.1 million cycles in 543 s and found every aged VM and
tenant taken as full, granted 5 cycles after its demand moved.

Two checks failed. The record check compares the run's main figures with
runs/signoff.csv, written at run 10, and four of them moved with the RTL
changes, as expected (synthesized cells 100,917 to 105,837, cell area, wire
length, and the two-bank run's forced sweep slots, 64 to 0). A second whole
sign-off run on the same build, with ``--record`` and the rtl row in
signoff/pending, wrote the new figures into runs/signoff.csv::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN dma_shaper (not signed off): 27 passed; open: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the first run. The lock check, which the first run
could not make (its checkout had no lock folder beside it), passed in the
second.

The rtl check compares the final netlist with the RTL register by register.
Without the retimed allowance it now pairs every register (the unpaired lane
registers of the freeze are gone, since the forwarding sums keep only the bits
they use), but it reports the next states of 2,192 registers as differing from
the RTL::

    FAIL  rtl          5 of 6 items passed
        fail registers: 2194 of 21571 registers' next states differ from the RTL:
        g_lane[0].u_lane.u_vm.base_balance_s7[0], ... and 2189 more

All of them are in the VM level of the two lanes (``u_vm``) and in the lane's
access register ``access_s4``. The tenant level, the same module with other
parameters, passes. The equivalence checker proves the same routed netlist
equal to the RTL (``make ci-equivalence`` on this build: EQUIVALENT, 22 macros
compared at their pins). We list the item in signoff/pending as a fault of the
check and let the equivalence proof stand in. The case has not been reduced to
the smallest design that shows it.

A third whole run on the same build with ``--release``, in which nothing may
be open, failed on the rtl check alone, and its record check now matched the
new figures::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF FAIL dma_shaper (not signed off): 28 passed; failed: rtl; not applicable:
    frozen, antenna, rebuilt, levels, faults

Figures of the run:

=====================================  ==================================
Figure                                 Run 12
=====================================  ==================================
Setup WNS, func, SS / TT / FF          +40.3 / +139.3 / +176.0 ps
Setup WNS, shift, SS                   +809.5 ps
Hold WNS, SS / TT / FF (both modes)    +36.2 / +22.7 / +15.0 ps
Clock latency (mean) / skew            257.3 ps / 35.2 ps
Insertion, latest flop / macro, SS     309.5 / 286.2 ps (bound 380)
Insertion, latest flop / macro, FF     196.2 / 185.5 ps
Port registers, SS                     267.9 / 287.1 / 308.4 ps (earliest, mean, latest)
Synthesized cells                      105,837 (registers 21,621)
Placed cells, cell area                138,351, 19,175 um2 (75.4% with macros)
Wire length                            831,236 um, no router violation
Overflow                               0 tracks
Static IR drop                         1.85% (13.0 mV)
Power, sustained workload              221.6 mW, 192.0 mW of it in macros (estimate)
SLVT share                             14.4%
Coverage                               99.7% lines, 98.4% branches
Mutants                                26 of 30, 19 of 20 in control logic
Bench                                  1,929 grants per kcycle; two banks 2,000, no forced slot
Storm runs                             1,937 tenant, 1,937 VM, 1,888 all
=====================================  ==================================

Mutants that survived: two that the testbench notes argue no port can show
(bit 2 of the slot index, the always-enabled VM configuration macro), the age
epoch count, which the age and lane testbenches catch but the sign-off bench
cannot reach, bit 0 of the slot position in the wait (the top-level deferral
runs use ``slot_shift`` 0, where it is always 0; the lane testbench covers
it), and one bit of the queue refill's cap compare, which the bench caught at
the freeze and misses now. The last two need better top-level tests.

The placement spread part of bank B1's logic into the neighbouring tiles (see
the unit picture in the README). Timing and routing pass, and the crossbar
slack of B1 is the best of the three banks, so this was left as it is.
