Sign-off of the respin on the unit pool (respin2)
=================================================

The respin ``harq_eco`` on the pool2 layout (``make eco`` on commit
``fff174d``, record The unit pool laid out and signed off) was judged by the
sign-off command in partial runs (``--only``), each in its own output
folder. A full run of
``signoff/harq_eco.toml`` was not made. Together with the base's run
signoff2 it takes about six hours on this machine, and two sign-off runs side
by side need more memory than it has.

Partial runs
------------

=============  =============================================  =======================
Run            Checks                                         Result
=============  =============================================  =======================
eco_part       lock, design, crossings, frozen, equiv         all passed
eco_part2      size, placement, structure, grid, macros       all passed
eco_part3      bench, electrical, parasitics, slack,          passed, goals errored
               corners, goals                                 (see below)
eco_part4      coverage, then stopped                         coverage passed
eco_drc        drc                                            passed
eco_part5      lvs, then stopped                              lvs passed
eco_goals      placement, bench, goals                        all passed
eco_part7      routing, ir, power, rtl, gatesim, mutants      all passed
=============  =============================================  =======================

Runs eco_part to eco_part3 are those of the record The unit pool laid out
and signed off (pool2). The others ran on the files of ``4cd8c57``, whose
RTL, bench, patches and ECO script are those of the pool2 respin.

Runs eco_part4 and eco_part5 were stopped by a watch on free memory when
the machine had less than 5 GB left, with the base's sign-off or another
partial run beside them. The checks that had finished by then passed.

Results
-------

::

  eco_part3  PASS  bench        16 of 16 items passed, 1490 s
  eco_part3  PASS  slack        36 of 36 items passed, 3992 s
  eco_part3  figures: bench_llr_per_cycle=11.13 bench_peak_llr_per_cycle=16
             bench_latency_cycles=12 setup_slack_ns=0.022473 hold_slack_ns=0.010714
  eco_drc    PASS  drc          3 of 3 items passed, 2970 s
             note: the deck ran on 105 of the die's 522 windows; --seed draws others
  eco_part5  PASS  lvs          7 of 7 items passed, 865 s
  eco_goals  PASS  goals        7 of 7 items passed, 0 s
             figures: bench_llr_per_cycle=11.13 bench_peak_llr_per_cycle=16
             bench_latency_cycles=12 die_area_um2=49280 aspect_ratio=1.6

In eco_part3 the goals check passed the rate, peak and latency and errored
on the die width and area, which only a run with the placement check
measures. Run eco_goals took the placement, bench and goals checks
together, and all seven goals passed.

Run eco_part7 (``-j 4``, 4,584 s)::

  PASS  power        4 of 4 items passed, 3603 s
  PASS  routing      6 of 6 items passed, 3803 s
  PASS  gatesim      24 of 24 items passed, 3902 s
  PASS  rtl          7 of 7 items passed, 4040 s
  PASS  ir           2 of 2 items passed, 4276 s
  PASS  mutants      2 of 2 items passed, 4584 s
  drop/VDD  1.8159 % (at most 2.5), 12.7 mV at macro_clock_tap_2 (115.83, 47.79)
  drop/VSS  1.7524 % (at most 2.5), 12.3 mV at macro_clock_tap_10 (88.398, 167.4)
  total     108.2 mW on the run test=workload, mode func, corner TT
  shorts    0 shorts
  all       90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
  control   80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The respin's mutants ran on the bench of ``4cd8c57``, before the tests for
survivors 15 and 108 of the base. Beside the base's six survivors, one more
survives on the respin: mutant 12 (``harq_bank_queue.sv:118``, a bit of
``group_mask`` stuck at 0 in the merge test of bank 4's queue), which the
base's repetition run catches. The respin's ingress ready at two free entries
instead of three changes how full the queues run, which may hide that merge,
but this was not traced. It needs a better test on the respin, and has none
yet.


The router's ECO route reported three violations that it does not count
(``DRT-9916``, the first a short on M5). The base's detailed route of run
pool2 reports the same three in ``5_2_route.log``, and the base passed the
command's routing and DRC checks in run signoff2, so these three come from
the base and not from the ECO.

Not run
-------

The constraint audit, which the sdc, exceptions, constrained and clocks
checks share, was not run on the respin. It takes about two and a half
hours at the slow corner. The respin uses the base's constraints, which the
audit passed in run signoff2, on a netlist that differs by 17 gates and 2
flops. The respin therefore stays unsigned until one full run of
``signoff/harq_eco.toml`` passes.
