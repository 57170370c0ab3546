Release 2.1 layout
==================

Release 2.1 keeps the RTL, the bench, the outline and the pins of release 2.0
and changes the constraints and the layout flow: the macros are timed at each
corner by the kit's own ratio, the clock enters through a buffer at its pin,
the tree's cells are sized by load, the taps are trimmed on extracted wires,
and the hold margin and the Vt mix follow measured figures (specification,
sections Memories, Clock tree, Vt policy, Hold repair margin and Power). Runs
27 to 30 were made in working builds, run 31 is ``make signoff`` from a clean
checkout. Every figure below is from the flow's own extraction unless it
names the sign-off command. The report lines behind the README's figures for
this release, and the figures that have none, are in Release 2.1 records
(runs/release21_records.rst).

Before the first layout, ``make macro_paths`` timed release 2.0's layout (run
26, with the sign-off's parasitics) under the new macro derate. No macro path
misses, and the sign-off command's sdc check passes the new derates (22 of 22
items):

==========================  ===============  =============
Worst macro path, func      2.0 derate       Corner ratio
==========================  ===============  =============
From a macro, setup SS      +348.9 ps        +213.5 ps
Into a macro, setup SS      +121.3 ps        +92.0 ps
Into a macro, hold SS       +59.5 ps         +30.2 ps
From a macro, hold FF       +156.1 ps        +102.0 ps
Into a macro, hold FF       +13.1 ps         +8.1 ps
==========================  ===============  =============

Run 27: the clock entry and LVT trees
-------------------------------------

Run 27 took the macro derate, B1's calendar west of its configuration macro
with the trunk buffer at the pin, LVT local trees, the taps balanced on
globally routed wires, power recovery down to 30 ps on global routes and the
old 20 ps hold margin. It routed with no violation, but three things were off:

* Setup came to +9.9 ps at SS: power recovery had given away slack that
  detailed routing then took. Recovery now stops at 40 ps.
* The latest register came at 377.4 ps at SS, 2.6 ps under the bound, with
  LVT inner levels. The inner levels are now SLVT.
* The port registers spread over 25.7 ps at SS. The global router's estimate
  had put the read lane's port registers latest, and extraction put them
  20 ps early (design review, R7-19)::

      port region  center     351.4 / 354.9 / 357.6 ps over 247 flops
      port region  read_lane  331.9 / 334.1 / 339.5 ps over 59 flops
      port region  write_lane 343.8 / 351.6 / 353.1 ps over 59 flops

The hold stage now trims the taps of the two lanes and the center on
extracted wires. The setup repair behind the tree had also swapped 1,045 LVT
leaves to SLVT ``BUFx12f``, so the tree is now held against repair.

Runs 28 to 30: the trim, router violations and the leaves
---------------------------------------------------------

Run 28 added the trim, the 8 ps hold margin and the held tree. The trim
worked (port registers within 14.9 to 16.9 ps at every corner) and the
latest register came at 331.9 ps, but detailed routing left 192 violations
over the lanes' tenant macros, which one more call on the named nets did not
clear. Three more calls did, and the flow now routes such nets again up to
four times (R7-18). The sign-off command's power check on run 28 gave 224.96
mW, no less than release 2.0: the gated trees still had 1,205 SLVT
``BUFx12f`` leaves, which the tree builder draws on gated nets whatever cells
it is given. ``make hold_estimate`` on run 28's routed database measured the
hold margin again on the new tree: over the endpoints between 0 and 25 ps at
FF, extraction took at most 6.20 ps from the placement estimate and 6.58 ps
from the global router's (R7-12).

Run 29 resized those leaves after the gated trees, but the tree builder sized
them back while it built the tap trees (225.11 mW). Run 30 resizes every leaf
after both trees: 1,509 LVT ``BUFx6f`` and 3 ``BUFx8``. Its sign-off power check
gave 223.11 mW, 31.08 mW outside the macros' 192.03 mW estimate:

===============================  ====================  ==================
Part (mW at TT, sustained)       Release 2.0, run 26   Run 30
===============================  ====================  ==================
Clock tree leaves                7.88                  5.82
Clock tree roots and inner       3.90                  4.01
Macro clock buffers              0.76                  0.75
Trunk, nodes, taps, delays       0.18                  0.31
Clock gates                      0.48                  0.46
Registers                        16.00                 16.04
Combinational logic              3.33                  3.34
Hold buffers                     0.33                  0.31
Port buffers                     0.03                  0.03
Outside the macros               32.89                 31.08
===============================  ====================  ==================

The hold stage's trim on run 30::

    hold: center gives back a delay buffer, from 294.8 ps to 276.6
    hold: tap read_lane with 0 trim buffers and BUFx8_ASAP7_75t_L, port registers at 286.6 ps against 289.0
    hold: tap center with 1 trim buffers and BUFx16f_ASAP7_75t_L, port registers at 289.2 ps against 289.0
    hold: tap write_lane with 0 trim buffers and BUFx16f_ASAP7_75t_L, port registers at 288.9 ps against 289.0

With its LVT leaves the falling clock edge came up to 22 ps after the rising
one at some port registers, and ``make check_clock``, which took the later of
the two edges, read a spread of 24.1 ps. The port budgets count from the
active, rising edge, so the check now takes that edge for the spread (19.7 ps
on run 30, and 20.1 ps on release 2.0, which still fails) and keeps the later
edge for the insertion bound.

===============================  ===========  ===========  ===========  ===========
Run                              27           28           29           30
===============================  ===========  ===========  ===========  ===========
Setup SS / hold FF (ps)          +9.9 / 5.6   +32.2 / 7.3  +29.5 / 5.2  +37.4 / 6.1
Latest register SS (ps)          377.4        331.9        344.4        350.4
Port spread SS (ps)              25.7         16.9         18.5         19.7
Hold buffers                     9,116        8,522        9,267        8,684
Placed cell area (um2)           18,509       18,287       18,364       18,148
SLVT share                       17.6%        17.0%        17.1%        16.6%
Router violations                0            192          0            0
===============================  ===========  ===========  ===========  ===========

The port spreads of runs 27 to 29 take the later of the two edges, run 30's
the rising edge. The hold buffers did not fall with the margin: at 8 ps the
tree stage adds fewer (4,837 in run 30, 6,826 in release 2.0) and the routing
stage more (3,847 against 1,615), because the setup repair there and the
global router's estimate take hold slack back from endpoints that had met the
margin after the tree.

Run 31: release 2.1
-------------------

Run 31 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
``5c0f720``, alone on the machine. It took 73 minutes (layout 11, the sign-off
command 39, the age run 12) and rebuilt run 30's layout exactly (the final
DEF is the same file). The sign-off command gave::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          22 of 22 items passed
    OPEN  goals        6 of 8 items passed
            fail power_outside_macros_mw: 31.079 (at most 30.3) [open: ...]
            fail cell_area_um2: 18148 (at most 17700) [open: ...]
    SIGNOFF OPEN dma_shaper (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote the record to runs/signoff.csv. The own parts of ``make signoff``
gave::

    PASS layout (11 min)
    PASS signoff_run (39 min)
    PASS scan_shift (2 min)
    PASS reset_x (0 min)
    PASS check_clock (3 min)
    PASS check_slvt (0 min)
    PASS check_crossbar (0 min)
    PASS check_floorplan (1 min)
    PASS overflow (0 min)
    PASS storm (0 min)
    PASS age (12 min)
    PASS lane_unit (0 min)
    OPEN sustained_two_bank (0 min): listed 1,992, measured 1,992 grants per kcycle
    signoff: OPEN, pending rows sustained_two_bank handoff dma_shaper:goals:power_outside_macros_mw dma_shaper:goals:cell_area_um2; logs in build/signoff-parts

Release 2.0 against 2.1
-----------------------

Release 2.0 is run 26, release 2.1 run 31 (run 30 for the figures that a
measurement target took from the identical layout). Slack, power and IR are
the sign-off command's; insertion, spread and crossbar slack the flow's own
extraction. Every figure of a path from or into a macro is an estimate.

======================================  =========================  =========================
Figure                                  Release 2.0 (run 26)       Release 2.1 (run 31)
======================================  =========================  =========================
Setup, func, SS / TT / FF               +45.9 / +150.6 / +186.4    +47.9 / +143.2 / +178.9
Setup, shift, SS                        +714.3                     +725.2
Hold, SS / TT / FF                      +9.2 / +7.2 / +4.3         +20.7 / +11.5 / +6.0
Macro paths, from / into, setup SS      +213.5 / +92.0             +280.8 / +123.4
Macro paths, from / into, hold FF       +102.0 / +8.1              +106.6 / +11.7
Macro paths, into, hold SS              +30.2                      +46.4
Insertion, latest flop SS / FF          350.6 / 219.7              350.4 / 238.3
Insertion, latest macro pin SS          329.4                      329.6
Port registers' spread, SS, rising      20.1                       19.7
Sign-off mean arrival SS / FF           289.9 / 181.1              276.3 / 189.9
Sign-off clock skew / port skew         31.6 / 16.4                65.4 / 32.8
Clock tree power (leaves, inner)        12.72 mW (7.88, 3.90)      10.89 mW (5.82, 4.01)
Clock network and gates (sign-off)      13.20 mW                   11.36 mW
Power outside the macros                32.89 mW                   31.08 mW
Power in all (macros 192.03 mW, est.)   224.92 mW                  223.11 mW
Clock tree cells, area                  1,820, 459.5 um2           2,047, 361.8 um2
Hold buffers, area                      8,443, 685.9 um2           8,684, 721.3 um2
  at register D / logic / scan-in       5,002 / 2,141 / 787        4,150 / 3,027 / 802
  at macro inputs / mixed               495 / 18                   650 / 55
Placed cell area                        18,247.7 um2               18,147.9 um2
Placed cells, utilization               123,604, 73.0%             123,365, 72.7%
SLVT share                              19.5%                      16.6%
Leakage outside the macros, SS/TT/FF    3.08 / 0.43 / 0.26 mW      2.69 / 0.37 / 0.22 mW
  of which SLVT                         1.98 / 0.32 / 0.20 mW      1.54 / 0.25 / 0.16 mW
Leakage outside the macros, sign-off    0.56 mW                    0.47 mW
Static IR, VDD / VSS                    1.46% / 1.45%              1.78% / 1.79%
Wire length                             875,693 um                 899,871 um
Crossbar B0, to / from / parent VM      +280.0 / +133.0 / +414.9   +251.7 / +107.3 / +306.2
Crossbar B1                             +207.8 / +162.5 / +390.6   +216.0 / +118.4 / +278.6
Crossbar B2                             +208.5 / +137.8 / +399.6   +191.9 / +143.3 / +271.1
======================================  =========================  =========================

Slack and insertion are in ps. The macro paths of both releases are timed
with 2.1's corner derate (``make macro_paths`` on each run's sign-off
parasitics; release 2.0 under its own derate gave +121.3 ps into a macro at
SS and +13.1 ps hold at FF), and they are estimates. Leakage by corner comes from ``make
leakage`` (no activity, run 26 and run 30), the sign-off's from its power
check at TT, which weights the cells' states by the workload. The whole tree's skew doubled in the
sign-off's measure, from 31.6 to 65.4 ps at SS: the taps of the two lanes and
the center are trimmed on extracted wires, but the banks' taps are balanced on
the global router's estimate only, which put the earliest register in B0
(277.0 ps in the flow) and the latest in the read lane. The sign-off's port
skew went up with it. In the shift mode, which counts every register behind
``scan_en``, it is 32.8 ps against a bound of 500 ps there, and in the
functional mode 28.1 ps at SS against the 42.55 ps bound (the release run's
report on run 31's build, since run 31's own report was not kept). This was
seen after run 31 and is not mended in this release. Router violations,
overflow, chains (12, 21,620 flops), spares (192 and their 24 ties) and the
floorplan check are as in release 2.0.
