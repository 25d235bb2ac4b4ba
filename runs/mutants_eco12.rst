Mutants: survivor 12 on the respin
==================================

The sign-off command's mutant check on the respin ``harq_eco`` left mutant 12
alive on the bench of ``fc757f5`` (run mut_eco). The base revision's
repetition run catches the same mutant. This record traces why the respin's
runs miss it and describes the repetition phase that now catches it on both
revisions.

Cause
-----

The command reports the mutant as::

  survivor 12 (all): harq_bank_queue.sv:118: u_write_arb.g_bank[0].u_queue.group_mask[79]
  stuck at 0 in 'entry_mask[e] & group_mask[i]', in the logic of
  u_write_arb.g_bank[4].u_queue.merge_free (Yosys's $and, pin B, bit 7 of 8)

Bit 79 is bit 7 of lane 9's group mask. The line is unrolled into one AND for
each lane and entry, and in the netlist that the check writes the mutated
one is the test against entry 4, so only the test of lane 9 against entry 4
of bank 4's queue is changed. When lane 9 leads a group with byte 7 and
the youngest entry of its word in bank 4 is entry 4 with byte 7 already
taken, the mutant merges the group into that entry. The byte then holds the
OR of the two LLRs, where the design opens a new entry and adds both.

The repetition run's lane 9 rounds make this case. Lane 9 forms a later
write group of its word at byte 7, that word is in bank 4, and two 256QAM
blocks of random size keep bank 4's queue busy, so the earlier group's entry
is often still queued when lane 9 asks. The queue is a ring of six entries
that a core reset starts at entry 0, so the place of that entry is the
number of entries that bank 4 has opened since the reset, modulo six. It
depends on the random block sizes and on the timing of every earlier
phase. The respin's ingress ready at two free entries changes that timing
slightly, and at the command's seed the lane 9 rounds no longer meet entry
4 at all.

A trace of the lane 9 tests in bank 4 was printed from a scratch copy of the
patched sources, kept outside the repository. It lists each cycle in which
lane 9 asks while the youngest entry of its word has byte 7 taken and its
other bytes free, which is where the mutated test can differ. Run with the
command's seed (seed 1, all ones at start) on the bench of ``fc757f5``:

==========  ===================  ==============================
Revision    Cases in the rounds  Entry of bank 4 (cases)
==========  ===================  ==============================
harq        9                    1 (1), 2 (2), 3 (2), 4 (4)
harq_eco    9                    1 (2), 3 (5), 5 (2)
==========  ===================  ==============================

A case changes the drain only if the mutant's merge is granted and the OR of
the two LLRs differs from their sum. The rounds use random values of -20 to
20, so some cases pass unnoticed as well.

The mutation was also applied by hand to the scratch copy of each revision,
at any of the six entries chosen at run time. On the old bench at seed 1,
the base failed with entries 1 to 4 and the respin only with entries 3 and
5. The respin's two cases at entry 1 left the drain unchanged. The
command's own mutant passed the old bench at seed 1, as the hand-made one at
entry 4 did. At the simulator's default seed the two do not agree. The
hand-made mutant at entry 4 failed the respin's lane 9 rounds at 5.2 us,
while the command's mutant passed the whole run. This difference was not
traced. On the new bench the command's mutant fails in the new phase at
both seeds, and at seed 1 with the same error line as the hand-made one.

New test
--------

The repetition run now ends with two more lane 9 rounds, on both revisions
(``lane9_every_place`` in the testbench). Each round starts with a core
reset while the block is idle, so the queues start at their first entry. It
then arms the six lane 9 blocks of the earlier rounds and two 256QAM blocks
of fixed size (N' 600 and 700, E / Qm = N' + 64), and sends them group by
group in plan order. The stream then depends on no random draw. Every LLR of
the lane 9 blocks descrambles to 2, so a wrong merge shows as 42 where the
reference gives 44. The second round first runs a QPSK allocation of four
symbols on one word of row 48, which is in bank 4, and so moves every later
entry of bank 4 by one place.

In the trace, the first round meets the earlier group in entries 0 to 4 and
the second, one place on, in entries 1 to 5. The cases were the same on both
revisions and at seeds 1 and 7:

=========  ==============================================
Round      Cases by entry of bank 4 (entries 0 to 5)
=========  ==============================================
first      2, 1, 1, 4, 3, 0
second     0, 2, 1, 1, 4, 3
=========  ==============================================

The drains are checked at both ports against the bench's reference, as in
every run. The command's mutant 12 now fails the repetition run::

  [35468000] ERROR ldpc alloc 124 position 31: 42, expected 44 (alloc 124 slot 27
  Qm 4 layers 1 E 1060 Ncb 48 F 0@26 k0 0 base 16  new)

The hand-made mutant fails the new bench at every entry, on both revisions,
at seeds 1 and 7 (24 runs).

Results
-------

The command's mutant check was run before and after the new phase as
``signoff run signoff/harq_eco.toml --only lock,mutants -j 4``, each in its
own output folder, after ``make eco-src``. It needs only the sources.

==========  ================================  ==========  ==========  ====================
Run         Bench                             All         Control     Survivors
==========  ================================  ==========  ==========  ====================
eco_part7   ``4cd8c57``                       27 of 30    16 of 20    12, 15, 31, 90, 92,
                                                                      107, 108
mut_eco     ``fc757f5``                       28 of 30    17 of 20    12, 31, 90, 92, 107
mut_eco12   ``c2f50b2``, the new phase        29 of 30    17 of 20    31, 90, 92, 107
==========  ================================  ==========  ==========  ====================

Run eco_part7 is that of the record Sign-off of the respin on the unit pool
(respin2). Two more mutants were proved equivalent in each run. The check
reported::

  mut_eco    PASS  mutants  2 of 2 items passed, 959 s
             all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
             control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
  mut_eco12  PASS  mutants  2 of 2 items passed, 1066 s
             all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
             control  85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The repetition run of the check's reference bench simulates 39 us instead
of 35 us and took 6.0 s instead of 5.6 s.

The same check on the base revision with the new phase (run mut_base12,
``signoff/harq.toml``, 940 s) counts 29 of 30 and 17 of 20 as run mut5 did,
with the same survivors 31, 90, 92 and 107. It draws mutant 12 with the
same text, and the repetition run catches it.

The whole benches passed on the commit with the new phase, ``make bench``
with 12 of 12 runs (run tb-mut12, 16 min 25 s with the build) and ``make
eco-bench`` with 17 of 17 (run tb-eco-mut12, 15 min 4 s). Seconds of the
runs, with the builds left out:

==========  ===========  ==============
Run         tb-mut12     tb-eco-mut12
==========  ===========  ==============
repetition  6.9          7.6
all runs    23.1         24.0
==========  ===========  ==============

The sum stays inside the bench's budget of 40 seconds. The machine was
shared with other runs at a load of 11 to 19 throughout, so these times
are higher than the record Mutants: survivors of run pool2 gives for the
same runs (repetition 5.0 s in its run mut4-rtl).

Not checked
-----------

The survivors 31, 90, 92 and 107 stay as the record Mutants: survivors of
run pool2 leaves them. The command's bench, gate-level and coverage checks
and the four-state simulator were not run with the new phase on either
revision. The table of the Runs record lists layout runs alone, so these
partial runs have no row there.

The entry counts above hold for the current RTL. A change to the write
arbiter's timing may move the cases between entries without any run
failing, although the shift between the two rounds keeps every entry
covered as long as the first round reaches five of them.
