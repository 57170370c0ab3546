Layout runs
===========

Every run is flat, at 851 ps, with setup at SS and hold at both corners under
5% on-chip variation. Slack is the worst over the functional and shift modes
(the six-bank run and the first three-bank runs were timed in the functional
mode alone), from extracted parasitics after routing. Area is the placed cell
and macro area reported at the end of the run, without fill. Overflow is the
global router's own total, which the routing stage now prints. Runs 1 to 10
did not print it and it was never read from them, so it is not recorded.

====  ==========================================  ==========  ==========  =======  ==========  ============  ==========  ==================
Run   What changed                                Reached     Setup WNS   TNS      Hold WNS    Overflow      Router DRC  Area
====  ==========================================  ==========  ==========  =======  ==========  ============  ==========  ==================
1     six banks, as planned                       routing     +21.5 ps    0        +2.0 ps     not recorded  1,499       41,040 um2 (67%)
2     three banks, new floorplan                  routing     +26.0 ps    0        +5.3 ps     not recorded  390         26,243 um2 (68%)
3     macro x grid, second route of named nets    routing     +27.7 ps    0        +3.2 ps     not recorded  0           not recorded
4     macro clock leaves, shift-mode hold         final, GDS  +24.0 ps    0        +5.1 ps     not recorded  0           27,466 um2 (71%)
5     latest RTL, M7 to M9 straps at 10.8 um      final, GDS  +17.8 ps    0        +5.8 ps     not recorded  0           27,806 um2 (71%)
6     M7 to M9 straps centered on the core        final, GDS  +14.8 ps    0        +5.2 ps     not recorded  0           27,803 um2 (71%)
7     M6 and M7 straps over the register files    final, GDS  +13.1 ps    0        +4.7 ps     not recorded  0           27,802 um2 (71%)
8     scan outputs gated by scan_en               final, GDS  +12.0 ps    0        +5.1 ps     not recorded  0           not recorded
9     packed forwarding sums in the lanes         final, GDS  +8.9 ps     0        +3.2 ps     not recorded  0           27,655 um2 (71%)
10    port buffers on the gated scan outputs      final, GDS  +25.0 ps    0        +3.1 ps     not recorded  0           27,649 um2 (71%)
11    clock tree and hold margins, RTL in work    final, GDS  +44.1 ps    0        +14.6 ps    0             0           29,015 um2 (74%)
12    final RTL, ``make signoff``                 final, GDS  +40.3 ps    0        +15.0 ps    0             0           29,241 um2 (75%)
13    stage arrays from 10 down, release 1.0      final, GDS  +40.3 ps    0        +15.0 ps    0             0           29,241 um2 (75%)
14    ECO 1 on run 13's database (1.1)            ECO, GDS    +40.3 ps    0        +15.0 ps    0             0           29,244 um2 (75%)
15    2.0: unit regions, spares, chains by leaf   routing     +30.9 ps    0        +10.7 ps    0             429         not recorded
16    lane VM config macros face their lane       routing     +30.2 ps    0        +13.4 ps    0             338         28,203 um2 (72%)
17    spare clusters clear of macros              routing     +14.6 ps    0        +14.6 ps    0             133         not recorded
18    added cells join their neighbours' region   routing     +28.6 ps    0        +10.6 ps    0             0           not recorded
19    32 spares, macros vote for their unit       final, GDS  +19.5 ps    0        +3.7 ps     0             0           28,418 um2 (73%)
20    planned clock tree                          final, GDS  -2.3 ps     -2.3 ps  +4.5 ps     0             0           28,581 um2 (73%)
21    setup margin 30 ps, hold at TT (2.0)        final, GDS  +25.9 ps    0        +4.6 ps     0             0           28,619 um2 (73%)
22    1.1 pins, held port nets, hold stage        sign-off    +47.0 ps    0        +6.4 ps     0             0           28,293 um2 (72%)
23    port buffers at their pins                  final, GDS  +34.0 ps    0        +5.8 ps     0             0           not recorded
24    port buffers held from placement on         final, GDS  +28.1 ps    0        +6.5 ps     0             0           not recorded
25    a buffer on every read input                final, GDS  +39.6 ps    0        +4.6 ps     0             0           28,534 um2 (73%)
26    release 2.0, ``make signoff``               sign-off    +45.9 ps    0        +4.3 ps     0             0           28,313 um2 (72%)
27    2.1: macro derate, clock at the pin, LVT    final, GDS  +9.9 ps     0        +5.6 ps     0             0           28,574 um2 (73%)
28    tap trim on extraction, hold margin 8 ps    final, GDS  +32.2 ps    0        +7.3 ps     0             192         28,352 um2 (73%)
29    nets with violations routed again           final, GDS  +29.5 ps    0        +5.2 ps     0             0           28,430 um2 (73%)
30    leaves LVT by load after both trees         final, GDS  +37.4 ps    0        +6.1 ps     0             0           28,213 um2 (72%)
31    release 2.1, ``make signoff``               sign-off    +47.9 ps    0        +6.0 ps     0             0           28,213 um2 (72%)
32    2.2: gates on 8 bits or more, hold cells    final, GDS  +39.9 ps    0        +4.9 ps     0             0           28,199 um2 (72%)
33    port registers free, gates sized after      final, GDS  +21.6 ps    0        +5.0 ps     0             0           28,009 um2 (72%)
34    gates sized between the tree calls          routing     not read    --       not read    not read      not read    not recorded
35    LVT gates in the tree, sized after it       final, GDS  -6.3 ps     -9.9 ps  +0.6 ps     0             265         27,980 um2 (72%)
36    gates sized by the tree builder             final, GDS  +30.8 ps    0        +4.1 ps     0             0           28,050 um2 (72%)
37    stopped in placement for run 38             placement   not read    --       not read    not read      not read    not recorded
38    no padding past the margin, design repair   final, GDS  +46.1 ps    0        +4.1 ps     0             0           27,715 um2 (71%)
39    release 2.2, ``make signoff``               sign-off    +55.6 ps    0        +1.2 ps     0             0           27,715 um2 (71%)
40    2.3: hold and wait rules                    final, GDS  +38.2 ps    0        +4.1 ps     0             0           26,932 um2 (69%)
41    configuration reads the old word            hold stage  not read    --       not read    not recorded  not read    not recorded
42    hold stage in rounds                        final, GDS  +53.1 ps    0        +1.8 ps     not recorded  not read    not recorded
43    scan-out gates behind scan_en's buffer      final, GDS  +40.9 ps    0        +1.0 ps     0             0           27,060 um2 (69%)
44    ``make signoff``, 14 bench runs             sign-off    +46.0 ps    0        +2.3 ps     0             0           27,060 um2 (69%)
45    release 2.3, ``make signoff``               sign-off    +46.0 ps    0        +2.3 ps     0             0           27,060 um2 (69%)
46    two bench cases, ``make signoff``           sign-off    +46.0 ps    0        +2.3 ps     0             0           27,060 um2 (69%)
47    2.4: pays through the hold                  final, GDS  +38.6 ps    0        +2.8 ps     0             not read    not recorded
48    tenant asks the candidate's VM              final, GDS  +46.0 ps    0        +4.5 ps     0             not read    not recorded
49    record of each tenant holder's VM           final, GDS  +14.6 ps    0        +4.1 ps     0             not read    28,155 um2 (72%)
50    record dropped, joint takeover of two       final, GDS  +40.3 ps    0        +4.0 ps     0             63          27,259 um2 (70%)
51    M5 and M6 cut over lane tenant macros       routing     not read    --       not read    185           not read    not recorded
52    tie cells beside their macro pins           final, GDS  +47.9 ps    0        +4.1 ps     0             0           27,317 um2 (70%)
53    ``make signoff`` of 52's commit             sign-off    +51.8 ps    0        +3.3 ps     0             0           27,317 um2 (70%)
54    port register moved after the tap trim      final, GDS  +47.9 ps    0        +4.1 ps     0             0           27,317 um2 (70%)
55    port register moved ahead of the trim       final, GDS  +47.9 ps    0        +1.8 ps     0             0           27,317 um2 (70%)
56    release 2.4, ``make signoff``               sign-off    +51.8 ps    0        +3.3 ps     0             0           27,317 um2 (70%)
57    2.5: hold epochs, VM write sets 7           final, GDS  +43.8 ps    0        +4.3 ps     0             0           27,330 um2 (70%)
58    VM state write clears the epoch             final, GDS  +44.5 ps    0        +4.1 ps     0             not read    not recorded
59    VM state write keeps the epoch              final, GDS  +42.8 ps    0        +4.2 ps     0             0           27,412 um2 (70%)
60    equivalent write-back mux dropped           routing     not read    --       not read    not read      not read    not recorded
61    tenant write keeps a same-holder epoch      final, GDS  +50.0 ps    0        +2.9 ps     0             225         27,289 um2 (70%)
62    ties at every legalization, pin channels    hold stage  not read    --       not read    0             0           not recorded
63    five hold rounds                            final, GDS  +46.7 ps    0        +4.1 ps     0             0           27,348 um2 (70%)
64    release 2.5, ``make signoff``               sign-off    +56.0 ps    0        +2.9 ps     0             0           27,348 um2 (70%)
====  ==========================================  ==========  ==========  =======  ==========  ============  ==========  ==================

Run 4 went through sign-off (setup +25.7 ps, hold +5.2 ps, routing, DRC and
LVS passing, static IR drop 20.4%), see ``signoff_first.rst``. Runs 5 and 6
went through sign-off's IR check alone. Runs 4 to 6 passed the equivalence
check, and runs 5 to 7 the layout checks of CI. Run 7 went through the whole
sign-off (setup +17.9 ps, hold +5.9 ps, every check of the layout passing,
static IR drop 1.56%), see ``signoff_second.rst``. Its equivalence was judged
by sign-off's equiv check.

Run 11 is trial run C of ``clock_tree_margins.rst``, on the RTL while the
deferral changes were under way, timed by sign-off's slack, electrical and
clocks checks alone. Run 12 is ``make signoff`` from a clean checkout of
commit ``87bdbb0``, the final RTL, see ``signoff_final.rst``.
Run 13 is ``make signoff`` from a clean checkout of commit ``955d128``, with
the lane node's stage arrays declared from 10 down. Its synthesized netlist and
final DEF are byte for byte those of run 12, and it is the build of release
1.0, see ``signoff_release.rst``.

Run 14 is the ECO of release 1.1 (``eco1.rst``): the patched cones copied into
the final database of run 13, which ``make`` rebuilds byte for byte, with
only the new cells placed and the touched nets routed again. Its figures are
from the sign-off command with ``signoff/dma_shaper_eco1.toml``, which
release 2.0 no longer keeps.

Runs 15 to 22 lay out the release 1.1 RTL again as release 2.0, with unit
regions, spare cells, chains by clock leaf and the planned clock tree
(``release2.rst``). The slack of runs 15 to 21 is the flow's own extraction
at the end of the stage reached. Run 22 is release 2.0, ``make signoff`` from
a clean checkout of ``a1a5917``, and its row gives the sign-off command's
figures.

Runs 32 to 39 lay out release 2.2 (``release22.rst``) with inferred clock gates,
hold cells and all six taps trimmed on extracted wires. The slack of runs 32 to
38 is the flow's own extraction; runs 34 and 37 were stopped, 34 once its tree
showed the gates sized up again and 37 for run 38. Run 39 is release 2.2,
``make signoff`` from a clean checkout of ``4c101c7``, and its row gives the
sign-off command's figures.

Runs 40 to 46 lay out release 2.3 (``release23.rst``) with the new hold and
wait rules. The slack of runs 40 to 43 is the flow's own extraction after the
final stage, which reads the port budgets before extraction and so gives hold
at FF 1 to 2 ps lower than the sign-off; run 41 stopped in the hold stage.
Runs 44 to 46 are ``make signoff`` from clean checkouts of ``dee14e3``,
``08faa71`` and ``00b6e07``, which rebuilt run 43's final DEF byte for byte,
and their rows give the sign-off command's figures. Run 41's overflow and
router figures are those of its routing stage, which runs 42 and 43 redid.
Run 61's router figure is the sign-off's routing check, after the flow had
read 0; run 60 was stopped at routing and run 62 stopped itself in the hold
stage. Run 64's row gives the sign-off command's figures.

Records:

- ``six_banks.rst``: the placement that showed the size problem
- ``three_bank_floorplan.rst``: the three-bank floorplan
- ``clock_insertion.rst``: insertion delay at the macro clock pins
- ``routing_drc.rst``: router violations at the macro pin edges, and shift-mode hold
- ``signoff_first.rst``: the first sign-off run, and the supply straps
- ``crossbar_slack.rst``: worst setup slack per bank on crossbar paths
- ``ir_regfile_grid.rst``: static IR drop, and the straps of the register files
- ``signoff_second.rst``: the whole sign-off on run 7
- ``clock_tree_margins.rst``: the clock tree and hold margins after the freeze
- ``signoff_final.rst``: ``make signoff`` of the final RTL (run 12)
- ``per_bank.rst``: per-bank latency on RTL and netlists, and crossbar slack, of run 12
- ``rtl_check.rst``: the rtl check on the lane node's stage arrays, on the layout of run 12
- ``signoff_release.rst``: ``make signoff``, ``make handoff`` and the release run of run 13
- ``eco1.rst``: the ECO of release 1.1 (run 14), its tests, frozen check and sign-off
- ``release2.rst``: the layout runs of release 2.0 (runs 15 to 26), its sign-off and the figures against 1.1
- ``release21.rst``: the layout runs of release 2.1 (runs 27 to 31), its sign-off and the figures against 2.0
- ``release21_records.rst``: the report lines behind the README's figures for release 2.1, with those that have none
- ``release22.rst``: the layout runs of release 2.2 (runs 32 to 39), its sign-off and the figures against 2.1 and 2.0
- ``release22_records.rst``: the report lines behind the README's figures for release 2.2
- ``release23.rst``: the layout runs of release 2.3 (runs 40 to 46), its sign-off, the report lines behind the README's figures and the figures against 2.2
- ``release24.rst``: the layout runs of release 2.4 (runs 47 to 56), its sign-off, the report lines behind the README's figures and the figures against 2.3
- ``release25.rst``: the layout runs of release 2.5 (runs 57 to 64), its sign-off, the report lines behind the README's figures and the figures against 2.4

Pictures: ``dma_shaper_place.png`` (placement) and ``dma_shaper_route.png``
(final layout), both of run 10, with the supply straps drawn, and
``dma_shaper_units.png``, the final layout of run 64 (release 2.5) with the
cells coloured by unit.

Runs 8 to 10 followed the four-state reset simulation and the whole sign-off
of run 9, see ``signoff_third.rst``. The whole sign-off of run 10 gave SIGNOFF
PASS (setup +35.2 ps at SS, hold +1.2 ps at FF, static IR drop 1.40%).
``signoff.csv`` now holds the figures of run 64.
