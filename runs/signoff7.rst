Sign-off of the respin on layout mend2 (signoff7, not finished)
===============================================================

Run signoff7 is ``signoff run signoff/harq_eco.toml --record -j 3`` on
commit ``da050a3`` (the respin's configuration of ``82bece4``), on the
respin that ``make eco`` built on layout mend2, with the respin's testbench
made from the base testbench of ``c3ed42b`` and ``eco/tb.patch``. It started
at 22:20, after run signoff6, and had not ended when the session closed, so
it gave no verdict and the respin is not signed off on mend2. A first start
at 2 jobs beside run signoff6 was stopped by the kernel when the machine ran
out of memory (record Sign-off of the base on layout mend2).

The checks that had ended, after 8,954 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 132 s
  PASS  structure    7 of 7 items passed, 216 s
  PASS  design       14 of 14 items passed, 234 s
  PASS  placement    4 of 4 items passed, 610 s
  PASS  grid         7 of 7 items passed, 668 s
  PASS  crossings    9 of 9 items passed, 940 s
  PASS  frozen       8 of 8 items passed, 1144 s
  PASS  lvs          7 of 7 items passed, 3213 s
  PASS  power        4 of 4 items passed, 4242 s
  PASS  bench        16 of 16 items passed, 4289 s
  PASS  macros       11 of 11 items passed, 4344 s
  PASS  coverage     3 of 3 items passed, 5331 s
  PASS  ir           2 of 2 items passed, 5666 s
  PASS  electrical   13 of 13 items passed, 5810 s
  PASS  parasitics   3 of 3 items passed, 5825 s
  PASS  slack        36 of 36 items passed, 5836 s
  PASS  corners      11 of 11 items passed, 5840 s
  PASS  rtl          7 of 7 items passed, 5937 s
  PASS  routing      6 of 6 items passed, 7899 s
  PASS  gatesim      24 of 24 items passed, 8954 s

Still running at that point were equivalence, DRC (55 of 114 windows), the
mutant check and the constraint audit (exceptions, constrained, clocks,
sdc), and the goals and record were not reached. These passes are not a
sign-off: only a whole run's SIGNOFF PASS counts, and the run must be
started again, alone on the machine at 4 jobs, which took about 2.6 hours
for the respin of out48b (run signoff5).
