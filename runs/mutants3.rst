Mutants: merges in the write arbiter
====================================

The sign-off run full2 caught 26 of 30 mutants over all modules and 18 of 20
in control logic. Four of its survivors are taken up here: three in the write
arbiter and its queues, which change only when a beat is taken, and one in a
bank, which changes nothing at a port.

Cause
-----

=========  =====================================================================
Survivor   Change and what it breaks
=========  =====================================================================
4          ``harq_write_arb.sv:161``, ``merge_first[15]`` inverted in bank 1. When
           lane 15 leads the last of two merge requests in round-robin order,
           only the first merge is granted, where the arbiter must grant up to
           two. The beat stays a cycle longer in the lane register.
23         ``harq_write_arb.sv:59``, bit 9 of ``request & from`` stuck at 1 in
           bank 6. When lane 4 leads the last of two merge requests at or above
           the pointer, it is not picked, with the same effect.
102        ``harq_bank_queue.sv:223``, ``open_to[8]`` stuck at 0 in bank 3. Entry 2,
           opened as the second new entry of a cycle, keeps the byte mask of the
           word it held before. The bank adds zero on those bytes, so the
           content is right, but a later group whose bytes are free finds them
           taken and opens an entry instead of merging.
90         ``harq_bank.sv:169``, ``cb_write`` stuck at 1 as the load condition of
           ``wr_row`` in bank 1. Equivalent, see below.
=========  =====================================================================

No run noticed the first three, because merges need an entry that is queued
and not leaving, which the earlier streams seldom gave. The latency bound
counts every merge as a new entry, so a merge that is one cycle late stays
inside it.

Fix
---

The peak run now ends with seven one-layer repetition streams (64QAM and
256QAM, E 26 to 40 times N'), each sent alone. A queue model in the bench
package plays the rules of the specification, section Bank mapping and write
arbiter, for every beat: a group merges into the youngest entry of its word
if its bytes are free there and that entry is not the head leaving in this
cycle, each bank grants up to two merges and two new entries, and each queue
sends one word a cycle. For these streams no beat repeats a position or asks
a bank for more, and no queue holds more than three entries, so neither the
lane register nor ``det_tready`` may hold the stream. The run then requires
each stream to take exactly one cycle a beat.

The streams were picked from a sweep of the model for cycles in which a bank
receives two merges, and tried on copies of ``rtl/`` with the mutants applied
by hand. The first two rows were chosen for mutant 4, the next two for 23 and
the last three for 102. Each of these caught its mutant in every one of six or
seven orders of the candidate streams, so that catch does not rest on the
traffic before it. The other catches in the table may.

==================================  =====  =======  =====  =====  =====
Stream (Qm, E, Ncb, base)           Beats  RTL      4      23     102
==================================  =====  =======  =====  =====  =====
8, 5488, 182, 5                     343    343      349    343    344
8, 5160, 189, 66                    323    323      331    323    323
6, 4464, 192, 30                    372    372      372    376    372
6, 4584, 172, 60                    382    382      382    386    382
8, 5672, 147, 87                    355    355      355    355    362
8, 5256, 136, 35                    329    329      329    329    334
8, 6248, 168, 21                    391    391      391    395    393
==================================  =====  =======  =====  =====  =====

Cycles from the first to the last detector handshake, from the peak run of
sign-off run bench1 (RTL) and of the mutants in run mut1. The model was seen
to reject a stream: with base 14 instead of 5 in the first row, a bank is
asked for three new entries in one cycle, the run fails the case, and the RTL
takes 355 cycles for its 343 beats.

Survivor 90 is equivalent
-------------------------

The mutant loads ``wr_row`` from ``cb_row`` at every edge of the bank's
gated clock, where the design loads it only when ``cb_write`` is 1.
``wr_data`` and ``wr_mask`` keep their condition. ``wr_row`` is read in
three places, each qualified by ``wr_write``: the macro's write address (write
enable ``wr_write``), the forward test ``wr_write & (wr_row == rd_row)`` and
the valid-bit update. So it is enough that both agree on ``wr_row`` in every
cycle in which ``wr_write`` is 1. The cases at an edge are these:

#. Reset: ``wr_write`` is cleared, and nothing reads ``wr_row`` until a later
   write loads it in both.
#. ``cb_write`` is 1: the gate is open, since its enable holds ``cb_write``,
   and both load ``cb_row``. ``wr_write`` becomes 1 with equal rows.
#. ``cb_write`` is 0 and the gate is open (a drain read, a queue head, a
   write in WR or a valid clear): only the mutant loads ``cb_row``, and
   ``wr_write`` becomes 0, so the macro does not write, the forward bit is 0
   and no valid bit is set.
#. The gate is closed: neither changes, and ``wr_write`` stays 0, since a 1
   would have held the gate open.

A differing ``wr_row`` therefore reaches only the macro's write address while
its write enable is 0. Every bench run passes on the hand-applied mutant. A
k-induction proof of the bank alone, with the macro's pins as outputs and its
read data shared, also passed (run in the build folder, not kept). Its miter
failed, as it should, on a variant whose forward test drops ``wr_write``.

Results
-------

=========================  ===============  ===============  ===============
Mutants                    full2            mut1             mut2
=========================  ===============  ===============  ===============
All modules                26 of 30         28 of 30         28 of 30
Control logic              18 of 20         19 of 20         19 of 20
Survivors                  4, 23, 90, 102   8, 18, 90        8, 18, 90
                           and two others
=========================  ===============  ===============  ===============

Runs mut1 and mut2 are ``signoff run --only mutants -j 8`` on ``649f3bd``
(378 and 375 s). Mutants 4, 23 and 102 are caught by ``test=peak``::

    PASS  mutants      2 of 2 items passed, 378 s
    all: 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Run bench1 (``--only bench``) passed 16 of 16 items on the same sources, every
run ending in BENCH PASS, in 8.5 s of simulation. The peak run's figure stays
at 16.00 LLRs a cycle.

Survivors 8 and 18
------------------

Survivors 8 (``harq_addrgen.sv:461``, ``s2_lane_valid[4]`` stuck at 1 in
``p3_same_val``) and 18 (``cromarty_harq.sv:244``, ``err_beyond_e`` stuck at
0 in the core wake's error event) survived runs mut1 and mut2, and the
command's proofs of both ended without an answer. Each was then worked case by
case from the RTL at ``5313a0c``, as below. No proof tool was run on these
two and no test was added; the arguments are read from the source.

Survivor 8. ``p3_same_val[i][j]`` (lane ``j`` below lane ``i`` holds the same
soft value) is read in one place only, the lane register's
``occurrence[i] = count_lower(p3_same_val[i] & lane_on & lower_mask)``, with
``lane_on[k] = p3_valid & p3_lane_valid[k]`` and ``p3_lane_valid`` equal to
``s2_lane_valid``. The mutant forces lane 4's valid bit to 1 in the term,
either as the lower lane ``j`` or as the upper lane ``i``:

#. Lane 4 as ``j``: the bit ``p3_same_val[i][4]`` is ANDed with
   ``lane_on[4]``, which holds ``s2_lane_valid[4]``. Where that is 0 both
   give 0; where it is 1 the forced bit equals the design's.
#. Lane 4 as ``i``: ``occurrence[4]`` is read only in ``mate[4][j]``,
   ``mate[j][4]``, ``follows[4][j]`` and ``follows[j][4]``, each ANDed with
   ``same_word``, which holds ``lane_on[4]`` (``same_word[4][4]`` is
   ``lane_on[4]`` itself). Where lane 4 is off, none of them depends on
   ``occurrence[4]``; where it is on, the forced bit equals the design's.

So no register or port sees a difference in any cycle.

Survivor 18. The error event only reloads the linger count of the root gate
(``harq_core_wake``), whose ``wake`` is the OR of reset, both input valids,
``commit_busy``, ``slot_busy`` (``|slot_busy_q``, the slot states one cycle
late) and the error event. The mutant is equivalent if ``slot_busy`` is 1 in
every cycle in which ``err_beyond_e`` is 1, since ``wake`` is then 1 either
way. ``err_beyond_e`` at cycle t comes from a beat that left P1 at t-1 with
more symbols than its slot had left. That beat passed the regroup stage
earlier, and the regroup stage passes only beats whose slot is ACTIVE
(``drop_state`` drops the others with ``err_beat_state``). The slot leaves
ACTIVE for DRAIN only on ``alloc_last``, when its last beat leaves the lane
register, and leaves DRAIN for IDLE only on ``drain_done``, registered from
the drain's pop of its last output word:

#. If the slot had symbols left for the beat, the beat is itself the last one
   (``s1_last`` holds ``nsym >= left``). It reaches the lane register after
   t, so the slot is ACTIVE at t-1 and ``slot_busy_q`` is 1 at t.
#. If the slot had none left, an earlier beat was the last, and the slot was
   still ACTIVE when this beat passed the regroup stage. Without a stall of
   the front pipeline, that was at t-3, or t-4 if the regroup stage reads a
   registered copy of the slot state, so to be IDLE at t-1 the slot would
   have to enter DRAIN and end its drain within three cycles. The drain issues
   its first read only once the fence counts show the last writes retired,
   then reads the bank and pops the output queue, and ``drain_done`` is
   registered after that pop, so that takes more than three cycles.

The case with a stall (``adv`` low) between the regroup stage and P1 is not
settled. ``adv`` is registered and falls when the lane register's two
entries will both be full, or while an arming writes the context (a slot in
ARMING). The register fills only while its held beat cannot leave, which
needs lanes still to send or a last beat held for a full drain queue, both
of a slot that is ACTIVE. Once full, though, it can stay full for a while
with beats that have no lanes, such as beyond-E beats of slots that may have
drained meanwhile. It was not shown that some slot is still busy in the
cycle after such a stall, as the equivalence needs. That case does occur, and a test now catches
survivor 18 (below).

The specification's section on clock gating states the rule: the root gate
stops the core domain only when every slot is IDLE and no beat, commit or
error event has been seen for 24 cycles. A test that kills survivor 18 would
need a beyond-E beat that leaves P1 after a stall in which every slot went
IDLE, and then see ``det_tready`` fall early; none was written.

Of the three survivors of runs mut1 and mut2, 8 and 90 are shown equivalent
above and 18 is open. The command still counts 8 and 18 as survivors, since
its own proofs did not decide them.
Full2's 26 of 30 leaves room for them among its four survivors of the full
draw. The gate-level and coverage checks were not run with the new streams
in these runs; the full sign-off runs of the release ran them.

Survivor 18 caught
~~~~~~~~~~~~~~~~~~

The stall case does occur. A slot leaves ACTIVE only when its last beat
leaves the lane register, and that beat is held there while the drain queue
is full. With ``ldpc_tready`` low, three short drains fill the queue, and the
last beat of a four-layer QPSK allocation (E 64, Ncb 16) waits in the lane
register. Twelve beats past its E are taken behind it while the slot is
still ACTIVE: one in the other lane buffer, one each in P3, P2 and P1, and
two whole groups in the layer buffer. When ``ldpc_tready`` rises, the queue
frees a place, the last beat leaves and the slot drains its single beat
behind the three others. The eight buffered beats leave the layer buffer one
a cycle, so the last four of them leave P2 after the slot is IDLE. In a copy
of the testbench that printed the core signals (build folder, not kept), with
R the first cycle of ``ldpc_tready`` high:

============  ===============================================================
Cycle         Event
============  ===============================================================
R + 2         ``adv`` rises, ``alloc_last`` for the target slot
R + 6         Drain handshake of the target slot, the last of the run
R + 8         Every slot IDLE (``slot_busy`` 0)
R + 9         ``slot_busy_q`` 0, ``err_beyond_e`` 1 (also at R + 10 to R + 12)
R + 13        Design: linger count still 24, then counts down
R + 37        Design: ``det_tready`` and ``fill_tready`` fall
============  ===============================================================

The mutant loses the last four error events, starts its count at R + 9 and
drops the readies at R + 33.

The errors run now ends with this stimulus, as the phase "LLRs beyond E
leaving after every slot drains". It requires ``det_tready`` to stay 1 for
the 34 cycles from R. The two buffered groups cannot leave before R, so the
last beat past E is in P2 no earlier than R + 9, and the clock must run for
the 24 cycles after its error event. The phase also requires the readies to
fall 25 to 40 cycles after the last drain handshake, as the interface
specification states, and ERR to read 000010. That window alone does not
catch the mutant, since the design falls after 31 cycles and the mutant after
27. Both are inside it.

The mutant was applied by hand to a copy of ``rtl/`` in
``build/m18/rtl_mut18`` (line 244 without ``err_beyond_e``).

The design ran the whole bench and the mutant ran the errors test, both
pinned to two processors::

    scripts/run_bench.sh --out build/m18/bench_rtl
    scripts/run_bench.sh --filelist build/m18/mut18.f --out build/m18/bench_mut18 --test errors

==========  ===========  =====================  ==========================
Build       Errors test  Readies fall after R   After last drain handshake
==========  ===========  =====================  ==========================
Design      Pass         37                     31
Mutant 18   Fail         33                     27
==========  ===========  =====================  ==========================

The design run passed 12 of 12 tests and ended::

    errors            PASS    0.2 s
    12 passed, 0 failed

and the mutant run::

    errors            FAIL    0.2 s
        [2241000] ERROR readies fell 33 cycles after the release, within 24 cycles of the last beat past E
    0 passed, 1 failed

The errors test gave the same two figures on both builds with eight other
seeds of the simulator, passing on the design and failing on the mutant
each time. The four-state simulator gave them as well (37 and 31 on the
design, the same error on the mutant). Its wrapper ``tools/run_sim.sh``
marked that run FAIL, because the log ends with a warning summary after
BENCH PASS, and it did so for every test. The wrapper now reads the verdict
above the simulator's own warning lines, and passes short and errors and
fails an unknown test.

Run mut3 is ``signoff run signoff/harq.toml --only mutants -j 2 --out
build/m18/signoff_mut`` on ``63dd4fd`` (1165 s on two processors). It catches
mutant 18 with ``test=errors`` and leaves survivors 8 (all modules) and 90
(control logic). Its summary line and, from its record, the two scores::

    PASS  mutants      2 of 2 items passed, 1165 s
    all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

The gate-level and coverage checks were not run with the new phase.

The plan's table of slot states gives DRAIN from the time the beat that
reaches E enters the lane register, while the RTL enters DRAIN when that beat
leaves it. The case above rests on the later switch, and the table now
gives the RTL's behaviour.

The respin's bench (``make eco-bench``, the base bench and the respin's runs
on the patched sources) passed 17 of 17 runs with the new phase, the errors
run included.
