Sign-off of the unit pool base (signoff2)
=========================================

Run signoff2 is ``signoff run signoff/harq.toml --record -j 8`` on commit
``4cd8c57``, on the layout of run pool2 (``make final`` on ``82a77ba``,
whose RTL, constraints and layout scripts ``4cd8c57`` still has). It gave
SIGNOFF PASS after 197 minutes. Testbench builds ran beside it, and the
respin's partial runs started only once its constraint audits were all that
was left.

Time-outs
---------

In run pool2 the constraint audit at the slow corner, which the sdc,
exceptions, constrained and clocks checks share, did not finish in the
command's 120 minutes. Commit ``4cd8c57`` sets the configuration's patience
to 5, so that every time-out of the command is five times its default. The
audit reads each port twice, before and after the exceptions, and the
pool's larger design made it slower than on release 1.0, where it took 114
minutes. In this run it took 144 minutes at func SS (08:02 to 10:26) and
finished.

Result
------

The checks in the order the command finished them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 93 s
  PASS  design       14 of 14 items passed, 136 s
  PASS  placement    4 of 4 items passed, 171 s
  PASS  structure    7 of 7 items passed, 186 s
  PASS  grid         7 of 7 items passed, 213 s
  PASS  bench        16 of 16 items passed, 258 s
  PASS  coverage     3 of 3 items passed, 400 s
  PASS  macros       11 of 11 items passed, 407 s
  PASS  crossings    6 of 6 items passed, 487 s
  PASS  equiv        6 of 6 items passed, 680 s
  PASS  lvs          7 of 7 items passed, 1922 s
  PASS  gatesim      24 of 24 items passed, 2335 s
  PASS  rtl          7 of 7 items passed, 2905 s
  PASS  electrical   13 of 13 items passed, 3228 s
  PASS  parasitics   3 of 3 items passed, 3246 s
  PASS  slack        36 of 36 items passed, 3252 s
  PASS  corners      11 of 11 items passed, 3256 s
  PASS  power        4 of 4 items passed, 3478 s
  PASS  drc          3 of 3 items passed, 3756 s
  PASS  mutants      2 of 2 items passed, 4100 s
  PASS  ir           2 of 2 items passed, 4150 s
  PASS  routing      6 of 6 items passed, 4904 s
  PASS  exceptions   3 of 3 items passed, 11795 s
  PASS  constrained  19 of 19 items passed, 11796 s
  PASS  clocks       16 of 16 items passed, 11796 s
  PASS  sdc          21 of 21 items passed, 11798 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS harq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``::

  figures: bench_llr_per_cycle=10.97 bench_cycles=17742 bench_peak_llr_per_cycle=16
  bench_latency_cycles=12 synth_cells=1.3256e+05 die_area_um2=49280 core_area_um2=48299
  cell_area_um2=23942 wire_length_um=1.5064e+06 power_mw=107.78 period_ns=0.9042
  setup_slack_ns=0.023002 hold_slack_ns=0.010893 timed_endpoints=78548 exceptions=16
  excepted_endpoints=7370 max_delays_ns=10.904 aspect_ratio=1.6

=============================  ==========================  =======================
Item                           Limit                       signoff2
=============================  ==========================  =======================
Setup, func, SS                >= 0                        +23.0 ps
Hold, func, FF                 >= 0                        +10.9 ps
Static IR drop, VDD            <= 2.5%                     1.81%, 12.7 mV
Static IR drop, VSS            <= 2.5%                     1.75%, 12.3 mV
Core clock skew at the ports   <= 45.2 ps                  30.8 ps at SS
Sustained rate                 >= 10 LLR/cycle             10.97
Latency, isolated group        <= 13 cycles                12
Die area                       46,800 to 51,800 um2        49,280 um2
Mutants, all and control       >= 85%, >= 70%              28 of 30, 16 of 20
Line and branch coverage       >= 90%                      99.8%, 98.9%
Exceptions                     each with a reason          16, all with reasons
=============================  ==========================  =======================

The same layout's figures match run pool2 in every check that both ran,
since the layout and the netlist did not change. The project's floorplan
check still fails at 52.7% utilization against 48%, and ``signoff/pending``
keeps that row with its cause. It is a check of the project, not of the
command.

Not in this run
---------------

The mutants check ran on the bench of ``4cd8c57``, so survivors 15 and 108
are still counted here. The bench that catches them came later, and the
command's mutant check on it is in the record Mutants: survivors of run
pool2 (run mut5). The respin ``harq_eco`` was not signed off in this run.
Its partial runs are in the record Sign-off of the respin on the unit pool
(respin2).
