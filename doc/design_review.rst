Albertite-SHP design review
===========================

The plan was reviewed before design work by working concrete cases through it
step by step: ordinary traffic, limits, errors and mode changes, and the area,
pin, timing, clock, power and scan budgets, which were recomputed by hand. Only
faults that could be shown with a failing case were kept. A second review
later worked six more cases against the plan and the requirements (R2-1 to
R2-6). Nothing was simulated or placed in either review. The fixes below are in
the Albertite-SHP specification and the Albertite-SHP interface document.

The first synthesis of the whole RTL then showed the six-bank block at nearly
twice its planned size (DR-13), and the bank count went down to three. Because
that changes the architecture, the three-bank plan was worked through in the
same way (R3-1 to R3-5). Those cases use the synthesis and placement figures
named in each row, and some of them hold as planned.

The last column names the testbench run (``+test=...``) or layout run that is
to show each case. Where a row quotes a figure, it names the run that gave it.
The run table in runs/ records the results as they come, and a case counts as
closed only once its run has passed.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A grant is visible at S10 and the engine sends the queue's next demand
       at S11. The demand reaches the bank while pending is still set (one wire
       stage on the write-back path), is dropped, and the queue hangs.
     - serious
     - Banks track queues in flight from selection to write-back. A demand for
       a queue in flight waits at its FIFO head until the write-back lands.
       Only a second demand for a pending queue that is not in flight is
       dropped and counted.
     - ``workload`` (engine re-demands in the cycle after every grant, every
       bank and direction) and ``deferral`` (demand while deferred, drop
       counters)
   * - DR-2
     - A calendar word holding one deferred queue is drained, and no other
       insert rewrites it for eight slots. At the wrap it is drained again and
       the queue is granted with no demand, or twice.
     - serious
     - A drained flag per calendar word (64 per bank). A flagged word drains
       as empty, and the next insert writes the whole word with only its bit.
     - ``deferral`` (more than eight slots with no insert into the word)
   * - DR-3
     - A registered ``rd_grant_ready`` tells the shaper of a transfer one
       cycle late, so it issues a grant every other cycle (1.0 per cycle for
       the block against 1.8).
     - serious
     - The three ready inputs drive the output stage's load enable directly.
       Outputs stay registered.
     - ``workload`` (ready held high) and ``ready_toggle`` (no lost or repeated
       grant)
   * - DR-4
     - Macros have their pins on one long side. A 10 um channel on each of four
       pin edges needs 81.8 um in a 78.7 um tile, and no pin edge faces the
       logic.
     - serious
     - Macros stand in facing pairs sharing one 10 to 12 um channel with the
       output registers and hold buffers (about 62 um per tile). Orientation
       per band puts read data pins nearest the logic.
     - Floorplan run record in runs/ with its picture, and the floorplan check in CI
   * - DR-5
     - With 256-cycle ticks a sweep round is half the 8-bit range. A queue
       streaming reads is in flight at its sweep slot and skipped whole, and
       its idle write half wraps (a write bucket at -200 reads 0 elapsed
       ticks).
     - serious
     - The sweep writes each half under the mask and skips only a half in
       flight. Ticks are 512 cycles, so a round (32,768 cycles) is a quarter
       of the range.
     - ``wrap``
   * - DR-6
     - Read candidates only in B0 and write candidates only in B1. Each bank
       is selected every cycle and forces a sweep slot every 128 cycles, so 1
       read grant in 128 is lost.
     - moderate
     - The sweep uses unselected cycles and forces a slot only after a whole
       interval. The bound (1 candidate in 128 for that bank) is stated, and it
       stays an open item against the per-cycle target.
     - ``two_bank`` (grants per cycle over several sweep intervals) and the forced
       slot counter
   * - DR-7
     - The parent VM id (S2 to S3) and parent tenant id (S4 to S5) leave
       macros unregistered. Registering them moves the grant to S12 and the
       write-back to S14 with no spare cycle.
     - moderate
     - Keep the schedule. The two paths are named exceptions (about 640 ps and
       350 ps at SS, estimates) and reported with the per-bank crossbar slack.
     - Per-bank slack report in the placement and sign-off timing run records
       in runs/
   * - DR-8
     - ``scan_en`` held at 1 in shift mode. A clock gate with SE at 1 passes no
       edge in the timer, so gated registers go untimed in shift, and an
       enable that is constant in every mode fails the constraint check.
     - moderate
     - ``func`` holds ``scan_en`` at 0, and ``shift`` leaves it free and times
       it as a port.
     - Early sign-off check in both modes, and shift hold at the fast corner in
       the sign-off timing run record
   * - DR-9
     - A queue or tenant burst of 2 KiB with a 4 KiB demand. The queue never
       passes and is re-deferred forever, and a hard tenant blocks every 4 KiB
       demand below it.
     - moderate
     - The configuration unit refuses and counts a burst under 4 KiB at every
       level.
     - ``config`` (configuration checks)
   * - DR-10
     - A grant for queue q is selected at t and writes its debit at t+12. A
       configuration read of q selected at t+1 returns the balance before the
       debit.
     - moderate
     - A configuration access to a queue in flight waits until its write-back
       lands.
     - ``config`` (read-backs that race a grant in flight return the debited
       balance)
   * - DR-11
     - The write-back latency was to be read as a bank's last stamp. That read
       rides the bank's own pipeline, so a write-back moved to S16 would still
       pass the 14-cycle bound unseen.
     - moderate
     - Each write-back carries its stamp, and the bank keeps the largest
       (write-back cycle minus stamp) per direction in a status register.
     - ``config``, and the per-bank latency figures of ``workload`` on RTL
       and netlists, which a fault with one extra write-back stage must fail
   * - DR-12
     - The single-port configuration macros have no write mask, so a field
       write needs a read, a merge and a later write that collides with a
       candidate's read.
     - moderate
     - Configuration writes carry the whole word (a two-beat wide write) and
       are written blind in one slot.
     - ``config`` (every word kind written and read back under traffic)
   * - DR-13
     - At ``NUM_BANKS`` = 6 the whole RTL synthesizes to 144,562 cells in a
       quick run at the slow corner and 152,701 in the flow's synthesis, which
       keeps registers as written. That is nearly twice the planned 80,000
       cells and beyond the roughly 110,000 that sign-off fits in one level.
       Four banks give 109,711 in the quick run, which the flow's synthesis
       (5.6% more at six banks) takes to about 116,000.
     - serious
     - ``NUM_BANKS`` = 3, the count nearest the planned size: 91,790 cells in
       the quick trial synthesis, about 97,000 expected from the flow, 768
       queues and 22 macros. Nothing was padded or cut, and the
       specification's size figure is corrected to about 92,000 to 97,000
       cells. Timing was not the reason (placed WNS +28.4 ps at six banks),
       and grants per cycle do not depend on the bank count. The parameter
       still accepts 3 to 8.
     - The synthesis cell count of each flow run
   * - R2-1
     - A VM refills by 1 unit per cycle and gets a 1-unit candidate every
       cycle. The forwarded balance skips the refill since the previous
       decision, so V falls by one per grant and the VM runs dry though its
       rate covers the traffic. The history path and the tenant have the same
       fault.
     - serious
     - Forwarded balances carry their node tick. S7 and S8 precompute the
       refill since the previous decision (zero or one rate), and S9 adds it
       and caps at the burst.
     - ``forwarding`` (back-to-back grants to one VM and one tenant at a rate
       that covers them)
   * - R2-2
     - A tenant refills 32 units per slot against a 64-unit demand, while a
       hundred queues with 1-unit demands take each slot's tokens. The large
       demand is refused forever, and a model with the same rules agrees. The
       first hold rule (a node holds for the first queue that it alone refuses
       for tokens) still let a 4 KiB demand starve, because the 64-byte queues
       kept taking the hold and passing it among themselves.
     - serious
     - Hold rule. A VM or tenant that alone refuses a queue holds for it and
       refuses other queues until that queue's next decision there, and a
       longer demand takes the hold over from a shorter one (interface
       document, section Hold against starvation).
     - ``hold`` (one 4 KiB demand among 64-byte demands of the same tenant)
   * - R2-3
     - Port delays had no external clock latency. With 300 ps of insertion,
       an input path from ``rd_grant_ready`` signs off with 146 ps of slack
       although the engine launches 300 ps late and it fails by 154 ps.
       Output budgets erred the other way.
     - serious
     - Port delays are counted from the mean clock arrival at the port
       registers, through a reference pin after the tree, so the engines' late
       launch is modelled. The port delay figures are unchanged.
     - Port budget checks in the sign-off timing run record in runs/, in both
       modes and at both corners
   * - R2-4
     - At full rate a lane gets a candidate every cycle, and the single-port VM
       configuration macro leaves a lane sweep no free cycle. An idle VM's
       timestamp wraps, and its next demand sees a few ticks elapsed instead
       of a full bucket.
     - serious
     - No lane sweep. Two age bits per VM and tenant count epochs of 2^24
       cycles, and a node with age 3 and a nonzero rate is taken as full. The
       fill-time check keeps burst / rate within half the range.
     - No run. Age 3 takes over 2^25 cycles, beyond any run's time limit. The
       rule is in the reference model, and the coverage is open. The fill
       time of a VM that borrowed to its ceiling is also open.
   * - R2-5
     - A tenant with a thousand deferred queues refills one demand per slot.
       All its queues get the same wait and wake together, one is granted and
       the rest are refused again, taking about half the read selections from
       a tenant with tokens.
     - moderate
     - Still open. The slot length and the count of tokens already promised
       to deferred queues are not designed yet, so such a wake-up can cost
       throughput. Open item in the specification.
     - A directed test in a testbench top of its own
       (``tb/dma_shaper_storm_tb.sv``), run by ``make storm``. Its figure is
       recorded in runs/ once it has run.
   * - R2-6
     - A queue at 100 Gb/s with a 4 KiB burst gets 5,447 bytes per tick
       capped at 4,096, so it runs at about 75 Gb/s.
     - moderate
     - Burst check. A queue burst must hold one maximum demand plus the refill
       of one tick and one slot (``4096 + rate x (1 + S)``), and a node burst
       ``4096 + rate x (1 + 8S)``.
     - ``config`` (a too-small burst refused and counted)
   * - R3-1
     - Three banks, with ready reads and writes only in B0 and B1 and B2
       idle. The allocator takes reads from one of them and writes from the
       other in every cycle, so one read and one write are still granted per
       cycle.
     - none, holds
     - None needed. The allocator needs two banks with ready queues, whatever
       ``NUM_BANKS`` is.
     - ``two_bank`` (both directions in two banks)
   * - R3-2
     - Reads ready only in B0 and B1, writes only in B2. B2 is selected in
       every cycle and forces a sweep slot every 128 cycles. With three banks
       a bank is more often selected in every cycle of an interval than with
       six. At most two banks (one per direction) can be, so the worst case is
       still 127 reads and 127 writes in 128 cycles, 1.98 grants per cycle.
     - moderate
     - None beyond DR-6. The bound per bank is unchanged, and the forced slot
       stays an open item.
     - ``two_bank`` and the forced slot counter (register 7)
   * - R3-3
     - B1 stands in the middle, nearer both lanes than B0 and B2. Had its
       crossbar path one stage fewer, its grants would appear a cycle earlier
       and the latency would differ by bank.
     - none, holds
     - None needed. The crossbar has the same depth for every bank, so each
       tile's grant appears at S10 and its write-back lands at S12. B0 and B2
       are mirrored about the middle. The farthest path (B0 to the write
       lane) has about 150 um of wire at the planned core, against 210 to
       250 um at six banks (planned estimates).
     - Per-bank latency figures of ``workload``, which fail when one bank
       differs, and the per-bank crossbar slack in the placement and sign-off
       timing run records
   * - R3-4
     - Pins with three banks: 132 west, 132 east, 287 north and none south,
       as before, because no port depends on ``NUM_BANKS``. The edges are
       shorter. The west and east windows, between the lane macros and the
       foot of the bank configuration macros, are about 42 um, 0.64 um of
       edge per pin on two layers. The north pins get about 0.75 um each on
       one layer.
     - none, holds
     - None needed.
     - Pin sides and windows in the floorplan check in CI
   * - R3-5
     - The 12 bank macros (6,601 um2) and 10 lane macros (3,464 um2) make
       10,065 um2, 27% of the planned 36,720 um2 core, and the 84 um
       configuration macros stay inside the 100 um north band. But a tile's
       macros with 11 um channels are 65.8 um wide, so three tiles take
       197.4 um of the 214.2 um width and leave 8.4 um between tiles, under
       the 10 um kept between macros.
     - moderate
     - Open until the first three-bank floorplan. If the measured core is
       narrower than 217.4 um, the pair channels go to 10 um, which leaves
       11.4 um between tiles at the estimate. Listed as an open item in the
       specification.
     - The first three-bank floorplan run and the floorplan check in CI
       (channels of 10 to 12 um)

After the RTL freeze the wake-up storm (R2-5) and the forced sweep (DR-6) were
redesigned in the specification, sections Retry pacing and Timestamps, sweep
and age. Because retry pacing changes the architecture, a reviewer who had
only the requirements and the specification tried for about ten minutes to
break it with concrete cases (R4-1 to R4-10). The figures in these rows were
worked by hand or with small scripts of a bucket and calendar, not with the
RTL. Every row led to a change of the specification, made before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R4-1
     - The first draft paced every refusal at a VM or tenant with one count
       per lane. During a storm of 384 queues the count stays at 24 or more,
       so a second tenant with one queue, refused for tokens alone, waited 7
       slots each time, its buckets capped, and it got about 16 Gb/s of
       100 Gb/s.
     - breaks the rate
     - Only a refusal for a hold (the node holds for another queue after the
       decision) is paced. A refusal for tokens alone keeps its exact wait.
     - Storm runs; a throttled tenant with one queue beside a storm is not
       yet a run
   * - R4-2
     - A VM and a tenant with the same rate and burst refuse together, and a
       hold formed only where one level alone refused, so no hold ever
       formed. Four queues with 64-byte demands then starved a 4 KiB demand,
       the case that the hold exists for.
     - breaks no-starvation
     - A candidate that both nodes refuse for tokens takes both holds. The
       testbench then showed that a 64-byte queue holding both nodes blocked
       the 4 KiB demand's takeover at each node (``+test=hold``: demand 3 not
       granted within 6 slots), so a longer demand takes both holds over at
       once where both hold for the same queue.
     - ``+test=hold``, and the model tests
   * - R4-3
     - Rate 0 gives inverse 0 and a one-slot wait, so paused or unconfigured
       queues retried every slot: 768 of them cost 0.75 selections per cycle,
       and a wrong inverse did the same.
     - breaks the rate
     - A level with inverse 0 or 16,383 gives 7 slots. The configuration
       unit refuses an inverse other than ``min(16383, floor(2^18 / rate))``.
     - ``+test=config``, and the model tests
   * - R4-4
     - With 7-slot waits for rates of 16 bytes per tick or less, a 4 KiB
       demand that needs 16 slots of refill came back at 7 and 14 slots while
       a minimum burst capped, and the node got 76% of its rate.
     - degrades
     - The burst checks ask for seven slots of refill at those rates.
     - ``+test=config``, and the model tests
   * - R4-5
     - Raising ``slot_shift`` after configuration bypassed the burst checks:
       a 100 Gb/s queue accepted at 1 ran at about 38 Gb/s at 3.
     - degrades
     - Register 1 can be written only until the first configuration word.
     - ``+test=config``
   * - R4-6
     - The VM wait ignored the ceiling, so a borrowing VM that was 1,560 bytes
       short waited 7 slots, holding its other queues off all that time.
     - degrades
     - The node deficit subtracts the ceiling. The queue level keeps its
       simpler deficit, which costs a borrowing queue at most a slot or two.
     - Model tests
   * - R4-7
     - The interface document still gave the old deficit, no pacing, no
       inverse check and the old sweep.
     - inconsistent
     - The interface document follows the specification.
     - Reading both documents
   * - R4-8
     - ``1 + (w >> slot_shift)`` counts from the slot boundary, so a queue
       refused late in its slot came back before its refill and was refused
       again.
     - degrades
     - The wait adds the queue ticks of the slot already gone.
     - Model tests
   * - R4-9
     - The slot that a wait counts from was not tied to a cycle. A wait of one
       slot counted from the decision could land in a slot already drained.
     - unclear
     - The wait counts from the slot at the insert in S12, so it always names
       a later slot.
     - ``+test=deferral``
   * - R4-10
     - The paced herd does not spread evenly. A 384-queue herd settles into
       one large slot in seven, so the load is an average over seven slots
       and a measurement over eight depends on its phase.
     - unclear
     - The bound is stated as a seven-slot average, and the storm runs
       measure fourteen slots after seven of settling.
     - Storm runs

RTL changes after the freeze, each with the test, report or row that called
for it:

=====================================  ==============================================================
Change                                 Called for by
=====================================  ==============================================================
Retry pacing, held-demand deficit      ``make storm``: 1,625 grants per kcycle against 1,800 (R2-5);
                                       rows R4-1, R4-3, R4-6, R4-8
Joint holds and joint takeover         R4-2, and ``+test=hold`` (a 4 KiB demand behind a 64-byte
                                       joint holder)
Sweep schedule with lead and lag       ``+test=two_bank``: 1,984 grants per kcycle (DR-6)
VM fill time counts the ceiling        Open item of the specification (fill time)
Inverse, slow-rate burst and           R4-3, R4-4, R4-5
``slot_shift`` checks
Forwarding sums sized to their bits    Sign-off rtl check: 356 lane registers without a partner
Stage arrays of the lane node          Sign-off rtl check: next states of 2,192 VM-level registers
declared from 10 down                  and ``access_s4`` reported as differing (run 12); the
                                       synthesized netlist is unchanged
=====================================  ==============================================================

After these changes the storm runs gave 1,937, 1,937 and 1,888 grants per
kcycle and ``+test=two_bank`` 2,000, in ``make signoff`` of layout run 12.

After release 1.0 a reading of its RTL against the interface document found
one more fault, R5-1. The block had been handed off, so the fix is made as an
ECO on the release 1.0 layout (release 1.1, runs/eco1.rst). The patch was
then checked against every access kind and every order of the access's and
the sweep's stages, by reading the RTL and with a one-bank testbench outside
the repository. That check moved the start of the state-write skip from the
access's acceptance to its S1, the second fix in the row.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R5-1
     - A configuration access locks its queue from acceptance to its S12,
       and release 1.0 let the sweep skip both halves of a locked queue for
       every access kind, while the sweep index still moved on. At
       ``slot_shift`` 1, queue 0x005 (read rate 17 bytes per tick, burst
       4,148 bytes) in an otherwise idle bank is swept every 65,536 cycles.
       A queue-state read accepted two cycles before its sweep makes the
       sweep write nothing, so the next sweep, 131,072 cycles after the last
       refresh, sees an elapsed time of 0 and writes balance 86 back where
       the refill gives 4,148. A 4 KiB read demand is then refused and waits
       about 121,000 cycles.
     - breaks the rate
     - The sweep skips a queue only under a pending state write, from the
       write's S1 (state ``ACCESS_BUSY``) to its S12, because that write
       replaces the word. A skip from acceptance, as first patched, threw
       away the refresh of a sweep that lands before the write, and a write
       kept waiting by a buffered candidate could lose the refill the same
       way.
     - ``+test=sweep_lock_read`` and ``+test=sweep_lock_write`` (release
       1.1 bench), which fail on release 1.0

Release 2.0 lays out the function of release 1.1 again. A reading of the 1.1
hand-off as chip integration would read it found the layout away from the
specification in three places, the hand-off views giving margin away and a
known requirement miss missing from the pending list (R6-1 to R6-7). The 2.0
physical plan in the specification (Floorplan, Clock tree, Scan, Spare cells,
Power grid and static IR) was then reviewed against the requirements and the
interface document alone, by recomputing it from the kit's LEF and Liberty
with hand estimates and no layout run (R6-8 to R6-16). The layout runs of 2.0
found eight more (R6-17 to R6-24), and the hand-off read-back, the floorplan
check and CI three more (R6-25 to R6-27). Runs 15 to 24 are in runs/release2.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R6-1
     - The specification plans a trunk with a non-default rule, six taps
       and each macro on its own region's tree. Release 1.1 built the tree
       builder's own tree and hung each macro clock pin on the nearest
       register leaf of any unit. Its port registers spread over 40.5 ps at
       SS (267.9 to 308.4 ps), which comes out of the port budgets.
     - margin
     - The planned tree (specification, Clock tree), with the figures that
       the first tree gave.
     - ``make check_clock`` on the 2.0 layout, runs/release2.rst
   * - R6-2
     - Release 1.1 placed with no region per unit: B1's logic stood in B0's
       tile and the configuration unit in the middle of B1's, and B1 had the
       worst crossbar slack from the lanes (+139.7 ps against +158.9 ps for
       B0, runs/per_bank.rst).
     - plan
     - An exclusive region for every bank tile, lane and the center
       (specification, Unit regions).
     - ``make check_floorplan`` (every register in its region, at least
       90% of each unit's cells), ``make check_crossbar``
   * - R6-3
     - Release 1.0 stitched chains across the die before the tree and
       repaired shift hold to 15 ps and scan-in hold in the functional mode
       to 20 ps: 26,254 hold buffers among 138,351 placed cells, 16,781 of
       them on a scan-in pin.
     - area, power
     - Two chains in each region after the tree, by clock leaf, and a shift
       hold margin of 8 ps that the functional repair leaves alone
       (specification, Scan).
     - hold buffer count of each 2.0 run, ``make scan_shift``
   * - R6-4
     - No spare cells: ECO 1 had to place 230 new cells and change the base
       layers.
     - ECO cost
     - 32 spares in four tied clusters in every region (specification,
       Spare cells).
     - ``make check_floorplan`` (spares per region, fixed in it)
   * - R6-5
     - The hand-off read-back tolerance had been raised to 8 ps and reported
       no sign, and the hand-off SDC left the reference latency to a text
       file, so the block timed alone showed its outputs about 140 ps short.
     - integration
     - Signed read-back at 5 ps with conservative arcs, and the reference
       latency of each corner in the hand-off SDC (integration notes).
     - ``make handoff``
   * - R6-6
     - A bank selected in every cycle for more than 48,896 cycles loses one
       selection in 256, under the requirement, and no run measured it.
     - requirement
     - None within the single-port configuration macro and the 8-bit
       timestamp (specification, Timestamps, sweep and age). Listed in
       ``signoff/pending``.
     - ``make sustained_two_bank``: 1,992 grants per kcycle
   * - R6-7
     - Static IR rose from 1.40% (run 10) to 1.85% (run 12) with no cause
       recorded.
     - margin
     - Cause found: the rebuilt tree put a BUFx16f branch buffer and two
       BUFx12 leaf buffers into the 11.8 um channel between B0's
       configuration macro and B1's tile (specification, Power grid and
       static IR).
     - run 10 rebuilt and measured again, runs/release2.rst
   * - R6-8
     - The IR check feeds every M9 strap over its whole length. Fed from
       the north ends only, the drop would be 37 mV for the macros alone
       (5.3%), and 9.4 to 17.9 mV fed from both ends.
     - integration
     - The integration notes require the chip's grid to land on every M9
       strap along its length, at least every 96 um.
     - integration notes, Power
   * - R6-9
     - The tree estimate is low: the top takes about 130 to 150 ps and a
       local tree of six levels 223 ps at SS, so a bank tap reached over
       the die center could come to 393 ps with the late derate.
     - limit
     - Measure at the first tree, feed the bank taps from the trunk at
       their own height if it runs over, and keep local trees shallow.
     - ``make check_clock`` on the 2.0 layout
   * - R6-10
     - Nothing holds the port-register spread to half of 40.5 ps: the ports
       hang on three taps balanced only on their latest leaves within
       10 ps.
     - margin
     - ``make check_clock`` reports the spread at SS and FF. The figure is
       given as measured.
     - ``make check_clock``
   * - R6-11
     - The first spare mix (24 gates) could not build an 8-bit equality
       compare in one region, and the reason given for no spare flop did
       not hold.
     - ECO cost
     - 32 gates with XNOR2, XOR2, AO22 and two more NOR2. Spare flops stay
       an open item with the reason that no run has shown the sign-off
       checks to accept them.
     - ``make check_floorplan``
   * - R6-12
     - Links between leaves that meet only at the tap lose 11 to 13 ps to
       derate at FF and need hold buffers. The plan gave no count.
     - area
     - The count is measured in every run.
     - hold buffer count
   * - R6-13
     - Port buffers of wide nets and tie cells reached by no net went to
       the center, up to 120 um from their pins and loads.
     - timing, routing
     - Added cells join the region of the cells they are wired to, and
       macros vote for their own unit.
     - runs 18 and 19
   * - R6-14
     - The plan gave no logic power, strap widths or pitches, so 2% could
       not be recomputed.
     - plan
     - Given in the specification with the 2.0 figures.
     - sign-off ir and power
   * - R6-15
     - The spare rule (8 um from every macro) has no site in the lower
       quarters of a lane or the upper quarters of a bank tile.
     - plan
     - The rule takes the nearest clear point, and the specification says
       where those clusters end up.
     - ``make check_floorplan``
   * - R6-16
     - Stale figures: the tile spacing item was closed by the frozen core,
       the bank band starts 8.3 um and not 10 um below the configuration
       macros, and the spare share was misstated.
     - text
     - Corrected.
     - specification
   * - R6-17
     - With the lanes fenced, the VM configuration macros' pins faced the
       center region while their registers stood in the lane, and the write
       lane's wires went round the macro's foot: 429 router violations.
     - routing
     - The VM configuration macros turn their pins toward their own lane.
     - run 16
   * - R6-18
     - Cells added by repair joined the region where they stood. Hold
       buffers that repair had put in the channel beside the center went
       into it, 50 um from their loads in the write lane's tenant pair, and
       their wires over the tenant macros left 133 router violations.
     - routing
     - Added cells join the region of the cells they are wired to.
     - run 18: 0 violations
   * - R6-19
     - Spare clusters at the quarter centres stood in the lanes' macro pin
       channels.
     - routing
     - Clusters keep 8 um from every macro.
     - run 17
   * - R6-20
     - The plan's trunk rule of double width cannot be drawn: M6 and M7
       allow widths of 32, 160 and 288 nm and up, and the router drew the
       64 nm rule at 32 nm, tapered and without its spacing, with a warning
       only.
     - plan
     - The trunk, bar and node nets keep double spacing at the normal
       width (specification, Clock tree).
     - trial trees before run 20
   * - R6-21
     - A buffer at the die center, where the trunk meets the H-tree, cost
       about 25 ps at SS, and a trial with it routed at 378.4 ps, 1.6 ps
       under the bound.
     - limit
     - No buffer at the die center. The node inputs saw about 96 ps of
       slew at SS in run 20 and 94.7 ps in run 26, and no register does.
     - run 20
   * - R6-22
     - With the deeper tree a read-lane path that met 20 ps at global
       routing ended at -2.3 ps (run 20), and sign-off found shift hold
       from ``scan_en`` 14 ps short at TT on run 19, a corner that the flow
       did not repair.
     - limit
     - Setup is repaired to 30 ps at global routing, and hold at TT as
       well as at SS and FF.
     - run 21
   * - R6-23
     - The pin placer orders pins by the cells around them, and with the
       2.0 regions it moved 482 of the 551 signal pins of the release 1.1
       abstract, which the chip has floorplanned. Repair had also rebuilt
       ``cfg_rsp_ready``'s port buffer into a gate (run 21).
     - interface
     - Every signal pin is placed from the table of the 1.1 abstract, and
       the nets between ports and their buffers are held through repair.
     - ``make handoff-pins``, sign-off electrical check, run 22
   * - R6-24
     - The flow repairs hold on estimated wires. On the first clean build
       of 2.0 a path from ``scan_en`` to the SE pin of a B1 flop, one buffer
       long, met 8 ps there and missed by 16.6 ps in sign-off, because its
       gated capture branch came 25 ps later once routed and extracted.
     - limit
     - A hold stage on the routed database gives delay buffers to every
       endpoint under 4 ps with extracted wires and routes them
       incrementally.
     - run 22 (sign-off slack check)
   * - R6-25
     - A port buffer joined the region of the logic that it served, so the
       north ports' wires ran up to 100 um from the pin to the center, and
       ``cfg_req_data``, ``cfg_rsp_ready`` and ``scan_in`` showed 15 to 25 fF
       to the chip. A timing view gives a port one lumped capacitance, and
       read back against the final netlist its hold arcs at those inputs were
       up to 13.91 ps optimistic at SS (``cfg_req_data[79]``, run 22). With
       the buffers at their pins, nine inputs that feed registers directly
       still had none, since the port buffering passes over them, and setup
       repair put their first buffer 110 um away (+7.62 ps, run 23).
     - interface
     - Every port buffer stands at its pin, in the region under it, and is
       held from placement on; the inputs that the port buffering passes
       over and the scan inputs and outputs get one each (specification,
       Unit regions).
     - ``make handoff``, run 25
   * - R6-26
     - ``check_floorplan`` labelled the cells without a unit's name on the
       routed netlist, and placement had fenced them by the same labelling
       on the scan stage's netlist. Cells whose nets reach two units could
       change unit between the two, and the timebase and reset logic read
       84.4% in its region against 90% (run 22).
     - check
     - Such a cell counts for the unit that placement fenced it with.
     - ``make check_floorplan``, runs 22 and 25
   * - R6-27
     - The landing check of the layout read the routed database from before
       the hold stage, where shift hold was -15.1 ps at SS and -19.2 ps at
       FF, and CI failed on release 2.0 although sign-off passed.
     - check
     - The check reads the final database and the router report of the hold
       stage.
     - ``make ci-layout`` on run 22's build: +9.5 / +6.6 ps

Release 2.1 keeps the RTL, the outline and the pins of release 2.0. A reading
of the 2.0 hand-off as chip integration would read it found eight faults
(R7-1 to R7-8). The 2.1 plan in the specification (Memories, Clock tree, Vt
policy, Hold repair margin, Power) was then reviewed apart from its writing,
against the requirements and the interface document, by recomputing it from
the kit's Liberty, run 26's per-instance power and run 27's figures (R7-9 to
R7-16). The layout runs of 2.1 found three more (R7-17 to R7-19), and its
hand-off read-back closed a 2.0 row (R7-20). Runs 27 to 31 are in
runs/release21.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R7-1
     - The macros' typical-only view was derated by 0.90 and 1.10 on delays
       only, although the kit's own DFFHQNx1 is 1.442 times slower at SS and
       0.747 times at FF. The 218 ps clock-to-output came to 239.8 ps at SS,
       not about 346 ps, and the 50 ps checks carried no derate, so every macro
       path's slack was optimistic by up to about 106 ps.
     - timing
     - Every macro arc, delay and check, is derated at each corner outside both
       the typical view's 10% and the kit's ratio times 10%; the flow reads SS
       and FF views scaled by the ratio (specification, Memories).
     - ``make macro_paths`` on run 26: worst into a macro +121.3 to +92.0 ps
       setup at SS, +13.1 to +8.1 ps hold at FF; sign-off sdc check passes with
       the new derates
   * - R7-2
     - The ``clk`` pin stood over B1's configuration macro, so about 87 um of
       M5 wire ran from the pin over the macro to the trunk buffer with no
       buffer and no rule, and the chip saw that wire at the pin.
     - interface
     - B1's calendar stands west of its configuration macro, as in B0, which
       puts the channel under the pin; the trunk buffer stands 2 um from the
       pin, and the port's net and the trunk keep double spacing on M4 to M7.
     - run 29: trunk buffer at y 176.85 to 177.12 um under the pin at 178.97
       um, port net 2.2 um and 2.0 to 2.7 fF
   * - R7-3
     - The port registers' spread grew from 19.9 ps (run 21) to 24.4 ps (run
       26, counted over the 365 registers that the DMA and management ports
       reach) while the taps were balanced to a target on placement estimates,
       and nothing failed on it.
     - limit
     - Taps are balanced on the port registers' mean where a region has port
       registers, and trimmed again on extracted wires in the hold stage;
       ``make check_clock`` fails above 20 ps at SS.
     - ``make check_clock``: run 26 fails at 24.4 ps; run 29 passes at 18.5 ps
   * - R7-4
     - The functional hold margin was 20 ps, from one path of an early layout,
       and the route stage's hold repair could take back setup down to 20 ps
       after setup had been repaired to 30 ps.
     - limit
     - The margin is 8 ps, from the loss of hold between the repairs' estimates
       and extraction over every endpoint (specification, Hold repair margin);
       the route stage's hold repair keeps 30 ps of setup.
     - ``make hold_estimate`` on runs 26 and 28: at most 7.55 and 6.58 ps lost
       over the endpoints between 0 and 25 ps
   * - R7-5
     - The tree drew 12.7 mW of the 32.9 mW outside the macros, with 1,023 SLVT
       BUFx12f leaves of about 15 registers each, an SLVT BUFx16f root on every
       gated tree and a BUFx16f for every macro clock pin pair.
     - power
     - Leaves are LVT and sized by load after the tree is built, the inner
       levels SLVT, macro clock buffers by load, and the tree is held against
       repair.
     - ``make power_breakdown`` and ``make clock_cells`` on the final run
       (runs/release21.rst)
   * - R7-6
     - ``check_overflow`` failed only with ``--max``, which neither call gave;
       CI showed a failed listed step as OPEN whatever the failure; CI's
       equivalence proved the routed netlist, not the final one.
     - check
     - Overflow fails on any track; a listed step is OPEN only with its figure
       no worse than listed; CI proves the final netlist.
     - ``tests/test_checks.py`` (75 tests pass), each check seen to fail on a
       case in tests/cases
   * - R7-7
     - 19.5% of the cells were SLVT with +45.9 ps of setup at SS, and no
       document gave leakage.
     - power
     - Power recovery down to 40 ps on global routes; leakage by Vt class at
       SS, TT and FF (``make leakage``).
     - run 29: SLVT 17.1%; leakage in runs/release21.rst
   * - R7-8
     - The integration notes said every input is registered at the pin and that
       port delays count from the port registers' mean; the node-input slew
       appeared as 96, 105 and 94.7 ps; the specification named ICGx2 where the
       netlist has ICGx8DC; the CI layout check did not time TT.
     - documents
     - Corrected, each figure with its run; ``ci-layout`` times TT.
     - ``make ci-layout`` on run 26's build: TT setup +155.2 ps, hold +7.3 ps
   * - R7-9
     - A trim after routing that only adds delay moves
       whole regions after the last setup repair (about 19 ps at SS on run 27's
       figures) and raises the insertion.
     - limit
     - The latest region first gives back one of the tree stage's delay
       buffers, then the three taps step through tap cells and trim buffers;
       the functional setup after the trim is printed, and sign-off holds it to
       +20 ps.
     - run 29: the center gave back a delay buffer (296.5 to 277.0 ps), the
       rest came from tap cells, setup +29.5 ps at SS in the flow
   * - R7-10
     - Review: the +20 ps floor on setup at SS, which power recovery must keep,
       was written but checked nowhere.
     - check
     - A sign-off goal, ``setup_slack_func_SS_ns`` at least 0.020.
     - sign-off goals of the final run
   * - R7-11
     - Review: with LVT inner levels the latest register came at 377.4 ps at SS
       (run 27), 2.6 ps under the bound.
     - limit
     - The local trees' inner levels are SLVT.
     - run 29: 344.4 ps at SS, 236.3 ps at FF
   * - R7-12
     - Review: the 8 ps margin was measured on release 2.0's tree.
     - limit
     - Measured again on run 28's routed database.
     - ``make hold_estimate`` on run 28: worst loss 6.20 ps (placement) and
       6.58 ps (global routes) over the endpoints between 0 and 25 ps
   * - R7-13
     - Review: the power levers were overstated. A leaf's switching power is
       the registers' clock pins and its wire, which stay, so only the leaves'
       internal power can be won back, and the plan's levers add up to 1.5 to
       2.0 mW against the 2.6 mW needed.
     - power
     - Lever figures restated as estimates; the target is at risk by plan, and
       a miss is listed with its figure.
     - ``make power_breakdown`` on the final run; signoff/pending
   * - R7-14
     - Review: the trunk buffer drives 251 um of wire, and the node inputs see
       130 to 145 ps of slew at SS.
     - clock
     - None: the node buffers restore the edge, and a buffer at the die center
       cost about 25 ps (R6-21). The clock pins of registers and macros see at
       most 42 ps at SS.
     - run 29, ``make check_clock``
   * - R7-15
     - Review: the spread of the port registers is bounded at SS only.
     - clock
     - ``make check_clock`` prints the spread at FF and TT too.
     - run 29: 14.6 ps at FF, 15.8 ps at TT
   * - R7-16
     - Review: the flow's scaled macro views leave the output transitions
       unscaled, and the figures that rest on the macro views were not marked
       as estimates.
     - documents
     - Sign-off derates delays only, so the transitions stay as sign-off times
       them; every figure that rests on the macros' views is marked as an
       estimate in the README and the integration notes.
     - README, integration notes
   * - R7-17
     - The tree builder drew SLVT BUFx12f leaves on the gated nets whatever
       cells it was given, and sized them so again while it built the tap trees
       (1,205 in run 29); in run 27 the setup repair after the tree had swapped
       1,045 leaves to SLVT.
     - power
     - Every leaf is sized by load from LVT cells after both trees are built,
       and the tree is held against repair.
     - ``make clock_cells`` on the final run
   * - R7-18
     - The router left 192 violations over the lanes' tenant macros (run 28);
       one more call on the named nets did not clear them.
     - routing
     - The nets named in the router's report are routed again up to four times.
     - run 29: 0 violations after two more calls (201 and 298 nets)
   * - R7-19
     - The global router's estimate ranked the regions' clock arrival
       differently from extraction: in run 27 it put the read lane's port
       registers latest, and extraction put them 20 ps early.
     - clock
     - The trim in the hold stage works on extracted wires.
     - run 31 (and run 30 alike): port registers' means at SS after the trim
       286.6 ps in the read lane, 289.2 ps in the center and 288.9 ps in the
       write lane against the 289.0 ps target, so within 2.6 ps of each other
   * - R7-20
     - The hand-off views of release 2.0 read the hold of two ready inputs
       up to 10.60 ps more pessimistic than the final netlist, past the
       project's 8 ps bound; 7.8 ps of it came from the clock pin, which a
       view lumps into one capacitance while the netlist drove 87 um of wire
       from it.
     - interface
     - The clock's first buffer stands at the pin (R7-2), so the pin drives
       2.2 um of wire.
     - ``make handoff`` on run 31: every view within +0.33 and -7.37 ps in
       both modes at SS, TT and FF; the hand-off row leaves signoff/pending

Release 2.2 keeps the RTL, the outline, the pins and the macro positions of
release 2.1. Its plan (specification, Clock gating, Clock tree, Hold repair
margin and Power) answers five findings on 2.1's records and targets (R8-1 to
R8-5). The plan was then reviewed apart from its writing, against the
requirements and the interface document, with run 32's and run 33's layouts,
an equivalence run and a reset run on a mutant netlist (R8-6 to R8-14). The
layout runs found two more (R8-15 and R8-16). Runs 32 to 38 are in
runs/release22.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R8-1
     - 5,947 of the 21,621 registers took every clock edge (the whole
       configuration unit, the crossbar, the allocator, the ingress, the
       timebase and part of each bank and lane), and synthesis barred every
       clock gate cell.
     - power
     - Synthesis turns the enables of four bits or more into ``ICGx2`` gates,
       except the reset logic, the port registers and the groups open in
       most cycles (specification, Clock gating).
     - ``make gate_activity``: 374 gates on 3,576 bits, open 5.0% of the
       edges on the sustained workload
   * - R8-2
     - The pending row gave the registers' 16.0 mW as their clock pins, which
       was their whole power, never split.
     - record
     - ``make register_power`` splits it at each pin's own slew.
     - run 31: 15.08 mW clock pin and 0.47 mW data of 15.55 mW internal;
       the free registers 8.98 mW
   * - R8-3
     - The kit's hold cells were barred with every ``*xp*`` cell, and hold was
       repaired with ``BUFx2`` and ``BUFx4`` (170 against 262 to 370 ps per
       um2 at FF).
     - area
     - The hold cells are freed during hold repair alone.
     - run 38: 3,346 hold buffers in 249.3 um2, against 8,684 in 721.3 um2
       (run 31)
   * - R8-4
     - Only the lanes' and the center's taps were trimmed on extracted wires,
       and the banks stayed where the router's estimate put them; the
       sign-off's skew doubled from 31.6 to 65.4 ps at SS.
     - clock
     - The hold stage trims all six taps, the banks on all their registers.
     - run 38: the six regions' means within 299.7 to 305.6 ps at SS after
       the trim, against 294.9 to 302.0 ps before it; the sign-off's skew
       46.1 ps at SS (run 39), not 31.6 ps (specification, Open items)
   * - R8-5
     - Figures of release 2.1 had no report behind them, R7-19 gave a trim
       figure that no log shows, and the specification listed two open items
       twice.
     - record
     - The run record of 2.1 gains the excerpts, R7-19 the logged means, and
       the duplicates go.
     - runs/release21_records.rst
   * - R8-6
     - Hold cells ahead of register file pairs broke the 320 ps slew limit at
       SS, 61 of them up to 451.6 ps, and six the 23.04 fF capacitance limit
       (run 33); run 32's sign-off timing listed seven.
     - electrical
     - A design repair follows each hold repair, with the hold cells barred
       again.
     - run 38: no slew or capacitance violation in the flow's extraction at
       SS; the sign-off's electrical check passes (13 of 13)
   * - R8-7
     - Setup at SS fell to +21.6 ps (run 33), on a path through three hold
       cells, and the SLVT share rose to 20.7%.
     - timing
     - Gates sized by the tree builder (R8-8), and no padding of endpoints
       that meet the hold margin (R8-15).
     - run 38: +46.1 ps at SS in the flow's extraction, SLVT 19.9%
   * - R8-8
     - The gates were sized after the trees were balanced, the RTL's 148 with
       them, and the gated registers came about 30 ps after the free ones of
       their region (run 33).
     - clock
     - The tree builder sizes the gates, among the LVT ``ICGx2`` to ``ICGx5``.
     - run 36: gated against free registers within 2 to 10 ps in each region
       on global routes
   * - R8-9
     - The area table counted the gates' sizing twice (+104 and -160 um2).
     - record
     - The table counts the inferred gates' own area and the RTL gates'
       sizing apart (specification, Power).
     - specification, Power
   * - R8-10
     - The gates' power estimate of 6.2 mW is 1.6 to 1.9 mW high when its
       method is held against run 32's sign-off power, because each gated
       group gets leaves of its own.
     - record
     - The specification says so; the release's figure is the sign-off's.
     - sign-off power of the release run
   * - R8-11
     - Equivalence does not show that a gate's enable carries the reset: with
       that term cut in one gate the checker gave no answer in 1,688 s, and
       the four-state reset run passed the netlist. No check showed that a
       gate's test enable is on ``scan_en``.
     - function
     - ``make reset_bench`` runs the bench's reset test on the final netlist
       from an unknown start, and ``make reset_bench_mutant`` must see it fail
       on that fault; both run in ``make signoff`` and CI.
     - run 36: BENCH FAIL on the mutant (register 16 reads ``0c``), PASS on
       the final netlist; the scan shift simulation fails chain 0 with one
       gate's test enable tied low (run 38's final netlist)
   * - R8-12
     - The reference latency moves with the gates and the trim, and the
       integration notes gave 2.1's.
     - interface
     - The integration notes give 2.2's reference latency, to which the
       chip's spine must be balanced.
     - integration notes, Clock and reset
   * - R8-13
     - The trim never fails when it misses its target (run 32 ended 4.5 ps
       off).
     - clock
     - ``make check_clock`` bounds the outcome that matters, the port
       registers' spread at 20 ps at SS; the trim itself is not bounded.
     - run 38: spread 17.6 ps at SS
   * - R8-14
     - Only name patterns keep the port registers free of inferred gates; run
       32, without them, had 179 port registers behind gates.
     - clock
     - ``make check_clock`` fails on a port register behind an inferred gate.
     - run 32's layout: FAIL, 179; run 38: PASS, 0
   * - R8-15
     - Hold repair padded endpoints that met the margin, for coupling and
       variation: 1,954 buffers on 2,217 endpoints at the routing stage,
       where none missed 8 ps (run 36).
     - area
     - The repair pads only the endpoints that miss the margin; the hold
       stage mends any endpoint under 4 ps on extracted wires.
     - run 38: 926 buffers at the routing stage against 5,318 (run 36), 11
       in the hold stage
   * - R8-16
     - Release 2.1's worst static drop rose from 1.46% to 1.78%, with no
       cause given.
     - power grid
     - The cause, read from both releases' sign-off IR outputs, is local: the
       worst node lies on an M1 rail in B0's north channel that reaches the
       grid through one via stack 5.6 um east, and 2.1's tree put a leaf
       buffer 4.4 um along that rail, where 2.0 had one 0.57 um from it. The
       grid above is unchanged and dropped slightly less (2.84 to 2.69 mV).
     - 2.0 and 2.1 sign-off IR outputs: rail share 7.41 to 9.79 mV (VDD)

Release 2.3 changes the hold and wait rules of the lanes after four faults
seen at the ports of release 2.2 (R9-1 to R9-4) and mends the hold stage of
the layout (R9-5). The new rules (interface, Hold against starvation and
Deferral; specification, Hold rule, Deferral and calendar and Retry pacing)
were then reviewed apart from their writing, against the requirements, with
the cases worked through the reference model (R9-6 to R9-8). The layout runs
found two more (R9-9 and R9-10), and the sign-off's mutants one (R9-11).
Runs 40 to 46 are in runs/release23.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R9-1
     - Write lane, ``slot_shift`` 0. Tenant 1 at 64 B per node tick holds
       for queue 0x00a (64 units). VM 1 is then written with parent tenant
       2, and 0x00a is granted there. Tenant 1 refills to its burst, and a
       1-unit demand of queue 0x20b under VM 2 is refused for the stale hold
       at every return for 40 slots, until software rewrites tenant 1's
       state word. A queue moved to another VM leaves its old VM holding in
       the same way.
     - function
     - A queue or VM configuration write reads the word it replaces, and
       one that moves the parent ends every VM and tenant hold (queue word)
       or every tenant hold of that lane (VM word) at the write's S8.
     - ``+test=hold_parent``: fails on the release 2.2 RTL, passes
   * - R9-2
     - Read lane, ``slot_shift`` 0. Tenant 1 at 1,000 B per node tick,
       burst 13,120 B, starts at -3,000 B and holds for a 1-unit demand.
       Each slot a fresh queue of the tenant demands one unit more than the
       last, takes the hold over and is refused although the tenant can pay
       it: no grant in 27 slots, the tenant at its burst, about 207,000 B of
       refill cut by the cap.
     - rate
     - A node that holds for a shorter demand does not refuse a longer
       candidate that it can pay. The candidate is granted and the hold stays
       with its holder.
     - ``+test=hold_longer``: fails on the release 2.2 RTL, passes
   * - R9-3
     - VM 1 at 17 B per node tick, written to 900 B late in a queue tick,
       then a 15-unit demand: 60 B short, four node ticks of refill. The VM's
       wait was counted in queue ticks from the start of S10's queue tick, so
       the queue came back 80 cycles later with 17 or 34 B of refill and was
       refused again.
     - rate
     - VM and tenant waits count node ticks from the node tick of S9.
     - ``+test=wait_exact``: fails on the release 2.2 RTL, passes
   * - R9-4
     - Queue at 1,000 B per queue tick, written to 47 B, then a 32-unit
       demand: 2,001 B short, three ticks of refill. The truncated inverse
       gave a wait of one tick, two slots at ``slot_shift`` 0, and the queue
       came back one byte short.
     - rate
     - Every level compares its deficit with whole slots of refill at its
       rate, so a queue returns at the first slot boundary at or after the
       tick in which every refusing level can pay it. The inverse field is
       read only to find the rates of 16 bytes per tick or less.
     - ``+test=wait_exact``: fails on the release 2.2 RTL, passes
   * - R9-5
     - The hold stage timed its shift pass and its closing check with the
       functional constraints' ``set_case_analysis 0`` on ``scan_en`` still
       in force, so it saw no path from ``scan_en``.
     - timing
     - The shift pass lifts the case analysis after reading the shift
       constraints, and stops if it finds no hold path from ``scan_en`` at a
       corner.
     - run 40: ``hold: shift at fast, worst hold from scan_en to
       ...sweep_write_mask[58]$_DFF_P_/SE, 7.0 ps``; a two-cell case shows
       the stop without the fix
   * - R9-6
     - The first version of the fix for R9-1 ended every hold at every queue
       configuration write. With ``slot_shift`` 1, a tenant at 128 B per node
       tick with its least burst, one 64-unit queue and a hundred 1-unit
       queues, and an unchanged queue word rewritten once per slot, the
       64-unit queue was granted once in 60 slots (29 times with no writes).
     - starvation
     - Holds end only when the written word moves a parent (R9-1).
     - reference model, rate updates leave the holds (tests/test_model.py)
   * - R9-7
     - A holder and a longer demand can take a node's hold from each other in
       turn, each refusal unpaced: a VM at 256 B per node tick, a 63-unit
       holder and a 64-unit queue limited by its own bucket, at
       ``slot_shift`` 1, gave two unpaced refusals per slot for 80 slots. The
       retry bound of Retry pacing counts unpaced refusals as coming back
       only when their level can pay. The rule of release 2.2 behaves the
       same.
     - throughput
     - None in this release. The bound holds for the storm populations
       (``make storm``), and an estimate of 128 such VMs at ``slot_shift`` 1
       is 0.25 selections per cycle, above the table's 0.119
       (specification, Open items).
     - reference model trace, not simulated at the ports
   * - R9-8
     - A holder that returns at its exact boundary but is selected late can
       let its node cap: a tenant at 256 B per node tick with burst 8,448 B
       at ``slot_shift`` 1 caps once its holder waits 119 cycles or more
       after the boundary. The queue level has the same margin of one tick.
       Release 2.2's waits were never shorter.
     - rate
     - None. The burst checks allow one tick and one slot of refill, so the
       exact long-run rate assumes selection within a tick of the boundary
       (specification, Open items).
     - hand calculation
   * - R9-9
     - The hold stage measured its endpoints once. A buffer on one load of a
       net moved the others, and a state macro's write data pin went from
       over 4 ps to -0.8 ps (run 41), so the stage stopped.
     - timing
     - The stage repairs in up to three rounds, measuring again after each.
     - run 42: 16, 4 and 0 endpoints under 4 ps; run 43: 7 and 0
   * - R9-10
     - The scan-out gates were hung on ``scan_en``'s port net, ahead of its
       port buffer. One that repair left unbuffered failed the sign-off's
       port buffer check (run 42).
     - electrical
     - The chain stage hangs them behind the port buffer and stops if the
       port drives anything else.
     - run 43: the sign-off's electrical check passes (13 of 13)
   * - R9-11
     - Two of the sign-off's mutants in the new logic survived the bench
       (run 45): the read lane tenant's release mark stuck at 0, and one bit
       of the write lane VM's refill of the ticks gone stuck at 1. The
       parent-move cases ran in the write lane only, and the VM's exact wait
       in the read lane only.
     - verification
     - ``+test=hold_wait`` runs the parent-move cases in both lanes and the
       VM's exact wait in the write lane too.
     - the sign-off's mutated RTL of run 44 with the new bench: both
       mutants fail ``+test=hold_wait`` (4 checks each)

Cases of the review that held: the wait of Rule C against a brute-force
count over every cycle from 20 before to 20 after a slot boundary at
``slot_shift`` 0 to 4, at the queue and node levels, with deficits that are
exact multiples of the rate, deficits of zero or less and rates from 17 to
16,383 (192,864 cases, no fault); no wait is longer than release 2.2's, so
no bucket caps where it did not before; no two nodes can block each other
under the new refusal rule, since every hold ends at its holder's own
decision and a holder refused for a hold at the other node does not take it
again; a longer demand that one node pays and the other cannot takes only the
unpaid node's hold; and a VM that borrows passes at exactly the balance at
which its deficit reaches zero.

Release 2.4 mends one more loss of rate in the hold rule (R10-1). The new
rule (interface, Hold against starvation and Deferral; specification, Hold
rule, Deferral and calendar and Retry pacing) was reviewed twice apart from
its writing, against the requirements, with the cases worked through the
reference model. The first review found that the first version starved a
holder behind its siblings (R10-2), which the amended rule mends; the second
found two more cases (R10-3 and R10-4) and two minor ones (R10-5 and R10-6).
The layout runs found two more (R10-7 and R10-8), and the sign-off's
mutants one (R10-9). The runs are in runs/release24.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R10-1
     - Read lane, three banks, ``slot_shift`` 1. Tenant 1 at 256 B per node
       tick with burst 8,448 B holds 7,680 B at the boundary and holds for
       queue 0x0fa's 64-unit demand, which 300 returning queues leave to be
       selected 604 cycles after its boundary. 23 fresh 2-unit demands of
       other queues of VM 1 (ample) are decided with the tenant at 7,680 to
       8,448 B and all refused for the hold, although the tenant could pay
       each together with the held demand. The tenant caps and loses 1,536 B
       of refill before 0x0fa is decided (5,632 B with eight banks).
     - rate
     - A node that holds for another queue pays a candidate once its balance
       reaches ``L + H - C`` (``H`` the held demand) and keeps its hold.
     - ``+test=hold_wait`` (its shorter-demand part): fails on the release
       2.3 RTL, passes; ``make lane_unit``; reference model,
       test_the_fault_case_no_longer_caps_the_tenant (23 refused and
       1,536 B cut under 2.3, none now)
   * - R10-2
     - The first version of the fix let a tenant that holds pay the holder's
       siblings. Tenant at 256 B per node tick, burst 8,448 B; VM 1 at 24 B
       per tick with its least burst (4,544 B) holding queue 0x0fa (64 units)
       and 20 one-unit queues; VM 2 at 8,192 B per tick with 20 one-unit
       queues; every queue asks again after each grant. 0x0fa takes the
       tenant's hold, VM 1's siblings spend the VM's refill through the
       tenant, 0x0fa then takes the VM's hold and gives up the tenant's, and
       VM 2's queues spend the tenant's savings. 0x0fa was granted once in
       400 slots (37 times under release 2.3).
     - starvation
     - The tenant pays through its hold only where the candidate's VM also
       reaches ``L + H - Cv`` with the tenant's held demand.
     - reference model, test_a_tenant_hold_still_protects_the_holders_vm
       (36 grants under 2.3, 1 under the first version, 34 now);
       ``make lane_unit``
   * - R10-3
     - The tenant asks that term of every candidate, because its hold names
       the queue and not the VM. 384 queues of 4 KiB demands over 64 VMs at
       24 B per node tick (least burst 4,544 B) under a tenant at 1,024 B per
       node tick: the VMs are below ``L + H - Cv`` while the tenant holds, so
       the tenant is paid 65% of its rate and caps, as under release 2.3.
     - rate
     - None in release 2.4. A record of the holder's VM per tenant and lane
       (1,152 registers) asks the term of the holder's VM alone; in layout
       run 49 it took about 900 um2 of cells and 26 ps of setup at SS and
       put the cell area over its goal. Release 2.5 links the tenant's hold
       to the holder's VM by hold epochs in the state words instead (R11-1).
     - reference model trace; layout runs 49 and 50
   * - R10-4
     - A longer demand that finds the VM and the tenant holding for two
       different shorter queues is refused for a hold at both and can take
       neither, because each take needs the other node not to refuse it.
       VM 1 at 96 B per node tick, tenant at 128 B, 4 + 4 queues of 8 units,
       one 64-unit queue: 74 of its 154 decisions blocked and 40 grants in
       300 slots under the amended rule (100 under release 2.3, where 33 of
       234 decisions were blocked).
     - starvation
     - The joint takeover applies to any two holders: a candidate longer
       than both held demands takes both holds.
     - reference model test of the case; ``make lane_unit``
   * - R10-5
     - A tenant refusal that only the VM term causes gives the tenant a
       deficit of 0 or less, so the queue comes back after the pacing floor
       rather than when its VM can pay: a VM at 64 B per node tick from 0 B
       under a tenant holding 4 KiB was refused in four slots before it
       could pay.
     - throughput
     - None. The refusals are paced, and the storm populations stayed
       within the bound of Retry pacing in the model (61.6 to 75.2 herd
       refusals per slot under release 2.3 and now).
     - reference model trace
   * - R10-6
     - The VM terms keep ``H - Cv`` for the holder, but a holder whose queue
       must borrow needs ``V >= L``. VM at 5,376 B with a 4,096 B ceiling:
       42 two-unit siblings are paid down to 0 B, and the holder (queue at
       2,000 B, ceiling 16 KiB) is refused at the queue level and waits 5
       slots, where release 2.3 granted it at once.
     - rate
     - None. The holder still waits only for its own queue's refill.
     - reference model trace
   * - R10-7
     - With the lanes' added cells, the detailed router left 150 to 170
       shorts and spacing faults over the write lane's tenant configuration
       macro that four more calls did not clear (run 50). The 64 tie cells of
       the tenant state macro's write mask stood 27 um from their pins, and
       their wires crossed that macro on M6, its one free horizontal layer.
     - routing
     - Each tie cell that drives pins of one macro alone is placed beside its
       first pin before legalization.
     - run 52: 0 router faults after routing and after the hold stage
   * - R10-8
     - The port registers spread over 21.6 ps at SS against the 20 ps bound
       of ``make check_clock`` (run 53): the write ingress's
       ``demand_ready`` register hung on a leaf 11.7 ps after its region's
       port mean.
     - timing
     - The hold stage moves a port register more than 6 ps from its
       region's port mean to the nearest-timed ungated leaf within 25 um,
       ahead of the tap trim.
     - run 55: 16.0 ps; run 56
   * - R10-9
     - Two of the sign-off's mutants in the new logic survived the bench
       (run 56), both in the write lane VM's terms for a forwarded word: the
       low bit of the kept held demand's unit count stuck at 0 (an odd held
       length read one unit short), and the term for the tenant's held demand
       inverted. The bench's shorter-demand part decided the write lane's VM
       on words from the macros only, and with even held lengths.
     - verification
     - ``+test=hold_wait`` decides three shorter demands of one write lane VM
       back to back, under a VM hold of 63 units and under a tenant hold.
     - the sign-off's mutated design of run 53 with the new bench (commit
       ``5cdeba5``):
       both mutants fail ``+test=hold_wait`` (2 checks each)

Cases of the reviews that held, in the reference model with the amended
rule before the fix of R10-4 unless stated: the starvation
example of the Hold rule (the large demand granted 11 times in 24 slots, no
gap over 2 slots, for ample, single and spread VMs); a VM with a ceiling
paid to exactly ``L + H - Cv`` and then the holder, ending at exactly
``-Cv``; joint holds at the bounds of 4,224 and 4,223 B; the three hold-end
cases of release 2.3; a tenant with rate 0 paying 14 one-unit demands from
5,000 B and still paying its holder; the storm populations of ``make
storm`` at 934 grants per thousand cycles under release 2.3 and the amended
rule alike; hold
exchanges at the VM and tenant levels with at most 2 unpaced refusals per
slot; holders selected up to 111 cycles after their boundary with no refill
cut; and, with the fix of R10-4, a sweep of 576 configurations of the
R10-2 case with no holder starved, none with a longest wait more than 2 slots
above release 2.3's, and 10 with fewer than three quarters of 2.3's grants
to the holder (at worst 0.64).

Release 2.5 mends the last loss of rate that the hold rule left at the
tenant (R11-1). The rule (interface, Hold against starvation and Deferral;
specification, Hold rule, Pipeline, Deferral and calendar and Retry pacing)
was worked through the reference model while it was written, which changed
how state writes treat the new hold epochs twice (R11-2) and found a case in
which the shared paced count costs the tenant rate (R11-5). It was then
reviewed apart from its writing against the requirements, with the cases
worked through the reference model and the RTL read cycle by cycle; that
review found R11-3, R11-4 and R11-6. The layout runs are in
runs/release25.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - ID
     - Case
     - Severity
     - Fix
     - Shown by
   * - R11-1
     - A tenant that holds asked every candidate's VM to cover its held
       demand (R10-3). Read lane, three banks, ``slot_shift`` 1: tenant 1 at
       1,024 B per node tick with burst 21,504 B; 64 VMs at 24 B per node tick
       with their least burst (4,544 B), full; 384 queues, six per VM, each
       asking for 4 KiB again as soon as its grant leaves. A holder takes the
       tenant's hold and waits seven slots for its own VM, and the tenant
       refuses every other VM's demand for its hold, since none of those VMs
       can reach ``L + H - Cv`` = 8,192 B, and caps. Over 40 slots the tenant
       is paid 73.1% of its rate in the reference model, 171,008 B of refill
       cut (three banks; 68.1% and 203,776 B with eight).
     - rate
     - Hold epochs in the state words link the tenant's hold to the holder's
       VM, and the tenant asks the VM term only where the candidate's VM
       carries its epoch (or its own epoch is 0).
     - reference model,
       test_a_tenant_over_many_slow_vms_is_paid_its_rate (99.4% and 100.0%,
       no refill cut); ``+test=hold_wait`` (16 slow VMs under a tenant that
       holds: fails 12 checks on the release 2.4 RTL, 0 of 16 granted;
       13 of 16 now); ``make lane_unit``, cases epochs_macros,
       epochs_forwarded and epochs_wrap (11, 31 and 9 errors on 2.4)
   * - R11-2
     - A state write must leave the link true. With a VM's epoch set to 7
       (asked as if it held) by a VM state write, the VMs written at bring-up
       stayed asked while the tenant always held: the case of R11-1 paid
       96.9% and 92.5%. With the epoch set to 0, a VM written while its queue
       held the tenant lost the protection of R10-2 until the holder's next
       decision: R10-2's VM rewritten every one or two slots left the holder
       1 grant in 400 slots (34 under release 2.4).
     - starvation
     - A VM state write keeps the VM's epoch, taken from the newest write on
       the way; the VM state macro is read for a state write as for a
       candidate.
     - reference model, test_frequent_vm_state_writes_keep_the_holders_protection
       (34 grants with rewrites every 1 and 2 slots); ``make lane_unit``,
       case epochs_writes
   * - R11-3
     - A tenant state write set the tenant's epoch to 0, so every VM was
       asked again until the holder's next decision. A read, change and
       write of the tenant's word every 2 slots in the case of R11-1 paid the
       tenant 65.6% (three banks) and 51.2% (eight), worse than release 2.4;
       every 8 slots, 68.1% and 95.0%.
     - rate
     - A tenant state write keeps the epoch where the word written holds for
       the queue that the tenant's newest word holds for; the lane reads the
       tenant state macro for a state write and compares in S6, S8 and S9.
     - reference model,
       test_tenant_rewrites_during_holds_keep_the_rate_over_many_slow_vms
       (99.4%) and the read, change and write test; ``+test=hold_wait``
       (mid-hold rewrites keep epoch 1); ``make lane_unit``, case
       epochs_writes
   * - R11-4
     - A VM that a configuration write moves to another tenant keeps the
       epoch of its old tenant, and is asked the new tenant's VM term while
       that epoch matches: a 2-unit demand refused for the hold with
       ``T`` = 12,800 B until the new tenant's next take.
     - documentation
     - None to the rule: the error is towards asking and lasts at most one
       hold. The interface names the case.
     - reference model trace
   * - R11-5
     - The amended rule sends more demands of a slow VM to that VM's own
       hold. Tenant at 1,024 B per node tick; the holder's VM at 24 B with 40
       siblings of 32 units; another VM at 8,192 B. The tenant no longer
       refuses the siblings for its hold, the slow VM holds for them in 97%
       of their decisions (29% under release 2.4) and refuses them with a
       wait of 7 slots, and their returns keep the lane's paced count at its
       top, so the other VM's queues that the tenant refuses for its hold
       wait 7 slots too. The tenant is paid 87.9% of its rate over 400 slots
       against 98.1% under release 2.4 (the holder's grants are equal).
     - rate
     - None in this release. The paced count is shared by the lane
       (specification, Retry pacing; Open items).
     - reference model trace
   * - R11-6
     - With the tenant paying other VMs' demands first come from its bytes
       above ``H``, the split among equal demands follows the selection
       order more than before: in the reference model with its sorted
       calendar drain, one VM of the case of R11-1 got 0 grants in 200 slots
       (2 under release 2.4); with a shuffled drain the split is as even as
       under 2.4 or better.
     - verification
     - None to the rule. The RTL's round-robin picker decides the order; the
       per-VM split of this case was not measured on the RTL.
     - reference model trace

The figures of R11-1 to R11-6 are the reference model's, which selects in
an order of its own; the RTL was not run on the input of R11-1 in full (its
bench case has 16 VMs of one demand each).

Cases of the review that held, in the reference model unless stated: the
case of R11-1 with no missed or extra asks of the VM term; R10-2 and 108
variations of it (tenant rate, VM rates, sibling count and length) with no
holder starved and at worst 64 grants against 65 under release 2.4; R10-2
with the VM, the tenant or both rewritten every slot (34 grants); R10-4 (100
grants in 300 slots); R10-1; the starvation example of the Hold rule (11 and
29 large grants, longest gap 2.02 and 3.97 slots); the storm populations
(64.1 and 113.5 paced refusals per slot, as under 2.4); a random check of 40
runs of 60 slots with 1,182 VM rewrites, 549 tenant rewrites, 234 VM moves
and 228 queue moves, in which the holder's VM was never left unasked (a VM
write that clears the epoch gives 273 missed asks in 35 runs); and, in the
RTL read cycle by cycle, the epoch on every path of a word (macro, history,
holders, write bus, forwarded word, state writes and reads).

Budgets that the first review recomputed for six banks and found to hold: the
macro area against a core of about 236 x 189 um, the pin counts on every edge,
the port budgets counted from the mean clock arrival, the crossbar stages at
210 to 250 um of wire, and the one-cycle debit loop at about 640 to 740 ps in
LVT.
The clock insertion came to 345 to 385 ps by estimate, which is tight against
380 ps and is to be measured at the first clock tree. The IR budget was not
settled, because it depends on strap pitches that the power grid step chooses.
