Sign-off of the respin on layout mend3 (signoff9, not finished)
===============================================================

Run signoff9 is ``signoff run signoff/harq_eco.toml --record -j 4`` on
commit ``66ad3cb``, on the respin that ``make eco`` built on layout mend3
(record Layout of the regroup mend), with the respin's sources that ``make
eco-src`` writes from ``eco/``. It gave no verdict, so the respin is not
signed off on mend3.

Three starts beside run signoff8 were stopped for memory (record Sign-off
of the base on layout mend3, section Memory): the kernel stopped two after
884 s and about 780 s, and one was stopped by hand after 633 s with 44 of
47 GB in use. Each of them left timing sessions running after the command
had gone, which had to be stopped by hand.

The fourth start, at 11:03 beside the last constraint audit of run
signoff8 and then alone, was stopped by hand at the end of the session, after about
5,600 s. Its checks that had ended by 5,521 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 132 s
  PASS  placement    4 of 4 items passed, 201 s
  PASS  structure    7 of 7 items passed, 214 s
  PASS  grid         7 of 7 items passed, 256 s
  PASS  design       14 of 14 items passed, 307 s
  PASS  crossings    9 of 9 items passed, 560 s
  PASS  frozen       8 of 8 items passed, 819 s
  PASS  lvs          7 of 7 items passed, 1566 s
  PASS  macros       11 of 11 items passed, 3348 s
  PASS  electrical   13 of 13 items passed, 3485 s
  PASS  parasitics   3 of 3 items passed, 3499 s
  PASS  slack        36 of 36 items passed, 3509 s
  PASS  corners      11 of 11 items passed, 3517 s
  PASS  bench        16 of 16 items passed, 4039 s
  PASS  coverage     3 of 3 items passed, 4064 s
  PASS  power        4 of 4 items passed, 4619 s
  PASS  equiv        6 of 6 items passed, 5353 s

Still running were the IR, gate-level simulation, routing, DRC and mutant
checks and the two constraint audits, and the goals and record were not
reached. These passes are not a sign-off: only a whole run's SIGNOFF PASS
counts.

To close the respin, run it again whole and alone on the machine, after
``make final``, ``make eco``, ``make eco-src`` and ``make eco-synth`` on a
fresh build::

  signoff run signoff/harq_eco.toml --record -j 4 --out build/signoff/harq_eco

In run signoff8 the constraint audits alone took 2 hours 20 minutes, and
the whole run 3.7 hours; the respin's run is expected to take as long.
