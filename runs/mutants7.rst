Mutants: survivor 92 on the mended fill
=======================================

Mutant 92 sets ``answer_fill`` in ``harq_pool.sv`` on every served request
(``answer_fill <= serve;``), the lane register's included. Its phase in the
backpressure run stopped failing when the fill port began to drop a beat
behind ``fill_tlast`` without a request (record Fill beat after fill_tlast).
This record finds where the mutant can still act on the mended RTL. No bench
phase kills it, because the only stimulus that reaches it also makes the RTL
depart from the interface specification, and the formal check on the
existing wrapper is undecided. Nothing in ``rtl/`` was changed.

Where the mutant acts
---------------------

The fill's flag ``asked`` is set when the pool takes a fill request and
cleared by the answer or the refusal. The mutant clears it in exactly one
case: a lane request is taken in cycle m - 1 and served in m, a fill request
is taken in m and served in m + 1. ``asked`` is then 0 in m + 2, where the
RTL holds it at 1, and the two agree again from m + 3. The ports can only
see this if the fill asks in m + 2, that is, if a head beat whose unit is
not mapped is at the head in m + 2. The beat that asked in m must therefore
leave the head in m + 1.

In cycle m that beat is filling, within its slot's units and not mapped. It
can leave the head in m + 1 in three ways (``harq_fill.sv``):

- Skipped past the slot's units. The slot's beat counter moves only when a
  beat of the slot is written, and its unit count only at a commit of an
  IDLE slot, so a beat within its units stays within them.
- Dropped. The slot must leave FILL or be closed. A slot is closed only when
  its ``fill_tlast`` beat is written or skipped, and leaves FILL only on the
  ``fill_done`` of that beat (the slot table in ``harq_ctx.sv``) or in a core
  reset, which clears ``asked`` and the pool's request on both sides. The
  ``fill_tlast`` beat is the waiting beat or behind it, so neither can happen
  in m + 1.
- Written. Its unit must be mapped in m + 1, so granted in m. An admission
  grant in m goes to a slot in WAIT, a background grant needs a cycle
  without a held request, and the lane request is held in m. Only the serve
  of the lane request remains, and it must be for the fill's own slot and
  logical unit.

The mutant reaches the ports only if the lane register asks for a unit of a
slot in FILL. A layer 0 beat of such a slot is held until the slot is ACTIVE
(interface specification, section Acceptance, rule 3). A later layer of an
open group is taken in any state, and the regroup keeps the group in its
layer buffer until the last layer arrives. A slot leaves ACTIVE with a
group open only when the group began past E, since the beat that reaches E
completes its group. The remaining route is a group past E that stays open
while its slot drains, is committed again as a retransmission and enters
FILL.

A group past E continued in the next allocation
-----------------------------------------------

The errors run has a new case, run only with ``+stale_group``. A four-layer
QPSK allocation of three groups (Ncb 4,096) is sent with the layer 0 beat
of a fourth group, and drains. Its slot is committed again as a
retransmission (Ncb 512, E 200, one layer), and once four fill beats are
taken the three other layers of the open group are sent. The interface
specification drops them with ERR[1] and leaves the new buffer as filled
(section Acceptance, the paragraph after the rules). The RTL completes the
group and writes it into the new allocation, from its context::

  phase: layers 1 to 3 of the open group taken from cycle 6983, fill from 6978 to 7009
  [6392000] ERROR ldpc alloc 27 position 0: -62, expected 24 (alloc 27 slot 24 Qm 2 layers 1 E 200 Ncb 512 F 0@332 k0 0 base 0 retx)
  [6393000] ERROR ldpc alloc 27 position 16: 66, expected 127 (alloc 27 slot 24 Qm 2 layers 1 E 200 Ncb 512 F 0@332 k0 0 base 0 retx)
  [6394000] ERROR ldpc alloc 27 position 32: -35, expected -23 (alloc 27 slot 24 Qm 2 layers 1 E 200 Ncb 512 F 0@332 k0 0 base 0 retx)
  26 errors
  BENCH FAIL

This is the errors run at the default seed on the bench build of
``scripts/run_bench.sh``. Thirteen drain beats differ on each port, and ERR
reads 0x02 at the end as expected, so only the soft values show the fault.
In an earlier run of the case on a copy of the RTL in ``build/scratch``,
kept out of the repository, whose changes sit behind plusargs and were off,
ERR read 0 once the first allocation had drained with the layer 0 beat in
the layer buffer. That is correct, since a group's LLRs are checked against
E only after regroup.

A phase that kills mutant 92 must get the stale group's lane request taken
one cycle before a fill request of the same slot and logical unit, with the
unit not yet mapped. Every such phase also writes the stale group into the
new allocation, so it fails on the RTL too and cannot tell the two apart.
No phase was written. With ``+m92`` on the same copy, the mutation behind
that plusarg, the case gave the same log as without it,
as the new allocation's units were all mapped at admission and neither
requester asked.

Formal check
------------

``scripts/mutant_proof.py 92 --seconds 300`` (the wrapper of ``harq_ctx``,
``harq_pool`` and ``harq_fill``) ended undecided::

  miter: 8499 flops after the clock model
  running abc: read /var/cache/h-tb/proof/92/miter.aig; strash; bmc3 -F 40 -T 120
  running abc: read /var/cache/h-tb/proof/92/miter.aig; strash; dprove -v -F 8 -T 300
  UNDECIDED, abc stopped after 960 s

The bounded search found no difference in 40 frames. In this wrapper the
lane request is a free input, so it may ask for any slot, the slot in FILL
included, and the mutant is not equivalent there by the argument above. A
proof of equivalence needs a wrapper whose lane request never names a slot
in FILL, and that constraint does not hold on the RTL while the stale group
exists.

``scripts/mutant_trace.sh 92`` now reports ``traces equal (665 lines)`` and
exits 1, so ``make mutant-proofs`` stops there. Its trace sends a fill beat
behind ``fill_tlast``, which asks for no unit since the mend.

Outcome
-------

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Reading of the RTL                    92 acts only through a lane request for a
                                      slot in FILL, that is a group past E
                                      continued after a new commit of its slot
Errors run with ``+stale_group``      fails on the RTL, the group is written
                                      into the new allocation
Bench phase against 92                none, it would fail on the RTL
``mutant_proof.py 92``                undecided after 960 s
``mutant_trace.sh 92``                traces equal, exits 1
====================================  ==========================================

What stays open
---------------

- A group past E left open while its slot drains and is committed again is
  written into the new allocation. The case runs only with
  ``+stale_group``. Once the RTL drops such a group, mutant 92 is equivalent
  at the ports by the reading above, which is not a proof.
- The trace of ``make mutant-proofs`` for 92 needs a new scenario, or the
  target must drop it.
- No wrapper with the constraint on the lane request was written, and the
  proof was not run with a longer bound.
