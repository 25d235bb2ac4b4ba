Model checking of the slot protocol and the write path
======================================================

Two Murphi models are checked with Rumur. ``model/murphi/slot_protocol.m``
holds the messages of one slot and its commit crossing, and
``model/murphi/write_path.m`` holds one bank write path cycle by cycle at the
smallest size where requests collide. You run both from the repository root
with ``make -f model/model.mk model``, which builds them under ``build/model/``
and fails when either reports an error. ``make -f model/model.mk model-faults``
rebuilds each model with one planted fault and fails if any of them is missed.

.. table:: Results

   ================================  ==========  =========  ===============
   Model                             States      Time       Result
   ================================  ==========  =========  ===============
   slot_protocol                     2,849       under 1 s  No error found
   write_path, every address choice  805,874     7 s        No error found
   write_path, QPSK repetition case  11          1 s        No error found
   ================================  ==========  =========  ===============

Slot protocol
-------------

The fabric side holds the staging word (one bit, no reset), the pending phase
and the request flop. The core side holds the request synchronizer, the
acknowledge flop and the slot state (IDLE, ARMING, FILL, ACTIVE, DRAIN). Each
synchronizer is a rule that copies its source at any time, so every delay is
explored. The core arms the slot in the cycle it captures the commit and
answers with the acknowledge. Software commits only when it sees the slot idle
through the busy synchronizer, and once pending clears the fill DMA and the
detector send two fill beats (retransmission) and two ingress beats. Core
reset and fabric reset are separate assert and release rules, each taken only
while the other domain is out of reset.

The model reports an error for a fill beat that reaches a slot not in FILL or
ARMING, an ingress beat that reaches a slot in IDLE or DRAIN, a pending bit
that clears without the core having captured that commit, one commit captured
twice, and a drain that sees fewer fill or ingress beats than were sent.
Beats that arrive during ARMING (and ingress beats during FILL) stay at the
port. Rumur also checks for deadlock.

The model leaves out the error flags, the five staging words (one bit stands
for all of them), the context macro write cycle and more than one slot. A core
reset also resets the senders, because no port accepts a transfer while its
logic is in reset and the senders are told to abort.

Write path
----------

The write path has 4 lanes, 2 banks, 2 rows of 2 bytes (4 words, bank = word
bit 0), a queue depth of 2 and 2 beats. Soft values saturate at ±1, so the
order of three or more contributions changes the result. The beats address 4
soft values: both bytes of word 0 and byte 0 of word 2 (bank 0, two rows) and
byte 0 of word 1 (bank 1). Every lane of both beats takes any of them, which
gives 65,536 start states. LLR signs are fixed by lane and beat. A fill of
word 0 enters RD in the first cycle, the beats arrive at the lane register on
the advance flop from the next cycle, and the drain reads a row of both banks
a cycle once the fence clears.

The model holds the lane register with its skid and advance flop, per-word
groups by occurrence rank, merge into the youngest queued entry when none of
the group's bytes is taken, two new entries per bank a cycle by round robin
queued in lane order, the queue, RD, CB and WR with the forwards, row valid
bits, the fill word at RD and the drain fence. It checks every drained value
against the saturating sum in codeword order (fill first, earlier beats first,
lower lane first), that no work is left after the drain, no progress failure
within 40 cycles, and deadlock.

It leaves out the front pipeline (beats enter the lane register directly),
``det_tready`` and the ready threshold, 16-lane round-robin fairness, more than
one allocation, clearing the valid bits at arming (they start clear), drain or
fill traffic of another slot at the same time as queue traffic, and
descrambling.

QPSK repetition case
--------------------

With ``PATTERN`` set to 1 both beats carry the case of QPSK with E twice the
non-filler length from position 4, scaled to the model: lanes 0 and 1 hit one
soft value and lanes 2 and 3 the next one in the same word. The first group
(lanes 0 and 2) opens an entry and the second (lanes 1 and 3) finds its bytes
taken in that youngest entry, so it opens its own entry one cycle later. The
second beat does the same. The drained word equals the codeword-order sum.

Decisions
---------

These rules were needed to make the models pass and must be stated in the
specification:

* The fabric raises a new request only after the synchronized acknowledge of
  the previous commit is low. Pending stays set meanwhile.
* After a fabric reset the AHB block takes no command until the request has
  been seen low by the core and the acknowledge has fallen and been seen low
  (a fixed wait longer than the two synchronizer delays and one core cycle).
  Pending reads 1 during that wait.
* The core's acknowledge flop keeps its value through a core reset. A commit
  whose request is still high when the core reset is released is captured
  then, and a commit already acknowledged is not captured again.
* A group cannot merge into the queue head that leaves for RD in the same
  cycle, and the free count for new entries includes the entry leaving.
* The SRAM is read on the edge that ends RD. CB takes the word in WR first,
  then the word captured from WR at the end of RD, then the SRAM data.
* The fence counts, per bank, the entries in the queue, RD, CB and WR when the
  allocation's last beat leaves the lane register, and counts down when a
  non-fill word is written.

Counterexamples
---------------

Each of these must become a testbench case.

1. Request raised on a stale acknowledge (found with the first model, fixed by
   the first decision). Software commits slot A, the core captures it and
   acknowledges, and the fabric is reset before the acknowledge returns. In
   the first cycle after release software writes new staging words and commits
   slot B. The fabric raised B's request while the core still held the
   acknowledge of A, so pending cleared without B being captured. Test: commit
   slot 3, assert ``fab_rst_n`` for two fabric cycles starting 2 ns after the
   CMD write, write staging and CMD for slot 4 in the first cycle after
   release, then poll STATUS. Slot 4 must read busy with its own staging
   values before pending clears, and ERR[3] must stay 0.

2. Capture of a stale request after a fabric reset (found once 1 was fixed,
   fixed by the second decision). The fabric reset dropped the request before
   the core's synchronizer saw it fall. The core, out of its own reset with
   the acknowledge low, captured the stale request together with the staging
   words that software was already writing for the next commit, and the next
   commit's acknowledge then came from that stale capture. Test: assert
   ``fab_rst_n`` in the fabric cycle after a CMD write while ``core_rst_n`` is
   held low, release the core reset one core cycle after the fabric reset,
   write staging and CMD for another slot at once. The second slot must be
   armed exactly once with its own values, and no slot may be armed with a
   mix of old and new staging words.

3. Second capture after a core reset (found once 2 was fixed, fixed by the
   third decision). The core captured and acknowledged a commit, the fabric
   saw the acknowledge and dropped the request, and a core reset then cleared
   the acknowledge before the core saw the request fall. After release the
   core captured the stale request a second time. Test: commit slot 5 and
   assert ``core_rst_n`` in the first core cycle after slot 5 reads busy,
   release it four cycles later, and commit slot 6 at once. Slot 5 must stay
   idle after the reset, slot 6 must be armed once with its own staging
   values, and ERR[3] must stay 0.

4. Drain ahead of the last write (found with the first write path model, fixed
   by the last decision). The fence counted the queue, RD and CB when the
   last beat left the lane register and counted down on writes, so the word
   then in WR was not counted and its write released the fence one entry
   early. The drain read word 0 one cycle before its last write. Test:
   single-layer QPSK new transmission whose last beat adds to a word that the
   previous beat also wrote, with ``ldpc_tready`` and ``spill_tready`` high
   throughout. The drained value of that word must include the last LLR.

5. Fill word lost to the read edge (found while fixing the model's read timing,
   covered by the fifth decision). A queue entry for word 0 read the SRAM while
   the fill word for word 0 was in WR and took zero from the invalid row. Test:
   retransmission with non-zero fill values whose first beat adds to the first
   filled word in the first cycle the slot is active. The drained value must
   equal the fill value plus the LLR.

Planted faults
--------------

Each planted fault is a constant in the model that ``model-faults`` flips.

.. table:: Planted faults (``make -f model/model.mk model-faults``)

   =============  ======================  ============================================
   Model          Fault                   Error reported
   =============  ======================  ============================================
   slot_protocol  WAIT_ACK_LOW off        commit lost: pending cleared without a capture
   slot_protocol  QUIET_AFTER_RESET off   commit lost: pending cleared without a capture
   slot_protocol  ACK_HAS_RESET on        one commit captured twice
   write_path     BUG_MERGE_TAKEN         drained value differs from the codeword-order sum
   write_path     BUG_SAME_CYCLE_RANK     drained value differs from the codeword-order sum
   write_path     BUG_FENCE_QUEUE_ONLY    drained value differs from the codeword-order sum
   write_path     BUG_NO_WR_FORWARD       drained value differs from the codeword-order sum
   =============  ======================  ============================================

Rumur was installed from the Debian package (``rumur`` 2025.02.02-1). The
generated C is built with ``cc -O2 -mcx16`` and the checkers run on four
threads. The write path model stops in a finished state on purpose, so it is
generated with ``--deadlock-detection stuck``.
