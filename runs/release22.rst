Release 2.2 layout
==================

Release 2.2 keeps the RTL, the bench, the outline, the pins and the macro
positions of release 2.1, and takes the power and area targets of 2.1 with
three levers: synthesis infers clock gates on the free-running registers that
idle, hold is repaired with the kit's hold cells, and all six clock taps are
trimmed on extracted wires (specification, sections Clock gating, Clock tree,
Hold repair margin and Power). Runs 32 to 38 were made in working builds, run
39 is ``make signoff`` from a clean checkout. Every figure below is from the
flow's own extraction unless it names the sign-off command. The report lines
behind the README's figures for this release are in Release 2.2 records
(runs/release22_records.rst).

Before the first layout
-----------------------

The plan's figures came from run 31's sign-off outputs and from the
synthesized netlist with gates on every enable of four bits or more:

* ``make register_power`` on run 31: the registers draw 15.55 mW of internal
  power, 15.08 mW of it at the clock pin; the 5,947 free-running registers
  draw 8.98 mW.
* ``make gate_activity``: 395 gates on 3,811 bits were open in 10.6% of the
  edges of the sustained workload, but 19 of them in more than half. With
  those and the port registers left free, 374 gates on 3,576 bits are open in
  5.0% of the edges.
* ``make cell_figures``: a closed ``ICGx2`` saves 1.72 fJ a register a cycle
  and costs 1.50 fJ itself; the hold cells give 262 to 370 ps per um2 at FF
  against 170 for ``BUFx2``.

Equivalence of the synthesized netlist with the RTL passed in 46 s with the
gates' hints.

Run 32 was started while this plan was being written into the specification,
on a first guess at the gating (eight bits a gate, no exception); the plan was
committed before run 33, and reviewed against runs 32 and 33.

Runs 32 and 33: the gates
-------------------------

Run 32 gated every enable of eight bits or more, with no exception (289 gates
on 3,387 bits). The sign-off's power put the part outside the macros at
27.24 mW, against 31.08 mW in release 2.1, but ``make check_clock`` failed: the
port registers spread over 27.5 ps at SS, because 179 of them (the
configuration response word and the grant FIFO's port entries) hung behind
gates. The tree builder had also made every gate, the RTL's 148 among them,
an SLVT ``ICGx8DC`` of 0.70 um2.

Run 33 took four bits a gate, left the port registers and the busy groups
free (374 gates on 3,576 bits), and sized every gate down to the smallest LVT
gate after the trees. Power fell to 25.71 mW outside the macros and the port
spread to 18.6 ps, but the gated registers came about 30 ps after the free
ones of their region (the tree builder had balanced the branches for the
larger gates), setup at SS fell to +21.6 ps on a path through three hold
cells, and the hold buffers rose to 9,236. A review of the plan against this
run found 61 hold cells over the 320 ps slew limit at SS, ahead of register
file pairs (design review, R8-6).

Runs 34 to 36: the gates' size
------------------------------

Sizing the gates between the two tree calls did not hold, because the tap
trees sized them up again (run 34, stopped at routing). Run 35 barred all but
the LVT ``ICGx2`` to ``ICGx5`` during the tree, then sized them down after
it, and setup at SS came to -6.3 ps. Run 36 leaves the sizing to the tree
builder among those four gates:

::

    cts:   B0         free   211 at 283.6 / 289.3 / 292.2 ps, gated  2982 at 284.7 / 292.7 / 307.3 ps
    cts:   center     free  1182 at 242.6 / 248.9 / 252.8 ps, gated  1348 at 243.4 / 252.8 / 261.0 ps

Setup at SS came back to +30.8 ps, power to 25.25 mW outside the macros (the
sign-off's), but the area was 17,762.7 um2, over the 17,700 target. Of the
8,062 hold buffers, 1,954 were put in by the routing stage's functional repair
on endpoints that all met the 8 ps margin (design review, R8-15).

Run 38: padding and slew
------------------------

Run 38 pads only the endpoints that miss the hold margin and follows each
hold repair with the design repair (run 37 was stopped for it). The hold
buffers fell to 3,346 and the placed cells to 17,428.5 um2, setup at SS rose
to +46.1 ps, and no pin breaks a slew or capacitance limit. The sign-off's
electrical and slack checks passed on it, and its power put the part outside
the macros at 25.06 mW. Run 39, ``make signoff`` from a clean checkout of the
release commit, built the same final DEF, byte for byte.

==========================  ============  ============  ============  ============  ============  ============
Run                         32            33            35            36            38            31 (2.1)
==========================  ============  ============  ============  ============  ============  ============
Inferred gates / bits       289 / 3,387   374 / 3,576   374 / 3,576   374 / 3,576   374 / 3,576   none
Setup at SS                 +39.9 ps      +21.6 ps      -6.3 ps       +30.8 ps      +46.1 ps      +47.9 ps
Hold at FF                  +4.9 ps       +5.0 ps       +0.6 ps       +4.1 ps       +4.1 ps       +6.0 ps
Port spread at SS           27.5 ps       18.6 ps       19.4 ps       16.8 ps       17.6 ps       19.7 ps
Latest flop at SS           331.0 ps      364.1 ps      356.6 ps      354.9 ps      353.6 ps      350.4 ps
Placed cells, um2           17,912.2      17,721.8      17,692.7      17,762.7      17,428.5      18,147.9
Hold buffers                8,164         9,236         8,025         8,062         3,346         8,684
SLVT                        22.7%         20.7%         18.6%         20.1%         19.9%         16.6%
Power outside macros, mW    27.24         25.71         not run       25.25         25.06         31.08
==========================  ============  ============  ============  ============  ============  ============

Power is the sign-off's, at TT on the sustained workload. Run 31's setup and
hold are the sign-off's; the others are the flow's own extraction, which gave +46.1 and +4.1 ps where the sign-off of the same
layout (run 39) gave the figures in the release table below.

Release 2.2 against 2.1 and 2.0
-------------------------------

Run 39 is ``make signoff`` of release 2.2, run 31 of 2.1 and run 26 of 2.0,
each from a clean checkout. Sign-off figures are the sign-off command's;
insertion and spread are ``make check_clock``'s, on the flow's extraction;
parts of the power are ``make power_breakdown``'s on the sign-off's
per-instance power; hold buffers are ``make hold_buffers``'s.

=====================================  ====================  ====================  ====================
Figure                                 2.0 (run 26)          2.1 (run 31)          2.2 (run 39)
=====================================  ====================  ====================  ====================
Setup at SS, func / shift (sign-off)   +45.9 / +714.3 ps     +47.9 / +725.2 ps     +55.6 / +699.9 ps
Setup at TT / FF, func (sign-off)      +150.6 / +186.4 ps    +143.2 / +178.9 ps    +151.3 / +187.7 ps
Hold at SS / TT / FF (sign-off)        +9.2 / +7.2 / +4.3    +20.7 / +11.5 / +6.0  +14.6 / +8.1 / +1.2
Macro paths from / into, setup SS      +213.5 / +92.0 ps     +280.8 / +123.4 ps    +235.2 / +117.2 ps
Macro paths from / into, hold FF       +102.0 / +8.1 ps      +106.6 / +11.7 ps     +103.3 / +1.2 ps
Macro paths into, hold SS              +30.2 ps              +46.4 ps              +35.8 ps
Latest flop at SS / FF                 350.6 / 219.7 ps      350.4 / 238.3 ps      353.6 / 234.5 ps
Latest macro pin at SS                 329.4 ps              329.6 ps              326.4 ps
Port registers' spread at SS / FF      20.1 / not recorded   19.7 / 15.2 ps        17.6 / 8.1 ps
Sign-off skew at SS                    31.6 ps               65.4 ps               46.1 ps
Mean arrival SS / TT / FF (sign-off)   289.9 / 218.9 /       276.3 / 219.8 /       287.1 / 226.7 /
                                       181.1 ps              189.9 ps              194.1 ps
Port registers' mean at SS (flow)      325.6 ps              288.5 ps              306.6 ps
Port skew at SS, func / shift          not recorded / 16.4   28.1 / 32.8 ps        14.0 / 25.0 ps
Power in all (sign-off, TT)            224.92 mW             223.11 mW             217.09 mW
Power outside the macros               32.89 mW              31.08 mW              25.06 mW
Registers                              16.00 mW              16.04 mW              11.15 mW
Clock tree (every part)                12.72 mW              10.89 mW              10.04 mW
Clock gates                            0.48 mW               0.46 mW               0.45 mW
Combinational logic                    3.33 mW               3.34 mW               3.22 mW
Hold buffers                           0.33 mW               0.31 mW               0.16 mW
Leakage outside macros SS / TT / FF    3.08 / 0.43 / 0.26    2.69 / 0.37 / 0.22    2.71 / 0.38 / 0.23
                                       mW                    mW                    mW
Registers behind RTL / inferred gates  15,674 / 0            15,674 / 0            15,674 / 3,576
Free-running registers                 5,947                 5,947                 2,371
Clock gates, RTL + inferred            148 (SLVT ICGx8DC     148 (SLVT ICGx8DC     148 + 374 (LVT ICGx2
                                       and DC)               and DC)               to ICGx4)
Synthesized cells                      105,578               105,639               102,214
Placed cells                           123,604               123,365               115,324
Placed cell area                       18,247.7 um2          18,147.9 um2          17,428.5 um2
Combinational area                     8,986.0 um2           8,942.4 um2           8,589.5 um2
Clock gate area                        103.6 um2             103.6 um2             155.9 um2
Clock tree cells / area                1,820 / 459.5 um2     2,047 / 361.8 um2     2,303 / 405.9 um2
Hold buffers / area                    8,443 / 685.9 um2     8,684 / 721.3 um2     3,346 / 249.3 um2
Hold buffers by cell                   BUFx2, BUFx4, not     5,657 BUFx2, 2,947    1,433 HB1, 459 HB2,
                                       counted               BUFx4, 80 SLVT        646 HB3, 458 HB4,
                                                                                   350 BUF
SLVT share                             19.5%                 16.6%                 19.9%
Static IR drop VDD / VSS (sign-off)    1.46 / 1.45%          1.78 / 1.79%          1.35 / 1.36%
Wire length                            875,693 um            899,871 um            911,435 um
Utilization                            73.0%                 72.7%                 70.9%
=====================================  ====================  ====================  ====================

The macro paths are ``make macro_paths`` on each run's sign-off parasitics,
with 2.1's corner derate for all three, and are estimates. The worst hold at
FF of 2.2, +1.2 ps, is into a configuration macro's write data in B2
(``g_bank[2].u_bank.access[56]`` to ``wd_in[56]``), the same path as the
sign-off's worst hold.

The hold buffers by endpoint, release 2.2 (``make hold_buffers``, run 39):
1,338 at register D pins, 465 at scan-in pins, 989 at macro inputs, 542 ahead
of logic and 12 mixed; 2,409 were put in behind the tree, 926 at the routing
stage and 11 in the hold stage. Leakage of 2.2 by Vt at SS: LVT 1.07 mW, SLVT
1.64 mW outside the macros (``make leakage``, no activity).

As in 2.1, release 2.2 keeps the macro derate by the kit's ratio, the clock
entry at the pin (the trunk buffer and the clock pin are where 2.1 put them;
the pin load was not measured again), the unit regions (``make
check_floorplan`` passes), the chains by region and leaf (12 chains, two in
each region), the 192 spares with their 24 ties, IR under 2% per rail and
SLVT under 28%, with the figures above. The IR drop fell back under 2.1's:
2.1's worst node lay on an M1 rail in B0's north channel that reaches the grid
through one via stack, with a leaf buffer 4.4 um along it (design review,
R8-16); in 2.2 the worst node is at ``clkbuf_macro_17`` in the write lane's
south row, at 9.48 mV.

Not done: the whole tree's skew stays above release 2.0's (specification,
Open items); the flow's hold at FF (+4.1 ps) read 2.9 ps better than the
sign-off's (+1.2 ps); the hold repair takes no buffer out on extracted wires;
spare flops are not built; the ECO stage was not run on 2.2.
