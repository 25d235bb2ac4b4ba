Latency of short last groups
============================

A lone group whose layers hold fewer symbols than a full beat (n below S)
took 14 cycles from its completing handshake to its last write, against the
bound of 13 and the 12 that the specification's formula gives it
(section Sizes and margins, Latency). The latency run did not see this,
because its figure came only from 16 full groups on a large buffer.

Cause
-----

The lane map of the regroup filled every beat with S symbols (8, 4, 2 or 2
for QPSK to 256QAM) whatever the group's n, so a short group left in fewer,
fuller beats than the nu + 1 beats of n symbols that the specification
describes. On a small buffer (E > N') the fuller beat wraps the buffer
within itself. For 16QAM on four layers of three symbols with Ncb 21, the
first beat carried symbols 0 to 3, whose LLRs reach positions 3 and 15
twice (e = 12 i + j, modulo 21). The beat then formed two write groups in
two banks and held the lane register for two cycles, and so did each of
the three beats.

Fix
---

Every beat of a group now carries as many symbols as a layer, so a short
group leaves in nu + 1 beats like a full one. The symbol count is taken
from the keep of the group before the lane map is decoded, and the map is
decoded for each count as well as for nu, Qm and the beat. A full group
maps exactly as before. A short group now takes nu + 1 cycles in the
regroup instead of fewer, which costs some rate on a stream with many
short last groups.

The latency run now also sends the three short groups below as lone
groups, all new transmissions without filler. Its figure is the largest
latency of every lone group whose bank slack s from the formula is at most
4 - nu, and it fails above 13 for such a group. The three cases have s = 0.

==============  ======  ======  =====  ===  ==  =====
Modulation      Layers  n       Ncb    k0   Fs  Base
==============  ======  ======  =====  ===  ==  =====
16QAM           4       3       21     0    0   0
QPSK            4       6       31     18   11  108
16QAM           4       3       21     7    0   0
==============  ======  ======  =====  ===  ==  =====

Results
-------

The bench change was committed first and run on the old RTL, where the
latency run fails on all three short groups::

  phase: short group Qm 4, 4 layers of 3 symbols, Ncb 21, k0 0 at 0: latency 14, bank slack 0
  phase: short group Qm 2, 4 layers of 6 symbols, Ncb 31, k0 18 at 108: latency 14, bank slack 0
  phase: short group Qm 4, 4 layers of 3 symbols, Ncb 21, k0 7 at 0: latency 14, bank slack 0
  phase: 64 lone groups within the 13-cycle bound by their bank slack
  FIGURE latency_cycles 14
  [2119000] ERROR latency 14 over 13 with bank slack 0 (alloc 17 slot 16 Qm 4 layers 4 E 48 Ncb 21 F 0@0 k0 0 base 0  new)

With the new lane map the whole default bench passes (12 of 12, Verilator,
default seed)::

  workload          PASS    4.1 s  FIGURE llr_per_cycle 10.80 FIGURE cycles 27175
  latency           PASS    0.5 s  FIGURE latency_cycles 13
  12 passed, 0 failed

The old lane map was built on its own from ``755001a`` and its workload run
gave ``FIGURE llr_per_cycle 10.81`` over 27,166 cycles, so the new map costs
9 cycles of the workload, about 0.1% of the rate.

The latency figure of 13 comes from random lone groups of four layers with
s = 1 (for example Qm 4, Ncb 66 at base 56), which the formula bounds at 13.
The 16 full groups still measure 9 to 12 cycles.

=================================  ===============  ===============
Item                               Old lane map     New lane map
=================================  ===============  ===============
16QAM, n 3, Ncb 21, k0 0           14               12
QPSK, n 6, Ncb 31, k0 18           14               12
16QAM, n 3, Ncb 21, k0 7           14               12
Latency figure (limit 13)          14               13
Workload rate (at least 10)        10.81            10.80
Workload cycles                    27,166           27,175
=================================  ===============  ===============

The bench change is ``755001a`` and the lane map is ``f88fc37``.

Not checked
-----------

Synthesis, timing, the layout, the equivalence check, the gate-level runs
and the mutant runs were not repeated for the new lane map. The symbol
count now lies ahead of the lane map decode, on the path from the group
header to the regrouped beat register, so timing of the regroup must be
checked at the next synthesis. Only the default seed was run.
