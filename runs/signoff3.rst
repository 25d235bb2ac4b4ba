Sign-off of the respin on the unit pool (signoff3)
===================================================

Run signoff3 is ``signoff run signoff/harq_eco.toml --record -j 4`` on
commit ``fc757f5``, on a layout built from that commit on a clean build
folder by ``make final`` and ``make eco eco-src eco-synth`` (30.6 minutes on
4 threads). It gave SIGNOFF PASS after 223 minutes. The respin is the
base with ``eco/rtl.patch``, rewired into 17 spare gates and 2 spare flops
of the routed base.

Memory
------

A first start with ``-j 8`` was stopped by the kernel's out-of-memory killer
after 20 minutes, with the sign-off command's own process at 15.8 GB and its
slow-corner timing runs at 5.6 GB each beside testbench builds. The run
was started again with ``-j 4``. The command's process was seen at 18.9
GB, and the two constraint audits at 6.3 GB each. The audits started only
when earlier checks had freed their slots, 88 minutes into the run. The
audit at func SS took 134 minutes (14:43 to 16:57) and the one at shift SS
129.

Result
------

The checks in the order the command finished them::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 151 s
  PASS  design       14 of 14 items passed, 204 s
  PASS  placement    4 of 4 items passed, 259 s
  PASS  structure    7 of 7 items passed, 278 s
  PASS  bench        16 of 16 items passed, 551 s
  PASS  grid         7 of 7 items passed, 633 s
  PASS  crossings    6 of 6 items passed, 833 s
  PASS  coverage     3 of 3 items passed, 1107 s
  PASS  frozen       8 of 8 items passed, 1257 s
  PASS  equiv        6 of 6 items passed, 1516 s
  PASS  lvs          7 of 7 items passed, 2141 s
  PASS  macros       11 of 11 items passed, 4758 s
  PASS  power        4 of 4 items passed, 4769 s
  PASS  rtl          7 of 7 items passed, 4937 s
  PASS  electrical   13 of 13 items passed, 5010 s
  PASS  parasitics   3 of 3 items passed, 5025 s
  PASS  slack        36 of 36 items passed, 5033 s
  PASS  corners      11 of 11 items passed, 5037 s
  PASS  ir           2 of 2 items passed, 6714 s
  PASS  gatesim      24 of 24 items passed, 6868 s
  PASS  routing      6 of 6 items passed, 8338 s
  PASS  drc          3 of 3 items passed, 9963 s
  PASS  mutants      2 of 2 items passed, 10702 s
  PASS  exceptions   3 of 3 items passed, 13319 s
  PASS  constrained  19 of 19 items passed, 13320 s
  PASS  clocks       16 of 16 items passed, 13320 s
  PASS  sdc          21 of 21 items passed, 13321 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  SIGNOFF PASS harq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``::

  figures: bench_llr_per_cycle=11.13 bench_cycles=17503
  bench_peak_llr_per_cycle=16 bench_latency_cycles=12 synth_cells=1.3413e+05
  die_area_um2=49280 core_area_um2=48299 cell_area_um2=23942
  wire_length_um=1.507e+06 power_mw=108.15 period_ns=0.9042
  setup_slack_ns=0.022473 hold_slack_ns=0.010714 timed_endpoints=78552
  exceptions=16 excepted_endpoints=7374 max_delays_ns=10.904 aspect_ratio=1.6

=============================  ==========================  =======================
Item                           Limit                       signoff3
=============================  ==========================  =======================
Setup, func, SS                >= 0                        +22.5 ps
Hold, func, FF                 >= 0                        +10.7 ps
Static IR drop, VDD            <= 2.5%                     1.82%, 12.7 mV
Static IR drop, VSS            <= 2.5%                     1.75%, 12.3 mV
Sustained rate                 >= 10 LLR/cycle             11.13
Latency, isolated group        <= 13 cycles                12
Mutants, all and control       >= 85%, >= 70%              28 of 30, 17 of 20
Line and branch coverage       >= 90%                      99.8%, 98.9%
=============================  ==========================  =======================

The mutant check ran on the bench of ``fc757f5``, before the repetition
run's phase for mutant 12 (record Mutants: mutant 12 of the respin), so
12 is counted as a survivor here with 31, and 90, 92 and 107 among the
control mutants. The check alone on the later bench (run mut_eco12) counts
29 of 30 and 17 of 20.

The project's own checks of the respin ran beside it on the same build
(``make eco-checks``, 30 minutes): ECO CHECK PASS (spares used within the
allowance, the base's cells unchanged), GDS XOR PASS below M1, the
equivalence of the routed respin to the patched RTL, and SCAN SHIFT PASS.

Setup, hold, IR drop and power equal those of the respin's partial runs on
the layout of run pool2 (record Sign-off of the respin on the unit pool,
respin2), which suggests that the rebuild from committed files repeated that
layout. The two DEFs were not compared, since pool2's build no longer exists.

Later bench on the base (tb7)
-----------------------------

Run tb7 is ``signoff run signoff/harq.toml --only
lock,bench,coverage,gatesim,mutants -j 3`` on commit ``776b1fa``, whose bench
has the repetition run's phase for mutant 12 and the seed option, with the
base netlists of this build. Every check passed in 40 minutes::

  PASS  bench        16 of 16 items passed, 1250 s
  PASS  coverage     3 of 3 items passed, 1280 s
  PASS  gatesim      24 of 24 items passed, 1749 s
  PASS  mutants      2 of 2 items passed, 2406 s
  figures: lines 99.8%, branches 98.9%, mutants 29 of 30, control 17 of 20
  survivors 31 (all), 90, 92 and 107 (control)

Not in this run
---------------

The base ``harq`` was not signed off again on this build. Its sign-off is run
signoff2 on the layout of run pool2, built from the same RTL, constraints and
layout scripts.
