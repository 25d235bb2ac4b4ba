Sign-off of every level for release 1.0 (signoff1)
==================================================

Run signoff1 is one ``make signoff`` from a clean clone of commit
``5313a0c``, with ``build/`` a link to an empty folder on the build
machine's cache disk. It rebuilt the base revision to GDS, applied the
respin's ECO to the routed base, ran the sign-off command with the record
option on ``harq`` and then on ``harq_eco``, and ran the project's own
checks beside the first of these. Release 1.0 is this commit.

==========================  =========================================  ========
Step                        Verdict                                    Minutes
==========================  =========================================  ========
lock                        PASS                                       0
base (``make final``)       PASS                                       22
respin (``make eco``,       PASS                                       4
eco-src, eco-synth)
harq                        OPEN (the command's pending rows)          173
harq_eco                    see below
checks                      PASS (beside harq)                         21
eco_checks                  PASS (beside harq)                         21
handoff                     PASS (beside harq)                         5
==========================  =========================================  ========

The base layout is the same as that of run ir1: its final DEF has the same
SHA-256 (``89d95d9e…``). Synthesis wrote 117,230 cells. The whole run took
352 minutes on the 15-core build machine, the command at ``-j 4``.

Base revision
-------------

Verdict and the checks' summary lines, in the order the command finished
them::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 106 s
  PASS  size         2 of 2 items passed, 108 s
  PASS  structure    7 of 7 items passed, 200 s
  PASS  placement    4 of 4 items passed, 206 s
  PASS  grid         7 of 7 items passed, 231 s
  PASS  crossings    6 of 6 items passed, 601 s
  PASS  equiv        6 of 6 items passed, 2020 s
  PASS  rtl          7 of 7 items passed, 2272 s
  PASS  power        4 of 4 items passed, 3223 s
  PASS  bench        16 of 16 items passed, 3237 s
  PASS  macros       11 of 11 items passed, 3395 s
  PASS  electrical   13 of 13 items passed, 3415 s
  PASS  parasitics   3 of 3 items passed, 3436 s
  PASS  slack        36 of 36 items passed, 3441 s
  PASS  corners      11 of 11 items passed, 3443 s
  PASS  coverage     3 of 3 items passed, 3443 s
  PASS  lvs          7 of 7 items passed, 3539 s
  PASS  ir           2 of 2 items passed, 3870 s
  PASS  routing      6 of 6 items passed, 6098 s
  PASS  gatesim      24 of 24 items passed, 6266 s
  PASS  drc          3 of 3 items passed, 8150 s
  PASS  mutants      2 of 2 items passed, 8830 s
  PASS  exceptions   3 of 3 items passed, 10369 s
  PASS  constrained  19 of 19 items passed, 10370 s
  PASS  clocks       16 of 16 items passed, 10370 s
  PASS  sdc          21 of 21 items passed, 10371 s
  OPEN  goals        6 of 7 items passed, 0 s
        fail bench_llr_per_cycle: 7.85 (at least 10) [open: 7.85 LLRs a cycle against 10 ...]
  SIGNOFF OPEN harq (not signed off): 27 passed; open: goals; not applicable:
  frozen, antenna, rebuilt, levels, faults, record

Every check passed except the workload rate, which ``signoff/pending`` lists
with its figure and cause. The base is therefore not signed off.

Worst slack of each mode and corner, from the command's setup and hold
reports (ns):

=====  ======  ========  ========
Mode   Corner  Setup     Hold
=====  ======  ========  ========
func   SS      +0.0379   +0.0191
func   TT      +0.1382   +0.0152
func   FF      +0.1868   +0.0092
shift  SS      +1.2678   +0.0191
shift  TT      +1.4651   +0.0152
shift  FF      +1.5746   +0.0092
=====  ======  ========  ========

Other figures of the run::

  drop/VDD: 1.7151 % (at most 2.5), 12 mV at macro_clock_tap_2 (115.83, 47.25)
  drop/VSS: 1.719 % (at most 2.5), 12 mV at u_ctx.u_ctx1.u_mem (60.42, 165.216)
  total: 97.15 mW on the run test=workload, mode func, corner TT (macros 66.26 mW)
  lines: 99.918 % (at least 90), 1214 of 1215 covered; not rtl/harq_ahb.sv:235
  branches: 98.86 %
  all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
  control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
  port_skew/func/SS/core_clk: 0.021893 ns (at most 0.04521), mean 0.3299

The command noted these limits of its own checks, which stand as noted and
were not worked round:

- The RTL comparison of the routed netlist rests on 20,000 random cycles for
  619 of 52,232 compare points, in the address pipeline (3 points in run
  full2). The equivalence check (``equiv``) passed in full.
- The DRC deck ran on 105 of the die's 522 windows, and 106,848 markers lie
  in 15 rules that stock blocks break too, which it does not judge.
- The SRAM macros have typical views only, so their power, the IR drop and
  paths through them are estimates.

The mutant survivors are 8, 18 and 90. Mutants 8 and 90 are shown
equivalent in the run record Mutants: merges in the write arbiter. Mutant 18
is caught by a phase of the errors run added after this commit (run mut3 in
that record).

The project's own checks passed on the same build: ``make checks`` (cells
and spares, four-state reset, scan shift through nine chains, idle power at
10.39%, 3.391 against 32.648 mW), ``make eco-checks`` (18 gates and 2 flops,
XOR clean below M1, equivalence, scan shift of the respin) and ``make
handoff`` (every view of both revisions, HANDOFF PASSED for each).

Respin
------

The respin's sign-off ran after the base's, alone on the machine::

  PASS  frozen       8 of 8 items passed, 797 s
  PASS  equiv        6 of 6 items passed, 2506 s
  PASS  ir           2 of 2 items passed, 4364 s
  PASS  rtl          7 of 7 items passed, 5001 s
  PASS  gatesim      24 of 24 items passed, 6007 s
  PASS  routing      6 of 6 items passed, 6328 s
  PASS  drc          3 of 3 items passed, 8382 s
  PASS  mutants      2 of 2 items passed, 8854 s
  PASS  exceptions   3 of 3 items passed, 9146 s
  OPEN  goals        6 of 7 items passed, 0 s
  SIGNOFF OPEN harq_eco (not signed off): 28 passed; open: goals; not
  applicable: antenna, rebuilt, levels, faults, record

The other checks (lock, size, placement, structure, grid, design, crossings,
macros, bench, lvs, electrical, parasitics, slack, corners, coverage, power,
constrained, clocks, sdc) passed as on the base. The frozen check found 0
changes in placement, the layers below M1, the clock tree, ports, pins, pin
order, outline and V0. The open goal is the workload rate, 7.98 LLRs a cycle,
which ``signoff/pending`` lists for the respin with the base's cause.

==============================  ==========  ==========
Figure                          ``harq``    ``harq_eco``
==============================  ==========  ==========
Setup, func, SS (ns)            +0.0379     +0.0380
Hold, func, FF (ns)             +0.0092     +0.0092
Setup, shift, SS (ns)           +1.2678     +1.2679
IR drop, VDD and VSS            1.72%       1.72%
Power on the workload (mW)      97.15       97.38
Workload rate (LLR/cycle)       7.85        7.98
Coverage, lines and branches    99.92%,     99.92%,
                                98.86%      98.87%
Mutants                         28 of 30    28 of 30
Cells at synthesis              117,230     119,030
==============================  ==========  ==========

The respin's cell count is that of the patched RTL's own synthesis, which
its RTL comparison and equivalence use; its layout is the base's netlist
with 20 spare cells rewired.

The command's bench for ``harq_eco`` ran the base's twelve runs on the
patched sources, and the patched bench adds the respin's five directed runs
to four of them: ``ready_edge`` and ``force_pending`` to ``backpressure``,
``force`` to ``k0``, ``force_reset_fab`` to ``reset_fab`` and
``force_reset_core`` to ``reset_core``. Their phases appear in those runs'
logs, so the respin's bench, coverage and mutants include them. The command
takes at most twelve bench runs, so they cannot stand as runs of their own
there; ``make eco-bench`` also runs each alone (17 of 17 passed, after the
release).
