===================================
Cromarty-HARQ soft-buffer unit pool
===================================

This is the specification of a change to the base revision. It replaces the
regions of the soft buffer by units that are taken from a free pool as an
allocation first writes them, and returned as its drain reads them. Where it
says nothing, the Cromarty-HARQ specification and the interface
specification stand. Until the change is built, those two documents describe
the RTL, and this one describes the RTL that is to replace it.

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
eight banks, 32 bits) is cleared in the cycle of its grant, so a unit always
starts from zero, as a region did at arming.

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
protocol's model checks.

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
     - From ARMING, once L is known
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
       slot's units and returns each one after its last read.

The admission queue holds slot numbers in the order in which they left
ARMING, which is the commit order because arming runs one slot at a time.
It has 32 entries, so every slot can wait at once.

Grants
======

When an allocation is admitted, every free unit of its home range is granted
to it in that cycle. The home range is the units(L) units from the home unit
(cache base / 4) upward, modulo 32, and logical unit l goes to home unit
plus l. Every valid bit of those units is cleared in the same cycle, as a
region's were at arming. Software that gives successive allocations
successive home ranges, as a ring, finds them free unless a drain still
holds them.

Units that were held at admission are granted on request. The pool takes at
most one request a cycle and answers it in the next cycle. A request names
a slot and a logical unit. When the table already holds that pair, the answer is its unit. Otherwise the pool grants a free
unit: the home unit (cache base / 4 + logical unit, modulo 32) when it is
free, else the lowest free unit. Only admitted slots request, so a free unit
exists whenever one is asked for, but a request can still wait one or more
cycles while every unit is held by drains that have not yet read them.

Two requesters share the pool, the lane register and the fill, and they take
turns when both ask. The drain does not request.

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

A lane whose logical unit has no entry in the registered map enters the lane
register unmapped. The map can be one or two grants behind the table,
because grants for the same slot can be made while the beat is in P2 and
P3, and such a lane is also unmapped. A write group whose leader is unmapped
does not request the arbiter. The lane register asks the pool for the
lowest unmapped logical unit of the held beat, then of the beat behind it.
When the answer arrives, every lane of those two beats with that slot and
logical unit takes the physical unit and its bank, and can request in the
following cycle.

A lane that P3 finds mapped keeps today's latency, so the latency of a
four-layer group stays 12 cycles. The admission grant is made before the
slot's first beat leaves the port, at least three cycles before that beat
reaches P2, so every group of an allocation whose home range was free at
admission keeps the bound of 13 cycles. A beat that touches a unit that was
not free waits for the request and the answer, about three cycles for each
such unit. That wait is contention with the drain that held the unit, like a
busy bank, and the latency bound does not cover it.

A unit is never granted while a write to it is in flight, because its
previous holder's drain read it only after every write of that allocation
had retired (the drain fence), and the unit returns two cycles after that
read.

Fill
====

A retransmission's fill requests the unit of its next position before it
writes the first beat of that unit, so it pauses for one request at the
start of each unit (16 beats). Fill positions at or beyond L are dropped.
A fill of more than Ncb positions remains a software error.

Drain
=====

The drain reads the rows of positions 0 to L - 1 in order through the
slot's map, which it forms from the unit table when it starts and keeps
for its whole length. A position in a logical unit that the allocation never
took drains as zero (+127 for a filler position) without a bank read. After
the drain has read the last row of a unit, or its last row below L, the unit
is returned two cycles later. Every unit of the slot has returned before the
slot becomes IDLE.

Interface changes
=================

The register map is unchanged. These rules of the interface specification
change:

- STAGE4[16:10], the cache base, now picks the home unit of the allocation's
  first 256 positions (cache base / 4), as described under Grants. Any value
  is allowed, and regions of busy slots may overlap.
- The rule that the regions of busy slots share no row goes. Software may
  commit an allocation to any IDLE slot at any time, for example one code
  block ahead of the one that the detector is sending.
- A new rule takes its place: the detector must not send a beat of an
  allocation ahead of the remaining beats of an earlier-committed allocation
  that has not reached E, unless the two, together with every other
  allocation committed before and not yet in DRAIN, cover at most 32 units.
  A beat that waits for admission at the port holds back the beats behind
  it, and an allocation in front of it that cannot reach DRAIN would never
  admit it.
- BUSY is unchanged. A slot in WAIT reads busy.

Cost and timing
===============

The unit table, the map that P2 registers, the 16 selects of P3, the lane
register's unmapped lanes and their update, the admission grant, the grant
and home logic, the admission queue and count and the drain's map are estimated at about 9,000
cells, 8% of the 117,230 cells of the last synthesis. The P3 select, five
levels of 2-to-1 multiplexers behind the filler skip, replaces a 7-bit adder
of about the same depth. The mapped bit adds one input to each group request
at the start of the grant loop. None of this has been synthesized.

Verification
============

The slot protocol's Murphi model gains the unit table, the admission count
and queue, grants, returns and the drain, at two slots and four units with
interleaved ingress. It checks that a unit is held by at most one slot,
that a grant never waits forever, and that no state deadlocks. The
testbench keeps its runs and gains directed runs for a full-size code block
admitted behind a drain, a retransmission whose fill waits for units, a home
unit that is held, interleaved allocations that fit in 32 units, and a core
reset with units held. The workload run commits one allocation ahead.
