Albertite-SHP integration notes
===============================

Albertite-SHP is delivered as one flat hard block, ``dma_shaper``, with one
clock and one reset. The NIC carries four instances, one per host interface,
and the instances share nothing. The ports, words and registers are given in
the Albertite-SHP interface document, and the design itself in the
Albertite-SHP specification.

Placement in the NIC
--------------------

Each instance is placed with the DMA read engine against its west edge and the
DMA write engine against its east edge. Their ports (``rd_*`` and ``wr_*``) sit
in a window from 46 to 91 um above the south edge, between the lanes' macros
and the banks' macros (pin map below), so the engines' interface registers
should face that window. The configuration ports (``cfg_*``) are spread along the
north edge and connect to a stop of the management fabric that is far away,
and ``clk``, ``rst_n`` and the scan ports are in the middle of the north edge.
The south edge has no pins and faces the packet buffer.

The block uses every routing layer over its whole area (M1 to M7 for signals,
M8 and M9 for power) and has no feedthrough, so chip routes go around it. The
outline is fixed at the RTL freeze: a die of 223.236 x 179.01 um (39,961.5
um2) around a core of 221.076 x 176.85 um, 1.25:1. The LEF abstract gives it
with the pins.

The figures below are from release 2.0, the final layout of run 26 (``make
signoff`` from a clean checkout of commit ``d5f2294``). Release 2.0 lays out
the RTL of release 1.1 again, with its units fenced in regions, a new clock
tree, chains by region and spare cells. Its outline and pins are those of
release 1.1, whose LEF abstract the chip has floorplanned: the 2.0 abstract's
outline and every pin's shapes are checked equal to them (section Hand-off
views). Releases 1.0 (``955d128``) and 1.1 (``184e9e7``) are rebuilt from their
commits.

Pin map, from the final layout of run 12, which every later release keeps (coordinates in um along the edge,
from the south end for the west and east edges and from the west end for the
north edge). The pin placer orders the pins of a group to shorten their wires,
not by bit, so the LEF is the reference for each bit.

=============  ===========================================  ======  =================  ============
Edge           Ports                                        Pins    Window (um)        Layers
=============  ===========================================  ======  =================  ============
west           ``rd_demand_*``, ``rd_grant_*``              132     46.1 to 90.9       M4, M6
east           ``wr_demand_*``, ``wr_grant_*``              132     46.1 to 90.9       M4, M6
north          ``cfg_req_*``, ``cfg_rsp_*``                 260     2.0 to 221.2       M5, M7
north center   ``clk``, ``rst_n``, ``scan_en``,             27      99.7 to 123.5      M5, M7
               ``scan_in``, ``scan_out``
south          none                                         0
=============  ===========================================  ======  =================  ============

Within the west and east windows the grant ports sit in the middle (67 to 82
um) and the demand data spread over the whole window. The response data of
the configuration port sit over the middle third of the north edge (70 to 134
um), and the request data spread along the whole edge.

The block is built with three queue banks (``NUM_BANKS`` = 3), so it serves
768 queues, with ids ``0x000`` to ``0x2FF``. The engines must keep to that
range, because a demand whose bank field is 3 or more is dropped and counted
(``bad_bank``). The VM and tenant counts (256 and 64 per direction) do not
depend on the bank count.

Clock and reset
---------------

``clk`` takes the NIC's clock at 1.175 GHz. Its pin stands at x = 120.48 um on
M5 at the north edge, and the block's first clock buffer (an SLVT ``BUFx16f``)
stands about 2 um below it in a channel of bank tile B1. The chip's clock
driver therefore sees 2.2 um of wire and the buffer's input, 2.0 to 2.7 fF in
all at SS (run 30, whose layout equals release 2.1's). Behind the buffer the
root net runs 251 um (91 um on M7 down to the die center and 157 um on M6
along the channel) with double spacing, to three node buffers. In release 2.0
the pin drove about 87 um of unbuffered M5 wire over a macro.

The NIC's clock spine balances this block against the two DMA engines, and
the port budgets below assume that the edge at the engines' interface
registers arrives with the mean edge at this block's registers. Every release
lays its tree out again, so the chip's spine must be balanced to the reference
latency of release 2.5 given below, not to an earlier release's. The insertion
delay from ``clk``, measured on the final layout of release 2.5 (run 64,
``make check_clock``, extracted parasitics), with release 2.4 (run 56) for
comparison:

=====================================  ========================  ========================
Insertion delay                        SS                        FF
=====================================  ========================  ========================
Port registers, earliest / mean /      302.4 / 309.4 / 314.2 ps  200.8 / 206.0 / 213.4 ps
latest at the rising edge, 2.5
Port registers, release 2.4            289.9 / 295.3 / 305.9 ps  193.0 / 196.7 / 209.7 ps
All flop and macro clock pins,         308.5 / 331.6 / 362.3 ps  204.9 / 221.2 / 242.8 ps
earliest / mean / latest, either
edge, release 2.5
All clock pins, release 2.4            287.6 / 322.8 / 350.4 ps  192.5 / 214.9 / 236.5 ps
=====================================  ========================  ========================

The port registers are the 365 registers that the DMA and management ports
reach through any logic. The latest pins are taken at the later of the rising
and the falling edge; at the LVT leaves of release 2.1 the falling edge comes
up to 22 ps after the rising one, so those rows read later than the active
edge does.

The limit is 380 ps to every pin at every corner. These figures come from the
flow's own extraction. The sign-off command, with its own parasitics, measures
the mean arrival over all registers of release 2.5 at 291.3 ps at SS, 230.2 ps
at TT and 197.4 ps at FF, with a skew of 47.3 ps, and puts every port register
within 18.6 ps of that mean at SS (run 64); for release 2.4 it gave 284.7,
224.7 and 192.5 ps (skew 51.2 ps, run 56), for release 2.3 269.6,
213.0 and 182.8 ps (skew 42.7 ps, run 45), for release 2.2 287.1,
226.7 and 194.1 ps (skew 46.1 ps, run 39), for release 2.1 276.3,
219.8 and 189.9 ps (skew 65.4 ps, run 31), for release 2.0 289.9 and 181.1 ps
at SS and FF (skew 31.6 ps, run 26), and for release 1.1 257.3 and 159.0 ps
(skew 35.2 ps). The port budgets of the constraints count from the clock's
arrival at the register nearest that mean, the reference latency. Sign-off
takes that arrival on the side of each path, late for a setup check and early
for a hold check, so the reference latency has an early and a late value at
each corner:

=====================  ==========================  ==========================  ==========================
Reference latency      SS                          TT                          FF
=====================  ==========================  ==========================  ==========================
Release 1.1, early /   236.3 / 257.3 / 278.4 ps    178.3 / 194.3 / 210.3 ps    146.4 / 159.0 / 171.7 ps
mean / late
Release 2.0, early /   267.2 / 289.9 / 312.6 ps    201.4 / 218.9 / 236.3 ps    167.5 / 181.1 / 194.7 ps
mean / late
Release 2.1, early /   254.5 / 276.3 / 298.2 ps    203.0 / 219.8 / 236.7 ps    175.1 / 189.9 / 204.7 ps
mean / late
Release 2.2, early /   264.8 / 287.1 / 309.4 ps    210.3 / 226.7 / 243.0 ps    179.7 / 194.1 / 208.4 ps
mean / late
Release 2.3, early /   248.3 / 269.6 / 290.8 ps    196.2 / 213.0 / 229.8 ps    169.3 / 182.8 / 196.4 ps
mean / late
Release 2.4, early /   262.8 / 284.7 / 306.5 ps    207.8 / 224.7 / 241.7 ps    178.5 / 192.5 / 206.5 ps
mean / late
Release 2.5, early /   268.0 / 291.3 / 314.6 ps    212.9 / 230.2 / 247.5 ps    181.9 / 197.4 / 213.0 ps
mean / late
=====================  ==========================  ==========================  ==========================

The release 1.1 values are from its final layout rebuilt from commit
``184e9e7``, the release 2.0 values from run 25, whose final layout equals
run 26's, the release 2.1 values from run 31, the release 2.2 values from run
39, the release 2.3 values from run 45, the release 2.4 values from run 56
and the release 2.5 values from run 64, each with the hand-off parasitics,
and are the same in both modes. The chip's spine must be balanced to the
release 2.5 values: their mean lies 6.6 ps later than 2.4's at SS and 4.9 ps
later at FF. The hand-off SDC carries them (section Hand-off views), so the block can be
timed alone with it. They are also listed in ``dma_shaper_latency.txt`` of
the hand-off views, for the chip's clock spine.

``rst_n`` is active low and asynchronous at the pin. It can be asserted and
released at any time, must stay low for at least 8 cycles of ``clk``, and
needs the clock running. The reset acts four edges after the first edge that
samples ``rst_n`` low, and a transfer that moves in the three cycles before
that is lost. A demand or request sent around the start of a reset should
therefore be treated as unanswered. After release the block clears its
memories in 256 cycles, and ``rd_demand_ready``, ``wr_demand_ready`` and
``cfg_req_ready`` rise when that is done. Nothing offered before then is
taken. The exact edges are in the interface document, section Reset.

Port timing
-----------

The external delays are counted from the mean clock arrival over all the
block's registers (the sign-off's ``at_mean_arrival``, taken at the register
nearest that mean, the reference latency below). What is left inside the
block is the period (851 ps) less 25 ps of setup uncertainty and the external
delay.

=============================================  ======  ==============  ================
Ports                                          Dir     External delay  Left in block
=============================================  ======  ==============  ================
``rd_demand_valid``, ``rd_demand_data``,       in      380 ps          446 ps
``rd_grant_ready`` and the ``wr_*`` alike
``rd_demand_ready``, ``rd_grant_valid``,       out     340 ps          486 ps
``rd_grant_data`` and the ``wr_*`` alike
``cfg_req_valid``, ``cfg_req_data``,           in      465 ps          361 ps
``cfg_rsp_ready``
``cfg_req_ready``, ``cfg_rsp_valid``,          out     430 ps          396 ps
``cfg_rsp_data``
``scan_en``, ``scan_in``, ``scan_out``         both    40% of period   60% of period,
                                                                       less uncertainty
=============================================  ======  ==============  ================

Every input goes through a buffer at its pin into a register, except the
three ready inputs (``rd_grant_ready``, ``wr_grant_ready``, ``cfg_rsp_ready``),
which drive the load enable of their output register inside the 446 ps and
361 ps shown. The DMA ports' registers stand in their lane near the pins, but
the configuration port registers belong to the configuration unit in the
center region, about 95 um below the north pins, so the wire from the port
buffer to them is inside the 361 ps and 396 ps. Every output comes straight
from a register. Inputs have a hold budget of 0 ps
(minimum input delay 0), and outputs a minimum delay of 0. The ports are
timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load. In scan shift
(10 ns) every port has 40% of the period outside.

The engines therefore have 380 ps from their clock edge to this block's pins
for demands and ready, and 340 ps from the pins to their own grant registers,
setup included. If
the route from the fabric stop cannot fit in the 465 ps and 430 ps of the
configuration ports, the chip must add register stages on its side that keep
the valid/ready rules (a skid buffer, for example).

Scan
----

The scan ports are ``scan_en``, ``scan_in[11:0]`` and ``scan_out[11:0]`` at
north center. There are 12 chains, two in each unit region, shifted at up to
100 MHz: chains 0 to 5 in B0, B1 and B2 (1,596 and 1,597 flops), 6 and 7 in
the read lane (2,378), 8 and 9 in the center (1,264 and 1,265), and 10 and 11
in the write lane (2,378), 21,620 flops in all. The longest chain sets the
shift time, 2,378 cycles a pattern. ``make scan_shift`` shifts through every
chain of the final netlist. ``scan_en`` must be 0 in functional operation,
and the functional constraints hold it there. In shift it is a timed input.
The first flop of the reset synchronizer is not on a chain, so ``rst_n``
should be held high during test. ``scan_out`` is 0 in the RTL, because the
chains are stitched in layout, so chip simulations on RTL see no scan data.

Power
-----

The supply pins are the block's M9 straps, ``VDD`` and ``VSS``. The chip grid
must land on every strap along its length, at least every 96 um, because the
block's drop is signed off with each rail fed over the whole length of its 21
straps. Fed only at the strap ends, the macros alone would drop several times
the 2% (design review, R6-8). Their pitch and positions are in the LEF
abstract. Inside the block the static IR drop is held to 2% per rail from
those pins. In the NIC that drop adds to the drop of the chip grid at the
pins, so the chip's own share has to be kept apart from the block's 2%.

For IR each macro is taken as 3 mW, 66 mW for the 22 macros, which is an
estimate: the macros have typical-only views with no power data of their own.
The power of the sustained workload (``+test=workload``), from the sign-off
command's power check on release 2.5 (run 64), is 217.1 mW, of which 192.0 mW
is the macros' share (an estimate, from the typical-only views). Outside the
macros the block draws 25.0 mW, of which the sign-off's power check gives the
sequential cells 11.2 mW and the clock network 10.6 mW (release 2.4: 216.8 mW
in all, 24.7 mW outside the macros, run 56; the split by part of release 2.2
is in runs/release22.rst and was not measured on 2.3 to 2.5). The static drop
is 1.42% on VDD (9.9 mV) and 1.49% on VSS, inside the block's 2% per rail
(release 2.4: 1.59% and 1.49%), and rests on the 3 mW taken for each
macro.

Hand-off views
--------------

================  ==========================================================  ==========================================
View              Content                                                     Read back with
================  ==========================================================  ==========================================
GDS               Layout of the block, merged with the kit's cell GDS. The    Layout reader: the file that sign-off
                  memory macros have no GDS in the kit, so their 22           reads, one top cell, outline, the
                  instances point to empty cells, into which the chip         instances of the DEF, no empty cell
                  merges its own macro GDS                                    but the macros
LEF               Abstract: outline, pins by edge and layer, M9 supply        Fresh layout session: pins by edge and
                  straps, obstructions on M1 to M8                            layer, obstructions and supply pins.
                                                                              Outline and every pin's shapes equal
                                                                              to those of release 1.1
Liberty           Timing model at SS, FF and TT, every port's arcs, each      Timing tool: signed port slacks against
                  corner written in a session of its own                      the final netlist with SPEF, at most
                                                                              5 ps optimistic and 8 ps pessimistic
Netlists          Final netlist with the scan chains, and the synthesized     Timing tool: linked, ports against the LEF
                  netlist that the equivalence check starts from
SPEF              One extraction of the routed block, copied as the SS, FF    Every loaded net annotated
                  and TT files, because ASAP7 has one set of extraction
                  rules
SDC               One file per mode and corner, standing alone, with the      Final netlist: no unmatched object, port
                  reference latency on virtual port clocks                    slacks within 5 ps of sign-off's
Latency           Mean clock arrival at the registers, and the reference      Final netlist with the flow's constraints
                  latency, per mode and corner
================  ==========================================================  ==========================================

``make handoff`` builds these views from the final layout in build/final
into build/handoff/ and writes a manifest of the checks that each view
passed. ``HANDOFF_FROM``, ``HANDOFF_SYNTH`` and ``HANDOFF_CONFIG`` name
another layout, its synthesized netlist and its sign-off configuration. The
read-back times the final netlist in each mode (func, shift) at each corner
(SS, TT, FF), first with the flow's own constraints, as sign-off does, and
then with the hand-off SDC of that mode and corner alone.

The hand-off SDC (``dma_shaper_func_SS.sdc`` and so on) gives the port delays
of section Port timing against two virtual clocks with the period and
uncertainty of ``core_clk``. ``core_clk_inputs`` carries the early reference
latency as its minimum latency and the late one as its maximum, and
``core_clk_outputs`` the two the other way round, because a capture clock's
minimum latency sets the setup check and sign-off counts an output's setup
from the late arrival. Timed alone on the final netlist with its SPEF, the
hand-off SDC must give the port slacks of the flow's constraints within 5 ps
either way (``make handoff-sdc``). On the release 1.1 layout every difference
was within 0.01 ps in every mode and corner, and within 0.5 ps of the port
slacks of the sign-off command's own timing of that layout (its slack check
alone), which picks a reference register of its own from its own parasitics.
On release 2.0 (runs 25 and 26), on release 2.1 (run 31), on release 2.2
(run 39), on release 2.3 (run 45), on release 2.4 (run 56) and on release
2.5 (run 64) every difference is within 0.01 ps in both modes at SS, TT and
FF.

Each corner's Liberty view is written with only that corner loaded and from
constraints without the port drivers, so the fast view holds the fast
clock-to-output times that a chip's hold check needs. Its port slacks are
compared with those of the final netlist under the same hand-off SDC, with a
sign: the difference is the view's slack less the netlist's, so a positive
difference is optimistic (the view promises slack that the block does not
have) and a negative one pessimistic. The check fails on any slack more than
5 ps optimistic or more than 8 ps pessimistic. The ready inputs drive wide
load enables, whose hold the view folds into one arc, and that arc reads a
few ps pessimistic. On the release 1.1 layout the views came within 1.8 ps
optimistic (hold of ``scan_in[2]``) and 5.4 ps pessimistic (hold of
``cfg_rsp_ready`` at SS) in every mode and corner, so the 5.37 ps that the
release 1.1 hand-off gave without a sign is a pessimistic difference.
On the first release 2.0 layout (run 22) the views failed this check: at SS
70 slacks were more than 5 ps optimistic, the worst +13.91 ps at the hold of
``cfg_req_data[79]``. The cause was the ports' wires. Each port buffer stood
with the logic that it served, so the wire from a north-edge pin ran up to
100 um to the center, and ``cfg_req_data``, ``cfg_rsp_ready`` and
``scan_in`` showed 15 to 25 fF. A view gives a port one lumped capacitance,
and the chip's driver switches into it faster than into the distributed wire,
so the view's data arrived late and its hold read optimistic. Every port
buffer now stands at its pin (specification, Unit regions), the largest input
capacitance is 2.5 fF (``rst_n``), and on the layout of runs 25 and 26 every slack of
every view is within +3.20 ps on the optimistic side (the early slack of
``cfg_rsp_data[15]`` at FF) in both modes at SS, TT and FF. On the pessimistic
side two ready inputs pass the 8 ps bound: the hold of ``cfg_rsp_ready`` reads
10.60 ps pessimistic at SS and 9.81 ps at TT, and that of ``wr_grant_ready``
8.54 ps at SS (listed as open). At zero transitions the view's hold arc of
``cfg_rsp_ready`` equals the netlist's margin with the sign-off derates
(146.08 ps at SS, falling), but at the read-back's transitions it is 18 ps
above the netlist's, of which 7.8 ps come back because the clock pin too is
one lumped capacitance; why the arc's transition dependence differs from the
netlist's path is not found. On release 2.1 the clock's first buffer stands at
the pin, so the chip's driver sees 2.2 um of wire where it saw 87 um, and the
views read back within +0.33 ps on the optimistic side (hold of
``cfg_req_data[24]`` at SS) and -7.37 ps on the pessimistic side (hold of
``wr_grant_ready`` at SS; ``cfg_rsp_ready`` -2.71 ps at FF) in both modes at
SS, TT and FF, inside both bounds (run 31, ``make handoff``). On release 2.2
they read back within +0.29 ps (hold of ``cfg_req_data[16]`` at TT) and
-6.03 ps (hold of ``rd_grant_ready`` at TT; -5.14 ps at SS, -3.36 ps for
``wr_grant_ready`` at FF) in both modes (run 39, ``make handoff``). On release
2.3 they read back within +0.28 ps (``scan_out[9]`` in shift at SS) and
-5.12 ps (hold of ``wr_grant_ready`` at SS; ``rd_grant_ready`` -3.19 ps at FF)
in both modes (run 45, ``make handoff``). On release 2.4 they read back
within +0.28 ps (hold of ``cfg_req_data[61]`` at TT) and -1.38 ps (hold of
``cfg_rsp_ready`` at SS; ``scan_en`` setup -0.81 ps in shift at TT) in both
modes (run 56, ``make handoff``). On release 2.5 they read back within
+0.29 ps (hold of ``cfg_req_data[6]`` at SS) and -5.21 ps (hold of
``rd_grant_ready`` at SS; -1.96 ps at TT, -0.78 ps at FF) in both modes (run
64, ``make handoff``), so the chip gives away at most 5.3 ps of hold margin
at the ports.

The LEF abstract must keep the outline and pins of release 1.1. A table of
the outline (``SIZE``, ``ORIGIN``) and of every pin's direction, use, layer
and rectangles, written from the release 1.1 abstract rebuilt from commit
``184e9e7``, is kept in tests/fixtures/dma_shaper_1.1_pins.txt, and the
hand-off check compares the built LEF with it and fails on any difference
(``make handoff-pins``). The release 1.1 abstract itself passes it, and so
do the release 2.0, 2.1, 2.2, 2.3, 2.4 and 2.5 abstracts: 593 pin shapes, the
outline and every pin equal.

The timing views are written with the sign-off derates in place, and their
check arcs carry them (the hold arc of ``cfg_rsp_ready`` above), but no clock
uncertainty: the chip applies its own. ``rst_n`` has no arc in the
views, so the chip constrains it. The macros' timing rests on typical-only
views, which releases 2.1 to 2.5 derate at each corner by the kit's ratio and by
10% (specification, Memories), so every path that touches a macro, including
the parent VM and parent tenant paths, is an estimate. The hand-off's own
read-back times the macros by their typical view at every corner, which
touches only paths inside the block, since every port path starts or ends at
a register (section Port timing).

Programming sequence
--------------------

Requests go one at a time, and each gets one response with the tag it carried
and a status (0 done, 1 refused by a configuration check, 2 invalid). After
reset every memory word is zero, so no queue can be granted until it is
configured.

1. Read register 0 and check ``NUM_BANKS`` (3) and version 1.
2. Write ``slot_shift`` in register 1 if the reset value (1, slots of 1,024
   cycles) is not wanted. Every burst check depends on it, so register 1 can
   be written only until the first configuration word is accepted after
   reset; a later write is refused. Three banks meet the workload target with
   every queue of one direction deferred at 1 and of both directions at 2
   (specification, section Retry pacing).
3. Write the configuration, parents first: tenant configuration words in
   each lane, then VM configuration words (a wide write that fills both
   lanes), then queue configuration words. A queue is switched on by its own
   configuration write, so it never runs against an unconfigured VM or
   tenant.
4. Write the state words, which set the starting balances. Without them a
   bucket starts anywhere from 0 to its burst. A state word whose balance
   equals the burst starts full whatever its time field holds, because the
   refill stops at the burst. Write a queue's state only while it
   has no demand outstanding, because the state word also holds a deferred
   demand's length.

A configuration write that fails a check returns status 1, writes nothing and
is counted in register 4 ``[15:0]``. The checks ask for a burst of at least
4,096 bytes at every level, room in the burst for the refill of one tick and
one slot (seven slots for rates of 1 to 16 bytes per tick), a fill time from
the floor (minus the ceiling) to the burst of at most 2^19 node ticks for a VM
or tenant, and an inverse of exactly ``min(16383, floor(2^18 / rate))``. The
interface document gives the exact rules in section Configuration words.
Invalid requests return status 2 and are counted in register 4 ``[31:16]``.

State words read back hold the balance as of their own timestamp. To compare
with a live bucket, add the rate times the ticks elapsed since then and stop
at the burst, as the refill does.

The write-back latency of each bank is in registers 16 to 18 (16 to
15 + ``NUM_BANKS``).
Bits ``[7:0]`` hold the largest read selection-to-write-back time and
``[15:8]`` the largest write one, in cycles since reset. The expected value is
12 and the bound 14. The grant latency is seen at the grant port, where bits
``[31:24]`` of the grant word hold the selection stamp. The counters in
registers 3 to 7 saturate and clear only at reset.
