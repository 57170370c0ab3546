Albertite-SHP interface
=======================

The shaper has one clock, ``clk`` (``core_clk`` in the constraints), and one
reset, ``rst_n``. Every port is sampled or driven on the rising edge of
``clk``. This page gives everything that can be seen at the ports, in enough
detail to build a checking model from. The block is built with ``NUM_BANKS``
of 3 (768 queues per direction); the parameter accepts 3 to 8.

Ports
-----

All transfers use valid/ready: a word moves in a cycle in which both are high.
A sender may raise valid at any time and must hold the word until it moves.

========================  ======  =====  ====================================================
Port                      Dir     Bits   Use
========================  ======  =====  ====================================================
``clk``                   in      1      Core clock, 851 ps
``rst_n``                 in      1      Reset, active low, asynchronous at the pin
``scan_en``               in      1      Scan shift enable, 0 in functional operation
``scan_in``               in      12     Scan chain inputs
``scan_out``              out     12     Scan chain outputs (0 in RTL; chains are stitched in layout)
``rd_demand_valid``       in      1      Read demand from the DMA read engine
``rd_demand_ready``       out     1      Registered
``rd_demand_data``        in      64     Demand word
``rd_grant_valid``        out     1      Read grant to the DMA read engine
``rd_grant_ready``        in      1      Drives the grant register's load enable directly
``rd_grant_data``         out     64     Grant word
``wr_demand_valid``       in      1      Write demand from the DMA write engine
``wr_demand_ready``       out     1      Registered
``wr_demand_data``        in      64     Demand word
``wr_grant_valid``        out     1      Write grant to the DMA write engine
``wr_grant_ready``        in      1      Drives the grant register's load enable directly
``wr_grant_data``         out     64     Grant word
``cfg_req_valid``         in      1      Configuration request beat
``cfg_req_ready``         out     1      Registered
``cfg_req_data``          in      128    Request beat
``cfg_rsp_valid``         out     1      Configuration response beat
``cfg_rsp_ready``         in      1      Drives the response register's load enable directly
``cfg_rsp_data``          out     128    Response beat
========================  ======  =====  ====================================================

Every output comes straight from a register.

Demand and grant words
----------------------

A demand asks for one DMA transfer of ``length`` 64-byte units (1 to 64,
that is 64 bytes to 4 KiB) on one queue. The queue id is
``{bank[2:0], index[7:0]}``.

=============  =======================================================
Bits           Demand word field
=============  =======================================================
``[10:0]``     Queue id
``[15:11]``    Zero
``[21:16]``    Length minus one, in 64-byte units
``[63:22]``    Zero (ignored)
=============  =======================================================

=============  =======================================================
Bits           Grant word field
=============  =======================================================
``[10:0]``     Queue id
``[15:11]``    Zero
``[21:16]``    Length minus one, as demanded
``[23:22]``    Zero
``[31:24]``    Selection stamp: ``now[7:0]`` in the selection cycle S0
``[63:32]``    Zero
=============  =======================================================

An engine keeps at most one demand outstanding for each queue and direction.
It may send the next demand for a queue in any cycle after the grant for the
previous one has moved. Each demand receives exactly one grant. Grants of one
direction leave in the order in which their candidates were decided, which
is not the order of the demands.

A demand is dropped, with no grant, and counted in these cases:

* its bank field is ``NUM_BANKS`` or more (counter ``bad_bank``);
* its queue already has an ungranted demand of that direction that is not in
  flight, that is, a second outstanding demand (counter ``second_demand``).

A demand for a queue that is in flight (selected, its write-back not yet
landed) waits at the head of its bank's FIFO until the write-back lands, and
is then handled as any other. This covers an engine that sends the next
demand in the cycle after the grant.

Time base
---------

The cycle counter ``now`` is 32 bits wide and wraps. Let edge 0 be the first
rising edge of ``clk`` at which ``rst_n`` is sampled high after a reset. Then
``now`` equals ``n - 3`` in the cycle after edge ``n`` (for ``n`` of 3 or more),
and the selection stamp of a grant is ``now[7:0]`` in its selection cycle.
A testbench that counts edges from edge 0 can therefore compute every grant's
latency from its stamp.

================  ============================  ===============================
Name              Definition                    Use
================  ============================  ===============================
queue tick        ``now[16:9]`` (512 cycles)    Queue timestamps and refill
node tick         ``now[25:6]`` (64 cycles)     VM and tenant timestamps and refill
slot              ``now >> (9 + slot_shift)``   Calendar slot, 3 bits used
age epoch         ``now[23:0] == 0``            Aging of VM and tenant buckets
================  ============================  ===============================

``slot_shift`` is a register (0 to 4, reset value 1), so a slot is 512, 1,024,
2,048, 4,096 or 8,192 cycles.

Token buckets
-------------

Every bucket counts bytes. Each queue has one bucket per direction, and each
lane has 256 VM buckets and 64 tenant buckets of its own direction. A
bucket's balance may go negative down to its ceiling (borrowing).

Refill. A bucket holding balance ``B`` at timestamp ``t`` (in its level's ticks)
is refilled at tick ``u`` to ``min(B + rate * (u - t), burst)``, where the
difference ``u - t`` is taken modulo the timestamp range. The refilled value
then carries timestamp ``u``. Because the cap only takes away what the next
refill would take away, the balance at any time depends only on the grants and
their decision times, never on when the hardware refreshed the word: the
balance at tick ``u`` is ``min(burst, B0 + rate * (u - t0) - debits)`` applied
grant by grant in decision order. A checking model can therefore track every
bucket exactly from the grants alone, as long as its rate and burst stay
unchanged. A new rate or burst applies from the word's last refresh (a sweep,
a decision or a state write), which lies up to 224 queue ticks back for a
queue and longer for a VM or tenant. A newly configured bucket therefore
holds anything from 0 to its burst until its state word is written.

Timestamp range. Queue timestamps are 8 bits of 512-cycle ticks (131,072
cycles). Each bank sweeps its 256 queues on a schedule of one queue every 256
cycles, running up to 64 queues ahead in free cycles and forcing a free cycle
only when 128 queues behind, so every half of every queue word is refreshed at
least once in 114,688 cycles. A half skipped while in flight is refreshed by
its own write-back, and a queue skipped under a state write between its S1
and S12 is replaced by that write, whose time field then stands as the
refresh. Release 1.0 also skipped the queue under a read or a
configuration-word write, which could lose a refill (specification, section
Timestamps, sweep and age). VM and tenant timestamps are 20 bits
of 64-cycle ticks (2^26 cycles). Instead of a sweep, each VM and tenant has a
two-bit age in flip-flops that is set to 0 when its state word is written and
counts age epochs (every 2^24 cycles) up to 3. A bucket whose age is 3 and
whose rate is not zero is taken as full (balance = burst). The configuration
checks below keep every such bucket's fill time, from its floor (minus the
ceiling) to its burst, under half the range, so that taking it as full is
exact.

Grant rules. For a candidate of length ``L`` bytes (64 times the units), with
queue, VM and tenant balances ``Q``, ``V``, ``T`` and ceilings ``Cq`` and
``Cv`` (in bytes), decided in cycle S9 of a candidate selected in cycle S0:

* the tenant passes if ``T >= L``; the tenant limit is hard;
* the VM passes if ``V >= L``, or if ``V - L >= -Cv``;
* the queue passes if ``Q >= L``, or if ``Q - L >= -Cq`` and ``V >= L``;
* the candidate is granted if all three pass and no VM or tenant refuses it
  for a hold (below), and ``L`` is then debited from ``Q``, ``V`` and ``T``.

``Q`` is refilled to the queue tick of cycle S3 (``now`` = S0 + 3), and ``V``
and ``T`` to the node tick of cycle S9 (``now`` = S0 + 9). The queue half
written back carries the queue tick of S3.

Hold against starvation. A VM or tenant holds for one queue at a time
(``hold_valid``, ``hold_queue``, ``hold_length``). For a candidate of queue
``q`` with length ``L``, and for each of its two nodes ``N``, let

* ``other_N`` be true when ``N`` holds for a queue other than ``q``;
* ``longer_N`` be true when ``L`` is longer than the demand that ``N`` holds
  for, which is ``64 x (hold_length + 1)`` bytes;
* ``pass_N`` be true when ``N`` passes its condition above, with no hold
  considered;
* ``pays_both_N`` be true when ``N`` can pay the candidate together with its
  held demand ``H = 64 x (hold_length + 1)`` bytes: for the VM when
  ``V >= L + H - Cv``, and for the tenant when ``T >= L + H`` and, where
  ``holder_vm`` (below) is true, the candidate's VM also has
  ``V >= L + H - Cv``, with ``H`` the tenant's held demand.

A level refuses for tokens when its condition above fails. ``N`` refuses the
candidate for a hold when ``other_N`` is true and neither ``pays_both_N`` nor
both ``longer_N`` and ``pass_N`` are true. A node that holds for another queue
therefore does not refuse a candidate that it can pay together with the held
demand, nor a longer candidate that it can pay. Note that ``pays_both_N``
implies ``pass_N``. If such a candidate is granted, the node is debited as
usual and keeps its hold for the same queue. For example, a tenant that holds
for a 64-unit demand of another queue passes 2-unit demands (128 bytes) while
``T`` is at least 4,224 bytes, and so keeps 4,096 bytes for its holder.

The tenant asks the VM term where the candidate may share the VM of the
tenant's holder. Without it the holder's siblings could spend their VM's
refill while the tenant saves up, and a slow VM would then never reach the
holder's demand. A candidate of another VM spends nothing that the holder
needs beyond the tenant's bytes above ``H``, so the tenant pays it with
``T >= L + H`` alone.

Hold epochs. The tenant's hold names the holder's queue, not its VM, so each
state word carries a hold epoch in ``[63:61]`` that links the two:

* a tenant's epoch ``E`` counts its holds: each take of the tenant's hold
  steps it by one, from 7 (or 0) to 1, so it runs 1 to 7; 0 means that the
  holder's VM is not known;
* a VM's epoch ``M`` is that of the tenant hold that one of its queues took,
  or 0.

``holder_vm`` is true when ``E`` is 0 or ``M`` equals ``E``, with ``E`` the
tenant's and ``M`` the candidate's VM's epoch in the decision. In each
decision of a candidate (granted or refused):

* if the tenant takes its hold, the tenant's epoch steps, and the
  candidate's VM's epoch becomes the new ``E``;
* otherwise the tenant keeps its epoch, and the VM keeps its own only if
  ``M`` equals ``E`` and the tenant still holds for another queue after the
  decision (``other_N`` and not ``take_N``); the VM's epoch is 0 otherwise.

While a tenant holds under an epoch other than 0, the holder's VM carries
that epoch: it was written in the decision that took the hold, and only a
decision of the same VM can change it, keeping it while the hold stands. The
rule can only err towards asking the VM term: a VM whose queue held an
earlier hold of the tenant keeps that epoch until its next decision; if the
tenant's epoch comes round to it after seven more takes before then, or if
it moved from another tenant and its epoch equals the new tenant's, it is
asked the term, and keeps the epoch, at each decision until the tenant's
next take or the end of the tenant's hold. A write of a VM's state word keeps
the VM's epoch, since it does not touch the tenant's hold. A write of a
tenant's state word keeps the tenant's epoch where the word written holds for
the queue that the tenant holds for (``hold_valid`` set in both, the same
``hold_queue``; a hold that a configuration write ended counts as none), so
that a read, change and write of the balance keeps the link; any other write
sets the epoch to 0, and the tenant then asks every candidate's VM until its
next take. Both ignore ``[63:61]`` of the word written.

``N`` takes its hold for ``q`` (``take_N``) when all of these are true:

* the queue level passes;
* ``pass_N`` is false;
* ``other_N`` is false, or ``longer_N`` is true (the longer demand takes the
  hold over);
* the other node does not refuse the candidate for a hold, or ``both_over``
  is true.

``both_over`` is true when both nodes hold for queues other than ``q``, the
same queue or two different ones, and ``L`` is longer than both held
demands. A candidate that takes a
hold is refused in that decision, and taking sets ``hold_valid``,
``hold_queue`` to ``q`` and ``hold_length`` to the candidate's length minus
one. A node's hold ends at the next decision of its holder at that node,
granted or refused, and the holder may take it again in that decision by the
same rule. Every other decision leaves the hold as it was. A write of the
node's state word sets the hold fields to the word written.

Example: one 4 KiB demand competes with many 64-byte demands of the same
tenant. A 64-byte queue may hold the tenant first. At its next decision the
4 KiB demand is granted if the tenant can pay it, and otherwise takes the hold
over. From then on the tenant refuses every other queue's 64-byte demand
while ``T`` is under 4,160 bytes, and pays one only from the bytes above
4,096. The tenant thus still saves up 4,096 bytes, and the 4 KiB demand is
granted. A shorter demand can wait behind a series of longer ones.

Configuration writes that move a queue to another VM or a VM to another
tenant end holds, because the old parent would otherwise keep holding for a
queue that no longer decides there:

* a queue configuration write (target 1, status done) whose parent VM differs
  from the word it replaces ends every VM hold and every tenant hold in both
  lanes;
* a VM configuration write (target 3, status done), which writes both lanes
  at once, ends every tenant hold of each lane whose word gives the VM another
  parent tenant than the word it replaces.

A write that keeps the parent, such as a change of rate or burst, ends no
hold. So that the parent can be compared, the configuration unit reads the old
word before it writes a queue or VM configuration word. No other write ends a
hold, and a write of a node's state word changes only that node's hold
fields (and may clear a tenant's hold epoch). An ended hold is gone for every candidate selected
after the write's response, and may already be gone for a candidate selected
while the write is being served. A read of the node's state word after the
response returns ``hold_valid`` 0, and the ``hold_queue`` and ``hold_length``
fields it returns then have no meaning. The node holds for nobody, so the next
candidate that it refuses for tokens can take its hold by the rule above.

Deferral. A refused candidate is deferred. Its refusing levels are the queue
level if its condition fails, and each VM or tenant that fails its condition
or refuses the candidate for a hold. A VM or tenant that does not refuse the
candidate gives it no wait. Each refusing level gives a deficit ``D`` in
bytes:

* queue level: ``D = L - Q``;
* VM or tenant: ``D = L + H - C - B``, where ``B`` is the node's ``V`` or
  ``T`` in the decision, ``C`` its ceiling in bytes (0 for a tenant), and
  ``H`` the length in bytes of the demand that the node holds for when
  ``other_N`` is true and ``take_N`` false, else 0.

A VM that refuses the candidate for a hold gives a positive ``D``, since
either ``V`` is below ``L + H - Cv`` or the candidate takes the hold over and
the VM cannot pay it. A tenant that refuses the candidate for a hold only
because of its VM's term (``holder_vm`` true) can give ``D`` of 0 or less. The candidate then
waits the pacing floor of Retry pacing, at least one slot, and is decided
again.

A level whose rate is 0 to 16 bytes per tick waits 7 slots. Any other level,
with rate ``r`` in bytes per tick of its own, can pay after
``m = ceil(max(0, D) / r)`` of its ticks, counted from its refill tick ``R``:
the queue tick of S3 (``(S0 + 3) >> 9``) for the queue level, the node tick of
S9 (``(S0 + 9) >> 6``) for a VM or tenant. The queue is inserted in cycle S12
(below). Let ``n`` be the slot's length in the level's ticks (``2^slot_shift``
queue ticks or ``8 x 2^slot_shift`` node ticks), and
``F = n x ((S0 + 12) >> (9 + slot_shift))`` the first tick of the slot that
holds S12. Then ``p = R - F`` (modulo the range of ``now``) is -1 when that
slot began after the refill cycle (S3 or S9), and 0 to ``n - 1`` otherwise.
The level's wait in slots is

``wait = min(7, max(1, ceil((m + p) / n)))``

so the queue returns at the first slot boundary at or after the tick in which
the level's refill, with no cap at the burst, reaches ``D``. In integers the
same wait is 1 plus the number of ``k`` from 1 to 6 for which
``D + p x r > k x n x r``.

The candidate's wait is the largest over its refusing levels. A refusal is
paced when a VM or tenant refuses the candidate for a hold and the candidate
does not take that node's hold. Each lane counts paced decisions since the
start of the slot that holds their S10 (``c``, 0 to 31, cleared at the slot
boundary), and a paced candidate's wait is at least ``min(7, 1 + (c >> 2))``,
with ``c`` taken before it steps by one. The queue is inserted into calendar
slot ``(current slot + wait) mod 8`` of its bank and direction, ``current
slot`` taken at the insert in S12, and becomes selectable again when that
slot is drained at the slot boundary.

Configuration words
-------------------

Rates are bytes per tick of their level. ``inverse`` must be
``min(16383, floor(2^18 / rate))`` (0 for a rate of 0), because the field has
14 bits. A write with any other value is refused by the configuration checks
below. Queue ``burst`` and ``ceiling`` are in 4-byte units, VM and tenant
``burst`` and ``ceiling`` in 64-byte units.

Queue configuration word, 128 bits (one per queue):

==============  ==================================
Bits            Field
==============  ==================================
``[15:0]``      read rate (bytes per queue tick)
``[29:16]``     read inverse
``[44:30]``     read burst (4-byte units)
``[59:45]``     read ceiling (4-byte units)
``[75:60]``     write rate
``[89:76]``     write inverse
``[104:90]``    write burst
``[119:105]``   write ceiling
``[127:120]``   parent VM
==============  ==================================

Queue state word, 64 bits (one per queue): the read half ``[31:0]`` and the
write half ``[63:32]``, each ``{length minus one [31:26], time [25:18],
balance [17:0]}``. The balance is a signed byte count. The length is that of
the deferred demand and means nothing while the queue is not deferred.

VM configuration word, 64 bits (one per VM in each lane):

==============  ==================================
Bits            Field
==============  ==================================
``[13:0]``      rate (bytes per node tick)
``[27:14]``     inverse
``[42:28]``     burst (64-byte units)
``[57:43]``     ceiling (64-byte units)
``[63:58]``     parent tenant
==============  ==================================

Tenant configuration word, 64 bits: ``[13:0]`` rate, ``[27:14]`` inverse,
``[42:28]`` burst, ``[63:43]`` zero.

VM and tenant state word, 64 bits: ``[22:0]`` balance (signed bytes),
``[42:23]`` time (node ticks), ``[53:43]`` hold queue, ``[54]`` hold valid,
``[60:55]`` hold length (minus one), ``[63:61]`` hold epoch (see Hold
against starvation; a write keeps a VM's, and a tenant's where it holds for
the same queue, and sets it to 0 otherwise).

The time field of a state write is taken as written. The next refill adds the
rate times the ticks since that time, modulo the timestamp range.

After reset every memory word is zero. A queue whose configuration is zero has
no burst and is never granted.

Configuration checks. ``shaper_cfg`` refuses a configuration write (status
``REFUSED``, counted in register 4, nothing written) if any level and direction
in the word breaks one of the rules below. ``S`` is ``2^slot_shift`` for the
``slot_shift`` in force at the write.

* Burst: ``burst_bytes >= 4096 + rate * (1 + k * S)``, with ``k`` from the
  table below. A full bucket then holds one maximum demand plus the refill of
  one tick and of the slots that a deferred queue can wait. Rates of 1 to 16
  bytes per tick have the saturated inverse 16,383 and always wait 7 slots, so
  they need room for seven slots of refill.
* Fill time: a VM with a nonzero rate needs ``burst_bytes + ceiling_bytes <=
  rate * 2^19``, and a tenant with a nonzero rate ``burst_bytes <= rate *
  2^19``, so that a bucket fills from its floor within half the timestamp
  range.
* Inverse: exactly ``min(16383, floor(2^18 / rate))`` for a nonzero rate, and
  0 for a rate of 0.

==============  =======================  ==========================
Level           ``k`` for rates 1 to 16  ``k`` for every other rate
==============  =======================  ==========================
Queue           7                        1
VM, tenant      56                       8
==============  =======================  ==========================

A rate of 0 needs a burst of at least 4,096 bytes. At ``slot_shift`` 1, a
queue rate of 5,447 needs a burst of at least 4,096 + 5,447 x 3 = 20,437 bytes
(5,110 units), a queue rate of 10 at least 4,096 + 10 x 15 = 4,246 bytes
(1,062 units), and a VM or tenant rate of 10 at least 4,096 + 10 x 113 = 5,226
bytes (82 units). A VM rate of 300 needs the inverse 873, and a tenant rate of
10 needs 16,383, because 26,214 does not fit the field.

Every burst check depends on ``slot_shift``, so register 1 can be written only
until the first configuration word is written after reset. Only an accepted
write of a queue, VM or tenant configuration word counts. A configuration
write that is refused or invalid, a state word write, a read and the memory
initialization after reset leave register 1 writable, so software whose words
are refused for a long slot can still lower ``slot_shift`` and write them
again. After the first accepted configuration word, every write of register 1
is refused, whatever its value, and ``slot_shift`` keeps its value until the
next reset.

Configuration packets
---------------------

Requests and responses are one or two 128-bit beats.

=============  ====================================================
Bits           Request beat 0
=============  ====================================================
``[127:124]``  Opcode: 1 read, 2 write, 3 wide write (two beats)
``[123:120]``  Target (table below)
``[119:112]``  Tag, returned in the response
``[111:97]``   Zero
``[96]``       Lane, for VM and tenant targets: 0 read, 1 write. Ignored for the other targets
``[95:64]``    Address: queue id, VM id, tenant id or register number. Bits above an id's width (11, 8 and 6 bits) are ignored, so queue 0x907 is queue 0x107
``[63:0]``     Data: the word, or its low 64 bits for a wide write
=============  ====================================================

Beat 1 of a wide write carries ``[63:0]`` only: the high 64 bits of a queue
configuration word, or, for a VM configuration write, the write lane's word
(beat 0 then carries the read lane's word). A wide write always has two
beats, whatever its target. A VM configuration is always written to both
lanes at once, in one slot, with a wide write; a plain write to it is
invalid.

========  ======================  ======  ================  ===========
Target    Memory                  Word    Write             Read beats
========  ======================  ======  ================  ===========
0         Registers               64      write             1
1         Queue configuration     128     wide write        2
2         Queue state             64      write             1
3         VM configuration        64      wide write, both  1 (of ``lane``)
4         VM state                64      write             1
5         Tenant configuration    64      write             1
6         Tenant state            64      write             1
========  ======================  ======  ================  ===========

Every request gets exactly one response, of two beats only for a queue
configuration read that is done (``[63:0]`` of beat 1 holds bits ``[127:64]``).

=============  ====================================================
Bits           Response beat 0
=============  ====================================================
``[127:124]``  Status: 0 done, 1 refused by a configuration check, 2 invalid
``[123:120]``  Target, as requested
``[119:112]``  Tag, as requested
``[111:64]``   Zero
``[63:0]``     Read data, or zero
=============  ====================================================

An invalid request (unknown opcode or target, a bank at or above
``NUM_BANKS``, a plain write where a wide one is required, a wide write to a
target that takes a plain write, a read of a register that does not exist, a
write to any register but 1) changes nothing and is counted.

Responses leave in the order of the requests. ``cfg_req_ready`` stays low
from a request's last beat until its response is formed, so one request is
handled at a time. A response may still wait at the port while the next
request is taken.

Ordering
--------

========================================  =============================================================
Requests that meet                        Outcome
========================================  =============================================================
Demand and write-back of the same queue   The demand waits at its FIFO head until the write-back lands
Second demand for a pending queue         Dropped and counted (``second_demand``)
Configuration access and grant in flight  The access waits until the queue's write-back has landed; a read returns the debited state
Configuration write and later candidate   A candidate selected after the write's response sees the new word, and one selected while the write is being served may see either
Two grants to one VM or tenant            Each decision sees the previous one's debit (one-cycle forwarding)
Sweep and grant on one queue              The sweep skips a half that is in flight; the grant's write-back wins
Sweep and configuration access            A read or a configuration-word write does not stop the sweep, which refills with the rate and burst in force at its own S1. A sweep between a state write's S1 and S12 skips the queue, which the write replaces
Calendar insert and drain of one word     A drained word reads as empty until the next insert rewrites it
Candidates of one direction, many banks   The banks that have a candidate are taken in turn, from the bank after the one last selected for that direction
Read and write candidates in one cycle    Always from different banks. Where the turns of both directions fall on one bank, the favored direction (read after a reset) keeps it and the other takes its next bank in turn. If the other has no such bank, the favored direction moves on instead, and if neither has one, the other waits. The favor passes at every such meeting, so a bank that alone holds candidates of both directions serves read and write in turn
========================================  =============================================================

Registers
---------

Registers are read and written with target 0; the number is the address.

=======  ======  =================================================================
Number   Access  Content
=======  ======  =================================================================
0        RO      ``[7:0]`` ``NUM_BANKS``, ``[15:8]`` version 1
1        RW      ``[2:0]`` ``slot_shift``, 0 to 4, reset value 1 (a write takes ``[2:0]`` and ignores ``[63:3]``, and is refused above 4 or after the first configuration word)
2        RO      ``[0]`` memory initialization under way
3        RO      Dropped demands: ``[15:0]`` read second_demand, ``[31:16]`` write second_demand, ``[47:32]`` read bad_bank, ``[63:48]`` write bad_bank
4        RO      ``[15:0]`` requests answered with status 1, ``[31:16]`` invalid requests
5        RO      Grants: ``[31:0]`` read, ``[63:32]`` write
6        RO      Deferrals: ``[31:0]`` read, ``[63:32]`` write
7        RO      ``[31:0]`` forced sweep slots, all banks
16 + b   RO      Bank ``b``: ``[7:0]`` largest read select-to-write-back, ``[15:8]`` largest write select-to-write-back, in cycles
=======  ======  =================================================================

Counters are 16 or 32 bits, saturate at their maximum, and clear at reset.

Latency
-------

With the grant FIFO empty and ``*_grant_ready`` high, a grant appears at the
port 10 cycles after its selection (``now`` at the grant's first valid cycle
minus the stamp is 10), and its write-back lands in its bank 12 cycles after
selection. Both figures are the same for every bank. The bounds are 12 and
14 cycles.

Reset
-----

``rst_n`` must stay low for at least 8 cycles of ``clk``. Reset clears every
register, then ``shaper_reset`` writes zero to every memory word in 256 cycles.
The reset passes a two-flop synchronizer and two register stages before it
reaches the units, so it acts four edges after the first edge that samples
``rst_n`` low. From that edge until initialization ends, ``rd_demand_ready``,
``wr_demand_ready`` and ``cfg_req_ready`` are low and every ``*_valid`` output
is low. A transfer that moved in the three cycles before it is lost with the
rest of the state, because the logic behind the port was still running when it
moved and is cleared afterwards. Demands and requests offered while ready is
low are not taken. After the first edge that samples ``rst_n`` high (edge 0 in
the time base above), initialization ends after edge 260 and the three ready
outputs rise after edge 261, so the first transfer can move in that cycle.
