Workload rate attempts
======================

Three changes to the way allocations share the soft buffer were tried in the
life cycle model on the frozen workload of the record Workload rate
breakdown, nine plans in all (Verilator's default seed and seeds 1 to 8, seed
1 being the sign-off command's). The RTL was not changed and nothing was
built. Every figure below is the model's, from ``python3 model/cycle_model.py
lifecycle model/workload/*.plan --jobs 9`` with the options given, at commit
``047867a`` (runs life-admit and life-pool at the commit that adds them).
The model matches the bench within 0.9% with the regions of
today (run life-today, mean 8.00 and lowest 7.73 against the bench's 7.96
and 7.70).

The breakdown puts 32% of the window in drains that nothing overlaps, 3.3%
in commits, 2.5% in fills and 1% in drain starts. The plans' own bound, with
every allocation holding its whole region from its first beat to the end of
its drain, is 8.97 to 9.91. A change reaches 10 only if the next allocation
writes while the previous one drains.

(a) Handover behind the drain
-----------------------------

Software commits the next allocation onto a region whose holder has sent its
last beat, so the commit runs during the fence and the drain. The region
changes hands row by row: a row goes to the new slot, with its valid bits
cleared, two cycles after the drain has read its last word. A write group
whose row is not yet handed over waits at the arbiter, and a fill beat waits
at the port. Rows past the drain length go at the drain's start. Run life-a
takes the bench's first-fit base (``--policy handover``), and run life-a-best
lets software rotate the new region to the base whose first 128 beats wait
least (``--base best``).

=========  =======  ===========
Plan       life-a   life-a-best
=========  =======  ===========
default    8.81     9.08
seed 1     9.02     9.41
seed 2     10.16    10.77
seed 3     8.80     9.06
seed 4     8.80     9.16
seed 5     8.86     9.08
seed 6     9.46     9.85
seed 7     8.56     9.03
seed 8     8.92     9.13
Mean       9.04     9.40
Lowest     8.56     9.03
=========  =======  ===========

It fails. The first beat of an allocation writes Qm positions E / Qm apart,
so its rows are spread over the whole buffer, and it waits until the drain
has passed all of them. The new allocation then runs behind the drain and
never catches up. Waiting for rows takes 24.7% of the window (21.0% with the
rotation), against the 32% that the drains took before. On seed 1 the wait
for rows costs about 330 cycles an allocation (280 with the rotation), where
a drain takes 512.

RTL and protocol change: a region held by two slots at once, the old one in
DRAIN and the new one armed behind it, which is a slot-protocol change. The
interface's rule that the regions of busy slots share no row must allow a
successor on the rows of a draining slot, and software must know that the
drain has begun. The core needs a successor slot for each row (or for each
region) and a handed-over bit per row, set by the drain as it passes. The
valid-bit clear moves from arming to the handover of each row. Each write
group tests its row's bit at the arbiter and the fill tests its next row.
The Murphi model of the slot protocol needs the successor and the handover.

(b) Fixed costs off the critical path
-------------------------------------

Software commits the next allocation as soon as its region has no successor
queued, which is long before the region is free. The slot is armed, its
divider runs and its context is written while it waits in a new state for
its region, which passes whole to it once the previous drain has read the
last row. Its beats enter the front pipeline while it waits and are held at
the arbiter. A retransmission fills behind the previous drain, row by row,
as in (a). The drain's first beat comes on the cycle of the last write
instead of two cycles later. Run life-b is ``--policy ahead --prefill
--drain-valid 0``, and run life-b0, with the commit ahead only, is
``--policy ahead``.

=========  =======  ========
Plan       life-b   life-b0
=========  =======  ========
default    8.31     8.28
seed 1     8.40     8.37
seed 2     9.38     9.35
seed 3     8.33     8.30
seed 4     8.38     8.35
seed 5     8.38     8.35
seed 6     8.90     8.87
seed 7     8.30     8.28
seed 8     8.60     8.57
Mean       8.56     8.52
Lowest     8.30     8.28
=========  =======  ========

It fails, as the bound of the breakdown says it must. The commit, the
divider and the first beat leave the window entirely, and a fill runs behind
the drain (on seed 1 it ended 29 cycles after the drain). The allocation still waits for the
whole previous drain, which takes 32% of the window. The earlier drain beat
gains nothing, because the region changes hands at the drain's reads, not
when the ports take the beats, and the front-pipeline prefill gains 0.04.

RTL and protocol change: a slot committed onto the rows of a busy slot,
which is again a slot-protocol change, with a waiting state between ARMING
and ACTIVE (or FILL) that the core leaves when the previous owner's drain
has read the region. The region check against the owners, the valid-bit
clear at that moment, the per-row handover for the fill, and a drain read
issued in the cycle of the last write with the word forwarded from WR.

Together with (a) (run life-ab, ``--policy both --base best --drain-valid
0``) the mean is 9.39 and the lowest 9.05, no better than the rotation of (a)
alone, because the commit was already hidden behind the wait for rows.

(c) Rows from a free pool
-------------------------

The breakdown shows that the drain, not the fixed costs, holds the rate
down, and (a) shows that a region in position order cannot be handed over
fast enough, because an allocation touches rows all over its region from
its first beat. Here the buffer has no regions. An allocation's logical row
(position / 64) is mapped, on the first write or fill beat that touches it,
to any free physical row, taken from a pool in units of one or more rows.
The drain reads through the map and returns each unit to the pool as soon
as it has read the unit's last row. A new allocation therefore needs only as
many free units as its first beats touch, which the previous drain frees at
one row every four cycles. A unit is granted only when the free units
exceed what older allocations may still take, counted in commit order, so a
fill committed ahead never starves the allocation in front of it. Software
commits one allocation ahead. Runs life-c1, life-c4 and life-c8 take units
of one, four and eight rows (``--policy pool --unit N``), life-c4 with one
unit granted a cycle (``--grants 1``).

=========  ========  ========  ========
Plan       life-c1   life-c4   life-c8
=========  ========  ========  ========
default    12.01     11.23     10.50
seed 1     12.57     11.97     11.04
seed 2     13.37     12.83     11.89
seed 3     12.00     11.13     10.40
seed 4     12.09     11.36     10.38
seed 5     12.11     11.38     10.40
seed 6     12.32     11.81     10.90
seed 7     11.72     11.05     10.22
seed 8     11.94     11.18     10.30
Mean       12.24     11.55     10.67
Lowest     11.72     11.05     10.22
=========  ========  ========  ========

It reaches 10 with margin: with units of four rows and one grant a cycle the
lowest plan takes 11.05 and the sign-off plan 11.97, 10% and 20% above the
requirement. One grant a cycle costs little: with single rows it gives a
mean of 11.99 and a lowest of 11.44, against 12.24 and 11.72 with any number
of grants. The beats now fill 80.5% of the window
(life-c4). What limits it is the wait of a new allocation's first beats for
free units (8.4% with four-row units, 2.3% with single rows, 15.4% with
eight), the fills of retransmissions, which cannot start until the
allocation in front has all its rows (3.9%), and the write path itself, its
bank queues and lane register (7.3%).

RTL and protocol change, for units of four rows (32 units of 256 values):

- A unit table of 32 entries, each with a valid bit, the owning slot and the
  logical unit, about 350 flops, looked up by every lane in P3 in place of
  the cache-base adder. The words are still compared before it, since the
  map moves the words of one slot without merging them. The bank fold then
  works on the physical row. Whether the match and the fold fit in P3 at
  1105.92 MHz is not known. A further stage would bring four layers to the
  latency bound of 13.
- A free mask with one grant a cycle in P2, which holds ``adv`` while a
  beat waits for a unit, and a counter per slot of the units that it may
  still take, for the reservation in commit order.
- The valid-bit clear of a unit at its grant, instead of a region at arming.
- A drain that maps its rows through the table, returns each unit after its
  last read, and sends unmapped rows as zero (filler as +127) without a read.
- A fill that takes its units like the ingress.
- In the interface, the cache base and the rule on the regions of busy slots
  go, and a commit needs only a free slot. In the slot protocol, a slot holds
  units from its first write until its drain reads them, rather than a region
  from arming to IDLE. The Murphi model of the slot protocol must gain the
  pool and the reservation, whose purpose is to keep the pool from
  deadlocking.

The table with its 16 lookups for the lanes and one for the drain, the free
mask and the counters are estimated at about 10,000 cells, 8% of the 117,241
cells of the last synthesis. No RTL was written, so neither the cells nor the timing
were checked.

Summary
-------

=============================  ======  ======  ==============
Attempt                        Mean    Lowest  Reaches 10
=============================  ======  ======  ==============
Today (life-today)             8.00    7.73    no
(a) handover, first fit        9.04    8.56    no
(a) handover, best rotation    9.40    9.03    no
(b) fixed costs off the path   8.56    8.30    no
(a) and (b)                    9.39    9.05    no
(c) pool, four-row units       11.55   11.05   yes, 10% margin
(c) pool, single rows          12.24   11.72   yes, 17% margin
(c) as specified (life-pool)   11.26   10.64   yes, 6% margin
=============================  ======  ======  ==============

(c) as specified for the RTL
----------------------------

The pool was then specified for the RTL (Cromarty-HARQ soft-buffer unit
pool). Two of its choices differ from life-c4. First, the reservation of
life-c4 keeps back what older allocations may still take, which deadlocks
when the detector interleaves the beats of two allocations and the younger
one's beat waits at the port for a unit. The specification admits
allocations in commit order instead, while the summed units(L) of the
admitted allocations that have not entered DRAIN stays at most 32. Second,
admission grants every free unit of the allocation's home range at once, so
that a group whose units were free keeps the latency bound, and a later
grant takes the home unit when free, else the lowest free unit. The model's
software rings the home ranges. Run life-admit is ``--policy pool --unit 4
--grants 1 --reserve admit --grant-gap 2``, and run life-pool adds
``--bulk``. Both take one grant every two cycles, for the request and the
answer.

=========  ==========  =========
Plan       life-admit  life-pool
=========  ==========  =========
default    11.13       11.15
seed 1     11.75       11.34
seed 2     12.79       12.78
seed 3     10.70       10.64
seed 4     11.17       10.96
seed 5     11.36       11.15
seed 6     11.76       11.38
seed 7     11.00       11.00
seed 8     11.02       10.93
Mean       11.41       11.26
Lowest     10.70       10.64
=========  ==========  =========

Admission in commit order costs 0.14 on the mean against life-c4, and the
grant at admission another 0.15, because an allocation admitted early takes
free units that the one in front would otherwise have taken on demand. The
lowest plan keeps 6.4% above the requirement. The model still takes the
lookup in P3 and the lane register's request and answer as one grant every
two cycles, without the three cycles that a beat waits for each new unit.

Not checked
-----------

None of the three was written in RTL or run in the testbench. The
bench's software was modelled as committing ahead and rotating the base as
each attempt needs, which the testbench does not do today. The model takes
any number of unit grants a cycle except in life-c4, and it takes the unit
lookup as free of latency.
