Sign-off of the respin on layout mend3 (signoff9)
=================================================

Run signoff9 is ``signoff run signoff/harq_eco.toml --record -j 4 --out
build/signoff/harq_eco`` on commit ``48e4b95``, on the respin that ``make
eco`` built on layout mend3 (record Layout of the regroup mend), with the
respin's sources that ``make eco-src`` writes from ``eco/`` and the
netlist of ``make eco-synth``. The base was rebuilt first with ``make
final`` on a fresh machine, and its final DEF has the MD5 of mend3
(``01a13a84...``); the respin's final DEF has the MD5 ``902d8051...``. The
commits after ``66ad3cb``, on which the base was signed off (run
signoff8), change only the records and the README. The run gave SIGNOFF
PASS after 7,671 s, 128 minutes (16:51 to 18:59), alone on the machine,
with 29 checks passed.

Four earlier starts gave no verdict and none of their figures is used.
Three ran beside run signoff8 and were stopped for memory: the kernel
stopped two after 884 s and about 780 s, and one was stopped by hand after
633 s with 44 of 47 GB in use. The fourth was stopped by hand at the end
of its session after about 5,600 s, with 18 checks passed.

Memory
------

The run was started under ``scripts/peak_memory.sh``::

  peak: total 36.0 GB, largest process 18.8 GB (python3), 765 samples over 7671 s

The two constraint audits were the last steps to end, as in run signoff8.
Alone on the machine the whole run took 128 minutes, against 224 for run
signoff8, which shared the machine with CI and the respin's starts.

Result
------

The checks in the order the command finished them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 64 s
  PASS  placement    4 of 4 items passed, 101 s
  PASS  grid         7 of 7 items passed, 124 s
  PASS  structure    7 of 7 items passed, 126 s
  PASS  design       14 of 14 items passed, 263 s
  PASS  frozen       8 of 8 items passed, 529 s
  PASS  lvs          7 of 7 items passed, 812 s
  PASS  macros       11 of 11 items passed, 1669 s
  PASS  bench        16 of 16 items passed, 1673 s
  PASS  crossings    9 of 9 items passed, 1776 s
  PASS  power        4 of 4 items passed, 2004 s
  PASS  coverage     3 of 3 items passed, 2186 s
  PASS  ir           2 of 2 items passed, 2290 s
  PASS  rtl          7 of 7 items passed, 2642 s
  PASS  electrical   13 of 13 items passed, 2669 s
  PASS  parasitics   3 of 3 items passed, 2679 s
  PASS  slack        36 of 36 items passed, 2687 s
  PASS  corners      11 of 11 items passed, 2689 s
  PASS  equiv        6 of 6 items passed, 3871 s
  PASS  gatesim      24 of 24 items passed, 4195 s
  PASS  routing      6 of 6 items passed, 4591 s
  PASS  drc          3 of 3 items passed, 5673 s
  PASS  mutants      2 of 2 items passed, 6304 s
  PASS  exceptions   3 of 3 items passed, 7641 s
  PASS  clocks       16 of 16 items passed, 7641 s
  PASS  constrained  19 of 19 items passed, 7641 s
  PASS  sdc          21 of 21 items passed, 7642 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS harq_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``::

  figures: bench_llr_per_cycle=11.12 bench_cycles=17512 bench_peak_llr_per_cycle=16
  bench_latency_cycles=13 synth_cells=1.3616e+05 die_area_um2=55091
  core_area_um2=54053 cell_area_um2=24641 wire_length_um=1.5975e+06
  power_mw=109.6 period_ns=0.9042 setup_slack_ns=0.026979
  hold_slack_ns=0.007891 timed_endpoints=98501 exceptions=15
  excepted_endpoints=8064 max_delays_ns=10.904 aspect_ratio=1.6012
  std_cell_utilisation_pct=48.212

=============================  ==================  ==========================  ==========================
Item                           Limit               signoff8 (``harq``)         signoff9 (``harq_eco``)
=============================  ==================  ==========================  ==========================
Setup, func, SS                >= 0                +24.4 ps                    +27.0 ps
Hold, func, FF                 >= 0                +7.9 ps                     +7.9 ps
Hold, func, SS                 >= 0                +18.7 ps                    +21.3 ps
Setup, shift, SS (port)        >= 0                +1,253.4 ps                 +1,256.0 ps
Setup, shift, SS (register)    >= 0                +4,890.7 ps                 +4,893.3 ps
Worst ``scan_en`` path, shift                      +4,993.9 ps                 +4,996.5 ps
Static IR drop, VDD            <= 2.5%             1.97%, 13.8 mV              1.97%, 13.8 mV
Static IR drop, VSS            <= 2.5%             1.96%, 13.7 mV              1.96%, 13.7 mV
Power on the workload (TT)                         109.2 mW                    109.6 mW
Sustained rate (sign-off seed) >= 10 LLR/cycle     10.97                       11.12
Latency figure                 <= 13 cycles        13 (every lone group)       13 (every lone group)
Die area                       52,200-55,400 um2   55,091 um2                  55,091 um2
Routed utilization (goal)      47% to 49%          48.21%                      48.21%
Cell area (command's figure)                       24,641 um2                  24,641 um2
Wire length                                        1.597 m                     1.597 m
Cells at synthesis (record)                        134,875                     136,164
Timed endpoints                                    98,497                      98,501
Mutants, all and control       >= 85%, >= 70%      29 of 30, 18 of 20          29 of 30, 18 of 20
Line and branch coverage       >= 90%              99.8%, 98.9%                99.8%, 98.9%
=============================  ==================  ==========================  ==========================

The respin's worst setup path at SS is the base's, from the ``spill_tready``
port to ``u_drain.out_data[148]``, 2.6 ps better. Its worst hold at FF is
also the base's, at the scan input of the spare flop ``spare_84_0_sdfhx1_3``
from ``u_write_arb.g_bank[1].merge_from[9]`` (+7.9 ps), and its worst hold
at SS is again from ``scan_in[5]`` to the scan input of
``u_drain.cb_filler[2]`` (+21.3 ps), the endpoint at which the respin's
hand-off view, timed without port drivers, misses by 8.9 ps (integration
notes, Open items). In the shift mode the worst port path is ``core_rst_n``
to ``det_tready`` and the worst register path ``core_rst_n`` to
``u_drain.fence[12]``; the worst ``scan_en`` path ends at the test enable of
the clock gate ``clockgate$_38``, read from the command's shift report at
SS. The worst VDD drop is at the context macro ``u_ctx.u_ctx0`` (37.3,
176.0 um) and the worst VSS drop at ``u_ctx.u_ctx1``.

The rate and cycle count differ from the base's because the respin's bench
runs the patched RTL (``eco/tb.patch``). The latency figure is 13 where run
signoff5 gave 12, since the figure now covers every lone group with
s <= 4 - nu, short last groups included. The mutant survivors are 31 (all),
90 and 92 (control), as in run signoff8 and CI.

The project's own checks
------------------------

After the run, ``make checks`` and ``make eco-checks`` were run again on
the same build at commit ``2393d7b`` (19:35 to 20:00) and passed
(``CHECKS PASSED``, ``ECO CHECKS PASSED``) with the figures of the record
Layout of the regroup mend: SLVT share 28.47%, spares 2.22% and 16.13 um,
idle 8.88% of the workload for the base and 8.75% for the respin (3.928 mW
against 44.884 mW), and on the respin its cell count, spare names, GDS XOR
below M1, equivalence to the patched RTL and scan shift.
