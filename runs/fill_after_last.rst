Fill beat after fill_tlast
==========================

This change mends the fill port so that a fill beat sent after the beat with
``fill_tlast`` is dropped with ERR[2] and leaves the soft buffer as it was,
as the interface specification requires (section Fill). Until now the
testbench case ran only with ``+fill_beat_after_last`` as a listed miss.

Cause
-----

The fill port judged a beat at its head by the slot state alone. The slot
stays in FILL until the last words of its fill have entered the bank
pipeline, so a beat right behind the ``fill_tlast`` beat, or one idle cycle
behind it, was taken as a further fill beat. The beat counter of a slot is
9 bits wide and wraps to 0 after 512 beats. Behind a fill of 8,192
positions the extra beat therefore passed the unit check and was written at
positions 0 to 15. Behind a fill to the last of fewer units the beat was
past the slot's units and was skipped without an error.

Fix
---

Each slot now has a flag that is set when its ``fill_tlast`` beat is written
or skipped, and cleared when the slot is committed again. A head beat whose
slot has the flag set is not a fill beat, so it asks for no unit, writes
nothing and is dropped with ERR[2]. The flag also keeps a wrapped beat
counter from reaching unit 0. The change adds one register bit for each slot
and changes three lines of the head logic.

Testbench
---------

The errors run now sends one extra fill beat, every lane 100 and
``fill_tkeep`` all ones, in four cases. The scoreboard compares the whole
drain, and ERR is read after each case.

===================================  =======  =====================  =========
Case                                 Ncb      Fill                   Gap
===================================  =======  =====================  =========
Beat in a mapped unit                512      200 positions          0 cycles
Beat in a mapped unit                512      200 positions          1 cycle
Beat past position 8,191             8,192    8,192 positions        0 cycles
Beat past the last of six units      1,536    1,536 positions        0 cycles
===================================  =======  =====================  =========

Results
-------

The bench was built with Verilator from ``tb/harq_tb.f`` and run at the
default seed (``scripts/run_bench.sh``). Before the fix, the errors run
failed in all four cases::

  [1783000] ERROR ldpc alloc 8 position 208: 127, expected 43 (alloc 8 slot 6 Qm 2 layers 1 E 200 Ncb 512 F 0@182 k0 153 base 0 retx)
  [1859000] ERROR ERR 000000 after a fill beat 0 idle cycles behind fill_tlast, in a mapped unit, expected 000100
  [2043000] ERROR ldpc alloc 9 position 208: 75, expected -25 (alloc 9 slot 7 Qm 2 layers 1 E 200 Ncb 512 F 0@7 k0 101 base 0 retx)
  [2119000] ERROR ERR 000000 after a fill beat 1 idle cycles behind fill_tlast, in a mapped unit, expected 000100
  [2665000] ERROR ldpc alloc 10 position 0: 100, expected 0 (alloc 10 slot 8 Qm 2 layers 1 E 400 Ncb 8192 F 64@2496 k0 4096 base 0 retx)
  [3187000] ERROR ERR 000000 after a fill beat 0 idle cycles behind fill_tlast, past position 8,191, expected 000100
  [3491000] ERROR ERR 000000 after a fill beat 0 idle cycles behind fill_tlast, past the last of six units, expected 000100

After the fix the errors run passes. The whole bench passed 11 of 12 runs.
The backpressure run fails in the phase for survivor 92::

  [18595000] ERROR fill beat 18 taken in 20565, expected 20567 after the extra beat was dropped
  [18595000] ERROR fill beat 19 taken in cycle 20568, expected 20573: the dropped beat's request answered in 20567, unit free from 20570

=============  ===============================  ===============================
Run            Before (``7f1cfb4``)             After (``741e2b6``)
=============  ===============================  ===============================
errors         fail, 10 errors                  pass
workload       not run                          pass, 10.81 LLRs a cycle
peak           not run                          pass, 16.00
latency        not run                          pass, 12 cycles
reset_core     not run                          pass
reset_fab      not run                          pass
repetition     not run                          pass
short          not run                          pass
interleave     not run                          pass
backpressure   not run                          fail, fill beats 18 and 19
k0             not run                          pass
xcheck         not run                          pass
=============  ===============================  ===============================

The phase for survivor 92 sends a fill beat right behind a ``fill_tlast``
beat into a unit that is not mapped. Its expected cycles assume that this
beat asks the pool for a unit and is dropped only when the slot leaves
FILL. With the fix it is dropped in the cycle after the last beat is
written and makes no request, so fill beats 18 and 19 are taken 2 and 5
cycles sooner. Its expected cycles were derived again, as below.

Commits
-------

- ``7f1cfb4`` testbench cases of the errors run
- ``741e2b6`` fill port fix
- ``d8548ef`` expected cycles of the backpressure phase for survivor 92

Backpressure phase for survivor 92
----------------------------------

The phase's expected cycles were taken again from the interface
specification (section Fill, Waiting for a unit, and the Fill table). The
extra beat reaches the head in g + 1, after the last beat is written in g,
and is dropped there without a request. The specification does not fix the
cycle of the drop, so the bench reads it from fill beat 18, which the port
takes in the cycle after the drop, and requires beat 18 no sooner than
g + 2. Slot B's first beat then asks in the cycle after the drop and is
served from unit 30, freed in g + 3, so beat 19 is due in the cycle after
the write that ``fill_written`` gives from those two cycles. A beat that had
asked for unit 30 would have waited for unit 31, freed in g + 7. The rebuilt
bench at the default seed prints::

  phase: last fill beat written in 20563, extra beat taken in 20563, lane beat in 20559, next fill's third beat in 20568

The whole default bench (``scripts/run_bench.sh``) then passed 12 of 12
runs, with 10.81 LLRs a cycle, a peak of 16.00 and a latency of 12 cycles.

Mutant 92 was applied to a copy of the RTL outside the worktree, by the
replacement of the mutant script (``answer_fill <= serve;`` at
``harq_pool.sv`` line 309), and the backpressure run was built on it. It
passes::

  phase: last fill beat written in 20563, extra beat taken in 20563, lane beat in 20559, next fill's third beat in 20568
  BENCH PASS

The phase therefore no longer kills mutant 92. The mutant shows only when a
fill request is served in the cycle its beat is dropped, and with the fix a
beat behind ``fill_tlast`` makes no request. No phase that kills it was
derived in the time.

What stays open
---------------

- Mutant 92 survives the backpressure run on the fixed RTL. It was not
  checked whether any fill request can still meet a drop of its beat, that
  is, whether the mutant is now equivalent.
- The new checks were not run on the unfixed RTL, nor at seeds 1 to 10.
- Synthesis, the equivalence check, the gate-level check and the layout were
  not run on the fixed RTL. The netlists and the ECO of the current layout do
  not contain the fix.
- A fill longer than 512 beats with no ``fill_tlast`` breaks the interface
  rule on fill length. It still wraps the beat counter and was not tested.
