===================================
Cromarty-HARQ soft-buffer unit pool
===================================

The soft buffer is shared out in units that an allocation takes from a free
pool as it first writes them, and that its drain returns as it reads them.
The pool is built in the RTL in place of the fixed regions that the block
used before, and this document specifies it in full. The Cromarty-HARQ specification and the
Cromarty-HARQ interface specification describe the block with the pool and
refer here for its detail, and where this document says nothing, they
stand.

Why the regions go
==================

With regions, an allocation owns Ncb positions from arming until its drain
ends, and the next allocation on those rows waits for the whole drain. A code
block with Ncb of 8,192 therefore holds the whole buffer for (E + Ncb) / 16
cycles at best, which bounds the workload's rate at 8.97 to 9.91 LLRs a
cycle, below the requirement of 10 (record Workload rate breakdown). The
pool lets the next allocation write as soon as the drain in front of it has
read enough rows. In the life-cycle model, on the frozen workload's nine
plans, the pool as specified here takes 11.26 LLRs a cycle on average and
10.64 on the lowest plan (record Workload rate attempts, run life-pool).

Units
=====

The buffer's 128 rows form 32 units of four rows (256 positions). The
logical unit of position k is k[12:8], and its row inside the unit is
k[7:6]. An allocation maps each logical unit that it writes to one physical
unit, and the physical row is 4 u + k[7:6], where u is the physical unit.
The word, byte and bank follow from the physical row exactly as before (bank
mapping and write arbiter in the specification), so the bank fold and the
drain's two banks a cycle stay as they are.

The unit table holds, for each physical unit, a held bit, the slot that holds
it and the logical unit that it stands for (11 bits, 352 flops). A unit is
free when its held bit is 0. Every valid bit of a unit (four rows in all
eight banks, 32 bits) is cleared at its grant (one cycle later, from a
register, which is still before any write to it can reach a bank), so a unit
always starts from zero, as a region did at arming. A lookup that finds its slot
and logical unit already in the table grants nothing and clears nothing.

Each slot gains two per-slot values, written at arming: its home unit
(cache base / 4, 5 bits) and units(L) (held as units(L) - 1 in 5 bits),
320 flops in all. The cache
base itself stays in ``u_ctx1``, and STAGE4[11:10] have no effect on the
placement.

Admission
=========

An allocation may take units only once it is admitted. Let units(L) be the
number of units that its drain length L covers, ceil(L / 256). The pool
keeps one count, the summed units(L) of the admitted allocations that have
not yet entered DRAIN. An allocation is admitted when that count plus its own
units(L) is at most 32, in commit order. An allocation stops counting when it
enters DRAIN, because every unit that it holds then returns without any
further input.

The count bounds what the admitted allocations can ever hold, because an
allocation writes no position at or beyond L. Every admitted allocation
therefore finds its units among the free ones and those that running drains
will return, whatever order its beats and its fill come in, and no grant can
wait on another allocation's ingress. This is the property that the slot
protocol's model checks. The count holds only if nothing is granted outside
an allocation's first units(L) logical units, so only lanes that will be
written (inside ``tkeep`` and below E) are looked up, every other lane
counts as mapped, and only a slot in FILL or ACTIVE requests, and only for a
logical unit below units(L).

Full-size code blocks (units(L) of 32) are admitted one at a time: the next
one when the one in front enters DRAIN. It then writes behind that drain,
taking each unit as the drain returns one, which is where the rate comes
from.

Slot states
===========

The slot states gain WAIT between ARMING and FILL or ACTIVE:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - State
     - Entered
     - Meaning
   * - IDLE
     - At core reset, or when the last drain beat is taken by both ports
     - The slot is free and holds no unit. Ingress and fill beats for it are
       dropped.
   * - ARMING
     - When the core takes a commit for an IDLE slot
     - The divider runs and the context is written. Ingress and fill beats
       for the slot wait. No valid bit is cleared.
   * - WAIT
     - From ARMING, once the context is written
     - The slot waits in the admission queue. Ingress and fill beats for it
       wait.
   * - FILL
     - From WAIT for a retransmission, when admitted
     - Fill beats take units and are written. Ingress beats wait.
   * - ACTIVE
     - From WAIT for a new transmission, when admitted, or from FILL as
       before
     - Ingress beats take units and are combined.
   * - DRAIN
     - As before, when the beat that reaches E leaves the lane register
     - The slot leaves the admission count. The drain reads through the
       slot's units and returns each one once it has passed the unit's last
       row.

The admission queue holds slot numbers in the order in which they left
ARMING, which is the commit order because arming runs one slot at a time.
It has 32 entries, so every slot can wait at once. A commit to a slot in
WAIT is dropped and flagged (ERR[3]) like any commit to a busy slot.

A core reset clears every held bit, the count, the admission queue, any
request and answer in flight and the drain's map, with the slots. A commit
that the core had not acknowledged arms, waits and is admitted as usual
after the release.

Grants
======

When an allocation is admitted, every free unit of its home range is granted
to it in that cycle. The home range is the units(L) units from the home unit
(cache base / 4) upward, modulo 32, and logical unit l goes to home unit
plus l. Every valid bit of those units is cleared in the same cycle, as a
region's were at arming. Software that gives successive allocations
successive home ranges, as a ring, finds them free unless a drain still
holds them.

Units that were held at admission are granted on request, or in the
background once they are free. Each cycle the pool decides in this order,
and each step chooses only among the units that the steps before it left
free:

#. The admission grant of the queue head, if it is admitted in this cycle.
#. One request, from the lane register or the fill, which take turns when
   both ask. A request names a slot and a logical unit. A hit in the table
   answers with its unit. Otherwise the pool grants the home unit (home unit
   plus logical unit, modulo 32) when it is free, else the lowest free unit.
   When no unit is free the request is refused and its requester asks
   again. A request is answered in the cycle after its grant.
#. With no request held and neither requester asking, one background grant of the lowest free unit to
   the earliest-admitted slot not in DRAIN that has fewer than units(L)
   units, as its lowest unmapped logical unit.

A lookup sees every grant of earlier cycles, so one slot and logical unit
never get two units. Only admitted slots request, so a free unit exists
whenever one is asked for, but a request can wait while every unit is held
by drains that have not yet passed them. The drain does not request.

The background grant is what keeps the latency bound for an allocation that
was admitted behind a drain. Without it, units that the drain returns would
stay free until a lane asked for them, and a group that touched one of them
would wait for the request and the answer with nothing else in the block.

With the home unit, software that keeps the regions of busy slots apart, as
the base revision requires, and places them at multiples of 256 positions,
finds every value at the physical row that the base revision gives it.

Address pipeline and lane register
==================================

P2 registers the map of the beat's slot: for each of the 32 logical units,
a mapped bit and its physical unit, formed from the unit table. In P3 each
lane selects its physical unit from that map with k[12:8] after the filler
skip, in place of the cache-base adder, and forms its row and bank. The
same-word and same-value matrices compare logical addresses, which give the
same answer inside one slot.

The map register in front of P3 is loaded from the table as the beat
leaves P2, and then takes every grant that the pool announces for the
beat's slot, so while ``adv`` is low it keeps following the table. A lane
whose logical unit has no entry in it enters the lane register unmapped. A write group whose leader is unmapped
does not request the arbiter. The lane register asks the pool for the
lowest unmapped logical unit of the held beat, then of the beat behind it,
with at most one request outstanding. A request that finds no free unit
is refused, so it never holds the pool, and the other requester is
answered meanwhile. When the answer arrives, every lane of those two beats with that slot and logical unit takes the physical unit and
its bank, and can request in the following cycle.

A lane that P3 finds mapped keeps today's latency, so the latency of a
four-layer group stays 12 cycles. The admission grant is made before the
slot's first beat leaves the port, at least three cycles before that beat
reaches P2. Background grants map the rest of an allocation's units at one
a cycle once they are free. A group keeps the bound of 13 cycles when each
unit that it touches was free at admission, or was returned at least 40
cycles before the group's first beat reached P2 (32 background grants and
the pipeline). A group that touches a unit still held by another
allocation, or returned just before, waits for the request and the answer,
about four cycles for each such unit. That wait is contention with the
allocation that held the unit, like a busy bank.

A unit is never granted while a write to it is in flight, because its
previous holder's drain passed it only after every write of that allocation
had retired (the drain fence), and the unit returns two cycles after that.

Fill
====

A retransmission's fill requests the unit of its next position before it
writes the first beat of that unit, so it pauses for one request at the
start of each unit (16 beats) that is not yet mapped. A fill of more than
Ncb positions remains a software error. Because the fill may take no unit
at or beyond units(L), the block drops such positions rather than write
them, whatever else it does with them.

Drain
=====

The drain reads the rows of positions 0 to L - 1 in order through the
slot's map, which it forms from the unit table when it starts and keeps
for its whole length. A position in a logical unit that the allocation never
took drains as zero (+127 for a filler position) without a bank read. Two
cycles after the drain has passed the last row of a unit, or its last row
below L, the unit is returned, whether or not that row was read (a unit of
filler only is never read). The drain keeps every word that it has read
until both ports have taken it, and never reads a row twice, so a returned
unit is never read again. Every unit of the slot has returned before the
slot becomes IDLE, so a slot in DRAIN enters IDLE when both ports have taken
its last beat and its last unit has returned, whichever is later. Forming
the map at the drain's start must keep the first
drain beat in the third cycle after the last write.

Interface changes
=================

The pool added one register and changed these rules of the interface
specification, which now states them in its sections Registers, Admission,
Fill, Latency and Throughput:

- STAGE4[16:10], the cache base, now picks the home unit of the allocation's
  first 256 positions (cache base / 4), as described under Grants. Any value
  is allowed, and regions of busy slots may overlap.
- The rule that the regions of busy slots share no row goes. Software may
  commit an allocation to any IDLE slot at any time, for example one code
  block ahead of the one that the detector is sending.
- A new rule takes its place. Before you send a beat of an allocation, that
  allocation and every allocation committed before it whose beats you have
  not all sent must cover at most 32 units, counting ceil(L / 256) for each
  (ceil(Ncb / 256) is always safe). A beat that waits for admission at the
  port holds back the beats behind it, and an allocation whose beats have
  all been sent reaches DRAIN without further input, so the rule keeps the
  port from waiting forever. For example, after A and C of 16 units each
  and B of 8, committed in that order, you must not send a beat of B before
  the last beat of A or of C.
- The same rule holds for fill beats, and fills must be sent in commit
  order. A fill beat that waits for its slot's admission holds back the
  fills behind it.
- ``ldpc_tready`` and ``spill_tready`` must never wait for a fill or
  detector beat to be taken, because a fill can wait for a unit that only a
  drain returns.
- Interleaved allocations must fit in 32 units together. Small code blocks
  waste part of a unit (Ncb of 300 takes 2 units, 512 positions), so at
  most 16 of them can be interleaved, against 25 with regions of 5 rows.
  Allocations sent one after the other have no such limit.
- BUSY is unchanged, and a slot in WAIT reads busy. A new read-only register
  WAITING (0x28) has bit s set while slot s waits for admission, through one
  synchronizer per bit like BUSY. Beats and fill beats for a slot in WAIT
  wait at the port, and WAIT has no time bound.

Cost and timing
===============

The unit table, the map formed in front of P3, the 16 selects of P3, the
lane register's unmapped lanes and their update, the admission and
background grants, the grant and home logic, the admission queue and count,
the per-slot home units and sizes, the WAITING register and the drain's map
are estimated at about 9,000 cells, 8% of the 117,230 cells of the last
synthesis, or about 1,600 um2 after repair. In the present outline that
takes utilization from 48% to about 51%. The die area goal allows an outline
of up to 51,800 um2 (287.9 x 179.9 um at 1.6:1), which brings utilization
back to about 48.6%. The P3 select, five levels of 2-to-1 multiplexers
behind the filler skip, replaces a 7-bit adder of about the same depth. The
map's formation (32 slot compares and a 32-way encode for each logical
unit) is the new path most likely to be long, and it can move one stage
earlier. The mapped bit adds one input to each group request at the start
of the grant loop. These estimates were made before synthesis, which gave
about 15,200 cells for the pool in run pool1 (Cromarty-HARQ specification,
section Budgets).

Verification
============

A Murphi model of the unit pool (``model/murphi/unit_pool.m``) holds the
unit table, the admission count and queue, grants, returns, the fill and the
drain, at two slots and three units, with ingress in any order that the
detector rule allows. It checks that a unit is held by at most one slot,
that writes reach only units that their slot holds, that an IDLE slot holds
no unit, and that no state deadlocks (record Model checking of the slot
protocol, the write path and the unit pool). It found that fills without an
order rule can hang the pool, the case of R29. A form of it with three slots
holds three allocations at once, with grants of any free unit in place of
the home unit rule, and catches the three-allocation form of R28 as a
planted fault. A second, cycle-by-cycle model
(``model/murphi/unit_map.m``) holds the map in front of P3, the lane
register's two buffers and both requesters. It checks that every beat
leaving P3 and every write has the unit that its allocation was granted,
that no unit is mapped twice and that no grant is lost (record Cycle model
of the unit map and the lane register). The testbench keeps its runs and gains directed phases for a
full-size code block admitted behind a drain, a retransmission whose fill
waits for units, a home unit that is held, interleaved allocations that fit
in 32 units, a core reset with units held and slots waiting, and a drain of
units never written. The workload run commits one allocation ahead. The
findings of the review of this specification are in the Design review
document, each with its test.

Implementation notes
====================

These decisions were taken in the RTL where this specification leaves the
choice open or gives a more expensive structure:

- The map register in front of P3 is loaded from the table as the beat
  leaves P2. While the beat is in P3, the register takes every grant that
  the pool announces for the beat's slot, which are the answers to requests
  and the background grants, instead of being formed again every cycle.
  Admission grants are not announced, because they come before the slot's
  first beat leaves the port. The lane register takes the same
  announcements, so a lane is unmapped only while its unit has not been
  granted.
- The map register holds each unit as the fold terms of its row, so that
  P3 forms the bank one XOR behind the unit select.
- The pool takes a request into a register of one entry and serves it from
  there in the next cycle, which keeps the requester's own lookup off the
  table write. The answer follows in the cycle after the grant, so an
  unmapped unit costs the lane register about four cycles. A request that
  finds no free unit is refused rather than held, and its requester asks
  again, so the other requester can be taken meanwhile. A requester does not
  ask again while its answer is due.
- The queue head and the slot at the background cursor are read into
  registers a cycle ahead. An admission is therefore followed by a cycle
  without one, and a slot is admitted at the earliest in the second cycle
  after it joined the queue.
- Background grants follow a cursor through the admitted entries of the
  queue, in admission order. It visits the logical units of a slot in
  order, one a cycle, passing those already mapped, and moves on when the
  slot leaves FILL and ACTIVE or its last logical unit below units(L) has
  been visited. If the queue would overwrite the entry under the cursor,
  the cursor moves on, and that slot only loses its background grants.
- The per-slot size is held as units(L) - 1 in 5 bits.
- The lane register asks for the logical unit of its lowest unmapped lane,
  which maps every lane in the end as the lowest logical unit would, without
  a 16-way minimum.
- The drain looks up each logical unit in the table when it reaches it,
  instead of copying the slot's map when it starts. No unit is granted to a
  slot in DRAIN, and a unit returns only after the drain has passed it, so
  the lookups find the same units as a copy would. The first drain beat
  keeps its cycle.
- The fill looks up the unit of its head beat in the table and asks only
  when that unit is not mapped. A fill beat at or beyond units(L) is dropped
  without an error, and still ends the fill when it carries ``fill_tlast``.
  Positions from L to the end of the last unit are written, but only an
  overlong fill reaches them, since L is Ncb for every retransmission, and
  the drain never reads them.
- The banks clear the valid bits of a granted unit one cycle after its
  grant, from a register in the pool. The first write to the unit reaches
  the bank's read stage later than that.
- A unit is returned in the third cycle after the drain issues the read of
  its last row, and the pool frees it at the end of that cycle. Both ports
  take the last beat in that cycle at the earliest, so the last unit has
  always returned by then, and IDLE needs no wait of its own.
- A background grant is made only in a cycle in which no request is held
  and neither requester asks. A unit that a drain returns while a refused
  requester asks again then goes to that requester. Without this rule the
  background took the returned units for logical units that no beat needed
  yet, and the testbench's workload run at its default seed took 8.98 LLRs a
  cycle instead of 10.81.
