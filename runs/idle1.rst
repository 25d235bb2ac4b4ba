Idle power: unit clock gates
============================

This is an RTL change after the freeze. Its reason is the idle power check
(``make check-idle-power``) on the routed layout of ``cf306c5``, which read
10.3 mW idle against 31.7 mW under the workload, 32.6% against 15%.

Cause
-----

A count of the synthesized netlist's clock pins showed 2,244 flops and about
500 of its 622 clock gates on the free clock, all of them clocked in every
idle cycle. The
valid bits of the banks alone were 1,024 flops, since each bit has its own
set and clear and synthesis leaves single bits on a multiplexer. The queues'
grant notes, round-robin pointers and entry flags added about 650 more, and
the drain's fence counts 128. At placement, the sequential cells took 4.3 mW
of the 5.2 mW idle. After the tree was built, the buffers that drive those
2,750 clock pins added about 5 mW more.

Fix
---

A second level of RTL clock gates (``harq_clock_gate``) stops whole units
that have no work. The enable of each is the union of every condition on which
a register of the unit loads, with the reset:

- each bank: a queue head, a drain or fill read, a word in CB or WR, or a
  valid-bit clear. The macro keeps the free clock, so its tap is unchanged;
- each bank queue: groups for the bank, a valid entry, or data due from last
  cycle's grants. The gates of the entries now hang below it;
- each bank's round-robin pointers: groups for the bank;
- the drain's fence counts: a new descriptor or a retiring word.

The bench passes with the same figures as before (sign-off bench: 7.85 LLRs
a cycle, 24,560 cycles, latency 12), and the simulator gives the same
latency of every group in the latency run before and after the change.

A gate on the fill port's head and skid registers (290 flops) was tried as
well. Its enable must take ``fill_tvalid`` from the port, and synthesis then
built a netlist of 118,503 cells that missed the clock by 32.8 ps at
placement, against +31.9 ps without it, so it was left out.

Results
-------

==============================  ============  ============
Placed netlist                  ``cf306c5``   this change
==============================  ============  ============
Flops on the free clock         2,244         618
Clock gates on the free clock   about 500     259
Cells at synthesis              116,811       116,366
Placed WNS, SS (ps)             +24.4         +31.9
Idle, standard cells (mW)       5.161         2.895
Workload, standard cells (mW)   22.777        22.421
Idle against workload           22.66%        12.91%
==============================  ============  ============

The placed figures come from ``make check-idle-power CHECKS_STAGE=3_place``,
with parasitics estimated from placement and no clock tree.

On the routed layout (``make check-idle-power``, extracted parasitics) the
ratio fell from 32.6% to 19.98%, still above 15%:

::

  window idle
  Sequential           1.979057e-03 0.000000e+00 8.725726e-05 2.066314e-03   2.8%
  Combinational        0.000000e+00 0.000000e+00 7.504570e-04 7.504570e-04   1.0%
  Clock                1.251710e-03 1.909778e-03 2.210852e-05 3.183596e-03   4.4%
  idle: standard cells 6.001 mW, macros 66.868 mW left out
  FAIL  idle ratio: 6.001 mW idle against 30.042 mW under the workload, 19.98% (at most 15%)

The clock tree now takes 3.2 mW of the 6.0 mW idle. It still runs in every
idle cycle because the 877 gates and flops left on the free clock are spread
over the whole core, so every branch of the tree stays live. The next fix is
a gate for the whole core domain ahead of the tree, opened by any slot
that is not idle, any valid ingress or fill beat, a pending commit or the
reset, with the SRAM taps and the synchronizers left on the free trunk.
That changes the clock structure and the SRAM taps, so it needs its own
layout and sign-off run.
