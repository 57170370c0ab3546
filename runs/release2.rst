Release 2.0 layout
==================

Release 2.0 lays out the RTL of release 1.1 again with an exclusive region for
every unit, 32 spare cells in every region, scan chains stitched after the
clock tree by clock leaf, and the planned clock tree. The outline, the pins
and every target stay those of release 1.1. Runs 15 to 21 were made in a
working build, run 22 is ``make signoff`` from a clean checkout.

Runs 15 to 19: regions, spares and chains
-----------------------------------------

Run 15 fenced every cell into its unit's region (scripts/units.py names a
cell's unit from its registers and nets) and kept the stock tree. Placement
met timing (+24.8 ps at SS with ideal clocks, against +31.3 ps for the 1.1
flow), but detailed routing left 429 violations, most at the write lane's
VM configuration macro. Its pins faced the center region, while its registers
now had to stand in the lane on the macro's far side, and the router took
their wires round the macro's foot, below the core edge::

    21 at ( 161.51 0.19 ) - ( 162.89 1.12 ): more nets than tracks
    19 at ( 158.71 0.10 ) - ( 159.98 0.91 ): more nets than tracks

Run 16 turned both lanes' VM configuration macros toward their own lane,
repaired shift hold to 8 ps and left scan-in pins out of the functional hold
repair. The hold buffers fell from 26,254 (release 1.1) to 8,939, but 338
violations stayed, now over the tenant macros. The router's reason was wires
over a macro (``g_lane[1].u_lane.u_tenant_config.u_macro``). Two causes were
found by reading the violating nets. The spare clusters of run 16 stood at the
quarter centres of the lane regions, in the pin gap beside the VM
configuration macros (run 17 moved them 8 um clear of every macro: 133
violations). And hold buffers that repair had put in the 3 um channel beside
the center region had joined the region nearest to them, so detailed
placement moved them into the center, 50 um from their loads on the write
lane's tenant macros (``hold41792`` at x 125.4 um driving ``wdata_in[23]`` of
the tenant state macro at x 175.6 um). Run 18 lets every added cell join the
region of the cells it is wired to, and routed with no violation.

Run 19 took the design review's changes (32 spares with XNOR2, XOR2 and AO22,
and macros voting for their own unit, so that tie cells on a macro's pins go
with it). A trial sign-off on it failed two checks: shift hold from
``scan_en`` at TT, a corner that the flow did not repair, and the record,
whose cell area, hold and wire length had moved::

    fail hold/shift/TT: -0.01441 ns (at least 0), scan_en to g_bank[1].u_bank.sweep_write_mask[58]$_DFF_P_/SE
    fail cell_area_um2: 18131, recorded as 19176 (within 384)

Every other check passed, the stock tree's insertion among them: 366.1 ps at
SS, with 73.3 ps of skew.

Runs 20 and 21: the planned tree
--------------------------------

The planned tree was built in trials on the placement of run 15. Two parts of
the plan did not hold (design review, R6-20 and R6-21). A rule of double width
on M6 and M7 is not drawable, and the router drew it at the least width, so
the trunk keeps double spacing only. A buffer at the die center cost about
25 ps, and with it a trial routed at 378.4 ps, 1.6 ps under the bound, so the
trunk drives the bar and the node buffers directly. Built in one call, the
gated registers came 40 to 160 ps after the free-running ones; the gated nets
now get their trees first. On that placement the stock tree reached 411.8 ps
at SS with 2,917 pins over the bound, and the planned tree 360.2 ps.

Run 20 put the tree into the flow on the placement of run 19. Setup missed by
2.3 ps at SS on a read lane path that had met 20 ps at global routing. The
deeper tree costs derate on the paths' uncommon clock branches::

    320.82  clock network delay (propagated)       launch
    273.93  clock network delay (propagated)       capture, early
     24.86  clock reconvergence pessimism
     -2.3   slack at g_lane[0].u_lane.u_tenant.limits_s10[37]$_DFF_P_/D

Run 21 repairs setup to 30 ps at global routing and hold at TT as well, and
met both: +25.9 ps at SS, hold +4.6 ps at FF and +8.1 ps at TT in the flow's
extraction, no router violation, no overflow. Its sign-off run failed one item,
``port_buffers``: repair had rebuilt ``cfg_rsp_ready``'s port buffer into a
gate. Placement now holds the nets between the ports and their buffers, so no
repair can remove a port buffer.

Run 22: release 2.0
-------------------

Run 22 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout. It
took four starts, each stopped as soon as it showed a fault:

* The held port nets included ``scan_in`` and the supplies, which the chains
  stage connects and disconnects (ODB-0373, ODB-0372). They are left free.
* The first build that reached the hand-off showed 482 of the 551 signal pins
  away from the release 1.1 abstract: the pin placer orders pins by the cells
  around them, and the regions had moved those. Every pin is now created from
  the table of the 1.1 abstract, by database unit (a first version by center
  and size in um put 224 north pin edges 1 nm past the die).
* On that build, the path from ``scan_in[4]`` to the first flop of its chain
  ended 2.5 ps short at FF: chain links are left to the shift mode's 8 ps
  repair, and so was this port path, which runs up to 100 um. The first flop
  of each chain now stays in the functional repair.
* The next build ran the whole sign-off, and its slack check failed one
  endpoint: ``scan_en`` to the SE pin of ``g_bank[1].u_bank.sweep_write_mask[63]``
  missed hold in the shift mode by 16.6 ps at FF, 13.1 ps at TT and 12.8 ps at
  SS. The path is one buffer long, and its capture clock (a gated branch in
  B1) came 25 ps later once routed than the estimate at global routing, where
  the path had met 8 ps. A hold stage now follows routing. With extracted
  wires it found that endpoint at -17.8 ps and one chain link at +2.3 ps,
  added four buffers, routed them with no violation and left no endpoint under
  4 ps in either mode.

The fifth start, at commit ``a1a5917``, took 80 minutes alone on the machine
(layout 9, the sign-off command 45, the age run 14). It rebuilt the layout
with setup +37.3 ps at SS and hold +6.6 ps at FF in the flow's extraction (the
hold stage again added its four buffers), and the sign-off command gave::

    PASS  slack        36 of 36 items passed, 892 s
    PASS  ir           2 of 2 items passed, 2002 s
    SIGNOFF PASS dma_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the record written to runs/signoff.csv. The own parts of ``make
signoff``: scan_shift (12 chains, 21,620 flops), reset_x, check_clock,
check_slvt (18.6%), check_crossbar, overflow (0), storm, age and lane_unit
passed. Two failed, both listed in signoff/pending: sustained_two_bank (1,992
grants per kcycle, the forced sweep) and check_floorplan. Every register of
every unit stands in its region, and every unit but one has 93.6% or more of
its cell area there, but the timebase and reset logic (unit "other", 50.2
um2) has 84.4% against the 90% bound: placement fenced the cells by their
labels on the scan-stage netlist, and on the routed netlist some gates at the
read lane's border label as timebase logic (runs 19 and 21 gave 91.5% and
90.7% for the same unit). ``make handoff`` on run 22 built every view; GDS,
LEF (outline and pins equal to release 1.1), SPEF and netlists read back, and
the Liberty views failed their read-back (integration notes, section
Hand-off views).

Runs 23 to 26: port buffers at their pins
-----------------------------------------

CI failed on run 22's commit: its layout check read the routed database from
before the hold stage, where shift hold was -15.1 ps at SS and -19.2 ps at FF.
Read on the final database it gives +9.5 and +6.6 ps and passes (review
R6-27). The hand-off read-back and the floorplan check of run 22 were then
taken up.

The Liberty views of run 22 read the hold of ``cfg_req_data[79]`` 13.91 ps
optimistic at SS. Timed in sessions of their own (the netlist with its SPEF
and the view in its wrapper, both under the hand-off SDC), the port's buffer
stood in the center, 100 um from the pin, and the port showed 23.7 fF. The
driver that the SDC puts on the port (BUFx2) took 68.48 ps into the wire in
the netlist and 58.24 ps into the view's lumped capacitance, and the view's
hold arc, taken at the port's transition, did not make up the difference: the
view's hold slack was 79.81 ps against the netlist's 65.90. Every other port
that missed sat on the north edge with its buffer in the center
(``cfg_req_data``, ``scan_in``).

* Run 23 put every port buffer at its pin, in the region under it, and new
  buffers on the scan inputs and outputs. Setup +34.0 ps at SS and hold
  +5.8 ps at FF (flow extraction), check_floorplan passed. The views came to
  +7.62 ps optimistic at most (``cfg_req_data[7]``): nine inputs that feed
  registers directly (``cfg_req_data[5]`` to ``[12]``, ``cfg_rsp_ready``) had
  no port buffer, since the port buffering passes over them, and setup repair
  had put their first buffer next to the registers.
* Run 24 held the pin buffers from placement on (setup +28.1 ps, hold +6.5
  ps). The nine inputs still had no buffer, which showed that it was not
  repair that had moved them.
* Run 25 buffers those nine inputs too: 338 buffers at their pins, the
  longest input wire 9.3 um, the largest input capacitance 2.5 fF
  (``rst_n``). Setup +39.6 ps at SS, hold +4.6 ps at FF (flow extraction),
  check_floorplan, the CI layout check and overflow pass. ``make handoff``:
  every view within +3.20 ps on the optimistic side in both modes at SS, TT
  and FF, the hand-off SDC alone within 0.01 ps of the flow constraints in
  all six, and two ready inputs more pessimistic than the 8 ps bound
  (``cfg_rsp_ready`` hold -10.60 ps at SS and -9.81 ps at TT,
  ``wr_grant_ready`` -8.54 ps at SS), listed as open.
* Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of
  ``d5f2294``, alone on the machine. Its final DEF equals run 25's. It took
  74 minutes (layout 9, the sign-off command 41, the age run 15), and the
  sign-off command gave::

      PASS  slack        36 of 36 items passed, 746 s
      PASS  ir           2 of 2 items passed, 1713 s
      SIGNOFF PASS dma_shaper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  with the record written to runs/signoff.csv. Every own part passed
  (scan_shift with 12 chains and 21,620 flops, reset_x, check_clock,
  check_slvt at 19.5%, check_crossbar, check_floorplan, overflow 0, storm,
  age, lane_unit) but sustained_two_bank (1,992 grants per kcycle, listed).
  Then ``signoff run signoff/dma_shaper.toml --release`` on the same build
  took 47 minutes::

      PASS  record       20 of 20 items passed, 0 s
      SIGNOFF PASS dma_shaper: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

  ``.ci/run`` on a clean checkout of ``d5f2294`` with an empty HOME passed
  in 38 minutes beside it (10 passed, the two-bank run open as listed).
  ``make handoff`` on run 26's build gave every read-back report equal to run
  25's (GDS, LEF, pins and netlists PASS, the hand-off SDC within 0.01 ps,
  the views within +3.20 ps optimistic and the two ready inputs past the
  8 ps pessimism bound), and so wrote no manifest.

check_floorplan now counts a cell without a unit's name for the unit that
placement fenced it with (review R6-26). On run 22's layout every unit then
passes, the timebase and reset logic with 95.0% (it had 84.4%); on run 25's
layout with 96.8%. The check was seen to fail on a copy of run 22's final DEF
with B0's fence narrowed to x = 40 um (65.88%, 1,189 registers out) and on a
label file with an unknown unit.

Release 2.0 against release 1.1
-------------------------------

Sign-off figures of run 14 (release 1.1, from its sign-off configuration),
run 22 (the first clean build of release 2.0) and run 26 (release 2.0, port
buffers at their pins). Cells and areas leave out taps and fill. Hold buffers
are the instances named ``hold*`` in the final DEF, which gives 9,137 for run
22 (9,133 was given for it before, by another count), and spares are counted
from the same DEF.

===========================  ======================  ======================  ======================
Figure                       Release 1.1 (run 14)    Release 2.0, run 22     Release 2.0, run 26
===========================  ======================  ======================  ======================
Setup, func, SS / TT / FF    +40.3 / +140.0 /        +47.0 / +145.0 /        +45.9 / +150.6 /
                             +176.1 ps               +187.7 ps               +186.4 ps
Setup, shift, SS             +809.5 ps               +690.6 ps               +714.3 ps
Hold, SS / TT / FF           +36.6 / +23.4 /         +9.7 / +7.2 / +6.4 ps   +9.2 / +7.2 / +4.3 ps
                             +14.9 ps
Insertion, latest flop /     309.6 / 286.2 ps        371.7 / 355.2 ps        350.6 / 329.4 ps
macro, SS
Insertion, earliest /        260.6 / 283.5 ps        326.1 / 351.9 ps        303.5 / 327.3 ps
mean, SS
Port registers, SS           268.0 to 308.4 ps       339.6 to 363.7 ps       310.4 to 347.8 ps
                             (40.4)                  (24.1)                  (37.4)
Insertion, latest, FF        196.2 ps                234.4 ps                219.7 ps
Hold buffers                 26,254                  9,137                   8,445
Clock tree cells             1,134                   1,821                   1,820
Placed cells                 138,392                 123,709                 123,604
Spares and their ties        none                    192 and 24              192 and 24
Cell area, utilization       19,178.3 um2, 75.4%     18,227.2 um2, 72.9%     18,247.7 um2, 73.0%
Static IR, VDD / VSS         1.72% / 1.85%           1.72% / 1.80%           1.46% / 1.45%
                             (13.0 mV)               (12.6 mV)               (10.3 mV)
Power, workload              221.6 mW (192.0 in      225.0 mW (192.0 in      224.9 mW (192.0 in
                             macros)                 macros)                 macros)
Clock power                  9.9 mW                  13.3 mW                 13.2 mW
Wire length                  833,754 um              873,873 um              875,693 um
Crossbar B0, to / from       +273.4 / +158.9 /       +233.9 / +105.9 /       +280.0 / +133.0 /
lanes, parent VM             +443.5 ps               +421.7 ps               +414.9 ps
Crossbar B1                  +294.6 / +139.7 /       +220.5 / +167.9 /       +207.8 / +162.5 /
                             +460.3 ps               +397.4 ps               +390.6 ps
Crossbar B2                  +304.6 / +142.2 /       +181.3 / +177.7 /       +208.5 / +137.8 /
                             +450.4 ps               +402.1 ps               +399.6 ps
===========================  ======================  ======================  ======================

Release 2.0 has about 14,800 fewer cells and 930 um2 less cell area than
release 1.1, nearly all of it in hold buffers. The worst hold slack came down
from +14.9 ps to +4.3 ps at FF, because chain links are repaired to the shift
mode's 8 ps and no longer padded to the functional 20 ps. The deeper tree
costs 3.3 mW of clock power. Between runs 22 and 26 the tree came 21 ps
earlier at the latest pin: the cts stage balances the six taps to the slowest
one's measured arrival, and that target fell from 367.1 ps (B0's tap, run 22)
to 350.7 ps (run 26), so that no tap but the center's took a delay buffer.
What made B0's local tree faster was not traced; the port registers' spread
grew from 24.1 to 37.4 ps at SS with it. In run 26 the worst static drop is
at a macro clock buffer at the north edge of B0 (``clkbuf_macro_2`` at 41.5,
175.8 um, 10.3 mV on VDD), and on VSS beside B2's north edge (181.0, 175.5
um), 0.54 points under the limit. In run 22 it was at a read-lane clock leaf
buffer (12.6 mV on VSS).

What was not run: the ECO stage and cone script, which release 2.0 does not
use.


Clock tree
----------

``make check_clock`` on run 21, against release 1.1 (run 14), extracted by
the flow:

=====================================  ===========================  ===========================
Insertion, ps                          Release 1.1 (run 14)         Release 2.0 (run 21)
=====================================  ===========================  ===========================
SS: earliest / mean / latest           260.6 / 283.5 / 309.6        307.0 / 337.8 / 358.7
SS: latest macro, skew                 286.2, 49.0                  349.3, 51.7
SS: port registers                     268.0 / 287.2 / 308.4        327.4 / 341.6 / 347.3
                                       (spread 40.4)                (spread 19.9)
FF: earliest / mean / latest           161.2 / 173.2 / 196.2        196.0 / 217.3 / 233.2
FF: skew, port registers               35.1, 161.2 / 173.6 / 196.0  37.2, 204.6 / 213.3 / 225.5
SS: worst clock slew, any tree pin     65.4                         94.7 (node buffer input)
SS: worst slew at a register or macro  41.4                         41.6
FF: worst clock slew, any / register   53.3 / 25.5                  90.4 / 25.9
=====================================  ===========================  ===========================

The planned tree is 49 ps later than the 1.1 tree at the latest pin and stays
21.3 ps under the 380 ps bound. The port registers spread over 19.9 ps at SS,
half of release 1.1's. The slowest edge in the tree is the node buffers'
input, on the bar that the trunk buffer drives without a buffer at the die
center. At SS, 25,290 tree pins split by slew as 0-10 ps: 178, 10-20: 11,716,
20-30: 9,473, 30-40: 3,501, 40-50: 224, 50-60: 180 and 18 above 60 ps.

Checks seen to fail
-------------------

``make check_floorplan`` on a copy of run 19's routed DEF with B0's fence
narrowed to x = 40 um: B0 65.82% of its cell area and 1,180 registers outside
its region, FAIL. ``scripts/check_clock.tcl`` on a copy of a routed DEF with
the clock port cut from its net: ``check_clock: FAIL, no clock slew found on
the tree``. Its other new branch (a tree pin with no slew) was not made to
fail. The hand-off checks were seen to fail on a Liberty with one hold arc
15 ps optimistic (+9.63 ps, FAIL), on a LEF with one pin moved, and on a
hand-off SDC with one virtual clock (outputs 42 ps pessimistic at SS).

Static IR of release 1.1
------------------------

Layout run 10 was rebuilt from its commit (``35ed58d``) and measured again
with the present sign-off command (``--only power,ir``): 1.17% on VDD and
1.40% on VSS, 220.1 mW, as recorded at the time, so the command did not cause
the rise to 1.72% and 1.85% in release 1.1. The worst VSS point of release 1.1
is at (69.6, 139.9) um, in the channel between B0's configuration macro and
B1's tile:

=======================================  =============  ==============
Around (69.6, 139.9) um                  Run 10         Release 1.1
=======================================  =============  ==============
Cell power within 3 um / 6 um / 12 um    0.016 / 0.071  0.079 / 0.192
                                         / 0.170 mW     / 0.385 mW
Largest cells within 6 um                BUFx12 leaf    BUFx16f branch,
                                                        two BUFx12 leaves
VSS drop at the point                    2.8 mV         13.0 mV
=======================================  =============  ==============

The grid and the macros were the same in both, and the logic power differed by
1.5 mW. The tree built after run 10 put its large buffers in that channel.
