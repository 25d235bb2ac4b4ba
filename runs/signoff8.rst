Sign-off of the base on layout mend3 (signoff8)
===============================================

Run signoff8 is ``signoff run signoff/harq.toml --record -j 4`` on commit
``66ad3cb``, on layout mend3 (record Layout of the regroup mend) rebuilt
with ``make final`` on a fresh machine, with the testbench of that commit.
The rebuilt final DEF has the MD5 of mend3 (``01a13a84...``), so the run
reads the layout that the record and the integration notes describe. The
layout holds the four RTL mends of commit ``3df872b``; the commits after it
up to ``66ad3cb`` change only the respin's sign-off configuration and the
documents. The run gave SIGNOFF PASS after 13,441 s, 224 minutes (07:19 to
11:03), with 28 checks passed.

A first start of this run on commit ``3df872b`` ended when its machine was
shut down, after 20 checks had passed and before the DRC, mutant and
constraint checks ended. It gave no verdict, and none of its figures is
used.

Memory
------

The run was started under ``scripts/peak_memory.sh``::

  peak: total 32.3 GB, largest process 15.7 GB (python3), 1339 samples over 13441 s

Beside it ran ``make eco`` for the respin (07:19 to 07:23), CI on a clean
checkout of ``10d5874`` (07:40 to 07:59), and three starts of the respin's
sign-off (run signoff9), each at the kernel's largest out-of-memory score.
The kernel stopped the first after 884 s and the third after about 780 s,
when the machine ran out of memory, and the second was stopped by hand
after 633 s with 44 of 47 GB in use. This run went on each time. The two
runs do not fit side by side on this machine: each needs 20 to 25 GB in its
first quarter hour.

Result
------

The checks in the order the command finished them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 107 s
  PASS  design       14 of 14 items passed, 164 s
  PASS  structure    7 of 7 items passed, 194 s
  PASS  placement    4 of 4 items passed, 215 s
  PASS  grid         7 of 7 items passed, 246 s
  PASS  crossings    9 of 9 items passed, 1160 s
  PASS  lvs          7 of 7 items passed, 1300 s
  PASS  bench        16 of 16 items passed, 1692 s
  PASS  equiv        6 of 6 items passed, 2356 s
  PASS  rtl          7 of 7 items passed, 2960 s
  PASS  coverage     3 of 3 items passed, 2989 s
  PASS  macros       11 of 11 items passed, 3428 s
  PASS  electrical   13 of 13 items passed, 4131 s
  PASS  parasitics   3 of 3 items passed, 4136 s
  PASS  slack        36 of 36 items passed, 4142 s
  PASS  corners      11 of 11 items passed, 4143 s
  PASS  power        4 of 4 items passed, 4378 s
  PASS  ir           2 of 2 items passed, 5131 s
  PASS  gatesim      24 of 24 items passed, 5259 s
  PASS  routing      6 of 6 items passed, 7820 s
  PASS  drc          3 of 3 items passed, 8586 s
  PASS  mutants      2 of 2 items passed, 9312 s
  PASS  exceptions   3 of 3 items passed, 13407 s
  PASS  constrained  19 of 19 items passed, 13408 s
  PASS  clocks       16 of 16 items passed, 13408 s
  PASS  sdc          21 of 21 items passed, 13409 s
  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS harq: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The constraint audits of the two modes at SS were the longest steps: their
timing sessions ran from 08:27 to 10:46 (func) and from 08:41 to 11:02
(shift), after every other check had ended.

The run wrote its figures to ``runs/signoff.csv``::

  figures: bench_llr_per_cycle=10.97 bench_cycles=17750 bench_peak_llr_per_cycle=16
  bench_latency_cycles=13 synth_cells=1.3488e+05 die_area_um2=55091
  core_area_um2=54053 cell_area_um2=24641 wire_length_um=1.5966e+06
  power_mw=109.21 period_ns=0.9042 setup_slack_ns=0.024369
  hold_slack_ns=0.007889 timed_endpoints=98497 exceptions=15
  excepted_endpoints=8060 max_delays_ns=10.904 aspect_ratio=1.6012
  std_cell_utilisation_pct=48.212

=============================  ==================  ==========================  ==========================
Item                           Limit               signoff6 (mend2)            signoff8 (mend3)
=============================  ==================  ==========================  ==========================
Setup, func, SS                >= 0                +30.5 ps                    +24.4 ps
Hold, func, FF                 >= 0                +10.5 ps                    +7.9 ps
Hold, func, SS                 >= 0                not recorded                +18.7 ps
Setup, shift, SS (port)        >= 0                +1,282.1 ps                 +1,253.4 ps
Setup, shift, SS (register)    >= 0                +4,345.7 ps (``scan_en``)   +4,890.7 ps
Static IR drop, VDD            <= 2.5%             2.05%, 14.3 mV              1.97%, 13.8 mV
Static IR drop, VSS            <= 2.5%             1.96%, 13.7 mV              1.96%, 13.7 mV
Power on the workload (TT)                         110.6 mW                    109.2 mW
Die area                       52,200-55,400 um2   55,091 um2                  55,091 um2
Routed utilization (goal)      47% to 49%          48.24%                      48.21%
Cell area (command's figure)                       24,655 um2                  24,641 um2
Wire length                                        1.597 m                     1.597 m
Cells at synthesis (record)                        133,415                     134,875
Timed endpoints                                    98,481                      98,497
Latency figure                 <= 13 cycles        13 (every lone group)       13 (every lone group)
Mutants, all and control       >= 85%, >= 70%      29 of 30, 18 of 20          29 of 30, 18 of 20
Line and branch coverage       >= 90%              99.8%, 98.9%                99.8%, 98.9%
=============================  ==================  ==========================  ==========================

The worst setup path at SS runs from the ``spill_tready`` port to
``u_drain.out_data[148]`` (+24.4 ps), the path that the flow's final report
of mend3 gave at +26.86 ps. The worst hold at FF and TT ends at the scan
input of a spare flop beside the write arbiter (``spare_84_0_sdfhx1_3``,
from ``u_write_arb.g_bank[1].merge_from[9]``, +7.9 ps at FF). The worst hold
at SS is +18.7 ps, from ``scan_in[5]`` to the scan input of
``u_drain.cb_filler[2]``, the endpoint at which the hand-off views, timed
without port drivers, miss by 10.4 ps (integration notes, Open items).

In the shift mode the worst register setup is now a ``core_rst_n`` path to
``u_drain.fence[12]`` (+4,890.7 ps at SS). ``scan_en`` stays timed there: its
worst path, to the test enable of a clock gate (``clockgate$_38``), has
+4,993.9 ps in the command's shift report at SS. The worst port path is
``core_rst_n`` to ``det_tready`` (+1,253.4 ps). The worst VDD drop is at the
context macro ``u_ctx.u_ctx0`` (37.3, 176.0 um), and the worst VSS drop at
``u_ctx.u_ctx1``. The mutant survivors are 31 (all), 90 and 92 (control), as
in CI.

Not in this run
---------------

The respin's sign-off on this layout is a run of its own (signoff9). It
cannot run beside this one for memory, and with the audits' length a whole
run takes about 3.7 hours, so it did not fit in the session after this run
(record Sign-off of the respin on layout mend3).
