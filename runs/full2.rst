Full sign-off of the layout with the root clock gate (full2)
=============================================================

The layout was built in one run of ``make final`` from the files of commit
``d8340b0``: the RTL with the unit clock gates and the gate at the root of
the core tree, the synthesis script that leaves the lane register's
descriptor on a multiplexer, and the grid with M8 and M9 straps of 1.8 um.
The sign-off command then ran every check on it with the record option::

  signoff run signoff/harq.toml --record -j 4 --out build/signoff/full2

Its verdict and the figures it recorded are in ``runs/signoff.csv``.

Layout
------

Synthesis wrote 117,241 cells (16,717 registers). The placement met the
clock with ideal clocks (+30.1 ps at SS), and the flow's own report after
routing showed no setup or hold miss. The tree puts the core register clock
pins at 382 ps on average at SS, within 35.9 ps, and the macros 33 to 43 ps
ahead of that mean.

Excerpts
--------

Timing, worst slack of each mode and corner (from the command's setup and
hold reports)::

  func  SS setup +0.0324 ns  hold +0.0216 ns
  func  TT setup +0.1195 ns  hold +0.0174 ns
  func  FF setup +0.1704 ns  hold +0.0112 ns
  shift SS setup +1.2479 ns  hold +0.0216 ns
  shift FF setup +1.5389 ns  hold +0.0112 ns

Static IR drop, fed at the bump points::

  OPEN  ir           0 of 2 items passed, 2791 s
        fail drop/VDD: 4.5024 % (at most 2.5), 31.5 mV at u_ctx.u_ctx0.u_mem (4.12, 165.984)
        fail drop/VSS: 3.3853 % (at most 2.5), 23.7 mV at u_bank1.u_mem.u_mem (101.498, 31.68)

Verdict and the other checks::

  PASS  lvs          7 of 7 items passed, 946 s
  PASS  coverage     3 of 3 items passed, 1061 s
  PASS  equiv        6 of 6 items passed, 1593 s
  PASS  bench        16 of 16 items passed, 1601 s
  PASS  slack        36 of 36 items passed, 1797 s
  PASS  rtl          7 of 7 items passed, 1878 s
  PASS  routing      6 of 6 items passed, 3619 s
  PASS  gatesim      24 of 24 items passed, 3894 s
  PASS  drc          3 of 3 items passed, 4961 s
        note: 100029 markers lie in 14 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 5628 s
  FAIL  clocks       16 of 17 items passed, 5646 s
        fail pending/*: nothing fails under the pending row harq:clocks: remove the row
  OPEN  goals        4 of 5 items passed, 0 s
        fail bench_llr_per_cycle: 7.85 (at least 10)
  SIGNOFF FAIL harq (not signed off): 25 passed; failed: clocks; open: ir, goals

The one failure is the pending list's own: the clocks check passed all its
items, and its row had been kept because no earlier run had judged it. The
row is removed. Mutants caught 26 of 30 over all modules and 18 of 20 in
control logic. Coverage reached 99.9% of lines and 98.9% of branches. The
RTL comparison of the routed netlist rests on random cycles for 3 of 52,280
compare points, in the lane register's beat buffers, as the command notes.

IR drop
-------

The drop is under 1% over the logic and rises only around the macros: the
context macros in the north-west corner and the bank row. The command loads
each macro with the power that its Liberty view gives for the workload, 6.02
mW, and adds ``power.macro_mw`` to it, so a bank draws 8.5 mW and a context
macro 6.4 mW. The requirements take 2.5 mW per bank and 0.4 mW per context
macro for this analysis. The limit therefore loads the macros more than the
requirements do, most of all the context macros, where the worst VDD point
lies. The analysis was not repeated with the requirements' loads, so the
figure with them is not known.

With the same bumps, the layout of ``9be2f18``, whose M8 and M9 straps were
1.6 um wide on a 10.8 um pitch, dropped 6.66% on VDD and 4.99% on VSS (a run
of the power and IR checks alone). With the straps at 1.8 um on a 6 um
pitch, the layout of ``b52b8cf`` dropped 4.55% and 3.41% (run full1).
