The unit pool laid out and signed off (pool2)
=============================================

Run pool2 takes the unit pool RTL with the testbench that commits one
allocation ahead through the rate figure, a full layout and the sign-off
command. The layout is ``make final`` on commit ``82a77ba``, and the
sign-off run is ``signoff run signoff/harq.toml --record -j 8`` on commit
``460247d``, whose RTL, constraints and layout scripts are those of
``82a77ba``.

Workload rate
-------------

With the testbench's new software, the first pool RTL that refuses a request
without a free unit (``47a6eef``) took only 8.98 LLRs a cycle on the default
seed. Its per-allocation lines showed each allocation's beats running about
25% longer than in the life-cycle model while the drain in front of it was
under way. After a refusal the lane register asks again two cycles later,
and in the cycle between, with no request held, the pool made a background
grant. The background grant gave each unit that the drain returned to the
lowest unmapped logical unit of the allocation, while its beats waited for
the units of their own interleaver rows, spread over the whole buffer. The
fix lets the pool make a background grant only when no request is held and
neither requester asks (commit ``82a77ba``).

The rate of the workload run at ``91a6819`` on the frozen plans, against the
model's run life-pool:

=========  ======  ============
Plan       Bench   Model
=========  ======  ============
default    10.81   11.15
seed 1     10.97   11.34
seed 2     12.21   12.78
seed 3     10.43   10.64
seed 4     10.50   10.96
seed 5     10.57   11.15
seed 6     11.01   11.38
seed 7     10.50   11.00
seed 8     10.45   10.93
Mean       10.83   11.26
Lowest     10.43   10.64
=========  ======  ============

The bench is 3.8% below the model on the mean, because the model takes one
grant every two cycles with no request, answer and patch in the lane
register, and no refusals. The lowest plan keeps 4.3% above the requirement.
Every run of the bench passes on all nine plans.

Layout
------

Synthesis wrote 132,566 cells (117,230 for release 1.0), with 18,046
registers. ``make final`` took 21 minutes on 4 threads.

==========================  ==============  ==============
Figure                      Release 1.0     pool2
                            (signoff1)
==========================  ==============  ==============
Worst setup, flow at SS     see signoff1    +20.5 ps
Overflow after global       68 tracks       189 tracks
route (GRT-9010)
DRC after detailed route    0               0
Standard-cell area          22,200 um2      24,118 um2
Utilization                 48.5%           52.7%
==========================  ==============  ==============

The outline stays at 280.8 by 175.5 um. The die area goal of the
specification allows at most 51,800 um2, and 48% utilization of the pool's
24,118 um2 would need a core of about 52,800 um2, so the 48% target cannot
be met inside the goal. The floorplan check fails on it, and
``signoff/pending`` lists it.

Sign-off
--------

The checks of the sign-off command on ``harq``, in the order it finished
them (started at 03:49, ``-j 8``)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 95 s
  PASS  size         2 of 2 items passed, 118 s
  PASS  placement    4 of 4 items passed, 225 s
  PASS  structure    7 of 7 items passed, 234 s
  PASS  grid         7 of 7 items passed, 264 s
  PASS  bench        16 of 16 items passed, 285 s
  PASS  macros       11 of 11 items passed, 296 s
  PASS  coverage     3 of 3 items passed, 404 s
  PASS  crossings    6 of 6 items passed, 597 s
  PASS  equiv        6 of 6 items passed, 966 s
  PASS  lvs          7 of 7 items passed, 1769 s
  PASS  rtl          7 of 7 items passed, 2680 s
  PASS  power        4 of 4 items passed, 2876 s
  PASS  gatesim      24 of 24 items passed, 3106 s
  PASS  electrical   13 of 13 items passed, 3216 s
  PASS  parasitics   3 of 3 items passed, 3221 s
  PASS  slack        36 of 36 items passed, 3227 s
  PASS  corners      11 of 11 items passed, 3228 s
  PASS  ir           2 of 2 items passed, 3483 s
  PASS  drc          3 of 3 items passed, 3954 s
  PASS  mutants      2 of 2 items passed, 4688 s
  PASS  routing      6 of 6 items passed, 5105 s
  ERROR sdc          0 of 1 items passed, 10455 s
        error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
  ERROR exceptions   0 of 1 items passed, 10455 s
  ERROR constrained  0 of 1 items passed, 10455 s
  ERROR clocks       0 of 1 items passed, 10455 s
  FAIL  goals        7 of 8 items passed, 0 s
        fail pending/bench_llr_per_cycle: nothing fails under the pending row harq:goals:bench_llr_per_cycle: remove the row
  figures: bench_llr_per_cycle=10.97 ... power_mw=107.78 period_ns=0.9042 setup_slack_ns=0.023002 hold_slack_ns=0.010893
  SIGNOFF FAIL harq (not signed off): 23 passed; failed: clocks, sdc, constrained, exceptions, goals

The run failed on two causes. The constraint audit at func SS, which the
sdc, exceptions, constrained and clocks checks share, had not finished
after the command's 120 minutes, while the respin's partial runs and the
hand-off ran beside it (in run signoff1 the same audit finished on the
smaller design). It must run again, alone. The goals check failed only
because the run read the pending list of its commit, which still listed the
workload rate that it now meets. The row is gone from the list since
commit ``ae7bd59``. The run wrote its figures to ``runs/signoff.csv``
(power 107.8 mW on the workload, 23,942 um2 of cells).

The bench's workload run gives ``FIGURE llr_per_cycle 10.97`` at the
command's seed, and the latency run 12 cycles. Worst slack of each mode and
corner, from the command's setup and hold reports (ns):

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +0.0230   +0.0241
func   TT      +0.1245   +0.0172
func   FF      +0.1765   +0.0109
shift  SS      +1.3115   +0.0241
shift  TT      +1.4876   +0.0172
shift  FF      +1.5859   +0.0109
=====  ======  ========  ========

Static IR drop is 1.81% on VDD (12.7 mV) and 1.75% on VSS (12.3 mV), from
the command's ``ir`` logs, against 1.72% on each rail for release 1.0.

The mutants check passed with 44 of 52 drawn mutants caught and 2 proved
equivalent. Six survived, each of which needs a better test: 15 (a
synchronizer bit of WAITING reset to 1), 31 (a lane-valid term of the
same-value matrix), 90 (``cb_write`` held at 1, shown equivalent in the
record Mutants of the release), 92 (an answer marked as the fill's), 107
(the fill's request flag reset by a queue's reset) and 108 (the home unit of
a slot written at every accepted commit).

The respin ``harq_eco`` on this layout was checked by the command in three
partial runs (``--only``), since a full run would not have ended in the
session. Together they passed lock, design, crossings, frozen, equivalence,
size, placement, structure, grid, macros, bench, electrical, parasitics,
slack and corners. Its bench took 11.13 LLRs a cycle, and its worst slack is
+22.5 ps for setup at SS and +10.7 ps for hold at FF. The goals check of the
partial run passed the rate, peak and latency goals and failed only on the
die's width and area, which a run without the placement check does not
measure. Drc, lvs, routing, ir, power, coverage, mutants, gatesim,
exceptions, constrained, clocks and sdc were not run on the respin.

Own checks
----------

``make checks`` on the pool2 layout, beside the sign-off run::

  PASS  SLVT share: 46416 of 175536 standard cells end in _SL, 26.44% (at most 32%)
  PASS  spare area: 509.6 um2 of spares in 23942.4 um2 of standard cells, 2.13% (at least 2%)
  PASS  spare reach: 0 of 49000 points lack a spare of some kind within 20 um, worst 16.45 um at (1.1, 1.1)
  RESET X PASS
  SCAN SHIFT PASS
  PASS  idle ratio: 3.610 mW idle against 42.691 mW under the workload, 8.46% (at most 15%)

The standard cells draw 42.7 mW on the workload, against 32.6 mW for
release 1.0, because the workload now runs 38% faster.

Respin on the pool base
-----------------------

``make eco`` first stopped on the pool base with ``FLW-0951``: bit 1 of the
AHB read-back, where the respin taps the new CTRL bit, is no longer an
AOI21 with the read strobe on pin B but an AO32 behind an inverter, since
the read multiplexer gained WAITING. The ECO stage now finds the tap by
function, as any input of the last gate before the port that, held at 0 or
1, leaves the port reading only the read strobe (commit ``fff174d``). On
this base it taps pin A3 of that AO32. ``make eco-checks`` then passed:

=============================  ===================================
Check                          Result
=============================  ===================================
Gates and flops                17 of 30 (11 AO22, 2 INV, 2 NAND2,
                               2 NOR2), 2 of 3
Spares left                    3,117
GDS XOR below M1               0 differences on 15 layers
Equivalence to patched RTL     equivalent
Scan shift                     9 chains, 0 mismatches
Worst setup, hold (flow)       +20.45 ps, +10.91 ps
=============================  ===================================

The respin's crossing list names the spare flop that now holds the
captured CTRL bit (commit ``d70653b``).

Hand-off
--------

``make handoff`` built and checked the views of both revisions on this
layout in 296 s, with ``HANDOFF PASSED`` for the base and for the respin.

Not run
-------

The full sign-off of ``harq_eco`` on the pool base was not run.
