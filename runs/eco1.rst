ECO 1: the sweep under a configuration lock (release 1.1)
=========================================================

Release 1.0 let a bank's sweep skip both halves of a queue whenever a
configuration access held its lock on that queue, from the access's
acceptance to its S12, whatever the access kind. The sweep index moved on, so
the queue counted as swept and its word was not refreshed. The next refresh
came a round later, the word's age reached the 131,072-cycle range of the
8-bit timestamp, and the refill since the last refresh was lost (design
review, row R5-1). The block had been handed off, so the fix is an ECO on the
final database of release 1.0. The 1.0 RTL, constraints, stage scripts and
synthesis script are unchanged, and ``make`` still rebuilds 1.0 byte for
byte.

The patch
---------

``eco/eco1_rtl.patch`` changes one assignment in ``rtl/shaper_bank.sv``. The
sweep now skips a queue only under a pending state write, from the write's S1
to its S12, because that write replaces the word:

.. code-block:: systemverilog

   assign s1_skip[d] = sweep_in_flight[d] ||
                       (access_state == ACCESS_BUSY && access.write && !access.config_word &&
                        access.index == sweep_index);

The first version of the patch skipped from the state write's acceptance
(``lock_valid``). A check of every access kind against every order of the two
pipelines, by reading the RTL and with a one-bank testbench outside the
repository, showed that a sweep landing between acceptance and S1 is
overwritten by the write anyway, so skipping it only threw a refresh away. A
state write kept waiting by a buffered candidate could then lose the refill
too (a read half 224 ticks old, refilled at rate 10, gave 1,090 bytes where
3,650 were due). The patch was changed to ``ACCESS_BUSY`` before any layout
was made from it.

``eco/eco1_bench.patch`` holds the tests that need the fix (below). Both
patches are applied by ``make`` to a copy of the sources in build/eco1/source.

The cones
---------

The patched copy is synthesized with ``tools/synth.tcl`` unchanged. Synthesis
restructures logic far from the change (the patched netlist has 105,600 cells
against 105,859 from the 1.0 RTL in the same flow), so the cones cannot be
matched by structure: a first version that compared cell by cell copied 585
cells. ``scripts/eco_cones.py`` matches nets by their values under 8,192
random patterns at the registers, ports and macro pins, which are named alike
in both netlists. Starting at the D pin of each changed register, it copies
cells until it reaches a net that the released final netlist already has. A
net that is 1 or 0 in fewer than 24 patterns is never matched, because wide
conjunctions would otherwise match each other.

======================================  =====================================
From ``build/eco1/cones.txt``           Count
======================================  =====================================
Changed registers                       6 (``g_bank[0..2].u_bank.s2_skip[0..1]``)
Cells copied from the patched netlist   230 (96 AO32, 24 AO221, 23 AO33, ...)
Released nets reused                    428
Released cells left without loads       189 (93 AO32, 26 AO221, 24 AO33, ...)
Nets whose pins change                  760
======================================  =====================================

Each skip flag's cone holds the bank's in-flight compare (the flight table's
entries against the sweep index), which synthesis folded into the same AND-OR
chains as the lock term, so the whole chain is copied, about 38 cells a
register.

The ECO stage
-------------

``flow/eco.tcl`` reads the 1.0 final database and:

1. disconnects the six D pins, creates the 230 cells and their nets, and
   connects them to the reused nets;
2. removes every logic cell whose outputs then drive nothing, back towards
   the registers, with the nets left without a pin (the stage fails unless
   that gives the 189 cells that the cone script predicts);
3. puts each new cell at the mean place of the cells on its nets, takes the
   fill out, locks every other cell, legalizes, and puts back every filler
   that no new cell overlaps (779 fillers removed, 691 added in the gaps);
4. destroys the wires of the 760 touched nets, routes them globally and then
   in detail around the wires that stay, and checks antennas and wiring;
5. writes the database, DEF, netlist and SPEF, and fails on any negative
   slack.

It takes about two minutes. No cell was sized or repaired, because no path
that the change touches lost slack below its margin.

What failed on the way
~~~~~~~~~~~~~~~~~~~~~~

* The first routing stopped before it started: no access point for two pins
  of one new cell. The outputs of the removed cells had been left as nets
  with wires and no pins, and their M1 vias sat over the new cell. Those nets
  are now destroyed with their cells, and the route needs no second try.
* The cone script's Tcl first wrote its lists across lines inside a
  command substitution, which the layout tool read as separate commands.

Tests
-----

The release 1.1 bench (``eco/eco1_bench.patch``) adds two directed runs. In
``+test=sweep_lock_read`` a queue configuration read, and in
``+test=sweep_lock_write`` a write of the same configuration word, holds
queue 0x048 of the idle bank 0 (read and write rate 17 bytes per tick, burst
4,148 bytes, both balances written as 86 bytes before a sweep) while the
next sweep reaches it, at ``slot_shift`` 1. After the sweep after that, the
state read-back is held to the refill rule, and a 4 KiB demand in each
direction must be selected and granted at once, with no deferral. The bench
times the lock from the schedule of a bank that nothing selects, and checks
that schedule at the ports first: of two state writes of unconfigured queues,
one landing just before its sweep must read back refilled and one landing in
its sweep cycle must read back as written.

The wrap test now also writes an idle queue of bank 1 low before one sweep,
reads it while the next sweep reaches it and again after the sweep after
that, and every queue-state read-back of the bench is held to the refill rule
from the last word the bench knows. A model test shows that a lost refresh
reads back as no refill (86 stays 86).

On the release 1.0 RTL these runs fail, as they must (bench runs outside the
sign-off, with the 1.1 bench and the 1.0 RTL)::

    BENCH FAIL: [133699] queue 00000048  read half: read balance 103 at tick 261, the tracker allows 4148 (request moved at 133675)
    BENCH FAIL: [134126] read demand of 4096 bytes for queue 00000048, moved at 133726, not granted within 400 cycles, where its bucket holds 4148 bytes
    BENCH FAIL: [134132] register 6 reads 0000000100000001 after the 4 KiB demands, 0000000000000000 before them
    BENCH FAIL: [179267] queue 000001fa  read half: read balance -1800 at tick 350, the tracker allows 5796 (request moved at 179243)

The first three lines are ``+test=sweep_lock_read`` (``sweep_lock_write``
gives the same), the last is ``+test=wrap``. The other eight runs pass on
1.0. With the fix all eleven pass, in 18.4 s together. With the schedule
moved by four cycles, the timing check fails (``queue 00000044 state write
landed at 1539, the sweep was due at 1541``).

The tests rest on the sweep schedule of an idle bank, taken once from the
RTL: its phase after initialization and the offsets from request to lock. The
port check catches a drift of a few cycles, but a change of the schedule
needs new constants. Only bank 0 (directed runs) and bank 1 (wrap) are used,
a state read only in the wrap test.

Frozen check and goals
~~~~~~~~~~~~~~~~~~~~~~

``signoff/dma_shaper_eco1.toml`` keeps ports, pins, pin order, outline,
placement and the clock tree of the 1.0 final DEF, with the 189 removed cells
named under ``except``. Its goals were derived from the cones: 230 cells
added, 189 removed, none resized or moved, and at most 1,520 nets rerouted
(the 760 nets whose pins change, and one neighbour each that the router may
move). They were written after a first trial of the frozen check alone, which
showed that fill is not counted as cells and gave 1,051 rerouted nets; the
bounds were not changed after any later run.

Timing before and after
~~~~~~~~~~~~~~~~~~~~~~~

Before is release 1.0 (run 13, the sign-off command and ``make check_clock``
on its final layout). After is the ECO's layout, timed by the sign-off
command with ``signoff/dma_shaper_eco1.toml`` (the run with ``--record``) and
by ``make check_clock FINAL=build/eco1/final``.

==================================  ==========================  ==========================
Figure                              Release 1.0 (run 13)        ECO 1
==================================  ==========================  ==========================
Setup, func, SS / TT / FF           +40.3 / +139.3 / +176.0 ps  +40.3 / +140.0 / +176.1 ps
Setup, shift, SS                    +809.5 ps                   +809.5 ps
Hold, SS / TT / FF                  +36.2 / +22.7 / +15.0 ps    +36.6 / +23.4 / +15.0 ps
Insertion, latest flop / macro, SS  309.5 / 286.2 ps            309.6 / 286.2 ps
Insertion, latest flop / macro, FF  196.2 / 185.5 ps            196.2 / 185.5 ps
Six skip flags, setup SS / hold FF  (not reported)              +142.4 / +45.3 ps at worst
Static IR drop                      1.85%                       1.85% (13.0 mV)
Power, sustained workload           221.6 mW                    221.6 mW
Wire length                         831,236 um                  833,754 um
Placed cell area                    19,175.5 um2                19,178.3 um2
==================================  ==========================  ==========================

The worst paths are the same ones as in release 1.0, far from the change.
The skip flags' own slacks come from the ECO stage's report (flow's
extraction). The ECO moved no margin.

Metal-only
~~~~~~~~~~

Release 1.0 has no spare cells, so this ECO places new cells in free sites
and changes the base layers. A metal-only change would need spare gates laid
in the 1.0 layout near each bank, tied off and kept: copying the synthesized
cones would take about 230 of them, AO32, AO221 and AO33 chiefly. A patch
written by hand against the released nets would be far smaller, a few gates
per flag that mask the lock term for reads and configuration-word writes, so
some 20 to 40 spares, and it would have to be proved equal to the patched
RTL as this one is.

Sign-off
--------

==============================================  ==============================================
Run                                             Result
==============================================  ==============================================
``signoff run signoff/dma_shaper_eco1.toml``    SIGNOFF PASS, 29 passed; not applicable:
with ``--record`` (bench before the 1.1 tests)  antenna, rebuilt, levels, faults, record
                                                (written, 18 figures)
The same with ``--release``, 1.1 bench          SIGNOFF PASS, 30 passed (record 20 of 20);
                                                not applicable: antenna, rebuilt, levels,
                                                faults
Equivalence of the ECO's final netlist with     EQUIVALENT (exit 0)
the patched RTL (``make ci-eco-equivalence``)
Own checks on the ECO's layout and sources      check_clock, check_slvt, check_crossbar,
                                                check_floorplan, overflow (0 tracks), scan
                                                shift (12 chains, 21,620 flops), reset_x,
                                                storm (1,937 / 1,937 / 1,888), age,
                                                lane_unit: all PASS
``make handoff`` (views of the ECO's layout)    every view built and read back; Liberty
                                                within 5.37 ps of the final netlist; LEF
                                                byte for byte that of release 1.0
==============================================  ==============================================

In the release run, the frozen check found no change but the 189 listed
removals, the goals gave 230 cells added, 189 removed, none resized or moved
and 1,051 nets rerouted (bound 1,520), the rtl check proved 20,530 of 21,579
registers' next states and left 1,049 of 68,034 compare points (the refill
and wait products) to its random runs, as in release 1.0, and the mutant
draw caught 28 of 30 and 19 of 20 in control logic. The survivors are bit 2
of the slot index and the always-enabled VM configuration macro, which the
bench notes argue no port can show, and the age epoch count, which only the
age and lane testbenches reach. The DRC deck ran on 83 of the die's 414
windows, and ASAP7 has no LVS deck, so the lvs check traced the GDS metal to
the database's pins and ports. The overflow figure is that of the ECO's
incremental global route, whose report covers only the 760 rerouted nets.

These runs used the working build, whose release 1.0 layout was rebuilt from
the checkout at the start of the session, and whose ECO layout equals that of
``flow/eco.tcl`` at ``6a58d9c`` (the last edits to the script, in comments
and its slack check, gave the same DEF and netlist). A first ``make signoff``
from a clean checkout of ``6a58d9c`` ran while the release run was going on:
its release 1.0 part passed the layout (4 minutes) and every own check that
it reached (scan shift, reset_x, check_clock, check_slvt, check_crossbar,
check_floorplan, overflow, storm), but its sign-off command was killed when
the machine ran out of memory with two sign-off runs at once, and that
``make signoff`` was stopped. It was started again alone afterwards.

A clean checkout of ``6a58d9c`` then failed ``make gds FINAL=build/eco1/final``
at once: the ECO's cone step needs the release netlist
``build/final/dma_shaper.v``, which had no rule of its own (``make signoff``
builds it first and was not affected). Commit ``184e9e7`` adds the rule. From
a clean checkout with it, the ECO rebuilt in 9 minutes, and every file that
sign-off reads equals that of the signed-off build: the release synthesized
netlist, final DEF and netlist, the patched netlist, the cone list, and the
ECO's DEF and netlist byte for byte, and its GDS in every record but the
dates of the library and cell headers.

The second ``make signoff`` from a clean checkout of ``6a58d9c``, alone on
the machine, rebuilt release 1.0 in 3 minutes, and its sign-off command gave
SIGNOFF PASS (29 passed, not applicable: frozen, antenna, rebuilt, levels,
faults; record 20 of 20; mutants 28 of 30 and 19 of 20 with the slot-position
test of this release, survivors 14, 20 and 98) in 51 minutes, followed by
scan shift and reset_x, which passed. Its remaining own checks and the whole
release 1.1 part had not run when this record was written, so ``make
signoff`` has not yet been seen to pass as one command on release 1.1.

