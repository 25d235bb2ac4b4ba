Sign-off of the base on the 48% outline (signoff4)
==================================================

Run signoff4 is ``signoff run signoff/harq.toml --record -j 4`` on commit
``4a8c76c``, on layout out48b (record Floorplan at 48% for the unit pool),
with the bench of that commit. That bench has every phase added since run
signoff2: survivors 15 and 108, review item R27, counterexample 7 and
mutant 12. It does not have the phases for survivors 92 and 107 (record
Mutants: tests for survivors 92 and 107). The run gave SIGNOFF PASS after
175 minutes (18:31 to 21:26).

Memory
------

The run was started under ``scripts/peak_memory.sh``, which samples every
process of the run each 10 s::

  peak: total 31.3 GB, largest process 15.4 GB (python3), 1040 samples over 10503 s

The command's own process stayed between 9 and 12 GB for most of the run,
with its peak of 15.4 GB in the first hour, and the two constraint audits
took 5.7 GB each from minute 64 to the end. The project's own checks
(``make checks``, ``make eco``, ``make eco-checks``, ``make handoff``) and
trial layouts ran beside it with their kernel out-of-memory score raised to
the maximum, so that the kernel would stop them first. In one partial run of
another build that shared the machine, a 5.6 GB timing session was stopped
that way (record Shift-mode setup of the base and the respin). A first
start of the respin's sign-off beside this run, at 3 jobs, reached 20.9 GB
of its own in 17 minutes with 3 GB left on the machine, and was stopped by
hand (and it had also found a stale spare name, see the respin's record).
The two levels' full runs therefore run one after the other, each at 4 jobs.

Result
------

The checks in the order the command finished them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 74 s
  PASS  size         2 of 2 items passed, 88 s
  PASS  structure    7 of 7 items passed, 166 s
  PASS  placement    4 of 4 items passed, 168 s
  PASS  grid         7 of 7 items passed, 209 s
  PASS  crossings    6 of 6 items passed, 601 s
  PASS  equiv        6 of 6 items passed, 1448 s
  PASS  macros       11 of 11 items passed, 2950 s
  PASS  lvs          7 of 7 items passed, 3062 s
  PASS  coverage     3 of 3 items passed, 3116 s
  PASS  bench        16 of 16 items passed, 3465 s
  PASS  electrical   13 of 13 items passed, 3673 s
  PASS  parasitics   3 of 3 items passed, 3686 s
  PASS  slack        36 of 36 items passed, 3692 s
  PASS  corners      11 of 11 items passed, 3694 s
  PASS  power        4 of 4 items passed, 3771 s
  PASS  rtl          6 of 6 items passed, 3854 s
  PASS  ir           2 of 2 items passed, 5002 s
  PASS  gatesim      24 of 24 items passed, 6347 s
  PASS  routing      6 of 6 items passed, 7012 s
  PASS  drc          3 of 3 items passed, 9403 s
  PASS  mutants      2 of 2 items passed, 10184 s
  PASS  constrained  19 of 19 items passed, 10476 s
  PASS  exceptions   3 of 3 items passed, 10476 s
  PASS  clocks       16 of 16 items passed, 10476 s
  PASS  sdc          21 of 21 items passed, 10477 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS harq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``::

  figures: bench_llr_per_cycle=10.97 bench_cycles=17742 bench_peak_llr_per_cycle=16
  bench_latency_cycles=12 synth_cells=1.3256e+05 die_area_um2=53776
  core_area_um2=52751 cell_area_um2=24342 wire_length_um=1.5833e+06
  power_mw=108.64 period_ns=0.9042 setup_slack_ns=0.033432
  hold_slack_ns=0.011396 timed_endpoints=78660 exceptions=16
  excepted_endpoints=7370 max_delays_ns=10.904 aspect_ratio=1.6

=============================  ==================  ==========================  ==========================
Item                           Limit               signoff2 (280.8 x 175.5)    signoff4 (293.3 x 183.3)
=============================  ==================  ==========================  ==========================
Setup, func, SS                >= 0                +23.0 ps                    +33.4 ps
Hold, func, FF                 >= 0                +10.9 ps                    +11.4 ps
Setup, shift, SS (port)        >= 0                +1,311.5 ps                 +1,303.3 ps
Static IR drop, VDD            <= 2.5%             1.81%                       1.92%, 13.4 mV
Static IR drop, VSS            <= 2.5%             1.75%                       1.93%, 13.5 mV
Power on the workload (TT)                         107.8 mW                    108.6 mW
Die area                       52,200-55,400 um2   49,280 um2 (1)              53,776 um2
Cell area (command's figure)                       23,942 um2                  24,342 um2
Wire length                                        1.506 m                     1.583 m
Mutants, all and control       >= 85%, >= 70%      28 of 30, 16 of 20          29 of 30, 17 of 20
Line and branch coverage       >= 90%              99.8%, 98.9%                99.8%, 98.9%
=============================  ==================  ==========================  ==========================

(1) Within the die-area goal of the time, 46,800 to 51,800 um2.

The worst setup path at SS runs from the ``fill_tvalid`` port to
``u_fill.skid_slot[0]`` (+33.4 ps), and the worst hold at FF from a bank
read register to a scan input of bank 4's queue (+11.4 ps). The worst
drop on each rail is at a context macro (VDD at ``u_ctx.u_ctx0.u_mem``,
VSS at ``u_ctx.u_ctx1.u_mem``). The drop rose by 0.11 points on VDD and
0.18 on VSS against run signoff2, with the same feed points. The mutant survivors are 31 (all), 90, 92 and 107 (control), with
31 and 90 proved equivalent.

Not in this run
---------------

The bench phases for survivors 92 and 107 came after this commit. The
command's bench, coverage and mutant checks ran them in run mut6 (29 of 30,
19 of 20). Run gs92, ``signoff run signoff/harq.toml --only
lock,bench,gatesim -j 2`` on commit ``385a356`` with the netlists of this
layout, ran them in the gate-level check as well::

  PASS  bench        16 of 16 items passed, 1309 s
  PASS  gatesim      24 of 24 items passed, 1784 s

The project's own checks of out48b (``make checks``) passed on the same
build before the run (record Floorplan at 48% for the unit pool).
