Albertite-SHP specification
===========================

Albertite-SHP is the DMA shaper of one host interface of the cloud NIC. The DMA
read engine on its west side and the DMA write engine on its east side ask it
for permission to move data, one demand per transfer of up to 4 KiB, and the
shaper answers each demand with a grant once the queue, its VM and its tenant
can all afford it. Software sets the rates and bursts over configuration
packets from the management fabric on the north side. The NIC carries four
instances, one per host interface.

The block is one flat level, ``dma_shaper``, with one clock (``core_clk`` on
port ``clk``) at 1.175 GHz (851 ps). It is built with three queue banks
(``NUM_BANKS`` = 3) and so holds 768 queues, with 256 VMs and 64 tenants per
direction, in 105,837 synthesized cells (release 1.0, run 13) and 22 SRAM
macros on ASAP7. The parameter accepts 3 to 8 banks (768 to 2,048 queues). Six banks
were planned, and the section Size and bank count explains why the block has
three. Ports, the demand, grant and configuration words, registers and the
exact grant rules are given in the Albertite-SHP interface document, and
this page does not repeat them.

Targets
-------

=====================================  ==========================================
Target                                 Value
=====================================  ==========================================
Clock                                  851 ps at SS, 0.63 V, 100 C with OCV, hold also at FF
Clock uncertainty                      25 ps setup, 8 ps hold
Selection to grant at the port         at most 12 cycles, equal in every bank
Selection to queue write-back          at most 14 cycles, equal in every bank
Sustained workload                     at least 1.8 grants per cycle
Clock insertion delay                  at most 380 ps to every flop and macro clock pin
Outline                                rectangle, 1.25:1, 62% starting utilization
Routing layers                         M1 to M7 for signals, M8 and M9 for power
Static IR drop                         at most 2% per rail, 3 mW per macro
Vt                                     LVT, SLVT at most 28% of cells
Scan                                   at most 12 chains, shift at 100 MHz
=====================================  ==========================================

Port delays and their derivation are in the Albertite-SHP integration notes,
section Port timing.

Token buckets
-------------

Every queue, VM and tenant has a token bucket per direction that counts bytes.
A bucket refills at its rate for every tick of elapsed time and stops at its
burst. Every grant debits its length from all three levels at once, so a
tenant's traffic is the sum of its VMs' and a VM's is the sum of its queues'.

A queue may run its balance below zero, down to its ceiling, by borrowing
tokens that its VM has spare. A VM may do the same against its tenant. The
tenant never borrows, so its limit is hard. For example, a queue with 1 KiB in
its bucket and a ceiling of 8 KiB can be granted a 4 KiB transfer if its VM
has at least 4 KiB itself, and it then holds -3 KiB until the refill brings it
back.

A candidate that fails any level is deferred. It gets a wait from its deficit
and the refusing level's rate, is parked in its bank's calendar and returns
when its slot comes up. A VM or tenant can hold for one queue whose demand it
cannot yet afford. Until that queue is decided again, the node pays another
queue's demand only if it can pay the held demand as well, or if that demand
is longer and the node can pay it (see Hold rule below).

Units
-----

===================  ==========  =================================================================
Module               Count       Job
===================  ==========  =================================================================
``shaper_bank``      3           256 queues: demand FIFOs, pending, ready and in-flight bitmaps,
                                 round-robin pickers, queue refill, calendar, sweep, four macros
``shaper_alloc``     1           Selects one read bank and a different write bank every cycle
``shaper_xbar``      1           Carries candidates to the lanes and write-backs home, fixed depth
``shaper_lane``      2           VM and tenant levels of one direction: refill, rules, hold, debit
                                 with forwarding, eligibility wait, grant FIFO, five macros
``shaper_ingress``   2           Demand port registers and credit-based delivery to bank FIFOs
``shaper_cfg``       1           Configuration packets, access slots, checks, read-back, counters
``shaper_reset``     1           Reset synchronizer, pipelined reset tree, memory initialization
``shaper_timebase``  1           Cycle counter ``now``, queue and node ticks, slots, age epochs
===================  ==========  =================================================================

The SRAMs, clock gates and the synchronizer sit behind the wrappers
``sram_1r1w_128x64``, ``sram_1r1w_64x64``, ``sram_1rw_256x128``,
``sram_1rw_256x64``, ``clock_gate`` and ``sync_2ff``.

A bank offers one candidate per direction. The candidate is either the head of
that direction's demand FIFO or the round-robin pick of the ready bitmap, and
the bank alternates between the two when both have one. The allocator sees the
banks' candidate counts one cycle late, so it keeps its own count of what it
took and never selects a candidate twice. It also stops a direction whose
grant FIFO has no credit. Each direction takes the banks that have a candidate
in turn. When both directions would take the same bank, one keeps it and the
other moves to its next bank, and the favor between them passes at every such
meeting, so a bank that alone has candidates of both directions serves read
and write in turn (interface, Ordering). The testbench run ``+test=two_bank``
builds a backlog in every bank, and one in both directions of a single bank,
and checks both orders. The grant FIFO holds 16 grants per lane, which
covers the credit loop from selection to the credit's return (about 12 cycles,
planned estimate) with ready held high.

Memories
--------

All memories are ASAP7 fake macros. Every macro has all its signal pins on one
long side on M4, a 218 ps clock-to-output and 50 ps setup and hold in a
typical-only view (0.7 V, 25 C). Every macro output is therefore registered
next to the macro, with the two exceptions given under Pipeline.

The kit gives the macros no corner views, so we scale the typical view by the
kit's own corner ratio. The reference is ``DFFHQNx1`` (LVT), clock to ``QN``
falling, at the first point of its table (5 ps clock slew, 0.72 fF load):
34.77 ps at TT, 50.13 ps at SS and 25.98 ps at FF, a ratio of 1.442 at SS and
0.747 at FF. Each macro arc, delay and check alike, is then timed at each
corner outside two windows: 10% about the typical view, which sign-off asks
of a typical-only view, and 10% about the typical view times the ratio. The
constraints set these derates from the corner that sign-off names:

======  ======  =============  ============  ===============================
Corner  Ratio   Delay, early   Delay, late   Checks (setup and hold)
======  ======  =============  ============  ===============================
SS      1.442   0.90           1.586         1.586 (79.3 ps)
TT      1.0     0.90           1.10          1.10 (55.0 ps)
FF      0.747   0.672          1.10          1.10 (55.0 ps)
======  ======  =============  ============  ===============================

The timer takes a hold check with the early check derate, so both check
derates are the late value. At SS the macro's clock-to-output is thus 345.8 ps
late and its setup 79.3 ps, where release 2.0 timed 239.8 ps and 50 ps. The
window's other side (0.90 at SS for early delay, 1.10 at FF for late delay
and checks) keeps the typical view's 10%, which is more pessimistic there
than the scaled view. A layout session times several corners at once and one
derate can't tell them apart, so the flow reads SS and FF copies of the
macro views with the ratio applied (``scripts/macro_views.py``; the checks
are scaled at SS only) and derates them by the typical view's 10%. That
matches sign-off on every side that binds, and is optimistic only where the
margin is large: the early delay at SS (283 ps against sign-off's 196 ps) and
the late delay at FF. Synthesis reads the typical view.

The ratio is that of a flop, not of an SRAM, so every figure that rests on
the macros' views (the slack of a path from or into a macro, and the macros'
share of power) is an estimate. On the release 2.0 layout (run 26) the
honest derate cost the macro paths the following, with the sign-off's
parasitics (``scripts/macro_paths.tcl``):

=======================  ==================  =================
Worst macro path (func)  Release 2.0 derate  Corner ratio
=======================  ==================  =================
From a macro, setup SS   +348.9 ps           +213.5 ps
Into a macro, setup SS   +121.3 ps           +92.0 ps
Into a macro, hold SS    +59.5 ps            +30.2 ps
From a macro, hold FF    +156.1 ps           +102.0 ps
Into a macro, hold FF    +13.1 ps            +8.1 ps
=======================  ==================  =================

No macro path misses, so no RTL change is needed for the derate.

Each bank has four macros and each lane five. With three banks:

=======================  ===================================================  =======  ==============  =========
Macro                    Use                                                  Count    Size (um)       Area (um2)
=======================  ===================================================  =======  ==============  =========
``fakeregfile_128x64``   Queue state, read half [31:0], write half [63:32]    6        8.36 x 33.6     1,685.4
``fakeram_256x128``      Queue configuration                                  3        16.72 x 84.0    4,213.4
``fakeregfile_64x64``    Calendar, 8 slots x 2 directions x 4 words           3        8.36 x 28.0     702.2
``fakeregfile_128x64``   VM state                                             4        8.36 x 33.6     1,123.6
``fakeram_256x64``       VM configuration, with the parent tenant             2        16.72 x 42.0    1,404.5
``fakeregfile_64x64``    Tenant state and tenant configuration                4        8.36 x 28.0     936.3
Total                                                                         22                       10,065.4
=======================  ===================================================  =======  ==============  =========

The sizes are those of the macros' LEF views. A bank's four macros cover
2,200.4 um2 and a lane's five 1,732.2 um2, so six banks would have 34 macros
and 16,666.5 um2.

A bank splits its 256 queue state words over its two 128-word macros, and the
write mask lets the sweep and the write-back update one direction's half
without touching the other. The single-port configuration macros have no write
mask, so configuration writes carry the whole word and are written blind in one
slot. Both lanes' VM configuration copies are written together in the same
slot.

Size and bank count
-------------------

The block was planned at six banks and about 80,000 cells. The first synthesis
of the whole RTL at ``NUM_BANKS`` = 6 came out at nearly twice that, and also
beyond the roughly 110,000 synthesized cells that sign-off fits on the build
machine in one level. We therefore synthesized smaller bank counts at the same
quick settings:

==========  =================================  ===========  =========  ==========================================
Banks       Run                                Cells        Registers  Area (um2)
==========  =================================  ===========  =========  ==========================================
6           Quick synthesis, slow corner       144,562      28,897     36,324 with macros
6           Flow synthesis, registers kept     152,701      31,401     21,084 of cells, 16,666.5 of macros
            as written
4           Trial synthesis, quick settings    109,711
3           Trial synthesis, quick settings    91,790       19,438     22,749 with macros
==========  =================================  ===========  =========  ==========================================

The flow's synthesis keeps every register as written, so that the
equivalence checker can pair them by name, and at six banks it gave 5.6% more
cells than the quick run. Four banks would then come to about 116,000 cells,
over what sign-off fits, while three banks come to about 97,000. Three banks
are also the count nearest the planned size, so the block is built with
``NUM_BANKS`` = 3. The size figure of the plan is corrected to about 92,000 to
97,000 synthesized cells and 22 macros, the lower figure from the trial
synthesis and the upper one the flow's expected 5.6% more (planned estimate).
Nothing was added or removed to reach it. The RTL changes after the freeze
(section RTL freeze) took the built block to 105,837 synthesized cells in
release 1.0 (run 13).

The syntheses divide the cells among the units roughly as follows:

=================================================  =====  ===================  =================
Unit                                               Count  Cells each           Total
=================================================  =====  ===================  =================
Bank (``shaper_bank``)                             3      16,400 to 17,600     49,200 to 52,800
Lane (``shaper_lane``), 4,073 flops each           2      17,800               35,600
Allocator, crossbar, ingress, configuration,       1      about 5,000          about 5,000
reset and timebase together
=================================================  =====  ===================  =================

Size was the only reason for the change. At six banks the layout flow placed
the design with a worst setup slack of +28.4 ps and no negative slack at the
slow corner (placement run at six banks). Grants per cycle do not depend on
the parameter either, because the allocator needs only two banks with ready
queues to select one read and one write in every cycle. The parameter still
accepts 3 to 8, and only the three-bank build goes through layout.

Pipeline
--------

Cycle S0 is the allocator's registered selection. The selection carries an
8-bit stamp (``now[7:0]`` in S0) all the way to the grant word and back home
with the write-back.

======  ==================  =========================================================================
Cycle   Where               Step
======  ==================  =========================================================================
S0      allocator           Read bank, write bank or configuration slot registered, stamp taken
S1      bank                Selection registered, state and configuration macro addresses driven
S2      bank                Macro words out, parent VM id leaves the configuration macro for the lane
S3      bank, lane          Words registered, VM id registered in the lane and VM macros addressed,
                            queue tick of S3 taken for the refill
S4      bank, lane          Queue refill product, VM words out, parent tenant id addresses the
                            tenant macros
S5      bank, lane          Queue balance added and capped at the burst, tenant words out
S6      bank, crossbar      Candidate leaves the bank register and crosses to the lane, VM refill
                            product
S7      lane                VM refill and cap, refill since the previous decision precomputed
S8      lane                Tenant refill and cap, rule and wait terms prepared
S9      lane                Forwarding select, forwarded refill added and capped, hold and rules,
                            decision and debit
S10     lane, port          Grant word into the port register (visible at S10 with the FIFO empty
                            and ready high), VM and tenant state written, wait in slots formed
                            and paced
S11     lane, crossbar      Write-back record with its wait registered, leaves the lane and travels
                            home
S12     bank                Queue half written under the mask, calendar insert or pending clear,
                            in-flight bit cleared, latency register updated
======  ==================  =========================================================================

The grant appears at S10 and the write-back lands at S12, against bounds of 12
and 14 cycles. The two spare cycles on each path are kept for wire stages in
case the floorplan needs them, and every bank then gets the same depth. The
testbench reads both latencies for every bank at the ports, the grant latency
from the stamp in the grant word and the write-back latency from the bank's
status register. At six banks the workload run measured 10 cycles to the grant
and 12 to the write-back (testbench ``+test=workload``, six banks). The
three-bank figures are not yet measured.

Two macro outputs are used without a register, because registering them would
move the grant to S12 and the write-back to S14 with no cycle to spare:

* Parent VM id, S2 to S3. It leaves the bank's configuration macro and
  crosses the crossbar straight into the lane's VM id register, about 640 ps
  at SS from the farthest bank of the six-bank plan (planned estimate). With
  three banks the farthest path (B0 to the write lane, or B2 to the read
  lane) has about 150 um of wire at the planned core, shorter than before.
* Parent tenant id, S4 to S5. It leaves the VM configuration macro and drives
  the tenant macros' addresses directly, about 350 ps at SS (planned
  estimate).

Both are ordinary single-cycle paths with no constraint exception. They are
exceptions only to the registering rule, and every sign-off run reports them
with the worst setup slack per bank on crossbar paths.

Forwarding. Grants to one VM or tenant can come in consecutive cycles, but a
decision in S9 reads words that were fetched in S3 to S5. S9 therefore takes V
and T from the previous cycle's decision when the ids match, or from a short
history of write-backs not yet in the macros, and only otherwise from the
refilled macro word. A forwarded balance carries its own node tick, and S7 and
S8 precompute the refill since that tick. Because the decisions inside the
forwarding window are a few cycles apart and a node tick is 64 cycles, that
refill is either zero or exactly one rate, so S9 only adds one of two
precomputed values and caps at the burst. S8 also prepares, for a forwarded
word, the balances that the node's rules compare with: the candidate's length
less the ceiling, and for a node that holds for another queue, that plus the
held demand's length (see Hold rule). S9 then compares the forwarded balance
with each in one addition. For a word from the macros S8 makes the compares
itself. A decision in S9 that takes the hold makes its own demand the held
one for the candidate one cycle behind it, so S8 prepares both held lengths
and the take picks one. The VM prepares its term for the tenant's held
demand in the same way, with the tenant's take. The hold fields and hold
epochs are forwarded with the balance; S9 compares the candidate's VM's
epoch with the tenant's, three bits each, beside the balance compares, and
forms the epochs that the decision writes back from the tenant's take. A
hold that a configuration write ends is dropped at the node's next decision,
from the word chosen in S8 or from the forwarded word in S9. The wait
compares the decided balance in S10, outside the loop. This loop is
the hardest path of the block, estimated at 640 to 740 ps in LVT before the
forwarded refill was added, and is the first place where SLVT is spent.

Bucket fields and ranges
------------------------

Balances are two's complement byte counts. A queue's state half is 32 bits:
``{length minus one (6), time (8), balance (18)}``. The VM and tenant state
word has a 23-bit balance and a 20-bit time. Bit positions are in the
interface document, section Configuration words.

=====================  =======  ==========================  =====================================
Field                  Bits     Unit                        Range
=====================  =======  ==========================  =====================================
Queue balance          18, s    byte                        -131,072 to 131,071
Queue time             8        queue tick (512 cycles)     range 131,072 cycles (111.5 us)
Queue length           6        64 bytes, minus one         64 B to 4 KiB
Queue rate             16       byte per queue tick         0 to 65,535
Queue burst, ceiling   15       4 bytes                     0 to 131,068 bytes
Node balance           23, s    byte                        -4,194,304 to 4,194,303
Node time              20       node tick (64 cycles)       range 2^26 cycles (57.1 ms)
Node rate              14       byte per node tick          0 to 16,383
Node burst, ceiling    15       64 bytes                    0 to 2,097,088 bytes
Inverse rate           14       2^18 / rate                 0 to 16,383
=====================  =======  ==========================  =====================================

At 1.175 GHz one byte per queue tick is 18.4 Mb/s and one byte per node tick is
146.9 Mb/s. So the queue rate field spans 18.4 Mb/s to 1,203 Gb/s in steps of
18.4 Mb/s, and the VM and tenant rate field spans 146.9 Mb/s to 2,406 Gb/s in
steps of 146.9 Mb/s.

A queue balance stays between its negative ceiling and its burst, both within
131,068 bytes, so 18 bits hold it with no overflow. A node balance stays within
2,097,088 bytes either side, so 23 bits leave one bit of headroom. The refill
is formed at full width before the cap. For the nodes it may be saturated at
2^22 bytes, which changes no result because no bucket spans more than
4,194,176 bytes from its floor to its burst.

Legal configurations. The configuration checks (below) bound the burst from
below by one maximum demand plus the refill over one tick and one slot, so the
largest legal queue rate depends on the slot length. With the largest burst:

==============  =============  ===========================  ===================================
``slot_shift``  Slot (cycles)  Largest queue rate (B/tick)  Largest queue rate (Gb/s)
==============  =============  ===========================  ===================================
0               512            63,486                       1,166
1               1,024          42,324                       777
2               2,048          25,394                       466
3               4,096          14,108                       259
4               8,192          7,468                        137
==============  =============  ===========================  ===================================

Every node rate up to 16,383 bytes per tick is legal up to ``slot_shift`` 3
with a large enough burst (282,607 bytes at ``slot_shift`` 1). At
``slot_shift`` 4 the node rate is limited to 16,224 bytes per tick. The
fill-time check also requires a node rate of at least (burst + ceiling) / 2^19,
so a VM with the largest burst and ceiling needs a rate of at least 8 bytes per
tick, and a tenant with the largest burst 4. Within these
rules, bursts are legal from 4,096 bytes up to the field maximum at every
level.

Example. A queue at 100 Gb/s needs 5,447 bytes per queue tick. At
``slot_shift`` 1 its burst must be at least 4,096 + 3 x 5,447 = 20,437 bytes,
that is 5,110 units of 4 bytes.

Refill error. Each refill adds rate x (u - t) whole bytes and moves the
timestamp to u, so no fraction of a tick is ever dropped. A bucket that stays
below its burst therefore receives exactly its rate per tick, and the long-run
refill error against the programmed rate is zero. Two smaller effects remain.
A decision sees the refill only up to the start of its tick, so a bucket lags
an ideal continuous one by less than one tick of refill, and this lag does not
accumulate. And the rate is set in whole bytes per tick, so rounding a wanted rate to a
whole step costs under 1% (at most 0.5%) for rates of 100 bytes per tick and
above, that is from 1.84 Gb/s for a queue and from 14.7 Gb/s for a VM or
tenant. Below that the rounding can reach 0.5 / rate, which grows past 1% and
reaches 50% at 1 byte per tick. For example, a queue
wanted at 100 Gb/s gets 5,447 bytes per tick (0.01% off), but a queue wanted
at 100 Mb/s is 5.45 bytes per tick and is set to 5 (91.8 Mb/s) or 6
(110.2 Mb/s). The block then holds the programmed rate exactly in the long run.
Note that the burst check keeps the cap from cutting a busy queue's rate if
the queue is selected within about a tick of the boundary that it waits for,
since the burst has room for the refill that accrues while the queue waits
for its slot and for about one tick more (see Open items, Selection after the
boundary).

Timestamps, sweep and age
-------------------------

Queue timestamps are 8 bits of 512-cycle ticks and wrap every 131,072 cycles,
so the elapsed time of a queue half is correct only while it is refreshed often
enough. Each bank sweeps its 256 queues on a schedule of one queue per 256
cycles, so a round takes 65,536 cycles. The sweep refills both halves of the
word and writes each under the write mask. It skips a half whose direction is
in flight, which its own write-back refreshes a few cycles later. It also
skips both halves of a queue whose state write has passed S1 but not yet
landed. That write replaces the whole word at its S12, and a sweep that read
the word before it would land after it and undo it, so the write stands as the
word's refresh. Reads and configuration-word writes never stop the sweep. A
sweep selected before a configuration-word write refills with the old rate
and burst, and one selected after it with the new ones.

Release 1.0 skipped a queue for every kind of configuration access, from its
acceptance to its S12. A queue-state or configuration read that met the sweep
of its queue left the word unrefreshed, while the sweep index moved on, so the
word's next refresh came a round later. Its age then reached the
131,072-cycle range and the refill since the last refresh was lost. Software
that reads queue states in index order once per 256 cycles would meet every
queue's sweep. Release 1.1 fixes it by ECO on the release 1.0 layout (design
review, row R5-1).

The reference model has no lock and no skip, and needs neither. It keeps
each bucket's time as a whole count of ticks since reset, with no 8-bit
field, so its refill never wraps and its buckets need no refresh. Its sweep
schedule only decides which cycles a bank loses to a forced sweep, and it
applies configuration and state words between cycles, so no access is in
flight when a sweep is counted. The model therefore gives the value that the
block must show whatever its sweep did, and the testbench holds every
queue-state read-back to it at the ports.

The sweep needs the queue's configuration word for the rate and burst, and
the bank's configuration macro has a single port that every candidate reads.
A sweep therefore takes a cycle in which the allocator did not select its bank
(a free cycle). The bank keeps a signed count of sweeps owed against the
schedule, which grows by one every 256 cycles and falls by one with each sweep.
In a free cycle the bank sweeps while the count is above -64, so an idle or
lightly used bank runs up to 64 queues ahead of the schedule. Only when the
count reaches +128, that is after the bank has been selected in every cycle
for at least 128 intervals beyond its lead, does the bank force a free cycle,
and the allocator then passes over its candidate once. Between two sweeps of
one queue there are then at most one round plus 192 intervals, 114,688
cycles, which leaves 16,384 cycles of the 131,072-cycle range for the pipeline
and the write-back of a skipped half, so the modulo difference stays
unambiguous.

A bank that had its lead loses no selection in the first 48,896 cycles (191
whole intervals, since the intervals do not start when the bank becomes busy)
in which it is selected in every cycle. After that it loses one selection in
256 for as long as it stays selected in every cycle. In the worst case (read
candidates only in one bank and write candidates only in another for longer
than 48,896 cycles) the block then gives 255 read and 255 write grants in 256
cycles, 1.992 grants per cycle, against the two per cycle that the throughput
requirement asks for. Forced slots are counted in register 7. The two-bank run
of the main testbench (``+test=two_bank``) stays within the lossless stretch.

The testbench top ``tb/dma_shaper_sustained_tb.sv`` (``make
sustained_two_bank``, about 20 seconds to build and 2 to run) measures the
worst case. It keeps 48 queues of bank 0 busy with one-unit read demands and
48 queues of bank 1 with one-unit write demands, and measures the grants over
the 32,768 cycles (128 intervals) that start when both directions have lost
their first selection at the ports. The run fails below 2,000 grants per
thousand cycles. It also checks that the stretch before the forced sweep gives
two grants in every cycle with no forced slot, that the grants lost in the
window match the forced slots in register 7 to within one per bank, and that
an idle queue in each busy bank is refreshed within its timestamp range. The
run on the release 1.1 RTL fails as expected:

=============================================  ====================================
Figure (``make sustained_two_bank``)           Release 1.1 RTL
=============================================  ====================================
First lost selection, read and write           after 49,141 cycles of traffic
Grants in the first 48,340 cycles              2,000 per thousand cycles
Grants in the 32,768-cycle window              1,992 per thousand cycles
Forced slots in the window (register 7)        256 (128 lost reads, 128 lost writes)
Whole run of 81,609 cycles                     1,996 per thousand cycles, 258 forced
Oldest refresh of an idle queue at read-back   9 queue ticks
=============================================  ====================================

Two schedules have been built so far, and two other designs were weighed
without being built:

=================  ================================  ================  ====================  =============================
Version            Schedule                          Lossless stretch  Loss while selected   Measured
=================  ================================  ================  ====================  =============================
RTL freeze         one queue per 128 cycles, a slot  one interval      one selection in 128  1,984 per thousand cycles
                   forced when an owed sweep waited                                          (``+test=two_bank``, design
                   through a whole interval                                                  review DR-6)
Releases 1.0, 1.1  one queue per 256 cycles, up to   48,896 cycles     one selection in 256  1,992 per thousand cycles
                   64 ahead, forced at 128 behind                                            (``make sustained_two_bank``)
=================  ================================  ================  ====================  =============================

The first weighed design swept through the state macro that the cycle's
candidate does not read. It fails because the sweep also needs the
configuration macro, whose single port the candidate uses. The second replaced
the sweep by age bits per queue half, as the lanes have. It was set aside
because a half untouched for longer than its range would have to be taken as
full, which over-grants a slow queue that was below zero unless the
configuration checks also bound the queue's fill time (see below).

No sweep schedule can avoid the forced slot with the single-port configuration
macro and the 8-bit queue timestamp. Take a bank that is selected in every
cycle and go through every way a queue half can be refreshed:

* Every refresh needs the half's rate and burst, which only the configuration
  word holds, and the candidate of every cycle reads the configuration macro
  in its S1. A refresh without the word would either move the timestamp
  without the refill, which drops rate x elapsed bytes, or leave the word
  alone, so that the modulo difference wraps after 256 ticks. Only a half at
  its burst or with a rate of 0 is safe without a refresh, and the bank cannot
  tell such a half from its state word, whose 32 bits (length, time, balance)
  have no spare bit.
* The candidate's own configuration read serves its own queue only. Its S3
  refill already computes both halves of the word, so the write-back could
  write the other half along with its own, in one masked write at S12. That
  would refresh queues that are selected, but never an idle one. The macro
  returns one word per cycle, so the read cannot serve another queue.
* A write-back writes the candidate's own queue, which is refreshed already.
* A configuration access takes an allocator slot of the bank, so it is itself
  a lost selection.

An idle queue below its burst is therefore refreshed only in a cycle that the
bank takes from the allocator, and it needs one refresh in every 255 ticks
(130,560 cycles) to keep the modulo difference exact. A bank with one busy
queue can hold 255 such queues, so any schedule must take at least one slot
in 512 cycles from a bank that stays selected, which leaves at most 1.996
grants per cycle. Release 1.1 takes one in 256, because it sweeps a round in
half of the range and keeps the other half for its lead and lag, which buy the
48,896-cycle lossless stretch. A schedule without them would lose half as many
selections, from the first interval on, and would still miss the
requirement.

Removing the slot needs a change beyond the schedule, and we see two:

* Age bits per queue half with a fill-time check for queues. A half whose
  two-bit age (in epochs of 2^15 cycles) has reached 3 has been untouched for
  more than half of its range and is taken as full, and the bank sweep goes
  away. As in the lanes, this is exact only if the configuration checks keep
  (burst + ceiling) / rate at or under 128 queue ticks. At the smallest burst
  of 4,096 bytes that raises the lowest legal queue rate from 1 to 32 bytes
  per tick (from 18.4 Mb/s to 588 Mb/s), a change of the legal configurations
  and so of the interface. It costs 3,072 flops and roughly 8,000 cells of
  counters, clears and read multiplexers (planned estimate), which takes the
  block past the roughly 110,000 synthesized cells that sign-off fits on the
  build machine in one level. The macros stay as they are, and the timing risk
  is small, because the age is read next to the state word.
* A second port for the sweep. A second copy of the configuration macro in
  each bank, written together with the first as the lanes' two VM
  configuration copies are, would give the sweep its own configuration read.
  The sweep would still need a read and a write of the state macro that holds
  the idle queue, and the candidate and its write-back take both ports of that
  macro whenever the busy and the idle queue share it (same ``index[7]``), so
  the state macros would need a second port as well. The ASAP7 fake macros
  have no such memory, and three more 256x128 configuration macros alone add
  12,640 um2 to the 10,065 um2 of macros today, which the frozen outline
  cannot hold.

Neither fits a release built on the 1.x outline, and the forced slot stays an
open item.

The lanes have no sweep. At full rate a lane receives a candidate in every
cycle and each one uses the single port of the VM configuration macro, so a
lane sweep would never find a free cycle, and forcing one would cost a grant at
any number of banks. Each VM and tenant instead has a two-bit age in flops
(1,280 flops for both lanes). The age is cleared when the node's state word is
written and counts age epochs (every 2^24 cycles, 14.3 ms) up to 3. A node
whose age is 3 has been untouched for more than 2^25 cycles, half of its
timestamp range, and is taken as full if its rate is not zero. The fill-time
check keeps (burst + ceiling) / rate at or under 2^19 node ticks (2^25 cycles),
so even a VM that borrowed down to its ceiling is full by then, and the full
value is exact. Because a legal node is full by its own refill well before
its age reaches 3, the age rule only shows at the ports once the node's
timestamp has wrapped, 2^26 cycles after its last write. The testbench top
``tb/dma_shaper_age_tb.sv`` (``make age``, about 67 million cycles and eight
minutes, too long for the sign-off bench) runs that case for a VM and a tenant
in each lane, and the lane's own testbench (``make lane_unit``) drives the
epochs directly.

Hold rule
---------

Without a hold, a large demand can starve behind small ones. Take a tenant
with a burst of 64 units that refills 32 units per slot, a queue asking for 64
units and a hundred other queues that always have 1-unit demands. The small
queues take each slot's 32 new units as they arrive, so the tenant never holds
64 and the large demand is refused forever.

A VM or tenant therefore holds for one queue at a time. While it holds for
queue q, it refuses another queue's candidate for the hold unless it can pay
that candidate together with q's demand, or the candidate's demand is longer
than q's and the node can pay it (both below). The hold ends at q's next
decision at that node, granted or refused, and q may take it again in that
decision. A candidate takes the hold only in a decision in which its own
queue level passes, the node cannot pay it and the other node does not refuse
it for a hold (the joint takeover below aside), and then in two cases: the
node holds for no other queue, or it holds for a shorter demand than the
candidate's. In the second case the longer demand takes the hold over,
although the candidate itself is still refused in that decision. A candidate
that both its VM and its tenant refuse for tokens takes both holds. Without
that, a VM and a tenant with the same rate and burst refuse together every
time, no hold ever forms, and small demands starve a large one as in the
example below. Where both nodes hold for other queues, the same one or two
different ones, and the candidate's demand is longer than both held demands,
it takes both over in one decision. Each node would otherwise refuse it for
its own hold, neither takeover could happen, and short demands holding the
two nodes would starve the long one again (design review, R10-4). Two nodes
cannot hold for two queues that block each other, because a candidate
refused for a hold at one node takes the other only in that joint takeover,
where it takes both. The interface document, section Hold against
starvation, gives the exact rule.

The takeover is needed because small demands can also win the hold. In the
example, a 1-unit queue that the tenant alone refuses takes the hold first. If
the hold then passed only between queues that found the node free, the small
queues would keep handing it to each other, and the 64-unit demand would still
never be granted. With the takeover, the 64-unit demand takes the hold at its
next decision. From then on the tenant pays the other queues only from what it
holds beyond 64 units, so its balance reaches 64 units within two slots and
the demand is granted. A shorter demand can in turn wait behind a series of
longer ones, which is the price of the rule. The hold fields
(``hold_valid``, ``hold_queue``, ``hold_length``) are part of the node's state
word and are forwarded with the balance. A state write replaces them.
``+test=hold`` runs the example with 4 KiB and 64-byte demands.

A node that holds for another queue pays a candidate that it can pay together
with the held demand, that is once its balance reaches ``L + H - C``, with
``L`` the candidate's length in bytes, ``H`` the held demand's and ``C`` the
VM's ceiling (0 for a tenant). The balance left after that payment still
covers the holder's demand, so the node keeps saving up for it. For example,
a tenant that holds for a 64-unit demand pays 2-unit demands of other queues
while its balance is at least 4,224 bytes, and keeps 4,096 bytes for its
holder.

Where the candidate may share the holder's VM, a tenant asks the same of
that VM: the VM must also reach ``L + H - C`` with the tenant's ``H`` and the
VM's own ceiling. Without that term the holder's siblings would spend their
VM's refill while the tenant saves up. A slow VM could then never reach the
holder's demand, and the holder would take the VM's hold, give up the
tenant's, and lose the tenant's savings to other VMs, slot after slot (design
review, R10-2). A candidate of another VM spends nothing that the holder
needs beyond the tenant's bytes above ``H``, so the tenant pays it once
``T >= L + H``, however poor its VM. Asking every candidate's VM would leave
the tenant refusing the demands of VMs below ``L + H - C`` while it saves up,
and the tenant could reach its burst and lose refill while they wait (design
review, R11-1).

The tenant's hold names the holder's queue, not its VM, and a record of the
holder's VM per tenant would take a register file of its own in each lane
(design review, R10-3). The node state words carry the link instead, in their
three top bits. A tenant's hold epoch counts its holds, 1 to 7, and steps at
each take; the VM whose queue takes the tenant's hold is written with the new
epoch in the same decision. While the tenant holds, the holder's siblings
keep that epoch in their VM's word at each decision, as does any other VM
whose epoch equals the tenant's; any other VM's decision clears its epoch,
so the tenant asks the VM term where the VM's epoch equals its own. The rule
errs only towards asking: a VM whose stale epoch the tenant's comes round to
after seven more takes before the VM's next decision, or whose epoch from
another tenant equals its new tenant's, is asked at each decision until the
tenant's next take or the end of the tenant's hold. State writes keep the
link wherever they leave it true. A VM's state write keeps the VM's epoch,
which describes the tenant's hold and not the VM's own. A tenant's state write
keeps the tenant's epoch where the word written holds for the same queue as
the tenant, as a read, change and write of the balance does, and otherwise
sets it to 0, for which the tenant asks every VM until its next take; at
bring-up, when no hold stands, this costs nothing. Both macros are therefore
read for a state write as for a candidate, and the written word takes its
epoch, and the tenant its hold to compare, from the newest write on the way,
as a decision does (design review, R11-2 and R11-3). The interface document,
section Hold against starvation, gives the exact rule.

A tenant refusal that only the VM term causes gives the tenant a deficit of
0 or less, so the queue waits the pacing floor and not the VM's exact wait.
The VM terms keep ``H - C`` for the holder, so a holder whose queue must
borrow, which needs ``V >= L``, is not protected by them.

A node also pays a candidate whose demand is longer than its holder's if it
can afford it. In both cases it keeps its hold for the same
queue. Refusing such a candidate would leave the node's tokens unspent while
demands that it can pay wait, and its bucket could reach the burst and lose
refill, for instance while the holder waits to be selected after its
boundary. After a longer payment the holder waits for the refill, as a
shorter demand can wait behind any longer one.

A configuration write can move a queue to another VM, or a VM to another
tenant. The holder then decides at its new parents only, and a hold left at
an old parent would refuse that node's other queues for good. The
configuration unit therefore reads the word that a queue or VM configuration
write replaces, and compares the parents. A queue configuration write that
moves the queue to another VM ends every VM and tenant hold in both lanes, and
a VM configuration write, which is written to both lanes in one slot, ends
every tenant hold of each lane in which it moves the VM to another tenant. A
write that keeps the parent, such as a rate update, ends no hold, since
software may update rates often and every ended hold gives the small demands
another turn ahead of a large one (design review, R9-6). The bank signals a
moving queue configuration write in step with S7 of the write's slot, and each
lane its own moving VM configuration write, so the holds end at the write's
S8, which every candidate that read the old word has passed. The lane then marks every node, and the next slot that writes a
node takes the mark in S8. A decision then finds the node holding for nobody
and writes it back so, and a state write writes its own word. Slots behind it
see that write-back. A state read of a marked node shows ``hold_valid`` 0.

Deferral and calendar
---------------------

A refused candidate's wait is the largest over its refusing levels. A level
that is short by a deficit of ``D`` bytes and refills ``r`` bytes per tick of
its own can pay after ``m = ceil(D / r)`` ticks, counted from the tick to
which the decision refilled it (the queue tick of S3 for the queue level, the
node tick of S9 for the VM and tenant). The queue is inserted in S12 into slot
``(current + wait) mod 8`` of its bank's calendar for that direction, with
``current`` the slot at the insert, and the wait is the fewest slots whose
boundary falls at or after that tick. With ``p`` the level's ticks from the
start of the current slot to the refill tick (-1 when the slot began between
the refill and S12) and ``n`` the slot's length in the level's ticks, the wait
in slots is ``min(7, max(1, ceil((m + p) / n)))``. So the queue never comes
back before the refill can pay it, and comes back in the first slot in which
it can.

For example, a queue at 1,000 bytes per tick that is 4,000 bytes short can pay
after m = 4 queue ticks. At ``slot_shift`` 1 (n = 2) it waits 2 slots when its
S3 falls in the first tick of the slot that holds S12 (p = 0) or in the tick
before that slot (p = -1), and 3 slots when S3 falls in the slot's second tick
(p = 1), since ceil(5 / 2) = 3. A tenant at 300 bytes per node tick whose
balance is 1,000 bytes when it refuses a 4 KiB demand is 3,096 bytes short and
can pay after m = 11 node ticks. At ``slot_shift`` 1 (n = 16) it waits 1 slot
when S9 falls in the slot's first six node ticks or before the slot (p from -1
to 5), and 2 slots otherwise.

The lane forms the wait with compares alone. The wait exceeds ``k`` slots
exactly when ``D + p x r`` exceeds ``k x n x r``, so no division is needed.
The node prepares a reach in bytes, ``L + H - C + p x r``, and one slot's
refill, ``n x r``, in S8 and S9, and in S10 compares the reach less the
decided balance with one to six slots' refill. The queue level does the same
with its deficit in S9. Each compare sets one bit of a step code, and the
decision combines the levels' codes.

The deficit at a VM or tenant counts the demand that the node holds for and
the ceiling. When the node holds for another queue after the decision (it
refuses the candidate for a hold, and the candidate does not take the hold
over), the deficit is ``L + H - C - balance``, where ``H`` is the held
demand's length, ``C`` the node's ceiling (0 for a tenant) and ``balance`` the
decided balance, refilled and capped at the burst. At a balance of
``L + H - C`` the node can pay both demands, and it passes the candidate there
while the hold stands (see Hold rule). A tenant that refuses only because the
candidate's VM, where it may be the holder's, is below its own ``L + H - C``
gives a deficit of 0 or less,
so the queue comes back after the pacing floor (below) and is decided again.
Otherwise the deficit is
``L - C - balance``. A queue refused only for a hold therefore comes back once
the node can pay both demands, not after one slot. If the tenant of the
example above holds for a 4 KiB demand of another queue, which keeps the hold,
the deficit is 7,192 bytes and m = 24, so the refused queue waits 2 slots when
S9 falls in the slot's first nine node ticks or before the slot, and 3
otherwise (before pacing, below). The wait does not look at the burst, so
where ``L + H - C`` is above it the queue comes back when the refill would
have paid both demands, and is refused again while the hold stands unless
its demand is longer than the held one. A node that does not refuse the
candidate gives no wait. The queue level keeps ``L - balance``, which is
longer than needed when the queue borrows, so a borrowing queue may wait a
slot or two more than it must.

A level whose rate is 0 (which includes every word left as reset) or 1 to 16
bytes per tick always gives 7 slots. The queue level tests its rate, and the
VM and tenant levels their inverse (0 or the saturated 16,383), which the
configuration checks keep in step with the rate. A wait longer than seven
slots also ends at 7. Such a queue returns after seven slots, is refused again
if its level still cannot pay, and costs one selection of its bank per seven
slots. For the rates of 1 to 16 bytes per tick the burst checks ask for room
for seven slots of refill, so that the bucket does not cap while the queue
waits if it is selected within about a tick of its boundary (see
Configuration checks, and Open items, Selection after the boundary).

Retry pacing
~~~~~~~~~~~~

Deferred queues that were refused by the same VM or tenant compute their waits
from the same balance, so without pacing they wake in the same slot. The node
can pay one of them, perhaps a few, and refuses the rest again, each refusal
taking a selection from other tenants. The review case of 384 deferred queues
of one throttled tenant lost 3 of every 8 read selections this way (1,625
grants per thousand cycles, ``make storm`` at the RTL freeze).

A herd shows itself by the hold: the first of them that the node refuses for
tokens takes the hold, and the node refuses the rest for that hold. Such a
refusal, for a hold that stays with another queue after the decision, is
paced. The queue that holds the node after the decision is not paced and keeps
its exact wait, so pacing never delays the payment that the node holds for,
and a demand that the node can pay together with the held one, or a longer
one that it can pay, is granted when it comes. At a tenant, a candidate whose
VM is not the holder's is refused for the hold only while the tenant is below
``L + H``, so the tenant paces no demand that it could pay along with its
holder's; a candidate of the holder's VM is refused for the hold as well
while that VM is below ``L + H - C`` (Hold rule). A refusal for tokens alone is
not paced, nor is a takeover, so a throttled node without a herd behaves as
it would without pacing. Each lane counts paced refusals since the start of
the slot in which their S10 falls (``c``, saturating at 31), and a paced
refusal waits at least ``min(7, 1 + (c >> 2))`` slots, ``c`` taken before the
count steps. A decision that is paced at both nodes steps the
count once. The first four paced refusals of a slot keep their exact waits (if
those are at least one slot), the next four wait at least 2 slots, and from
the 25th on every paced refusal waits 7. A herd is spread over the next seven
slots with most of it at 7. The count is shared by the lane, so while one
node's herd keeps it high, the queues that another node refuses for its hold
wait 7 slots as well. That node's holder keeps its exact wait, and the node
is still paid at its rate if the holder is selected within about a tick of
the boundary that it waits for (see Open items, Selection after the
boundary). Its other queues take turns more slowly. Refusals at the queue
level are not paced, because a queue's wait comes from its own bucket and no
other queue shares it.

Worst-case retry load. Take ``N`` deferred queues of one direction that are
all refused again whenever they return, and ``R`` of them returning per slot.
Of the ``R`` paced refusals of a slot, four wait 1, four wait 2 and so on up to
four at 6, and the rest wait 7, so ``N = 21 x 4 + 7 x (R - 24)``, that is
``R = (N + 84) / 7`` per slot, as an average over seven slots. The returns
are not spread evenly: a herd that settles at 7 slots comes back mostly in one
slot of the seven, and that slot loses up to three times the average. Exact
waits that are longer only lower ``R``. Refusals that are not paced (the
holder, a takeover, a queue refused by its own bucket, a node refusing for
tokens alone) come back only once the refill since their decision can pay
them at every refusing level, or after 7 slots (rates of 0 to 16 bytes per
tick, waits beyond seven slots), which is within the same bound.
Each return costs one selection of that direction, so a direction loses
``R / (512 x 2^slot_shift)`` selections per cycle:

=========  ======  ==============  ================  ============================  ============================
Banks      N       ``slot_shift``  Slot (cycles)     Retry load per direction      Grants per cycle, one / both
                                                     (selections per cycle)        directions deferred
=========  ======  ==============  ================  ============================  ============================
3          768     0               512               0.238                         1.76 / 1.52
3          768     1               1,024             0.119                         1.88 / 1.76
3          768     2               2,048             0.059                         1.94 / 1.88
8          2,048   1               1,024             0.297                         1.70 / 1.41
8          2,048   2               2,048             0.149                         1.85 / 1.70
8          2,048   3               4,096             0.074                         1.93 / 1.85
=========  ======  ==============  ================  ============================  ============================

The grants per cycle assume that the other queues of the block offer one read
and one write candidate in every other cycle, so the figure is the bound that
the pacing leaves, not a measured rate. At three banks the reset value
``slot_shift`` 1 keeps 1.8 grants per cycle with every queue of one direction
deferred, and ``slot_shift`` 2 with every queue of both directions deferred. At
eight banks the same needs ``slot_shift`` 2 and 3. The storm runs (below)
measure the one-direction cases at three banks.

Calendar
~~~~~~~~

The calendar of a bank is one 64x64 macro addressed by
``{direction, slot[2:0], word[1:0]}``, where each word holds 64 queue bits. At
each slot boundary the bank drains the current slot's words into the ready
bitmap. A word that held only one queue would be drained again when the slot
index wraps, eight slots later, and the queue would be offered with no demand.
Each of the 64 words therefore has a drained flag in flops. A drain sets the
flag, a drain of a flagged word reads it as empty, and the next insert writes
the whole word with only its own bit set and clears the flag. Other inserts set
their bit under the write mask. No pass is needed to clear drained words, and
no word is drained twice.

Slot length. A slot is ``512 x 2^slot_shift`` cycles, with ``slot_shift`` in
register 1 (0 to 4). It resets to 1, that is 1,024 cycles (0.87 us), and the
longest wait is then 7,168 cycles (6.1 us). A shorter slot wakes queues closer
to their refill and needs smaller bursts, but retries cost more per cycle (see
the table above). A longer slot cuts the retries, but the burst check then
limits the queue rate, to 137 Gb/s at ``slot_shift`` 4. We chose 1 because it
keeps queue rates up to 777 Gb/s legal with a moderate burst (20,437 bytes for
100 Gb/s) and meets the workload target with one direction entirely deferred.
The configuration checks use the ``slot_shift`` in force at the time of each
write, so software sets it before any configuration.

Storm runs. The testbench top ``tb/dma_shaper_storm_tb.sv`` (``make storm``)
has three runs, each with 16 queues per bank of a second tenant that has ample
tokens and one-unit demands in both directions, and each must reach 1,800
grants per thousand cycles over fourteen slots, after seven slots of settling,
since the pacing bound is an average over seven:

==============  ==============================================================
Run             Deferred population (read direction, 4 KiB demands)
==============  ==============================================================
``tenant``      384 queues of one tenant that refills one demand per slot
``vm``          384 queues of one VM that refills one demand per slot, under
                a tenant with ample tokens
``all``         720 queues of one tenant, every read queue that the second
                tenant does not use
==============  ==============================================================

The ``all`` run defers 720 and not 768 queues because the second tenant needs
queues of its own in every bank to offer the rest of the read traffic.

Configuration checks
--------------------

``shaper_cfg`` refuses a configuration write (status ``REFUSED``, counted,
nothing written) whose burst is too small to pass one maximum demand or to hold
the refill that accrues while a deferred queue waits, and a node whose fill time
exceeds half of its timestamp range. The exact rules are in the interface
document, section Configuration words. In short, with ``S = 2^slot_shift``:

* Every burst is at least 4,096 bytes, because a smaller one could never pass
  a 4 KiB demand and a hard tenant would then block every such demand below it.
* A queue burst is at least ``4096 + rate x (1 + S)`` bytes, so a full bucket
  holds one maximum demand plus one tick and one slot of refill. For a rate of
  1 to 16 bytes per tick, whose waits are always 7 slots, it is at least
  ``4096 + rate x (1 + 7S)``.
* A VM or tenant burst is at least ``4096 + rate x (1 + 8S)`` bytes, and at
  least ``4096 + rate x (1 + 56S)`` for a rate of 1 to 16 bytes per tick.
* A node with a nonzero rate must fill from its floor to its burst within
  2^19 node ticks: ``burst + ceiling <= rate x 2^19`` for a VM and
  ``burst <= rate x 2^19`` for a tenant, which never borrows.
* The inverse must be ``min(16383, floor(2^18 / rate))``, and 0 for a rate of
  0, at every level. The waits are formed from the rate, and only the VM and
  tenant levels read the inverse, to find the rates of 0 to 16 bytes per tick
  (inverse 0 or 16,383) that wait 7 slots. The check keeps that test in step
  with the rate, on which the burst checks above rest.
* ``slot_shift`` (register 1) can be written only until the first
  configuration word is written after reset, because every burst check above
  depends on it and a longer slot would otherwise let accepted buckets cap.
  A later write of register 1 is refused.

Without the second rule a queue set to 100 Gb/s with a 4 KiB burst would be
accepted, but each 512-cycle tick would add 5,447 bytes to a bucket capped at
4,096, so the queue would run at about 75 Gb/s.

Throughput
----------

The block grants one read and one write per cycle whenever ready queues of both
directions sit in two or more banks, including grants to one VM or tenant in
consecutive cycles. A selection is lost, or turns into no grant, in these
cases:

* A refused candidate, including a queue re-deferred after seven slots and a
  queue refused for a hold.
* A forced sweep slot, none in the first 48,896 cycles in which a bank is
  selected in every cycle, and one in 256 after that.
* A paced retry of a deferred queue, bounded as in the section Retry pacing.
* A configuration access, which takes an allocator slot of its bank or lane.
* A grant FIFO without credit, when an engine holds ready low.

The sustained workload must reach 1.8 grants per cycle (1,800 per thousand
cycles), measured by the testbench run ``+test=workload``. At six banks that
run gave 1,956 grants per thousand cycles. The three-bank figure is not yet
measured. The rate does not depend on ``NUM_BANKS``, because ready queues in
two banks are enough for one read and one write grant per cycle.

Reset and memory initialization
-------------------------------

``rst_n`` is asynchronous at the pin. It passes a two-flop synchronizer
(``sync_2ff``), a root register and one register per unit, and every register
takes the reset synchronously, because the ASAP7 scan flops have no
asynchronous reset. The clock must run during reset. A gated register that
takes the reset has the reset in its gate's enable, and gated data registers
take no reset, because the valid bits that qualify them do.

The reset acts four edges after the first edge that samples ``rst_n`` low.
At that edge the units' registers are cleared, and from it until the memory
initialization ends the demand and request ready outputs and every valid
output are low, so no port accepts a transfer while the logic behind it is in
reset. A transfer that moves in the three cycles before that edge is lost with
the rest of the state. The interface document, section Reset, gives the edges
at which the ready outputs fall and rise.

The minimum reset length is 8 cycles of ``clk``. The synchronizer and the
tree delay the pulse by four edges but do not shorten it. An 8-cycle pulse is
sampled low by at least seven edges even when both of its ends fall close to
an edge, so every unit sees at least seven cycles of reset. Every register
needs only one, gated ones included, because their gates open in the same
cycle. Every pipeline, FIFO, bitmap and handshake register is then clear,
because none of them holds state outside its own flops, and the memories are
cleared by the initialization that follows. The rest of the eight cycles is
margin.

After reset, ``shaper_reset`` writes zero to every memory word in 256 cycles,
with all 22 macros written in parallel and addresses beyond a macro's depth
skipped. The testbench run ``+test=reset`` resets the block in traffic and at
the minimum length from a random point, and makes an access in the first
cycle after initialization ends.

Clocks, modes and scan
----------------------

There is one clock, ``core_clk`` on ``clk``, and no asynchronous clock. The only
asynchronous input is ``rst_n``. The constraints have two modes:

==========  ===========  ===================================================
Mode        Period       ``scan_en``
==========  ===========  ===================================================
``func``    851 ps       held at 0
``shift``   10 ns        free, timed as a port at 40% of the period
==========  ===========  ===================================================

``scan_en`` is left free in ``shift`` because a clock gate whose test enable is
held at 1 passes no edge in the timer, and the registers behind it would go
untimed. Every flop except the first stage of the reset synchronizer is a scan
flop, and the section Scan gives the chains.

Clock gating uses ``clock_gate`` on each bank's and lane's pipeline and bitmap
registers, with the test enable on ``scan_en``. Where a gated register takes
the reset, the reset is part of its gate's enable. The RTL instantiates an
``ICGx2`` cell, which the layout's repair sizes for its tree: release 2.0
has 148 gates, 115 ``ICGx8DC``, 19 ``ICGx6p67DC`` and 14 ``ICGx5p33DC``, all
SLVT (run 26).

Clock gating
------------

The RTL's 148 gates sit in the banks and the lanes. In release 2.1 the other
units had none, and 5,947 of the 21,621 registers took every clock edge (run
31). The registers draw 15.55 mW of internal power on the sustained workload,
of which 15.08 mW is the clock pin: an ``SDFHx1`` takes 1.25 fJ a cycle at its
clock pin with its data steady, and its data adds little (0.47 mW over all
registers, from the sign-off's per-instance power and activity with the kit's
TT tables at each pin's own clock slew). The 5,947 free-running registers drew
8.98 mW of it, and most of them hold their value in most cycles, so release 2.2
lets synthesis turn their enables into clock gates.

We ran the sustained workload on a synthesized netlist with gates on every
enable of four bits or more, and counted at each gate the clock edges at which
it was open (``scripts/gate_activity.py``). The gates were open in 10.6% of
the edges, weighted by bits, but 19 of the 395 were open in more than half of
them: the configuration response word (nine gates, always open), the grant
FIFO's port entries and the banks' lock groups. A gate costs 2.86 fJ a cycle
when open and 1.50 fJ when closed (``ICGx2``, LVT, TT, its clock pin
included), and each closed cycle saves 1.72 fJ a register (the clock pin and
its share of the leaf buffer and wire), so a gate pays from two registers at
10% open and from five at 70%. Those 19 gates and every port register stay
free. The port registers are left free because their clock must stay within
20 ps of each other (see Clock tree), and a gate adds a branch that the tree
builder balances only coarsely. The reset synchronizer and the reset logic
stay free as well.

===================  =========  ==========  ==========  =======  ==========  ==========  ========
Unit                 Registers  RTL gates   Free, 2.1   Gates    Gated bits  Free, 2.2   Open
===================  =========  ==========  ==========  =======  ==========  ==========  ========
Each bank            3,193      2,338       855         82       644         211         5.3%
Each lane            4,634      4,330       304         5        64          240         0.6%
Configuration        2,043      0           2,043       98       1,348       695         3.5%
Each ingress         122        0           122         10       84          38          16.1%
Crossbar             362        0           362         0        0           362         none
Allocator            63         0           63          0        0           63          none
Timebase             38         0           38          0        0           38          none
Reset                24         0           24          0        0           24          none
All                  21,621     15,674      5,947       374      3,576       2,371       5.0%
===================  =========  ==========  ==========  =======  ==========  ==========  ========

Open is the bit-weighted share of clock edges at which the unit's gates were
open on the sustained workload, measured on the synthesized netlist with the
chosen gates (``make gate_activity``). The crossbar, the allocator and the
timebase load their registers in every cycle or have no enable of four bits
that synthesis can use. On these figures the gates save about 6.9 mW of clock
power and cost 0.7 mW of their own, about 6.2 mW at TT. The estimate leaves
out the enable logic and the tree above the leaves, and assumes ``ICGx2``
gates.

The gates are ``ICGx2`` cells, as in the RTL, and synthesis needs at least four
bits behind one. Synthesis ties their test enable low, and the scan stage
moves it to ``scan_en``, as the RTL's gates have it, so that shift clocks every
register; the scan shift simulation runs through every chain on the final
netlist. The registers have synchronous resets, and where a gated register
takes the reset, the reset is part of its gate's enable, so reset clocks it.
Equivalence holds the gates by the hints that synthesis writes: the checker
proves the synthesized and the final netlists equal to the RTL with
``scan_en`` at 0.

A gate stands ahead of its own small tree, so its clock comes earlier than its
registers' by that tree's delay, and its enable must meet the gate's setup of
about 50 ps at SS (35 to 52 ps for slews of 10 to 40 ps) against that earlier
edge; its hold is negative (-13 to -21 ps at FF and SS). The timer checks both
as the gate's own setup and hold, and the repairs treat them as any other
endpoint. The tree builder sizes the gates by load while it balances the
branches behind them, and it is given the LVT gates from ``ICGx2`` to
``ICGx5`` alone (0.28 to 0.32 um2). Left free, it made every gate an SLVT
``ICGx8DC`` (0.70 um2), the RTL's too; gates sized down after the trees came
about 30 ps after the free-running registers of their region (run 33), since
the tree builder had balanced the branches for the larger gates.

The equivalence check proves what the gates do with ``scan_en`` at 0, but not
that an enable carries the reset: with one gate's reset term cut, the checker
gave no answer within its 1,800 s budget, which counts as a failure but points
at nothing. The bench's reset test, run on the gate-level netlist from an
unknown start, reads back the registers that the reset must clear, and it
fails on that netlist (register 16 reads ``0c`` after the reset). ``make
reset_bench`` runs it on the final netlist, and ``make reset_bench_mutant``
makes the fault in the synthesized netlist and passes only where the test
fails. The scan shift simulation fails where a gate's test enable is not on
``scan_en``, because shift then misses the registers behind it.

Clock tree
----------

The clock enters at north center, at ``x`` = 120.48 um on M5. B1's calendar
stands west of its configuration macro, as in B0, so the 11 um channel between
them lies under the pin, and the trunk buffer (an SLVT ``BUFx16f``) stands in
that channel within about 2 um of the pin. The port thus drives only the
buffer's input and a few um of wire, and the buffer drives the trunk. In
release 2.0 the configuration macro stood under the pin, the trunk buffer sat
in the first rows below it, and about 87 um of M5 wire ran from the pin over
the macro with no buffer and no rule. The trunk runs down the channel to the
die center and along the channel between the north band and the south part.
That bar feeds three node buffers, one under each column of regions, and each
node feeds the taps of the bank tile above it and of the lane or center below
it: one tap per unit region (see Unit regions), six in all. Each tap stands at
the centroid of its region's clock sinks and drives a local tree built by the
tree builder over the registers, clock gates and macro clock pins of its
region alone, so no leaf crosses a region border. The port's net, the trunk,
the bar and the node nets keep twice the normal spacing on every clock layer
(M4 to M7). The plan asked for double width as well, but M6 and M7 allow
widths of 32, 160 and 288 nm and up and no 64 nm, and a rule of twice the
width was drawn at the least width without its spacing.

The trunk, node and tap buffers are placed by script and then held in place,
because the tree builder pulled the trunk buffer toward its loads. The gated
nets get their trees first and the tap nets second, so the tree builder
counts the time behind each clock gate and hangs the gate that much higher.
Built in one call, the gated registers came 40 to 160 ps after the free-running
ones.

Cells are chosen by load. After both trees are built, every leaf of the
local trees becomes the smallest LVT buffer from ``BUFx6f`` to ``BUFx16f``
that keeps the slew at its output at 45 ps or less at SS; in run 30 that is a
``BUFx6f`` for 1,509 of the 1,512 leaves. The clusters hold up to 24
registers, and the tree builder aims at 48 ps at SS (about 35 ps at TT, where
sign-off allows 60 ps). The inner levels are SLVT (``BUFx8``, ``BUFx12f``,
``BUFx16f``), picked by load. With LVT inner levels the latest register came
at 377 ps at SS (run 27), too near the bound. The tree's cells are held
against the repairs that follow it: the setup repair had swapped 1,045 leaves
to SLVT ``BUFx12f`` in run 27, and the tree builder draws SLVT ``BUFx12f``
leaves on the gated nets whatever cells it is given, which is why the leaves
are sized afterwards. In release 2.0 the tree had 1,023 SLVT ``BUFx12f``
leaves of about 15 registers each at 33 ps, and every gated tree got an SLVT
``BUFx16f`` root. Each SRAM clock pin hangs on a buffer of its own, the
smallest LVT buffer from ``BUFx6f`` to ``BUFx16f`` that keeps the slew at its
one or two macro clock pins under 45 ps at SS (a ``BUFx16f`` each in release
2.0), fed from a net one to three levels above the nearest free-running leaf
of its own region, so each macro and its output registers see about the same
edge. The trunk and the three nodes stay SLVT
``BUFx16f``: they drive the 90 um trunk and the 160 um bar.

The taps are balanced twice. After the tree, on globally routed wires, every
early tap gets smaller tap cells and delay buffers ahead of it until the six
regions' means agree within a few picoseconds; a region with port registers
(the two lanes and the center) is balanced on its port registers' mean, and
the banks on all their registers. The global router's estimate is not the
extracted delay, though: in run 27 it ranked the read lane latest where
extraction put it 20 ps early. So the hold stage, on the routed design, steps
all six taps once more on extracted wires, with trim buffers and tap cells,
until each region comes within 3 ps of the latest, routing the touched clock
nets again at each step. Before that trim, a port register whose leaf lands
more than 6 ps from its region's port mean moves to the ungated leaf within
25 um whose registers lie nearest that mean, since the tree builder balances
a region's leaves only coarsely (in run 53 one such register lay 11.7 ps
late and the port registers spread over 21.6 ps). In release 2.1 only the lanes and the center were
trimmed there, and the banks stayed where the router's estimate put them: the
sign-off's skew over the whole tree went from 31.6 ps in release 2.0 to 65.4
ps at SS (run 31), and the mean over all registers, from which the port
budgets count, came 12 ps before the port registers' mean (276.3 against
288.5 ps). A trim on extracted wires comes after the hold repairs, so it does
not remove hold buffers by itself; it brings the reference latency to the
port registers, and the hold stage then mends on extracted wires any endpoint
that the moved taps leave under 4 ps. In release 2.0 the taps were balanced on
placement estimates and on all registers, and the port registers spread over
20.1 ps at SS at their rising edge (24.4 ps with the later of the two edges,
run 26).

Insertion delay to every flop and macro clock pin must stay at or under 380 ps
at every corner and mode. The port registers, which are the registers that
the ports of the DMA engines and the management fabric reach through any
logic (365 of them), must spread by at most 20 ps at SS, taken at their
active, rising edge, from which the port budgets count. ``make check_clock``
fails above either bound, and takes the later of the two edges for the
insertion bound. The plan's first estimate of 260 to 290 ps at SS was low (design
review, R6-9): the trunk and H-tree take about 130 ps and a local tree of five
to seven levels about 200 ps. The measured figures of the release are in the
integration notes, section Clock and reset.

The demand and grant registers of each direction sit in its lane's region
and hang on the lane's tap, the tap nearest their pins. The configuration port
registers belong to the configuration unit in the center and hang on the
center's tap, which is not the tap nearest the north pins. Port delays are
counted from the mean clock arrival over all the registers (the sign-off's
``at_mean_arrival``, a reference pin after the tree), because the NIC's clock
spine balances this block against the DMA engines and the engines launch
that much later than the ``clk`` pin. A port register's skew against that
mean comes straight out of its port budget, which is why the port registers
are balanced against each other and the taps against each other.

Scan
----

There are 12 chains, two in each unit region, and no chain leaves its
region. Chains are stitched after the clock tree, once every flop has its
leaf. Within a region the leaf nets are visited along a serpentine of 10 um
strips over their drivers, and the flops of one leaf are taken one after
another, nearest first, so that neighbours in a chain share a leaf or sit on
the next one. The region's order is then cut into two chains of equal length.
The chains are therefore not all of one length:

=============  =====  =================  ============================
Region         Flops  Chains             Flops per chain
=============  =====  =================  ============================
B0, B1, B2     3,193  2 each             1,596 and 1,597
Read lane      4,756  2                  2,378
Write lane     4,756  2                  2,378
Center         2,529  2                  1,264 and 1,265
=============  =====  =================  ============================

The longest chain sets the shift time, 2,378 cycles (23.8 us at 100 MHz) a
pattern against 1,802 for 12 equal chains over the die. We accept the longer
shift to keep every chain in one region and on its region's leaves. A chain
ends at its port through an AND with ``scan_en``, as in release 1.x.

A chain link between flops on one leaf has little skew and about 14 ps of
hold slack at FF before any buffer: the scan flop's clock-to-QN is about 32 ps,
the SI hold time up to 10 ps and the hold uncertainty 8 ps. The shift mode is
therefore repaired to its own hold margin of 8 ps, which covers the 6 ps that
hold moved between global routing and sign-off in layout run 10. The scan-in
pins are timed in the functional mode too, where ``scan_en`` holds their mux
off, and the functional repair leaves them to the shift mode's, so that a link
is not padded a second time to the functional margin of 8 ps. Release 1.0
stitched the chains across the die before the tree and repaired them to
15 ps in shift and 20 ps in the functional mode, and 16,781 of its 26,254 hold
buffers drove a scan-in pin.

The repairs of the flow work on estimated wires. A last stage on the routed
database extracts the wires and gives delay buffers to every endpoint that is
under 4 ps of hold in either mode at SS, FF or TT, and routes them alone. A
buffer on one load of a net moves the others, so it measures again after each
round, for up to three rounds, and stops if any endpoint is still short. It
times the shift mode with ``scan_en`` free, as the routing stage does, by
lifting the functional mode's case analysis on ``scan_en`` after it reads the
shift constraints. At each corner it first looks for a hold path from
``scan_en`` in the shift mode and stops with an error if it finds none,
because the paths into the scan flops, clock gates and scan-out gates would
then go unchecked.

A scan shift simulation through every chain on the final netlist checks the
stitching (``make scan_shift``).

Spare cells
-----------

Every unit region holds 32 spare cells for later metal changes, in four
clusters:

==============  ======  =================================================
Cell            Count   Use in a patch
==============  ======  =================================================
``AO32x1``      3       and-or of three terms
``AO221x1``     3       two-level select
``AO33x2``      3       wide and-or with drive
``AO22x1``      2       two-way select
``NAND2x1``     4       gating and inversion
``NOR2x1``      6       gating, and with an and-or an equality bit
``XNOR2x1``     2       equality bit
``XOR2x1``      2       difference bit
``INVx1``       4       polarity
``BUFx2``       3       repair of a long new net
==============  ======  =================================================

ECO 1 changed two skip flags in each of the three banks. Its synthesized cones
took 230 cells, but written by hand the same change takes 20 to 40 gates, 7 to
13 in each bank. The natural form of a skip or match fix here is a compare of
an 8-bit queue index, 8 equality bits and an and tree: the two XNOR2 and the
NOR2 with and-or cells give the eight bits, and the rest of the mix the tree.
Thirty-two gates in each region cover a change of the ECO 1 size twice in one
region, or once in every bank at a time. The 192 spares and their 24 tie cells
take 21.8 um2, 0.15% of the synthesized cell area, and are counted in the cell
figures and the utilization. Each cluster has its own ``TIELOx1``, which ties
every spare input of the cluster low, and the outputs are left open.

The spares are placed after global placement, so that they take no part in
it, and before the clock tree. Each cluster goes to the point nearest the
centre of its quarter of the region that is 8 um from every macro and 3 um
from the region's edges, so that it takes no tracks from a macro's pin
channel. Where a quarter has no such point (the lower quarters of a lane, the
upper ones of a bank tile), its cluster ends up near the open middle of the
region. The spares and their tie nets are ``dont_touch`` and fixed in place,
so no later stage sizes, buffers, moves or removes them.

There is no spare flop in release 2.0. A change that needs state would want
a spare scan flop stitched into its region's chain with its data pin tied
low, whose chain order a metal change would keep. We have not built one: each
would be a register that the RTL does not have, and no run has shown that the
sign-off's register pairing and equivalence checks accept it, and a flop under
``dont_touch`` is known to stop the tree builder (ODB-0370). It stays an open
item.

Power grid and static IR
------------------------

The grid uses the M1 and M2 rails, sparse M5 and M6 straps, and M7, M8 and M9
straps at 10.8 um. The macros' power pins are M4 stripes across each macro,
and a macro grid on M5 joins them to the straps above. Each register file also
has M6 straps at 2.16 um and two M7 pairs of its own. The supply pins are the
M9 straps. Release 2.0 keeps the grid of release 1.x.

For static IR each macro is taken as 3 mW, 66 mW for the 22 macros, which is
about 4.3 mA per macro and 94 mA for all of them at 0.7 V. Logic power comes
from the activity of the ``+test=workload`` run. The drop must stay at or
under 2% on each rail. The sign-off command feeds each rail over the whole
length of every M9 strap of its net (21 straps a rail), as the block's pins
would be fed from the chip's grid above. The chip must therefore land its
grid on every M9 strap along its length, at least every 96 um. Fed only at
the strap ends the drop would be several times larger (design review, R6-8).

The grid straps are 0.018 um rails on M1 and M2, M5 straps of 0.12 um and M6
straps of 0.288 um at 10.8 um, M7 straps of 0.544 um and M8 and M9 straps of
1.6 um at 10.8 um. Release 1.1 dropped 1.72% on VDD and 1.85% on VSS, against
1.17% and 1.40% in layout run 10, with the same grid, the same macros and
1.5 mW more logic power. Run 10 measured again with the present sign-off
command gives the same 1.17% and 1.40%, so the command did not change. The
rise is local. The worst point of release 1.1 (VSS, 13.0 mV) lies in the
11.8 um channel between B0's configuration macro and B1's tile, where the
tree that was rebuilt after run 10 put a BUFx16f branch buffer and two BUFx12
leaf buffers among hold buffers: 0.19 mW within 6 um of the point, against
0.07 mW in run 10, whose drop at the same point was 2.8 mV. In release 2.0 that
channel belongs to B0's region, and the tree's taps stand in the regions'
logic. The first build of release 2.0 dropped 1.72% on VDD and 1.80% on VSS
(12.6 mV, run 22) at 225.0 mW, its worst point again a large clock buffer
beside macros, a leaf buffer of the read lane's tree in the 10 um gap between
its state and tenant pairs. Release 2.0 as built (run 26) drops 1.46% on VDD
(10.3 mV) and 1.45% on VSS at 224.9 mW, of which 192.0 mW is the macros'
estimate, the worst point a macro clock buffer at B0's north edge.

Floorplan
---------

The core is sized from the synthesized cell area and the macro area at 62%
starting utilization and a 1.25:1 aspect ratio::

    core area   = (synthesized cell area + 10,065.4 um2) / 0.62
    core height = sqrt(core area / 1.25)
    core width  = 1.25 x core height

==============================  =========================  ===========================  ===========================
Quantity                        Planned estimate           Flow synthesis, at freeze    Release 1.0, run 13
==============================  =========================  ===========================  ===========================
Synthesized cells               92,000 to 97,000           100,917                      105,837
Synthesized cell area           12,700 um2                 14,146.1 um2                 14,500.5 um2
Macro area                      10,065.4 um2               10,065.4 um2 (LEF sizes)     10,065.4 um2
Core area                       36,720 um2                 39,097 um2                   39,097 um2 (frozen)
Core width x height             214 x 171 um               221.08 x 176.85 um           221.08 x 176.85 um
Die width x height                                         223.24 x 179.01 um           223.24 x 179.01 um
==============================  =========================  ===========================  ===========================

The column at freeze comes from the floorplan of layout run 10, whose
starting utilization is 61.9% after the outline is snapped to the placement
grid. Release 1.0 keeps that outline at 63.3% (run 13), and the ECO of
release 1.1 adds 230 cells and removes 189.

The cell area of the estimate is the trial synthesis at three banks (22,749
um2 with macros, less the macros). The flow's synthesis keeps registers as
written and gave 7% more cell area than the quick run at six banks, so the
measured core may come out a few micrometres larger. The outline is fixed from
the measured netlist at RTL freeze (below), not from the estimate. The die adds a
small margin around the core for the pins.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``281d7b5`` (the lanes' forwarding sums declared
as packed arrays). The outline is fixed at the measured figures above: core
221.08 x 176.85 um, die 223.24 x 179.01 um, from 14,146.1 um2 of synthesized
cells and 10,065.4 um2 of macros. From here on, a change of the RTL needs a
reason from a report, a review or a failing test, named in its commit and in
the design review. After the freeze the wake-up storm (review row R2-5), the
forced sweep (DR-6), the VM fill time and the review rows R4-1 to R4-10 changed
the lanes, the banks' sweep and the configuration checks, and synthesis then
gave 105,837 cells. In the frozen outline that is a starting utilization of
63.3% (floorplan of layout run 12), which placed and routed with no overflow.

The core has two parts. The north band holds the three bank tiles, B0 in the
west, B1 in the middle and B2 in the east. The south part holds the read lane
in the west, the write lane in the east, and the crossbar, allocator and
configuration unit between them. The band heights follow from the areas. The
trial synthesis averages 0.138 um2 per cell, so a bank's 17,000 cells take
about 2,350 um2, and with its 2,200 um2 of macros at 62% a bank tile needs
about 7,340 um2. Three tiles across 214 um make the north band about 100 um
high, and the lanes and central logic fill the remaining 70 um. These are
planned estimates, like every floorplan dimension below that depends on the
core size.

::

                  north: cfg_*, with clk, rst_n, scan_* at the middle
          +------------------+------------------+------------------+
          | B0 macros        | B1 macros        | B2 macros        |
          |                  |                  |                  |  north band
          |   B0 logic       |   B1 logic       |   B2 logic       |  ~100 um
          +-------------+----+------------------+----+-------------+
     rd_* |  read lane  |   crossbar, allocator,     | write lane  | wr_*
     rd_* |    logic    |   configuration unit       |    logic    | wr_*
          | lane macros |                            | lane macros |  south part
          +-------------+----------------------------+-------------+  ~70 um
                                 south: no pins

Bank tiles. A bank tile is about 71 x 100 um. Its four macros stand upright
against the north edge in two facing pairs, the two state macros in one and
the configuration macro with the calendar in the other. Every macro has its
pins on one long side, so the two macros of a pair face each other across one
channel of 10 to 12 um, which holds the macro output registers and the hold
buffers. The two pairs stand back to back, 2 um apart. With 11 um channels a
tile's macros take 65.8 um of width. The orientations (R0 and MY) put the read
data pins at the foot of each macro, nearest the bank logic below. In B0 and
B2 the configuration pair stands on the side nearer the die center, and the
two tiles are mirrored about the middle, so their crossbar wires to the lanes
are alike. The 84 um configuration macros end about 87 um above the south
edge of the planned core, inside the north band.

Lanes. Each lane stands its five macros along the south edge, starting at its
own die corner: the VM state pair, the tenant pair and the VM configuration
macro, 10 um apart, 92.2 um in all. In release 2.0 the VM configuration macro
turns its pins toward the lane's own macros, into the 10 um gap beside the
tenant pair, because its registers belong to the lane's region and the center
region lies on its other side. The orientations (MX and R180) put the read
data at the top of each macro, nearest the lane logic above. The two lanes'
macros leave about 30 um of the south edge free in the middle, below the
crossbar. The lane macros are at most 42 um high, so they stay below the pin
windows.

Unit regions
~~~~~~~~~~~~

From release 2.0 every unit has an exclusive region (a fence), and its cells
are placed in it and nowhere else. The three bank tiles are regions of the
north band, the two lanes are regions of the south-west and south-east, and
the center region between the lanes holds the crossbar, allocator,
configuration unit, timebase and reset. The regions tile the core with
channels of about 3 um between them, which take the cells of no region: the
buffers that timing-driven placement tries out, and those of ports, the tree
and repair until they join the region where they stand. Every cell that a
later stage adds joins that region before it is legalized.

Repair gives each constant macro pin, such as a bit of a register file's
write mask, a tie cell of its own. Placement puts each tie cell that drives
pins of one macro alone beside its first pin, outside the macro's halo,
before it is legalized. Left where repair put them, the 64 ties of the write
lane's tenant state macro stood 27 um away, behind the tenant configuration
macro, whose one free horizontal layer (M6) their wires then crowded, and
the router could not close there (run 50).

The bank regions start 8.3 um below the foot of the configuration macros (84
um tall), so they are 92.3 um tall. B1's region is its tile with the macros' halos,
and B0 and B2 take the channels between tiles, since their logic is as large
as B1's and B1's tile has room on both sides. The lane regions reach from
their die corner to 0.5 um past their VM configuration macro, and the center
is the rest of the south part, 29.9 um wide. Its south edge has no macro, and
its north edge meets B1's region, under which the crossbar sits.

=============  ========================  ========  ===========  ========  ============  ===========
Region         Box (um)                  Box um2   Macros and   Free um2  Cells, synth  Cells,
                                                   halos um2              (placement)   placed
=============  ========================  ========  ===========  ========  ============  ===========
B0             1.08-73.72, 85.59-177.93     6,707        3,148     3,559  2,534 (71%)   2,751 (77%)
B1             76.72-146.52, same           6,445        3,148     3,297  2,488 (75%)   2,604 (79%)
B2             149.52-222.16, same          6,707        3,148     3,559  2,495 (70%)   2,595 (73%)
Read lane      1.08-93.18, 1.08-82.62       7,510        2,674     4,836  3,533 (73%)   3,643 (75%)
Center         96.18-126.03, same           2,434            0     2,434  1,652 (68%)   1,794 (74%)
Write lane     129.03-222.16, same          7,594        2,674     4,920  3,505 (71%)   3,617 (74%)
=============  ========================  ========  ===========  ========  ============  ===========

The figures come from the floorplan and placement of the first release 2.0
layout (run 15). The synthesized cell area of a region is that of its cells at
global placement, and the placed area includes the buffers and sizing of
placement repair. The regions are filled to between 68% and 75% before repair,
close to the 70% of the whole core. The tree and hold repair add about 5
points.

Each unit is named by its registers. A combinational cell belongs to the
unit of the cells that it shares nets with (nets of 32 pins or fewer, over up
to 40 rounds), and a cell that no such net reaches, such as a port buffer or a
tie cell, goes to the center. The demand ingress of each direction belongs to
its lane's region, because its port registers must stand at the lane's pin
window. The grant port registers are the lane's own. The configuration port
registers belong to the configuration unit in the center, 95 um from the north
edge, which the north ports' budgets of 465 ps (inputs) and 430 ps (outputs)
cover, as they did for the configuration unit of release 1.x near the die
center. ``make check_floorplan`` measures, on the final layout, the share of
each unit's cell area inside its region and fails below 90%, and fails on any
register outside its region. The bound leaves room for cells whose nets reach
two units, which weigh most in the small units of the center. A cell that
synthesis left without a unit's name counts for the unit that placement
fenced it with (build/place/unit_groups.txt), because the same labelling on
the routed netlist can differ for such a cell: in run 22 some gates beside the
read lane's border, among them the inverter of ``u_timebase.now[18]``,
labelled as timebase logic on the routed netlist and as read-lane logic at
placement, and the timebase and reset logic read 84.4% on that count. Cells
that later stages add count for the unit of their nets, and the buffers that
the layout adds (repair, hold, tree and port buffers) for none.

Port buffers stand at their pins. Each input port drives one buffer and each
output port is driven by one (``scan_en``, the scan inputs and outputs
included, and the inputs that feed registers directly, which the port
buffering passes over), placed in the region under its pin at the point
nearest to it and held there from placement on. Until run 22 a port buffer
joined the region of the logic that it served, so the wire from a north-edge
pin to the center ran up to 100 um and the ``cfg_req_data``,
``cfg_rsp_ready`` and ``scan_in`` ports showed 15 to 25 fF to the chip. A
timing view gives a port one lumped capacitance, and the hold of those inputs
then read up to 13.9 ps optimistic against the final netlist (see the
integration notes, Hand-off views). With the buffer at the pin, the long wire
lies inside the block, where the views time it with the rest of the path.

Channels narrower than 10 um between macros, or between a macro and the core
edge, get soft placement blockages. Signals cross over macros on M5 to M7.

Pins by edge, placed in release 2.0 exactly where the release 1.1 abstract has
them, from its pin table, because the chip has floorplanned that abstract:

=============  ==========================================  ======  ==========================================
Edge           Ports                                       Pins    Placement
=============  ==========================================  ======  ==========================================
west           ``rd_demand_*``, ``rd_grant_*``             132     read lane window, M4 and M6
east           ``wr_demand_*``, ``wr_grant_*``             132     write lane window, M4 and M6
north          ``cfg_req_*``, ``cfg_rsp_*``                260     along the edge, M5 and M7
north center   ``clk``, ``rst_n``, ``scan_en``,            27      middle of the north edge
               ``scan_in``, ``scan_out``
south          none                                        0
=============  ==========================================  ======  ==========================================

The west and east windows lie between the top of the lane macros and the foot
of the bank configuration macros, about 42 um of edge at the planned core once
3 um of clearance above the lane macros is kept. That gives each pin 0.32 um
of edge on one layer, or 0.64 um using both, which is ten M6 tracks. The 287
north pins have about 0.75 um each on one layer, and cross the bank macros on
M5 and M7. The pin counts do not depend on ``NUM_BANKS``.

Spacing of the bank tiles. Three tiles of 65.8 um, with 11 um pair channels,
need a core of at least 217.4 um to keep 10 um between tiles. The frozen core
of 221.08 um leaves 11.8 um between tiles.

Vt policy
---------

Cells are LVT. SLVT is used only where placed timing needs it, first on the
one-cycle debit loop, and must stay at or under 28% of cells. A project script
reports the share from the final netlist. In release 2.0 19.5% of the cells
were SLVT while the worst setup slack at SS was +45.9 ps, and they drew 0.42
of the 0.56 mW of leakage outside the macros at TT (run 26). The routing stage
therefore gives back the slack above 40 ps on global routes to power: cells
return to LVT and to smaller sizes (power recovery), and the setup repair before
it and the hold repair after it keep the margin. Sign-off must keep at least
+20 ps of setup at SS in the functional mode, the flow's own repair margin.
The clock tree's leaves are LVT, and its inner levels, trunk and nodes SLVT
(see Clock tree).

Hold repair margin
------------------

Hold is repaired three times: after the tree on placement estimates, after
global routing on the router's estimate, and on the routed design on
extracted wires, where every endpoint under 4 ps in any mode and corner gets
delay buffers. The first two repairs aim at a margin that covers what
extraction takes from their estimates. We measured that on release 2.0's
routed database (run 26, ``make hold_estimate``) over every endpoint in the
functional mode at FF, extraction less estimate:

==========================================  ========  =======  =======  =======
Endpoints                                   Count     0.1%     Least    Mean
==========================================  ========  =======  =======  =======
All, placement estimate                     45,799    -21.1    -82.2    +0.19
Estimate 0 to 25 ps, placement estimate     20,235    -3.68    -7.55    +0.22
Estimate 0 to 25 ps, global routes          20,325    -3.19    -6.70    +0.21
Register D pins among them, placement       868       -5.68    -5.88    +0.73
Macro inputs among them, global routes      410       -6.61    -6.70    -0.03
==========================================  ========  =======  =======  =======

The large losses of the whole set belong to endpoints with far more slack
than any margin, so the margin is set by the endpoints near it. A margin of
8 ps covers the worst loss of every endpoint that the repair leaves between 0
and 25 ps, and the repair on extracted wires mends any endpoint that still
comes under 4 ps. Release 2.0 used 20 ps, which a note in the flow derived
from one path of an early layout. The shift mode keeps its own 8 ps margin
(see Scan). The 8 ps of hold uncertainty in the constraints stands apart.

In release 2.0 the 8,443 hold buffers (685.9 um2) served these endpoints
(``make hold_buffers``, run 26):

======================  =========  ==========  ===========  ==========
Endpoint                Buffers    Area um2    Endpoints    From tree
======================  =========  ==========  ===========  ==========
Register D pin          5,002      400.4       3,853        4,379
Logic gate input        2,141      181.1       1,296        1,994
Scan-in                 787        62.7        655          0
Macro input             495        40.3        270          442
Other                   18         1.5         1            11
======================  =========  ==========  ===========  ==========

Most came from the repair behind the tree at the 20 ps margin. A logic gate
input is the first gate behind a repair buffer on the way to a register.

At the 8 ps margin release 2.1 still has 8,684 hold buffers (721.3 um2, run
30): 4,150 at register D pins, 3,027 before logic gates, 802 at scan-in pins,
650 at macro inputs and 55 mixed. The repair behind the tree added fewer
(4,837 against 6,826), but the routing stage added more (3,847 against
1,615), because its setup repair and the global router's estimate take hold
slack back from endpoints that met the margin after the tree, and the macro
inputs carry the larger hold checks of the corner derate. The margin moves
buffers between the stages rather than removing them. They mend clock skew
between registers that a short path joins, which this release leaves as it
is.

Release 2.2 repairs hold with the kit's hold cells. They stay barred for
logic and are freed only while hold is repaired, so the repair picks, for each
endpoint, among ``BUFx2`` to ``BUFx4`` and ``HB1xp67`` to ``HB4xp67``. At FF,
with 10 ps of input slew and 1.44 fF of load, they give:

==============  ==========  ==========  ==========  ==========  ==========
Cell            Area um2    FF ps       ps per um2  SS ps       A fF at SS
==============  ==========  ==========  ==========  ==========  ==========
``BUFx2``       0.073       12.4        170         21.5        0.52
``HB1xp67``     0.058       15.3        262         28.1        0.31
``HB2xp67``     0.073       22.0        302         41.2        0.47
``HB3xp67``     0.087       29.5        337         56.0        0.59
``HB4xp67``     0.102       37.8        370         72.3        0.71
==============  ==========  ==========  ==========  ==========  ==========

A hold cell takes 1.8 to 1.9 times its FF delay at SS, so each picosecond of
hold mended at FF costs nearly two of setup at SS on the same path, and the
repair keeps the setup margin as before. Their pins have the shapes of
``BUFx2`` (four and three M1 rectangles), so pin access is no harder. The
8,684 buffers of run 31 (5,657 ``BUFx2`` and 2,947 ``BUFx4``) would come to 318
to 549 um2 in hold cells for the same delay, against 721.3 um2.

Two more changes came out of the layout runs. Left to itself, the repair also
pads endpoints that already meet the margin, for coupling and variation: in
run 36 the routing stage found no endpoint under 8 ps and still put 1,954
buffers on 2,217 endpoints. The margin already covers what extraction takes,
and the hold stage checks every endpoint on extracted wires, so the repair now
pads only the endpoints that miss the margin. A hold cell is also a weak
driver: ahead of a pair of register file inputs, 61 of them broke the 320 ps
slew limit at SS, up to 451.6 ps (run 33). Each hold repair is therefore
followed by the design repair with the hold cells barred again, which sizes
such a cell up to a buffer. We do not take buffers out again on extracted
wires, because the hold stage finds only a few endpoints under 4 ps (11 in run
38), and a buffer removed from a routed net means routing that net again.

Power
-----

The sign-off measures power on the sustained workload at TT with the final
parasitics. The macros' share is an estimate from their typical view plus
the 3 mW per macro that the static IR analysis assumes, 192.0 mW in release
2.0, and we set it apart. The rest, 32.9 mW in release 2.0 (run 26,
``make power_breakdown``), splits as follows:

=============================  =======  ==========  ========
Part                           Cells    Area um2    mW
=============================  =======  ==========  ========
Clock tree leaves              1,381    338.9       7.88
Clock tree roots and inner     404      109.8       3.90
Macro clock buffers            22       7.1         0.76
Trunk, nodes, taps             13       3.8         0.18
Clock gates                    148      103.6       0.48
Registers                      21,621   7,924.2     16.00
Combinational logic            90,200   8,986.0     3.33
Hold buffers                   8,443    685.9       0.33
Port buffers                   375      32.5        0.03
Spares and ties                997      56.0        0
Total outside the macros                18,247.7    32.89
=============================  =======  ==========  ========

Leakage outside the macros is 3.08 mW at SS (100 C), 0.43 mW at TT and 0.26
mW at FF, of which SLVT cells draw 1.98, 0.32 and 0.20 mW (``make leakage``,
no activity; the sign-off's 0.56 mW at TT weights the cells' states by the
workload). The registers' power is their clock pins and is fixed by the
RTL, so the levers are the tree, the hold margin and the Vt mix. A leaf's
switching power is the registers' clock pins and its wire, which stay when
leaves merge, so only the leaves' internal power (4.07 mW) can be won back,
and the registers' clock pins draw about 3% more at the larger slew. These
are estimates from run 26's per-instance power and the kit's tables:

==================================  ==========================  ==========================
Lever                               Expected power              Expected area
==================================  ==========================  ==========================
LVT leaves of up to 24 registers    -1.2 to -1.5 mW             about -100 um2
Macro buffers by load               at most -0.2 mW             about -3 um2
Hold margin 8 ps                    -0.1 to -0.2 mW             -300 to -400 um2
Power recovery above 40 ps          about -0.05 mW (leakage)    about -50 um2
==================================  ==========================  ==========================

The targets for release 2.1, against run 26 with the same workload, are at
most 30.3 mW outside the macros (8% less, which a tree at release 1.1's 9.9
mW would give) and at most 17,700 um2 of placed cells (3% less). Both are
goals of the sign-off configuration, with the functional setup slack at SS of
at least +20 ps. The levers above add up to 1.5 to 2.0 mW, short of the 2.6
mW that the power target needs, so the power target is at risk by plan.

Release 2.1 (run 31) draws 31.08 mW outside the macros and has 18,147.9 um2
of placed cells: the tree fell from 12.72 to 10.89 mW and from 459.5 to 361.8
um2, the leaves from 7.88 to 5.82 mW, the SLVT share from 19.5% to 16.6%, and
the hold buffers did not fall (see Hold repair margin). Both targets are
missed and listed as pending; the per-part figures are in the run record.


Release 2.2 keeps the targets of 2.1 and takes three more levers to them,
with these expected gains against run 31, from the measurements above:

==============================  ==========================  ==========================
Lever                           Expected power              Expected area
==============================  ==========================  ==========================
Inferred gates on 3,576 bits    about -6.2 mW               -290 um2 of multiplexers,
                                                            +104 um2 of gates
LVT gates in the tree           a little                    -60 um2 (the RTL's 148)
Hold cells in hold repair       about -0.1 mW               -170 to -400 um2
Six taps on extracted wires     none expected               more or fewer hold buffers
==============================  ==========================  ==========================

The gates alone would take the power outside the macros to about 25 mW,
under the 30.3 mW target. The area target needs about 450 um2, which the
multiplexers and the hold cells give together, with the gates' own area and
the hold buffers that the moved taps may need against it. The gates' estimate
leaves out the leaves that each gated group gets of its own: held against run
32's sign-off power, the same method gave 1.6 to 1.9 mW more than was saved.

Release 2.2 (run 39, the sign-off's power at TT on the sustained workload)
draws 25.06 mW outside the macros against 31.08 mW in 2.1, and has 17,428.5
um2 of placed cells against 18,147.9, so both targets are met. The registers
fell from 16.04 to 11.15 mW, the clock network with its gates from 11.36 to
10.49 mW, the hold buffers from 8,684 (721.3 um2) to 3,346 (249.3 um2), and
the combinational logic from 8,942.4 to 8,589.5 um2; the gates take 155.9
um2 against 103.6. The per-part figures are in the run record.

Hierarchy
---------

The design is signed off as one flat level, ``dma_shaper``. There are no
hardened partitions, so the check of flat timing across a hierarchy does not
apply.

Open items
----------

* Forced sweep slot. A bank selected in every cycle for more than 48,896
  cycles still loses one selection in 256, and no sweep schedule avoids it
  with the single-port configuration macro and the 8-bit queue timestamp (see
  Timestamps, sweep and age). ``make sustained_two_bank`` measures 1,992
  grants per thousand cycles against 2,000 over the 32,768 cycles after the
  forced sweep starts in both busy banks, and stays listed as pending.
* Spare flops. Releases 2.0 to 2.3 have combinational spares only (see
  Spare cells).
* Unpaced hold exchanges. A holder and a longer demand that its node cannot
  pay can take the node's hold from each other in turn, and neither refusal
  is paced (design review, R9-7). Such pairs add retries that the bound of
  Retry pacing does not count: two per node and slot, or about 0.25
  selections per cycle for 128 such VMs at ``slot_shift`` 1 by estimate,
  against the table's 0.119 for all 768 queues of a direction deferred. The
  storm runs, which defer whole tenants and VMs, stay above 1,800 grants per
  thousand cycles.
* Selection after the boundary. The burst checks leave room for one maximum
  demand and the refill of one tick and one slot, so a queue or node that
  waits for a demand's return stays below its burst until about one tick of
  its level after the boundary (512 cycles for a queue, 64 for a VM or
  tenant). A direction selects at most one candidate per cycle, and a bank's
  round-robin can leave a returning queue behind every other ready queue of
  its bank, so when many queues return at one boundary, some are selected
  later than that. A queue selected that late can cap while its demand
  waits. A node that holds pays every candidate that it can pay together with
  the held demand, and so refuses none of them while it caps. It can still
  cap when its holder is selected more than about a tick after its boundary
  and too little else that it can pay is decided there in that time (design
  review, R9-8).
* A slow VM's herd and the shared paced count. A tenant that holds pays the
  demands of VMs other than its holder's from its bytes above the held
  demand, so a slow VM's queues now meet that VM's own hold more often, and
  their paced refusals, which wait 7 slots, keep the lane's count high. The
  queues of other VMs that the tenant refuses for its hold then wait 7 slots
  as well (Retry pacing). Tenant at 1,024 B per node tick, the holder's VM at
  24 B with 40 queues of 32 units, a second VM at 8,192 B: the tenant is
  paid 87.9% of its rate over 400 slots in the reference model, against
  98.1% under release 2.4 (design review, R11-5).
* Power outside the macros and placed cell area, closed by release 2.2.
  Release 2.1 drew 31.08 mW and placed 18,147.9 um2 of cells against the
  targets of 30.3 mW and 17,700 um2. Release 2.2 draws 25.06 mW and places
  17,428.5 um2 (run 39, see Power).
* Whole-tree skew. The sign-off measures 42.7 ps of clock skew at SS on
  release 2.3 (run 45), against 46.1 ps in release 2.2, 31.6 ps in release 2.0
  and 65.4 ps in 2.1. The six taps agree within 7.7 ps after the trim on
  extracted wires (277.5 to 285.2 ps at SS); the rest is the spread inside
  the regions, between the gated branches and the free registers, which the
  tree builder balances only coarsely (``make check_clock``: earliest pin 284.0 ps at a bank macro's
  write clock, latest flop 332.8 ps in the read lane). No sign-off check
  bounds it, so it is not a pending row; it costs hold buffers, not timing.
* Reference latency against the port registers. The sign-off's mean arrival
  over all registers, from which the port budgets count, is 269.6 ps at SS,
  213.0 ps at TT and 182.8 ps at FF in release 2.3 (run 45), and its port
  registers lie within 17.1 ps of it at SS in the functional mode (bound
  42.55 ps). The lanes and the center are balanced on their port registers
  and the banks on all their registers, so the two means need not agree; the
  offset is given in the integration notes, Clock and reset.
* Hand-off views at the ready inputs, closed by run 31's hand-off read-back.
  In release 2.0 the Liberty views read the hold of ``cfg_rsp_ready`` up to
  10.60 ps and of ``wr_grant_ready`` 8.54 ps more pessimistic than the final
  netlist (run 25), past the 8 ps bound that the hand-off check sets on
  pessimism. With the clock's first buffer at the pin (design review, R7-20),
  ``make handoff`` on run 31 reads every view back within +0.33 ps and
  -7.37 ps in both modes at SS, TT and FF (``wr_grant_ready`` at -7.37 ps and
  ``cfg_rsp_ready`` at -5.03 ps, both at SS). The release commit ``5c0f720``
  still lists the row as pending, and ``7f4b6fe`` removes it.
