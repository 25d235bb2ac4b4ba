Model checking of the slot protocol, the write path and the unit pool
=====================================================================

Three Murphi models are checked with Rumur. ``model/murphi/slot_protocol.m``
holds the messages of one slot and its commit crossing,
``model/murphi/write_path.m`` holds one bank write path cycle by cycle at the
smallest size where requests collide, and ``model/murphi/unit_pool.m`` holds
the unit pool as the Cromarty-HARQ soft-buffer unit pool specifies it, with
admission, grants, ingress, fill and drain. The make file also generates a
three-slot form of the unit pool model, ``unit_pool3``, so that three
allocations can be live at once. You run them from the repository root with
``make -f model/model.mk model``, which builds them under ``build/model/`` and
fails when any of them reports an error. ``make -f model/model.mk model-faults``
rebuilds each model with one planted fault and fails if any of them is missed.
Both targets also run a fourth model, of the unit map in front of P3 and the
lane register, which has a record of its own (Cycle model of the unit map
and the lane register).

.. table:: Results

   ================================  ==========  =========  ===============
   Model                             States      Time       Result
   ================================  ==========  =========  ===============
   slot_protocol                     2,849       under 1 s  No error found
   write_path, every address choice  805,874     7 s        No error found
   write_path, QPSK repetition case  11          1 s        No error found
   unit_pool                         7,992,620   67 s       No error found
   unit_pool3 (run pool3-c)          17,018,996  192 s      No error found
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

Unit pool
---------

The pool model has 2 slots and 3 units, so an allocation covers 1 to 3 units
and two allocations fit together (1 and 1, 1 and 2) or do not (2 and 2, or
either with 3). Software commits without end: whenever no slot is ARMING, an
IDLE slot takes a new allocation with any units(L), any home unit and either
transmission type. Slots are a scalarset, so the two slots are interchangeable
for the checker.

Each slot goes through IDLE, ARMING, WAIT, FILL (retransmission only),
ACTIVE and DRAIN. ARMING ends at any time and puts the slot at the tail of the
admission queue. The head is admitted once the admission count plus its
units(L) is at most 3, and every free unit of its home range is granted and
cleared in the same step. The count drops when the slot enters DRAIN.

.. table:: State held by the model

   ==================  ======================================================
   Part                Contents
   ==================  ======================================================
   Unit table          held bit, slot and logical unit of each unit
   Data tags           per unit, a valid bit and the slot that last wrote it
   Queues              commit order, admission queue, drain order
   Detector port       one beat of one or two adjacent logical units, 2 beats
                       an allocation
   Lane register       one beat with a mapped bit and unit for each lane
   Writes in flight    two, retired oldest first
   Fill                slot, next logical unit, the unit once answered
   Drain               slot, its map, the next logical unit, a unit returning
   ==================  ======================================================

The detector sends the beats of every committed allocation in any order that
the interface's rule allows, and a beat stays at the port while its slot is
ARMING, WAIT or FILL. The port copies the map of the beat's slot as the beat
enters the lane register. The lane register asks the pool for its lowest
unmapped logical unit, and the answer maps every lane of that unit. The fill
DMA sends one retransmission's fill at a time, one word a unit, and asks the
pool for each unit before its word. The pool answers a pair that the table
holds with its unit, and otherwise grants the home unit when it is free, else
the lowest free unit. A request with no free unit waits, and the other
requester can be answered meanwhile. The beat that holds the allocation's
last LLR moves the slot to DRAIN as it leaves the lane register.

The drains follow the order in which slots entered DRAIN. A drain starts once
no write of its slot is in flight, takes its map from the table and reads
the logical units in order. Each read stands for the 16 beats of a unit, so
the port stall is the wait before the read, and the unit read before it has
returned by then. The slot enters IDLE after its last read once its last unit
has returned. One core reset can happen at any point and clears everything.

The model reports an error for a grant of a held unit or of a unit with a
write in flight, a write issued or retired to a unit that its slot does not
hold for that logical unit (a returned unit included), a drain read of a unit
that its slot no longer holds or that a write is still heading for, a drain
read of data that another slot wrote, and an ingress beat that reaches a slot
in IDLE or DRAIN. The invariants are that an IDLE slot holds no unit, that a
slot holds each logical unit at most once, and that the admission count
equals the units of the slots in FILL and ACTIVE. The default deadlock check
covers a grant that waits forever, because the only reset is used up in every
state that could otherwise escape through it.

The model leaves out the following:

* Four or more units. With 4 units it passed 16.4 million states in five
  minutes without finishing, so the size was cut to 3.
* The lag of the map registered in P2, the beat behind the held one and its
  request. A stale map only leads to a request for a pair that is already
  held, which the fill makes at every unit that the admission grant took.
* Rows inside a unit, filler positions, short fills and fills past L (the fill
  covers every unit of L), layer groups and every error flag.
* The commit crossing, which ``slot_protocol`` covers, and the bank pipeline,
  which ``write_path`` covers.
* The two drain ports as separate handshakes.
* Fairness between the two requesters. Only deadlock is checked, not
  starvation. A liveness property (every slot can return to IDLE) made the
  run 2.8 times slower at 2 units and was dropped.

Unit pool with three allocations
--------------------------------

The three-slot model is ``unit_pool.m`` with ``SLOTS`` set to 3 and the
same 3 units. Every allocation takes at least one unit, so 3 units is the
smallest pool in which three allocations are admitted together (1, 1 and
1). With units(L) of 1 to 3, the third allocation can also wait for
admission or for a unit behind the other two (1, 1 and 2, for example). It
is also the smallest pool in which an allocation committed between two
others matters to the detector rule: the allocation sent and the oldest one
with beats left fit together, and the one between them does not fit beside
them (1, 3 and 1 in counterexample 7). Three slots with 4 units were not
run.

The properties are those of the two-slot model: the errors raised in the
rules, the three invariants and Rumur's default deadlock check. Neither
model has a liveness property.

At full detail the search did not finish (runs pool3-full and
pool3-noreset below), so the generated file sets three more constants.
Each one keeps every error, failed invariant and deadlock of the
three-slot pool in the reduced model:

* ``RESETS`` is 0. A core reset returns the model to its start state, so
  the states reached after it are the states reached without it, and the
  deadlock check only ever applied once the reset was used up. The reset
  doubled the state count and checked nothing more.
* ``ANY_FREE_UNIT`` replaces the home unit and lowest-free rules with one
  rule that grants any free unit at any time to a slot in FILL or ACTIVE,
  for a logical unit below its units(L) that it does not yet hold. The
  admission grant and the grant behind an answer become steps of that rule
  ahead of the original step, and the home unit, which no property reads, is
  fixed at 0. The rule also covers the background grants of the pool, which
  the two-slot model leaves out. A grant enables nothing but the answer to a
  request that the pool could already have answered, so a deadlock of the
  pool is still reached here once the extra grants have run out.
* ``DROP_DEAD_DATA`` drops the data tags and clears the transmission type
  when a fill ends. A tag is set only by a write to a unit that its slot
  holds and is cleared at every grant and return, so the check that reads
  it (drain reads data of another allocation) can never fire. The
  transmission type is not read once a slot is ACTIVE.

Which unit a grant picks is therefore checked at two slots only. Slots stay
a scalarset. Units cannot be one, because the source that both forms are
built from adds home and logical unit numbers.

.. table:: Three-slot runs (4 threads, beside other jobs at a load average of 10 to 15)

   =============  =======================================  =============  ======  =======  ===============================
   Run            Model                                    States         Time    Memory   Result
   =============  =======================================  =============  ======  =======  ===============================
   pool3-full     full detail                              55.5 million   632 s   3.2 GiB  stopped unfinished
   pool3-noreset  no reset                                 100.7 million  985 s   4.3 GiB  out of memory, unfinished
   pool3-anyunit  no reset, any free unit                  40,658,535     605 s   1.8 GiB  No error found
   pool3-a        no reset, any free unit, no dead data    17,018,996     229 s   0.8 GiB  No error found
   pool3-b        pool3-a with the seen set preallocated   17,018,996     182 s   1.2 GiB  No error found
   pool3-c        pool3-b as built by ``make model``       17,018,996     192 s   1.2 GiB  No error found
   =============  =======================================  =============  ======  =======  ===============================

Memory is the largest resident set reported by ``/usr/bin/time -v``.
Every checker runs under a virtual memory cap of 6,000,000 KiB (5.7 GiB), and
pool3-noreset stopped there with ``out of memory`` while its queue still
held about 3 million states a thread. pool3-full was stopped by hand. The
three-slot model is generated with ``--set-capacity 268435456`` (a seen
set for about 25 million states, so it is never rehashed) and
``--pack-state off``, and its time limit is 600 s. It adds 202 s to
``make model`` (run pool3-c, with the generation and the compile), and the
whole target took 299 s from a clean model build in run pool3-d.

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
* The fill DMA must not send a fill beat of an allocation ahead of the fill
  of an earlier-committed retransmission that has not been sent, unless the
  two, together with every other allocation committed before and not yet in
  DRAIN, cover at most 32 units (counterexample 6).
* A slot in DRAIN enters IDLE when both ports have taken its last beat and
  its last unit has returned, whichever comes later.

The unit pool model also assumes two rules that ``doc/pool.rst`` leaves open:

* A request that finds no free unit waits without holding the pool, and the
  other requester's request is answered meanwhile.
* In the detector rule, an allocation counts until its slot enters DRAIN. The
  rule is met at the time the beat is sent.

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

6. Fill of a later allocation ahead of an earlier fill (found with the first
   unit pool model, fixed by the seventh decision). ``doc/pool.rst`` orders
   the detector's beats but says nothing about the order of fills. Slot A
   was committed as a retransmission of 1 unit and slot B as a
   retransmission of 3 units, both with home unit 0. A was admitted and
   entered FILL, and B waited because 1 + 3 is more than 3. The detector sent
   A's beat, which waited at the ingress port for A's fill, and the DMA sent
   B's fill first, which waited at the fill port for B's admission. A never
   left FILL, so B was never admitted. The run with ``FILL_ORDER_RULE`` off
   ends in this deadlock after 210,216 states. In the block the same holds
   with 32 units. Test: commit slot 3 as a retransmission with Ncb 256 and
   slot 4 as a retransmission with Ncb 8,192, then send slot 3's fill and its
   ingress at once and slot 4's fill directly behind slot 3's. Slot 3 must
   drain, slot 4 must then be admitted and take its fill, and both drains
   must match the reference model. The testbench's fill driver must also flag
   any order that breaks the seventh decision.

7. Beat of a later allocation ahead of an allocation committed between
   (found by the three-slot model with the planted fault
   ``BUG_DETECTOR_FRONT_ONLY``, which the rule of the interface
   specification already excludes). The fault is the detector rule as
   review item R28 found it: it counts the allocation sent and the oldest
   one with beats left, with those committed before that one, but not the
   allocations committed between them. Slots A, C and B were committed in
   that order as new transmissions of 1, 3 and 1 units. A was admitted, and
   C and B waited because 1 + 3 is more than 3. The detector sent a beat of
   B ahead of A's beats, since A and B fit in 2 units. The beat waited at the port for B's admission, A's beats stayed behind it, A never
   reached DRAIN and C and B were never admitted. The run ends in this
   deadlock after 35,696 states (run pool3-faults), and the two-slot model
   with the same fault finds no error in 7,992,620 states. In the block the
   same holds with A of 8 units, C of 32 and B of 8. Test: commit slot 3 as a new
   transmission of 8 units (L of 2,048), slot 4 as a full-size new
   transmission (Ncb 8,192) and slot 5 as a new transmission of 8 units,
   send slot 3's first beat, and offer slot 5's beats at once. The bench
   must hold slot 5's beats until the last beats of slots 3 and 4 are sent,
   all three must drain and match the reference model, and the bench's
   order check must flag a beat of slot 5 sent before then. The interleave
   run holds this test (section Counterexample 7 in the testbench).

Counterexample 7 in the testbench
---------------------------------

The interleave run (``+test=interleave``) ends with the phase that prints
``beats of slot 5 held behind slots 3 and 4 committed before it``. Slots 3,
4 and 5 are committed in that order as new transmissions of 2,048 positions
(QPSK, E 2,048, home unit 0), 8,192 positions (BG1, Zc 128, 16QAM, E 8,192,
home unit 0) and 2,048 positions (256QAM, E 2,048, home unit 8), which count
8, 32 and 8 units. WAITING must then show slots 4 and 5. Once the port has
taken the first beat of slot 3, the bench offers the groups of slot 5 ahead
of those of slots 3 and 4 wherever the detector rule allows. The rule holds
them while slot 3 has beats left (8 + 32 + 8 units) and while slot 4 has
(32 + 8), and slot 4 in turn waits for the last beat of slot 3. Every drain
beat of the three is compared with the bench's model.

In this phase the bench counts an allocation until the port has taken its
last detector beat, as the rule of the Cromarty-HARQ interface specification
(section Admission) and of the Cromarty-HARQ soft-buffer unit pool (section
Interface changes) reads. Its default count keeps an allocation until its
first drain beat is offered. With the interface's count the order check now
judges each detector beat as it is offered on the port, because a beat that
breaks the rule can wait there for good and is then never taken. With the
default count the check stays at the handshake, since that count can fall
while a beat waits. The backpressure phase that admits slot 22's fill after
two later commits also uses the interface's count, and its check moved with
it.

To see the check fail, you add ``+early_beat`` (off by default) to the
interleave run. The phase then sends one group of slot 5 right after the
first beat of slot 3. Run cx7-early, the cx7-rtl binary started as
``build/bench/obj/harq_tb +test=interleave +period_ns=0.9042 +early_beat``,
ends::

    phase: one beat of slot 5 sent after the first beat of slot 3 (+early_beat)
    [12941000] ERROR bench sent a detector beat of alloc 139 ahead of alloc 137 with 48 units committed
    [90401000] ERROR watchdog after 100001 core cycles
    2 errors
    BENCH FAIL

The phase does not finish after that beat, and the watchdog ends the run
at 100,001 core cycles.

.. table:: Bench runs of the case (default seed, core period 0.9042 ns)

   ==========  ========================================  =========  ===========
   Run         Sources and tests                         Result     interleave
   ==========  ========================================  =========  ===========
   cx7-before  RTL, bench before the phase, interleave   1 passed   1.7 s
   cx7-rtl     RTL, bench with the phase, all 12 tests   12 passed  2.6 s
   cx7-early   cx7-rtl's binary with ``+early_beat``     failed     12.8 s
   cx7-eco     respin sources, all 17 tests              17 passed  2.0 s
   ==========  ========================================  =========  ===========

cx7-before was ``scripts/run_bench.sh --test interleave --out
build/bench-before`` on the bench of ``6940a4f``, cx7-rtl was
``scripts/run_bench.sh`` and cx7-eco was ``make eco-bench``, which applies
the respin's bench patch unchanged (both hunks at an offset of 626 lines).

The load average was about 7 during cx7-before and about 5 during cx7-rtl
and cx7-eco, and building the bench took about 13, 18 and 19 minutes. The
interleave run grew from 13 to 14 us of simulated time, from 3,447 to 4,215
detector beats and from 3,982 to 5,518 drain beats (136 and 139
allocations), and stays well inside the bench's 40 seconds. In cx7-rtl the
phase gave these core cycles:

=============================================  =======
Event                                          Cycle
=============================================  =======
slot 5's groups offered                        14,315
last beat of slot 3 taken                      14,443
last beat of slot 4 taken                      14,978
first beat of slot 5 taken                     14,981
=============================================  =======

The case was run at the default seed only. The bench takes a beat as sent
when the port takes it, which is later than the interface requires, so it
can hold slot 5 a few cycles longer than it must. A beat that breaks only
the bench's default count and is never taken is caught by the watchdog
alone.

Planted faults
--------------

Each planted fault is a constant in the model that ``model-faults`` flips.

.. table:: Planted faults (``make -f model/model.mk model-faults``)

   =============  =======================  =================================================
   Model          Fault                    Error reported
   =============  =======================  =================================================
   slot_protocol  WAIT_ACK_LOW off         commit lost: pending cleared without a capture
   slot_protocol  QUIET_AFTER_RESET off    commit lost: pending cleared without a capture
   slot_protocol  ACK_HAS_RESET on         one commit captured twice
   write_path     BUG_MERGE_TAKEN          drained value differs from the codeword-order sum
   write_path     BUG_SAME_CYCLE_RANK      drained value differs from the codeword-order sum
   write_path     BUG_FENCE_QUEUE_ONLY     drained value differs from the codeword-order sum
   write_path     BUG_NO_WR_FORWARD        drained value differs from the codeword-order sum
   unit_pool      FILL_ORDER_RULE off      deadlock (counterexample 6)
   unit_pool      BUG_ADMIT_AT_ONCE        deadlock
   unit_pool      BUG_RETURN_BEFORE_READ   drain reads a unit that its slot does not hold
   unit_pool      BUG_DETECTOR_ANY_ORDER   deadlock
   unit_pool      BUG_REGRANT_HELD_PAIR    a slot holds each logical unit at most once
   unit_pool      BUG_IDLE_BEFORE_RETURN   an IDLE slot holds no unit
   unit_pool3     BUG_DETECTOR_ANY_ORDER   deadlock
   unit_pool3     BUG_DETECTOR_FRONT_ONLY  deadlock (counterexample 7)
   =============  =======================  =================================================

Every planted fault of the unit pool was also run once on the three-slot
model, and each ends in an error. ``BUG_DETECTOR_FRONT_ONLY`` is the fault
that needs the third allocation. At two slots it changes nothing, and the
two-slot model finds no error with it. The states are those explored when
the error was found. The whole ``model-faults`` list of 15 variants, both
three-slot ones included, was caught in 159 s.

.. table:: Planted faults at three slots (run pool3-faults)

   =======================  =======  ==============================================  ===============
   Fault                    States   Error reported                                  In model-faults
   =======================  =======  ==============================================  ===============
   FILL_ORDER_RULE off      22,902   deadlock                                        no
   BUG_ADMIT_AT_ONCE        37,417   deadlock                                        no
   BUG_RETURN_BEFORE_READ   260,606  drain reads a unit that its slot does not hold  no
   BUG_DETECTOR_ANY_ORDER   318,585  deadlock                                        yes
   BUG_DETECTOR_FRONT_ONLY  35,696   deadlock (counterexample 7)                     yes
   BUG_REGRANT_HELD_PAIR    599      a slot holds each logical unit at most once     no
   BUG_IDLE_BEFORE_RETURN   872,631  an IDLE slot holds no unit                      no
   =======================  =======  ==============================================  ===============

Rumur was installed from the Debian package (``rumur`` 2025.02.02-1). The
generated C is built with ``cc -O2 -mcx16`` and the checkers run on four
threads. The write path model stops in a finished state on purpose, so it is
generated with ``--deadlock-detection stuck``. The unit pool model runs
without end and keeps Rumur's default check, in which a state whose rules all
leave it unchanged is a deadlock.
