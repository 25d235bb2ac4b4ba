Sign-off of the base on layout mend2 (signoff6)
===============================================

Run signoff6 is ``signoff run signoff/harq.toml --record -j 4`` on commit
``c3bd75a``, on layout mend2 (record Layout of the mended RTL on the grown
outline), with the testbench of that commit. The layout holds the three RTL
mends, and the shift mode times ``scan_en``. The run gave SIGNOFF PASS after
174 minutes (19:43 to 22:37), with 28 checks passed.

A first start on commit ``c3ed42b`` was stopped after its crossings check
failed in the shift mode on the reset pins' test-mode bypass, which
``c3bd75a`` lists (record mend2, section Shift-mode crossings).

Memory
------

The run was started under ``scripts/peak_memory.sh``::

  peak: total 30.6 GB, largest process 19.3 GB (python3), 1039 samples over 10433 s

The project's own checks (``make eco``, ``make checks``, ``make
eco-checks``, ``make handoff``), a CI run of a later commit and a first
start of the respin's sign-off at 2 jobs ran beside it with their kernel
out-of-memory score at the maximum. After 30 minutes the machine ran out of
memory and the kernel stopped the respin's run, as intended, and this run
went on.

Result
------

The checks in the order the command finished them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 78 s
  PASS  design       14 of 14 items passed, 122 s
  PASS  placement    4 of 4 items passed, 178 s
  PASS  structure    7 of 7 items passed, 207 s
  PASS  grid         7 of 7 items passed, 271 s
  PASS  crossings    9 of 9 items passed, 607 s
  PASS  macros       11 of 11 items passed, 788 s
  PASS  equiv        6 of 6 items passed, 860 s
  PASS  coverage     3 of 3 items passed, 3075 s
  PASS  lvs          7 of 7 items passed, 3190 s
  PASS  bench        16 of 16 items passed, 3331 s
  PASS  electrical   13 of 13 items passed, 4006 s
  PASS  parasitics   3 of 3 items passed, 4033 s
  PASS  slack        36 of 36 items passed, 4043 s
  PASS  corners      11 of 11 items passed, 4046 s
  PASS  power        4 of 4 items passed, 4373 s
  PASS  rtl          7 of 7 items passed, 4824 s
  PASS  ir           2 of 2 items passed, 5838 s
  PASS  gatesim      24 of 24 items passed, 6694 s
  PASS  routing      6 of 6 items passed, 8437 s
  PASS  drc          3 of 3 items passed, 9871 s
  PASS  mutants      2 of 2 items passed, 10285 s
  PASS  exceptions   3 of 3 items passed, 10396 s
  PASS  constrained  19 of 19 items passed, 10397 s
  PASS  clocks       16 of 16 items passed, 10397 s
  PASS  sdc          21 of 21 items passed, 10398 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS harq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``::

  figures: bench_llr_per_cycle=10.97 bench_cycles=17750 bench_peak_llr_per_cycle=16
  bench_latency_cycles=13 synth_cells=1.3342e+05 die_area_um2=55091
  core_area_um2=54053 cell_area_um2=24655 wire_length_um=1.5971e+06
  power_mw=110.58 period_ns=0.9042 setup_slack_ns=0.030499
  hold_slack_ns=0.010454 timed_endpoints=98481 exceptions=15
  excepted_endpoints=8070 max_delays_ns=10.904 aspect_ratio=1.6012
  std_cell_utilisation_pct=48.239

=============================  ==================  ==========================  ==========================
Item                           Limit               signoff4 (out48b)           signoff6 (mend2)
=============================  ==================  ==========================  ==========================
Setup, func, SS                >= 0                +33.4 ps                    +30.5 ps
Hold, func, FF                 >= 0                +11.4 ps                    +10.5 ps
Setup, shift, SS (port)        >= 0                +1,303.3 ps                 +1,282.1 ps
Setup, shift, SS (register)    >= 0                +4,856.9 ps                 +4,345.7 ps (``scan_en``)
Static IR drop, VDD            <= 2.5%             1.92%, 13.4 mV              2.05%, 14.3 mV
Static IR drop, VSS            <= 2.5%             1.93%, 13.5 mV              1.96%, 13.7 mV
Power on the workload (TT)                         108.6 mW                    110.6 mW
Die area                       52,200-55,400 um2   53,776 um2                  55,091 um2
Routed utilization (goal)      47% to 49%          not a goal then             48.24%
Cell area (command's figure)                       24,342 um2                  24,655 um2
Wire length                                        1.583 m                     1.597 m
Timed endpoints                                    78,660                      98,481
Latency figure                 <= 13 cycles        12 (directed groups)        13 (every lone group)
Mutants, all and control       >= 85%, >= 70%      29 of 30, 17 of 20          29 of 30, 18 of 20
Line and branch coverage       >= 90%              99.8%, 98.9%                99.8%, 98.9%
=============================  ==================  ==========================  ==========================

The worst setup path at SS runs from the ``spill_tready`` port to
``u_drain.out_count[1]`` (+30.5 ps), and the worst hold at FF from a
context register to a scan input in the context block (+10.5 ps). In the
shift mode the worst register setup is now a ``scan_en`` path to the scan
enable of a bank row flop, +4,345.7 ps at SS, because ``scan_en`` is no
longer held by case analysis. More endpoints are timed for the same reason.
The worst VDD drop moved to a clock tap flop beside the context macros, at
(42.1, 181.2) um. The latency figure is the new one, taken over every lone
group with s <= 4 - nu, and reaches its limit of 13. The mutant survivors
are 31 (all), 90 and 92 (control). 31 and 90 are proved equivalent, and 92
is open (record Mutants: survivor 92 on the mended fill).

Not in this run
---------------

The testbench phase for a layer 0 beat held through a fill and the errors
case behind ``+stale_group`` came after this commit, and the second fails on
the RTL (``signoff/pending``). The respin's sign-off on this layout is a run
of its own (signoff7).
