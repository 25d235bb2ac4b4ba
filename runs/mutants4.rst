Mutants: survivors of run pool2
===============================

The mutants check of sign-off run pool2 caught 44 of its 52 drawn mutants
and proved 2 equivalent. Six survived, all on the unit pool RTL of
``82a77ba``, which is still the RTL in the repository. This record takes up
each of them, and the full-size phase that was meant to cover review finding
R27.

Cause
-----

=========  =====================================================================
Survivor   Change and what it breaks
=========  =====================================================================
15         ``harq_commit_cdc.sv:110``, bit 24 of the reset value of
           ``slot_waiting_q`` inverted. While the core reset is asserted,
           WAITING reads bit 24 set, where the interface has it read 0 within
           three ``fab_clk`` cycles. The bit clears two to three fabric cycles
           after the release. No run read WAITING during a core reset.
31         ``harq_addrgen.sv:530``, ``s2_lane_valid[4]`` stuck at 1 in the
           valid term of ``p3_same_val``. Equivalent, see below.
90         ``harq_bank.sv:167``, ``cb_write`` stuck at 1 as the load condition
           of ``wr_row`` in bank 1. Equivalent, see below.
92         ``harq_pool.sv:309``, ``answer_fill`` set by every served request,
           the lane register's included. Equivalent, see below.
107        ``harq_fill.sv:154``, the fill's ``asked`` flag held at 0. The fill
           asks again in the cycle after each request while its lookup still
           misses. Not caught, see below.
108        ``harq_ctx.sv:301``, ``home`` of slot 22 loaded from the commit
           register at every event of the slot, not only at its own commit.
           A commit taken while slot 22 waits for admission gives slot 22 that
           commit's home unit from its admission on, and the fill's requests
           of slot 22 then prefer a unit of the other allocation's home range.
=========  =====================================================================

Survivor 15 caught
------------------

Both core-reset phases of the reset_core run now read BUSY and WAITING while
the reset pin is held low, at least three fabric cycles after the reset has
asserted inside, and require 0 in both. One phase has beats in flight, the other has a full-size
block holding units and two slots in WAIT. On the mutant both reads give::

    [279000] ERROR WAITING 01000000 in core reset with beats in flight
    [1937000] ERROR WAITING 01000000 in core reset with slots waiting for admission

Survivor 108 caught
-------------------

The mutant changes the home unit of slot 22 only when the commit register
holds another commit at one of the slot's events (end of arming, admission,
end of fill, DRAIN, IDLE). The commit handshake spaces commits further apart
than an arming takes, so this needs a commit taken while slot 22 waits for
admission, and the home then differs from the admission on. The pool reads
the home for the admission a cycle ahead, so after it only the fill reads
the home, as the preferred unit of its requests. The mutant therefore
changes only the unit that a request of slot 22's fill gets while its own
home unit is held. Admission and the pool's
count keep the free units fewer than the needs of the slots just admitted,
so a wrong preference shows only in the few cycles after a chain of
admissions, while the block first in the chain still takes free units in the
background.

The backpressure run now ends with such a chain. A block of 24 units on home
0 holds units 0 to 23 and keeps its last group back, a block of 16 units on
home 0 waits for admission behind it, then a one-unit retransmission on slot
22 (home unit 8, held), a one-unit allocation on home unit 4 (held) and a
two-unit allocation on home unit 30 are committed. With ``ldpc_tready`` held
low, the last group in front is sent, followed by every beat of the last
allocation. The four are admitted two cycles apart, the block of 16 takes
the free units from 24 upward one a cycle, and the fill's request must get
the lowest free unit. Units 30 and 31 are then free when the last
allocation is admitted, so all of its 50 beats must be taken while the drain
stays held. The interface rule lets the fill go once the block in front has
sent its last beat. The bench counts an allocation until its first drain
beat is offered, which would hold the fill past the last admission, so it
follows the interface rule exactly in this phase.

A trace of the pool's grants, printed from the scratch copy of ``rtl/`` and
kept out of the repository, shows the difference (cycles counted by the
pool):

======  =================================  =================================
Cycle   Design                             Mutant 108
======  =================================  =================================
16921   block of 16 admitted, nothing      block of 16 admitted, nothing
        free in its home range             free in its home range
16923   slot 22 admitted, nothing granted  slot 22 admitted, nothing granted
16925   fill of slot 22 gets unit 25,      fill of slot 22 gets unit 30,
        the lowest free                    home of the last commit
16927   last allocation admitted with      last allocation admitted with
        units 30 and 31                    unit 31 only
16930   units 24 to 29 all taken           units 24 to 29 all taken
16932   no request                         lane register asks for logical
                                           unit 0 of the last allocation,
                                           refused until the held drain
                                           returns a unit
======  =================================  =================================

The mutant run ends::

    [15540000] ERROR 10 of 50 beats taken for an allocation whose home units were free at admission

The margin is small in both directions. The design leaves units 27 to 29
free below the last allocation's range, and in the mutant the lane register
asks two cycles after the last free unit was taken. A first version with 22
units in front left a unit free for that request, and the mutant passed.

Equivalent survivors
--------------------

Survivor 31. This is survivor 8 of the release's record (Mutants: merges in
the write arbiter) at its new line, and the argument there still holds for
the current RTL. ``p3_same_val`` is read only in the lane register's
``occurrence[i] = count_lower(p3_same_val[i] & lane_on & lower_mask)``, with
``lane_on[k] = p3_valid & p3_lane_valid[k]`` and ``p3_lane_valid`` equal to
``s2_lane_valid``. Where lane 4 is the lower lane ``j``, the forced bit is
ANDed with ``lane_on[4]``. Where lane 4 is the upper lane ``i``,
``occurrence[4]`` is read only in ``mate`` and ``follows`` of lane 4, each
ANDed with ``same_word``, which holds ``lane_on[4]``. In both cases a
difference appears only while lane 4 is off, where no term reads it. The
pool added the unmapped lanes and their requests beside these matrices but
no new reader of ``p3_same_val``. Should synthesis share the valid AND with
``p3_same_word``, that matrix is also ANDed with ``lane_on[i] & lane_on[j]``
in the lane register, which is its only reader.

Survivor 90. The argument of the release's record, section "Survivor 90 is
equivalent", still holds for line 167 of the current RTL. ``wr_row`` is
still read only under ``wr_write``: the macro's write address (enable
``wr_write``), the forward test ``wr_write & (wr_row == rd_row)`` and the
valid-bit update. The pool added the valid-bit clear of granted units, which
wins over the write on the same edge and reads no ``wr_row``, and the term
``|clear_units`` in the bank's gate enable. That term only opens the gate in
cycles with ``cb_write`` at 0, which is case 3 of the argument, so the
mutant's ``wr_row`` differs only while ``wr_write`` is 0.

Survivor 92. ``answer_fill`` has one reader, the fill's request flag
``asked <= (asked & ~answer_fill & ~fill_refused) | fill_taken``. The pool
holds a request for exactly one cycle (``pending`` is loaded from the takes
of the cycle before) and answers it in the cycle after. A lane answer in
cycle t + 2 therefore comes from a lane request taken in t, and the fill's
flag is 1 in t + 2 only if the fill was taken in t + 1, since a fill request
taken earlier was answered or refused by t + 1. In t + 2 the fill's request
is served or refused. A refusal clears the flag in both designs. A service
writes the unit into the table at the end of t + 2, the grant winning over a
return of the same unit, so in t + 3 the fill's lookup finds it mapped and
``fill_ask`` is 0 whether ``asked`` is 0 (mutant) or 1 (design). The design
clears the flag at the end of t + 3, and both agree from t + 4. The head beat
cannot leave in between, because it waits while unmapped and its slot stays
in FILL. No port sees a difference.

Every bench run passed on the three mutants (table below). No proof tool was
run on them, and the sign-off command will count them as survivors until its
own proof decides them.

Survivor 107 not caught
-----------------------

With ``asked`` at 0 the fill asks in the cycle after each request. When the
lane register does not ask in that cycle, the repeat is taken, finds the unit
that the first request was given and grants nothing, or, after a refusal, is
served a cycle sooner than the design's next request would be. Against the
design this changes two things at the ports. A fill that waits for a unit
returned by a drain can get it one cycle earlier, and each fill request
keeps the background grants off for one more cycle. The specification sets
no lower limit on fill timing, and its latency bound for a group behind a
drain (units returned 40 cycles before) is stated without a fill running
beside it, so no check written from it fails on the first effect, and none
was found for the second. The implementation note that a requester does not
ask again while its answer is due is visible only inside the pool. The
mutant is left open.

R27 case
--------

Background grants exist so that a group of an allocation admitted behind a
drain keeps the latency bound when its units were returned 40 cycles before
it. The full-size phase of the peak run sends a full-size block behind a
full-size drain and its last group 50 cycles after that drain ends. Its
earlier case (BG2, Zc 160, rv1, Ncb 8,000, E 5,936, four QPSK layers) first
touches only logical unit 0 in the last group. Every layer beat touches it,
so the lane register's single request is made for layer 0 while the other
layers follow, and the group loses about a cycle. The Design review table
gives 13 cycles for it with background grants turned off, at the bound.

A group pays about four cycles for each unit that it must request in turn,
so the new case makes the last group first touch two units. The buffer is
limited to Ncb 7,940, so unit 31 holds only positions 7,936 to 7,939, and
BG1, Zc 144, rv1 (k0 2,016) with the same E puts the end of the last row of
the last group across it and across the wrap. Every layer beat of that group
first touches logical units 31 and 0. The case was found by a search over
codes, Ncb from 7,937 to 7,966 and E for last groups that first touch two
units, in a script that repeats the bench package's position rule (build
folder, not kept). Background grants were turned
off in the scratch copy by holding ``background`` at 0 (selector 200).

===================================  ===================  =====================
Last group of the block behind       RTL                  Background grants off
===================================  ===================  =====================
BG2, Zc 160, Ncb 8,000 (earlier)     11 (mut4-before)     13 (Design review)
BG1, Zc 144, Ncb 7,940 (now)         12 (mut4-rtl)        17, run fails
                                                          (mut4-m200)
===================================  ===================  =====================

Latency in cycles, as the bench counts it. The run without background grants
ends::

    [9471000] ERROR latency 17 of a group whose units returned at least 50 cycles before it

The Design review row R27 now names the new case.

Evidence
--------

The six mutations and the background switch were applied by hand to one
copy of ``rtl/`` in ``build/mut4/rtl_mut``, each behind a test of a number
that the copy reads from ``build/mut4/mutant`` at time 0 (0 applies none),
so that one build serves them all. Survivor 90 is applied to bank 1 alone and
survivor 108 to slot 22 alone, as in the netlist. A copy of the bench's file
list, ``build/mut4/mut.f``, points at it. Each mutant run is::

    echo 108 > build/mut4/mutant
    scripts/run_bench.sh --filelist build/mut4/mut.f --out build/mut4/mut-old

and the RTL runs are ``scripts/run_bench.sh --out build/mut4/rtl-before`` on
``4cd8c57`` and ``scripts/run_bench.sh --out build/mut4/rtl-after`` on
``5df75a2``, whose bench the mutant runs used too. Every run took all 12 tests at the default seed.

============  ===============  ===========  ==================================
Run           Sources          Result       Failing test
============  ===============  ===========  ==================================
mut4-before   RTL, old bench   12 passed
mut4-rtl      RTL              12 passed
mut4-m0       copy, none       12 passed
mut4-m15      copy, 15         11 passed    reset_core
mut4-m31      copy, 31         12 passed
mut4-m90      copy, 90         12 passed
mut4-m92      copy, 92         12 passed
mut4-m107     copy, 107        12 passed
mut4-m108     copy, 108        11 passed    backpressure
mut4-m200     copy, no         11 passed    peak
              background
              grants
============  ===============  ===========  ==================================

Seconds of each test on the RTL, before and after the new phases. The
machine was shared with sign-off runs, at a load of about 14 during
mut4-before and about 6 during mut4-rtl, so the times move by more than the
phases add. Every test stays far inside the bench's budget of 40 seconds.

============  ===========  ========
Test          mut4-before  mut4-rtl
============  ===========  ========
workload              5.1       4.2
peak                  1.4       1.2
latency               0.8       0.7
reset_core            0.7       0.6
reset_fab             0.3       0.3
repetition            6.0       5.0
short                 0.3       0.3
interleave            1.8       1.8
errors                0.3       0.3
backpressure          2.4       2.6
k0                    0.9       1.3
xcheck                0.4       0.5
============  ===========  ========

What stays open
---------------

Survivor 107 is not caught (above). Survivors 31, 90 and 92 are argued
equivalent from the RTL alone, and no proof tool was run on them.

The sign-off command's mutant check was then run on the new bench, with the
netlist of run pool2 and the same draw (run mut5, ``signoff run
signoff/harq.toml --only mutants -j 4`` on commit ``6940a4f``). It catches
15 in reset_core and 108 in backpressure, and 31, 90, 92 and 107 survive::

  PASS  mutants      2 of 2 items passed, 1100 s
  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

=========  ==============  ==============
Draw       Run pool2       Run mut5
=========  ==============  ==============
all        28 of 30        29 of 30
control    16 of 20        17 of 20
=========  ==============  ==============

Mutant 27 (the lane register's ``active_lane`` update), which the short run
caught in run pool2, now hangs the reset_fab run, and the command counts a
hung run as caught (28 caught and 1 hung in the draw of all modules).

The slot 22 phase rests on margins of a few cycles and units (section
Survivor 108 caught), and a later change to the pool's timing may move it
past them without either run failing. The new phases ran only at the default
seed and only in the two-state simulator. The gate-level, coverage and
four-state runs were not repeated with them.

The bench with these phases and the case of counterexample 7 of the unit
pool model (commit ``9855fce``) then passed the command's bench, coverage
and gate-level checks on the netlists of run pool2 (run tb6, ``signoff run
signoff/harq.toml --only bench,coverage,gatesim -j 4``)::

  PASS  bench        16 of 16 items passed, 567 s
  PASS  coverage     3 of 3 items passed, 620 s
  PASS  gatesim      24 of 24 items passed, 1730 s
  lines     99.788 % (at least 90), 1412 of 1415 covered
  branches  98.895 % (at least 90), 537 of 543 covered
