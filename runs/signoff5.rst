Sign-off of the respin on the 48% outline (signoff5)
====================================================

Run signoff5 is ``signoff run signoff/harq_eco.toml --record -j 4`` on
commit ``99132ac``, on respin48, the respin that ``make eco`` built on the
routed base of out48b (records Respin on the 48% outline and Sign-off of
the base on the 48% outline). The bench is the patched one of that commit,
which has the phases for survivors 92 and 107. The crossing entry names the
spare flop of this respin (see the respin's record). The run gave SIGNOFF
PASS after 157 minutes (21:36 to 00:13), alone on the machine once run
signoff4 had ended.

Memory
------

::

  peak: total 35.7 GB, largest process 19.6 GB (python3), 937 samples over 9400 s

The command's own process grew to 19.6 GB, more than the base's 15.4 GB,
and the two constraint audits took 5.7 GB each from minute 58. With run
signoff4's 31.3 GB, the two levels could not have run side by side in the
machine's 47 GB.

Result
------

The checks in the order the command finished them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 129 s
  PASS  placement    4 of 4 items passed, 215 s
  PASS  structure    7 of 7 items passed, 225 s
  PASS  grid         7 of 7 items passed, 267 s
  PASS  design       14 of 14 items passed, 322 s
  PASS  crossings    6 of 6 items passed, 674 s
  PASS  frozen       8 of 8 items passed, 1051 s
  PASS  macros       11 of 11 items passed, 2725 s
  PASS  bench        16 of 16 items passed, 2820 s
  PASS  lvs          7 of 7 items passed, 3056 s
  PASS  coverage     3 of 3 items passed, 3069 s
  PASS  electrical   13 of 13 items passed, 3319 s
  PASS  parasitics   3 of 3 items passed, 3327 s
  PASS  slack        36 of 36 items passed, 3334 s
  PASS  corners      11 of 11 items passed, 3335 s
  PASS  power        4 of 4 items passed, 3442 s
  PASS  rtl          7 of 7 items passed, 3757 s
  PASS  equiv        6 of 6 items passed, 5141 s
  PASS  ir           2 of 2 items passed, 5292 s
  PASS  gatesim      24 of 24 items passed, 5966 s
  PASS  routing      6 of 6 items passed, 8856 s
  PASS  exceptions   3 of 3 items passed, 8906 s
  PASS  constrained  19 of 19 items passed, 8907 s
  PASS  clocks       16 of 16 items passed, 8907 s
  PASS  sdc          21 of 21 items passed, 8908 s
  PASS  drc          3 of 3 items passed, 9059 s
  PASS  mutants      2 of 2 items passed, 9373 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS harq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``::

  figures: bench_llr_per_cycle=11.13 bench_cycles=17503 bench_peak_llr_per_cycle=16
  bench_latency_cycles=12 synth_cells=1.3413e+05 die_area_um2=53776
  core_area_um2=52751 cell_area_um2=24342 wire_length_um=1.5839e+06
  power_mw=109.02 period_ns=0.9042 setup_slack_ns=0.033299
  hold_slack_ns=0.011396 timed_endpoints=78664 exceptions=16
  excepted_endpoints=7374 max_delays_ns=10.904 aspect_ratio=1.6

=============================  ==================  ======================  ======================
Item                           Limit               signoff4 (``harq``)     signoff5 (``harq_eco``)
=============================  ==================  ======================  ======================
Setup, func, SS                >= 0                +33.4 ps                +33.3 ps
Hold, func, FF                 >= 0                +11.4 ps                +11.4 ps
Setup, shift, SS (port)        >= 0                +1,303.3 ps             +1,303.2 ps
Static IR drop, VDD            <= 2.5%             1.92%, 13.4 mV          1.92%, 13.4 mV
Static IR drop, VSS            <= 2.5%             1.93%, 13.5 mV          1.93%, 13.5 mV
Power on the workload (TT)                         108.6 mW                109.0 mW
Sustained rate                 >= 10 LLR/cycle     10.97                   11.13
Latency, isolated group        <= 13 cycles        12                      12
Mutants, all and control       >= 85%, >= 70%      29 of 30, 17 of 20      29 of 30, 19 of 20
Line and branch coverage       >= 90%              99.8%, 98.9%            99.8%, 98.9%
Cells changed from the base    0                                           0 added, removed,
                                                                           resized or moved
Nets routed again                                                          87
=============================  ==================  ======================  ======================

The worst setup and hold paths are the base's (``fill_tvalid`` to
``u_fill.skid_slot[0]``, and a bank read register to a scan input of bank
4's queue). The frozen check found the base's placement, lower layers,
clock tree, ports and outline kept. The respin's mutant survivors are 31
and 90, both proved equivalent, since its bench has the phases that catch
92 and 107. The respin's own checks passed on the same build (record
Respin on the 48% outline), and its idle power is 8.91% of its workload
power.
