Mutants: proofs for the base's survivors, and the bench over seeds
==================================================================

The sign-off command's mutant check on the base revision ``harq`` leaves four
survivors, 31, 90, 92 and 107. The earlier record (Mutants: survivors of run
pool2) argued 31, 90 and 92 equivalent from the RTL and found no test for
107. This record runs formal checks on 31, 90 and 92, traces 92 and 107,
looks again for a test of 107 from the specifications, and repeats the whole bench, with the phases
added for survivors 15 and 108, review item R27 and counterexample 7, over
ten more seeds. The RTL is that of ``82a77ba`` throughout, and nothing in
``rtl/`` was changed. Of the three survivors argued equivalent, 31 and 90
are now proved so and 92 is shown not to be.

Run mut_base
------------

The command's lock and mutant checks were run again on the files of
``fc757f5`` (``signoff run signoff/harq.toml --only lock,mutants -j 3 --out
build/signoff/mut_base``). It read only the sources and needed no netlist.
It gives the same result as run mut5, with the same four survivors::

  PASS  mutants      2 of 2 items passed, 1008 s
  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Its notes name the survivors exactly:

=========  ====================================================================
Survivor   Change, as the command states it
=========  ====================================================================
31         ``harq_addrgen.sv:530``, ``s2_lane_valid[4]`` stuck at 1 in
           ``s2_lane_valid[i] & s2_lane_valid[j]``, the valid term of
           ``p3_same_val``
90         ``harq_bank.sv:167``, ``cb_write`` stuck at 1 as the load condition
           of ``wr_row`` in bank 1
92         ``harq_pool.sv:309``, ``~pending_lane`` stuck at 1 in
           ``serve & ~pending_lane``, so ``answer_fill`` is set by every
           served request
107        ``harq_fill.sv:154``, the reset condition of ``asked`` stuck at 1,
           so the flag is held at 0
=========  ====================================================================

How the proofs are run
----------------------

``scripts/mutant_proof.py MUTANT`` writes a wrapper around the mutated module
and its real neighbours, with every other input free and every output of
the compared modules observed. It applies the mutation to a copy of one RTL
line in ``build/proof/MUTANT`` and then proves the copy against ``rtl/`` in
one of two ways:

- ``--engine sequential`` builds a miter in Yosys, models the clock gates'
  latches and the gated clocks with ``clk2fflogic``, starts every register at
  0 and hands the miter to ABC. A bounded search of 40 frames (``bmc3``, at
  most 120 s) looks for a short counterexample first, because the bounded
  step of ``dprove`` gives up early on a large miter. ``dprove`` then tries
  register correspondence, induction, interpolation and PDR, the last
  limited by ``--seconds``, within three times that budget in all. This
  engine is exact, but slow on large wrappers.
- ``--engine registers`` pairs every register, net and output of the two
  copies by name with Yosys's ``equiv_make`` and proves each pair with
  ``equiv_simple``, assuming the pairs equal one cycle before. The nets that
  the mutant changes on purpose are left unpaired. The clock gates are
  modelled open, with their enables kept as nets, so a pair is proved only
  when the next value is equal whether or not the register is clocked, and
  the enables themselves are equal. This proves equivalence from equal
  starting states, and it can fail on a mutant that is equivalent only
  through a sequential invariant.

Only a proof of every pair or an unsatisfiable miter counts as a pass. A
time-out prints UNDECIDED and exits 1, as a counterexample or an unproved
pair does. A control is run with ``--expect different`` and passes only on
a counterexample or an unproved pair. Each wrapper was first proved against
itself, and a mutant that is known to change an output was run on the same
wrapper as a control.

==============  =========  ==========  ========================  ===============  ======
Proof           Wrapper    Engine      Change                    Result           Time
==============  =========  ==========  ========================  ===============  ======
lanes           lanes      registers   none                      proved           76 s
31z (control)   lanes      registers   lane 4 valid stuck at 0   not proved, 59   95 s
                                       in ``p3_same_val``        pairs
31              lanes      registers   lane 4 at 1 in both       proved           74 s
                                       terms
31i             lanes      registers   lane 4 at 1 as ``i``      proved           69 s
31j             lanes      registers   lane 4 at 1 as ``j``      proved           81 s
bank            bank       sequential  none                      proved           47 s
90z (control)   bank       sequential  ``wr_row`` never loaded   counterexample   1 s
                                                                 in frame 5
90              bank       sequential  survivor 90               proved           1536 s
pool_fill       pool_fill  sequential  none                      proved           3 s
92n (control)   pool_fill  sequential  ``answer_lane`` from      counterexample   1 s
                                       ``~pending_lane``         in frame 3
92              pool_fill  sequential  survivor 92               undecided        1860 s
==============  =========  ==========  ========================  ===============  ======

The sequential rows other than 90z ran before the bounded search was added,
so their times leave out its 120 s. With it, ``pool_fill`` took 125 s and
92n was still caught in frame 3.

The wrappers are ``lanes`` (the address pipeline and the lane register, 4,464
registers per copy after the clock model), ``bank`` (one bank with its
macro model, 34,688 registers in the miter) and ``pool_fill`` (the context
block, the unit pool and the fill, 8,371 registers in the miter). The
context block is in ``pool_fill`` because the fill's state rule depends on
it: a slot leaves FILL only by its own fill's end or by the core reset.

Survivor 31 is equivalent
-------------------------

The register engine proves survivor 31 in all three forms, with lane 4 forced
valid in both terms of the AND or in either one. Besides ``p3_same_val``
only the lane register's ``occurrence`` is left unpaired: its entry for
lane 4 differs while lane 4 is off, and the first attempt, with it paired,
failed on three of its bits and on nothing else. Every register of both
modules and every output of the wrapper is then proved equal. This confirms
the earlier argument that every reader of the forced bit is masked by
``lane_on[4]``.

Survivor 90 is equivalent
-------------------------

The sequential engine proves survivor 90 on the bank with its macro model,
from a start of zeros and with the clock gate modelled exactly. ``dprove``
reduced the miter by register correspondence and retiming and closed it by
induction in one step::

  Latch-corr (I=  6):   Latches = 34279. Nodes = 209965. Time =    34.81 sec
  Min-reg retiming:     Latches = 17388. Nodes = 207227. Time =     2.99 sec
  K-step (K= 1,I=  4):  Latches =     0. Nodes =      0. Time =  1491.17 sec
  Networks are equivalent.  Time =  1530.68 sec

All eight banks are the same module, so the proof covers bank 1, where the
command placed the mutant. It confirms the earlier argument that ``wr_row``
differs only while ``wr_write`` is 0. The register engine cannot show this,
because the relation between ``wr_row`` and ``wr_write`` is not a pairing of
registers. Run with the gated registers rewritten as enabled ones and
``wr_row`` left unpaired, it proved the bank against itself in 515 s but ran
out of its 1,200 s on the control, so that form was dropped.

Survivor 92 is not equivalent
-----------------------------

The proof of survivor 92 did not finish. ``dprove`` ran for the whole
budget of 1,860 s without an answer. A directed trace of the ``pool_fill``
wrapper then showed that the mutant changes its outputs, so no proof can
succeed.

The earlier argument assumed that the fill's head beat cannot change while
its answer is due, because the beat waits while its unit is unmapped and its
slot stays in FILL. The slot can leave FILL in that window, however, by the
end of its own fill, when the DMA sends one beat more after the beat with
``fill_tlast``. The interface drops that beat with ERR[2]. If its unit is not
mapped it asks the pool first, and when a lane answer falls in the cycle in
which its request is served, the mutant clears ``asked`` a cycle early. The
extra beat is dropped in that same cycle, because its slot has just entered
ACTIVE, and the fill beat behind it then asks while the design still holds
``asked`` at 1.

``scripts/mutant_trace.sh 92`` builds the wrapper with
``scripts/proof/pool_fill_trace_tb.sv`` on ``rtl/`` and on the mutated copy
and compares the printed cycles. The bench holds every unit in a drain that
returns only the units it gives back. It fills slot 1 (two units) with
one unit, sends one more beat for slot 1, and then a one-beat fill of slot 2.
A lane request for a mapped pair of slot 1 is made in the cycle after the
last beat of slot 1 goes, and single units are returned at set cycles. The
traces part at cycle 645:

=====  ==================================  ==================================
Cycle  Design                              Mutant 92
=====  ==================================  ==================================
642    extra beat of slot 1 asks, the      the same
       lane request is taken first
643    fill request taken, fill_done of    the same
       slot 1, unit 6 returned
644    lane answer                         lane answer, which clears
                                           ``asked``
645    ERR[2] for the extra beat, dropped  the same, and slot 2's fill asks
       at 644, and its request answered    and is taken
       with unit 6
646    slot 2's fill asks and is taken     refused
647    refused                             slot 2 asks and is taken
648    slot 2 asks and is taken, unit 7    refused, unit 7 returned
       returned
649    served                              slot 2 asks and is taken
650    answer with unit 7, slot 2's beat   served
       goes
651                                        answer with unit 7, slot 2's beat
                                           goes
652    fill_done of slot 2
653                                        fill_done of slot 2
=====  ==================================  ==================================

Here the mutant's fill of slot 2 ends a cycle later. With a unit returned
one cycle sooner it ends a cycle earlier. In both cases the soft values and
the drains are the same, and the only change at the block's ports is the
cycle in which fill beats after the dropped one are taken. The
specifications bound neither when a fill beat is taken nor how soon a fill
gets a returned unit, so no check based on them can fail on survivor 92.
It stays a survivor. The same trace with no change gives equal traces and
exits 1, which is the check seen failing.

Survivor 107 has no test
------------------------

``scripts/mutant_trace.sh 107`` shows the mutant at work: the fill asks in
every cycle in which its head beat is in FILL and unmapped, instead of every
other cycle while refused (from cycle 615 of the same bench). In that trace
the fill beats are taken in the same cycles as in the design, and only the
requests and two repeated announcements of a granted unit differ. Two things
change at the pool:

- After a refusal the fill asks again in the next cycle, so a fill that
  waits for a returned unit can take it a cycle sooner.
- After a request that is served, the repeat is taken in the next cycle,
  finds the unit already granted and grants nothing. It holds the pool's
  request register for that cycle, in which no background grant can be
  made.

No check based on the specifications can fail on either. The first moves
fill beats earlier, which no rule bounds, as for survivor 92. The second can
only delay background grants. The only timing that the specifications give
for them is the latency rule of the interface (section Latency): a unit
returned at least 40 cycles before a group's first beat reaches P2 is mapped
by then. The 40 cycles are 32 background grants and the pipeline (the unit
pool specification, section Address pipeline and lane register), that is, a
pool that serves no request in that window. Without a fill request in the
window the mutant grants exactly as the design does. With fill requests in
it, the interface leaves the order between allocations open ("Every
allocation gets its units, in no specified order"), so every waiting fill
may be served before the group's allocation. Such an order meets the 40
cycles only where the fills leave room, which the specifications do not
state, and the mutant then adds one cycle after the last served request. A
check that the group keeps 13 cycles in that case would test the design's
order rather than a rule of the specifications. The R27 case of the peak run
has no fill beside it, because its full-size block leaves no room in the
admission count.

The mutant also passes every run of the bench at all eleven seeds below
(132 runs).

The bench over seeds
--------------------

``scripts/run_bench.sh`` now takes ``--seed N``, repeatable, and ``make
bench SEEDS="..."``. A seed is passed to the simulator as
``+verilator+seed+N``, as the sign-off command does with seed 1, and without
one the simulator's default stream is used. Seed 1 gives 10.97 LLRs a cycle,
the sign-off figure, and seeds 1 to 8 give the 10.43 to 12.21 of the
specification (section Throughput), so the seeds take effect. The whole bench was built once from
``tb/harq_tb.f`` and run at the default seed (run tb7) and at seeds 1 to 10
(run seeds1), both in ``build/bench-rtl``. All 132 runs passed.

========  ======  =========  ===========  ============  ==============  ==============
Seed      Tests   Workload   R27 group,   Slot 22,      Slot 5 taken    Core-reset
          passed  LLR/cycle  latency      beats taken   after slot 4's  reads of BUSY
                                                        last beat       and WAITING
========  ======  =========  ===========  ============  ==============  ==============
default   12      10.81      12           50 of 50      3 cycles        2 of 2
1         12      10.97      12           50 of 50      3 cycles        2 of 2
2         12      12.21      12           50 of 50      3 cycles        2 of 2
3         12      10.43      12           50 of 50      3 cycles        2 of 2
4         12      10.50      12           50 of 50      3 cycles        2 of 2
5         12      10.57      12           50 of 50      3 cycles        2 of 2
6         12      11.01      12           50 of 50      3 cycles        2 of 2
7         12      10.50      12           50 of 50      3 cycles        2 of 2
8         12      10.45      12           50 of 50      3 cycles        2 of 2
9         12      10.42      12           50 of 50      3 cycles        2 of 2
10        12      10.36      12           50 of 50      3 cycles        2 of 2
========  ======  =========  ===========  ============  ==============  ==============

The R27 group is taken 55 cycles after the front drain ends at every seed,
since that phase draws nothing at random that moves its timing. The slot 22
and counterexample 7 phases start at seed-dependent cycles (slot 5's first
beat is taken at cycle 14,981 at the default seed and at 14,552 to 15,866
at the others) and keep the same order and margins.

The new phases were also run on a scratch copy of ``rtl/`` with the mutants
that they were written for, each behind a plusarg, so that one build served
them all (``build/mutseed``, kept out of the repository). The copy with no
mutant passed workload, peak, backpressure and reset_core at every seed.

=================================  ============  ======================================
Mutant                             Test          Result at the default seed and 1 to 10
=================================  ============  ======================================
15, WAITING bit 24 resets to 1     reset_core    failed at 11 of 11, WAITING 01000000
108, home of slot 22 reloaded      backpressure  failed at 11 of 11, 10 of 50 beats
200, background grants off         peak          failed at 11 of 11, latency 17
``+early_beat``, slot 5 sent       interleave    failed at 11 of 11, order error at 48
early                                            units
107                                all 12        passed at 11 of 11
=================================  ============  ======================================

So the margins of the slot 22 phase held at every seed tried. Each seed was
run only in the two-state simulator. The command's gate-level and coverage
checks were not repeated at these seeds, because the command runs the bench
at its own seed.

What stays open
---------------

- Survivor 92 is not equivalent, against the earlier record, and it has no
  test: the change it makes is a cycle in the timing of fill beats after a
  dropped one, which the specifications do not bound.
- Survivor 107 has no test, for the reasons given above.
- No directed bench case was written for a group behind a drain with fills
  served beside it. Such a case would only show the design's order of
  grants, so it was not added.
- The register engine models the clock gates open. A proof with it holds
  for the real gates, but it cannot prove a mutant whose registers differ
  only while their gate is closed, nor one that needs an invariant, as 90
  does. The sequential engine models the gates exactly, but took 1,536 s on
  survivor 90 against a limit of 2,760 s in ``make mutant-proofs``, and did
  not decide survivor 92 within 1,860 s.
- ``make mutant-proofs`` was not run as one target. Each of its steps was
  run alone. The proof of 90 in the table ran with an earlier form of the
  script, with no bounded search first and a limit of 1,860 s, and was
  repeated with the final script and the target's options
  (``--seconds 900``), which proved it again in 1,664 s.
