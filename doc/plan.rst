===========================
Cromarty-HARQ specification
===========================

Cromarty-HARQ is the uplink layer demapper and HARQ soft combiner of the 5G
distributed-unit accelerator. It takes per-layer LLRs from the MIMO detector,
puts them back into codeword order, removes the scrambling, undoes rate
matching and combines them into a soft buffer of 8,192 values held in eight
SRAM banks. Finished code blocks leave for the LDPC decoder and, as the same
beats, for HARQ memory. The accelerator carries four instances, one for each
100 MHz, 16-layer cell.

The block is implemented flat in ASAP7 as one level, ``harq``, with top module
``cromarty_harq``. It runs at 1105.92 MHz (9 x 122.88 MHz) and holds about
132,000 standard cells at synthesis and 11 SRAM macros. The metal-only respin
is a second level, ``harq_eco``, built from the routed ``harq`` database.

The ports, the registers and every outcome that you can observe at them are
given in the Cromarty-HARQ interface specification. This document gives the
function, the microarchitecture, the physical design and the budgets behind
them. The executable form of the definitions below is ``model/harq_ref.py``,
and its cross-check file ``tests/cases/xcheck.hex`` feeds the testbench.


Function and data flow
======================

An allocation is one code block in flight. It owns one of 32 context slots and
addresses Ncb positions of the soft buffer, at most 8,192. That covers BG1 up
to Zc = 120 and BG2 up to Zc = 160 with a full buffer, and larger lifting
sizes with limited-buffer rate matching. The buffer is divided into 32 units
of four rows (256 positions), which allocations take from a free pool as they
first write them and return as their drains read them. An allocation waits
for admission until the pool can cover its drain length, and only then takes
units. The Cromarty-HARQ soft-buffer unit pool specification gives the
pool's rules in full.

Software arms an allocation over AHB-Lite on the fabric clock. It writes five
staging words and then the slot number to the command register. The commit
crosses to the core clock by a four-phase handshake. The core derives the
values that the address pipeline needs and writes them, with the part of the
context that is read back per beat, into its three context macros and per-slot
flops. Once the slot is admitted, a retransmission is filled from HARQ memory
through the ``fill_`` port. A new transmission starts from units that read
zero.

The detector sends one beat per layer for every group of modulation symbols.
The data then flows through these units, all on the core clock:

#. The ingress port and its skid register take the beats.
#. The layer regroup collects the beats of one symbol group in a double layer
   buffer and sends them out in codeword order, one beat a cycle.
#. The descrambler negates LLRs where the NR Gold sequence is 1, 16 bits a
   cycle (12 for 64QAM), from the state held for the slot.
#. The de-rate-matching address generator gives each lane its position in
   the code block. It undoes the bit interleaver, applies k0, skips the
   filler range and wraps at Ncb, and then maps the position to a physical
   row through the slot's units.
#. The lane register and the write arbiter carry the 16 lanes to the eight
   banks. Lanes that hit one word are merged, the rest are queued, and every
   bank takes one word a cycle from its queue. A lane whose unit is not yet
   mapped asks the pool for it first.
#. Each bank combines by read-modify-write with a saturating add.
#. Once every write of the allocation has retired, the drain sends positions
   0 to L - 1 to ``ldpc_`` and ``spill_`` together and returns each unit to
   the pool once it has passed it.

Value format
------------

LLRs and soft values are signed 8-bit numbers held to [-127, +127]. A value of
-128 at ingress or fill is taken as -127, and every addition saturates at
+/-127, so negation in the descrambler is exact. A positive LLR favours bit 0,
so a filler bit, which is known to be 0, drains as +127.

Beats and symbol groups
-----------------------

Modulation is coded as ``qm`` = Qm / 2. A full beat holds whole symbols:

.. list-table::
   :header-rows: 1

   * - qm
     - Modulation
     - Qm
     - Symbols per full beat (S)
     - LLRs per full beat
     - Lanes used
   * - 1
     - QPSK
     - 2
     - 8
     - 16
     - 0 to 15
   * - 2
     - 16QAM
     - 4
     - 4
     - 16
     - 0 to 15
   * - 3
     - 64QAM
     - 6
     - 2
     - 12
     - 0 to 11
   * - 4
     - 256QAM
     - 8
     - 2
     - 16
     - 0 to 15

A symbol group is the set of beats, one per layer of the allocation (nu + 1
layers, nu = 0 to 3), that carry the same modulation symbols. Layer l carries
per-layer symbols i, and per-layer symbol i of layer l is codeword symbol
(nu + 1) i + l. The last group of a code block may be short. It then carries
n < S symbols on every layer, from lane 0. Every allocation starts at lane 0 of
a new beat, so E must be a multiple of Qm (nu + 1).

Layer regroup
-------------

Inside a group, number the group's codeword symbols m = 0 to (nu + 1) n - 1,
where n is the group's symbols per layer. Symbol m comes from layer
m mod (nu + 1), per-layer symbol floor(m / (nu + 1)) of the group, and keeps
its Qm LLRs in lane order. The group leaves the regroup as nu + 1 beats of n
symbols each, beat b holding symbols m = b n to (b + 1) n - 1. Codeword LLR
index n_cw counts LLRs from the start of the code block in this order.

The detector must send the beats of one group back to back, in layer order
0 to nu, with no beat of another group between them. A beat that breaks this
rule is dropped and sets ERR[5], except that a new layer 0 beat of an
ACTIVE slot discards the open group and starts a new one (see the interface
specification, section Detector ingress). The layer buffer therefore holds at most one open group
besides the one that is leaving, and it never waits for a group that cannot
complete. Without the rule a detector that interleaved beats of several
groups (A0, B0, C0, A1) would fill the double buffer with two open groups
that the third could never join, and ingress would hang.

A slot leaves ACTIVE only when a beat ahead of the open group reaches E, so
a group that sees its slot in another state, while it is open, waits in the
layer buffer or waits in the regroup's output register, lies wholly past E
of the allocation it began in. The regroup marks such a group from that
cycle until its half takes a new group. Its later layers are still taken in
layer order, and its beats leave marked, so that the address path takes
them as wholly past E (dropped, ERR[1]) whatever the slot holds by then. A
new commit of the slot before the group's last layer therefore never
receives the group's LLRs (interface specification, Acceptance).

Descrambling
------------

Software writes the x1 and x2 states of the NR Gold sequence (3GPP TS 38.211,
section 5.2.1) at the code block's first codeword bit, already advanced by
Nc = 1600. State bit i holds x(n + i), so c(0) = x1[0] xor x2[0]. The
registers advance as

* x1(n + 31) = x1(n + 3) xor x1(n)
* x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)

and c(n) = x1(n) xor x2(n). Codeword LLR n_cw is negated when c(n_cw) = 1. The
generator advances by exactly the number of LLRs in each beat (n Qm), and the
state after a beat is written back to the slot's context for its next beat.

De-rate-matching
----------------

The definition follows the bit selection and bit interleaving of
3GPP TS 38.212, sections 5.4.2.1 and 5.4.2.2, for one code block. The filler
bits of the code block occupy one range [Fs, Fs + F) inside [0, Ncb), and
N' = Ncb - F positions remain. For codeword LLR n_cw (0 to E - 1):

#. j = floor(n_cw / Qm), i = n_cw mod Qm, and the rate-matched index is
   e = i (E / Qm) + j.
#. p0 is the number of non-filler positions below k0, that is k0 less the
   number of filler positions in [0, k0).
#. nf = (p0 + e) mod N', and the position is k = nf if nf < Fs, else nf + F.
#. The logical unit of position k is l = k[12:8]. With u the physical unit
   that the allocation maps l to, the soft-buffer address is
   a = 256 u + k[7:0], so the physical row is 4 u + k[7:6].

Combining
---------

Every LLR is added, in codeword order, as soft[k] = sat(soft[k] + llr), where
sat() holds the result to [-127, +127]. Saturation makes the order matter.
Two LLRs for one position are added earlier beat first and, inside a beat,
lower lane first. Repetition (E > N') and retransmission both combine.

Every bank word (8 values) has a valid bit, 1,024 in all. When a unit is
granted to an allocation, the valid bits of its four rows are cleared in all
eight banks at once, before the first write to it reaches a bank. Arming
clears nothing, and a lookup that finds the unit already mapped grants and
clears nothing. A read of an invalid word returns zero, and the first write
to it writes the whole word and sets the bit. A core reset clears every
valid bit. A new transmission therefore starts from zero, and the first LLR
at a position is stored as it is.

Fill
----

A retransmission is filled before it combines. The fill writes positions 0,
1, 2 and so on in order, 16 a beat, each value with -128 taken as -127.
Positions after the beat with ``fill_tlast`` read zero. The fill asks the
pool for the unit of its next position before it writes the first beat of
that unit, so it pauses once at the start of every unit that is not yet
mapped. A fill of more than Ncb positions is a software error, and what the
block does with the extra positions is not specified.

Drain and spill content
-----------------------

The drain sends positions 0 to L - 1 in order, 16 a beat, with ``tkeep`` on
the last beat covering its remaining positions from lane 0. A filler position
drains as +127 whatever the buffer holds. Every other position drains as its
soft value, which is zero where the word is invalid or where the allocation
never took the position's unit. A unit that was never taken is not read.

The drain reads through the slot's units and returns each one two cycles
after it has passed the unit's last row below L, whether or not that row
was read. It keeps every word that it has read until both ports have taken
it and never reads a row twice, so a returned unit is never read again.

L = Ncb, except for a new transmission with k0 = 0 whose E < N', which never
wraps. Its drain stops at the end of the beat that holds its last position:
L = min(Ncb, 16 ceil((k_last + 1) / 16)), where k_last is the position of
e = E - 1. With E = N' exactly, L = Ncb. Every other new transmission
drains in full, because with k0 > 0 its written positions need not start at 0
(BG2, Zc 160, rv2, k0 4,000 and E 6,000 write positions 4,000 to 7,999 and
then wrap).

``ldpc_`` and ``spill_`` carry the same beats, with ``tuser`` = slot and
``tlast`` on the last beat.


Pipeline
========

The table gives the cycles of one four-layer group without contention. c0 is
the cycle of the handshake of the beat that completes the group.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Cycle (4 layers)
     - Work
   * - IS
     - c0
     - Ingress handshake. The beat is written into the layer buffer, and its
       slot, layer and keep are registered as tags.
   * - RG
     - c1 to c4
     - Take, drop or wait is decided from the tags. One codeword-ordered beat
       a cycle leaves the buffer (``rg_*``), with its slot also one-hot
       (``rg_slot_hot``).
   * - P1
     - c2 to c5
     - Slot lookup in the per-slot flops through the one-hot slot, context
       read address, progress counters and the first four interleaver rows.
   * - P2
     - c3 to c6
     - Context read data, Gold generator (16 or 12 steps), descrambling
       (negation where c = 1) and every lane's position modulo N'. Lanes past
       E are masked off. The unit map of the beat's slot (a mapped bit and a
       physical unit for each logical unit) is registered from the pool.
   * - P3
     - c4 to c7
     - Filler skip, unit select from the map, bank and word of every lane,
       same-word and same-value matrices. P3 drives the lane register inputs
       directly.
   * - XA
     - c5 to c8
     - Lane register, write groups, arbiter grant. The row and byte mask of
       each granted entry are written. A group whose leader is unmapped
       waits for the pool's answer and does not request.
   * - RD
     - c6 to c9
     - The granted entries' data is gathered. Each bank reads its queue
       head, or takes a fill word.
   * - CB
     - c7 to c10
     - Stored or forwarded word plus the new bytes, saturating.
   * - WR
     - c8 to c11
     - Masked write into the bank.

The last write of a group of nu + 1 layers happens in cycle c(nu + 8), so the
latency counted from c0 to the cycle of the last write inclusive is nu + 9
cycles: 9, 10, 11 and 12 cycles for one to four layers, against the
specification's bound of 13. The latency run of the testbench measures 12 for
four layers. A lane's address depends only on the slot's counters and its
unit map, so it is computed beside the data and the arbiter directly follows
P3. A lane whose unit is not mapped when its beat leaves P2 costs the lane
register about four cycles, a request to the pool and its answer.

The ingress decides take, drop or wait in the cycle after the handshake, from
the registered tags, so no deep logic hangs on the detector port. The error
pulse of a dropped beat or an abandoned group follows one cycle after the
decision.

The front stages (RG, P1, P2, P3) move on one advance enable ``adv``. It is a
flop owned by the lane register. The lane register has two buffers. One is
active and offers its beat to the arbiter until every lane is accepted, and
an arriving beat is always written into the idle one, so a swap moves only a
pointer. When ``adv`` is 1 every front stage moves one step, and the P3 output
is written into the idle buffer. When ``adv`` is 0 every front stage holds,
and the context macros are not read, so the read data of the beat in P2 is
kept. ``adv`` falls when both buffers will hold a beat after the next edge,
or when a commit takes the context write ports for one cycle.

``det_tready`` is a flop. It falls when the ingress skid cannot take two more
beats, when any bank queue has fewer than three free entries (``READY_FREE``),
when CTRL.ingress_en is 0, or in reset. It is only a flow-control policy.
Correctness rests on the lane register and the skid, and no queue can
overflow.


Bank mapping and write arbiter
==============================

A soft-buffer address a[12:0], physical after the unit select, splits into the
word W = a[12:3], the byte a[2:0] and the row W[9:3]. The bank is W[2:0] xor
fold(W[9:3]), as ``harq_pkg::bank_of``, where the fold is linear over GF(2):

- fold[0] = r[4] xor r[5] xor r[6]
- fold[1] = r[0] xor r[2] xor r[4] xor r[5] xor r[6]
- fold[2] = r[4] xor r[6]

The fold was chosen by sweeping every valid (E, Qm, nu) in the cycle model for
the fewest words of one group in one bank. Each 64-value block is then one row in
all eight banks, and two aligned consecutive words always sit in different
banks, so the drain reads two banks a cycle.

Each bank has a write queue of D = 6 entries (``QDEPTH``), each holding a row
(7 bits), 64 data bits and an 8-bit byte mask, 79 bits in all, besides its
valid and youngest bits. Sizes and margins gives the reason for D.

P3 forms two matrices for every lane i: bit j < i of ``p3_same_word[i]`` is
set when lane j of the beat has the same word, and bit j < i of
``p3_same_val[i]`` when lane j has the same soft value. From them the lane
register forms write groups as the beat enters:

* The first write group of a word holds every lane of that word whose soft
  value does not appear in a lower lane of the word, and is led by the lowest.
* A lane whose soft value already appears lower in its word starts the next
  write group of that word, and so on. A repeated value in one beat only
  happens with repetition (E > N').

The lane register keeps, for every leader, the byte mask of its group and a
4-bit pointer to the leader of the previous group of its word. Groups of one
word leave in order, so the previous group stands for all earlier ones.

Each cycle, in every bank:

#. A group whose bytes are all free in the youngest queued entry of its word
   asks to merge into it. An entry that leaves for the bank in this cycle is
   not merged into. Every other group asks for a new entry.
#. The bank grants up to two merges and, separately, up to two new entries,
   each pair by its own 16-way round robin over the leaders. The pair is the
   first and the last request in round-robin order, picked side by side. New
   entries are granted while the queue has room, and entries opened in one
   cycle are queued in lane order. A new entry that found no room keeps the
   pointer, so it is tried first in the next cycle.
#. A later write group of a word may neither merge nor open an entry until
   the cycle after the previous group of that word has been queued, for any
   number of groups. Without this rule, two groups of one word could merge
   into one entry in the same cycle and one of the two LLRs for a soft value
   was lost.
#. A group that gets neither waits in the lane register.
#. The queue head goes to the bank, one word a cycle.

The grant loop carries only the decision. The row and mask of a granted entry
are written at the grant, because the next cycle's merge test needs them. The
entry's data is gathered one cycle later from a copy of the lanes and written
behind a clock gate of its own for each entry. When the bank reads that entry
in the same cycle, the queue head forwards the incoming data, so the later
write costs no cycle.

A fill word enters the bank pipeline at RD in place of a queue entry, so it
owns the write port two cycles later. The drain reads at RD and has priority
at the bank's read port.


Ordering rules
==============

* Two LLRs for one soft value are added in codeword order, earlier beats
  first and, inside a beat, the lower lane first. With stored value 100 and
  lanes 0 and 7 of one 256QAM beat carrying -100 and +100, the result is 100
  (27 in the wrong order).
* A word read again while it is in CB or WR is forwarded, newest first. The
  word in WR is written on the same edge as the read, and the macro then
  returns the old word, so that forward is taken at RD.
* A merge never reorders two LLRs of one soft value, because a group merges
  only into bytes that are free in the youngest entry of its word.
* A fill and the ingress never meet on one word, because ingress beats for a
  slot in FILL wait at the port.
* Two allocations never meet on one word. A unit is held by one slot at a
  time, and it is granted again only after the drain of its previous holder
  has passed it, which follows the retirement of every write of that
  allocation.
* An allocation drains only after every write of its last beat has retired.
  Each bank counts the entries and pipeline stages ahead of that beat when it
  leaves the lane register, and the drain waits for all eight counts to reach
  zero.
* Drains leave one allocation at a time, in the order in which the
  allocations' last beats entered the lane register.
* The scrambling state of a slot is addressed in P1, used in P2 and written
  back through the macro write mask as the beat leaves P3. A forward covers
  the previous two beats of the same slot, so every beat starts from the state
  left by the one before it. The progress counters are forwarded in the same
  way from the beat in P2.


Allocations and context
=======================

The context macros hold only what the pipeline reads back for every beat and
for the drain. Each slot uses 106 of the 138 bits of the three 32x46 macros:

.. list-table::
   :header-rows: 1

   * - Macro
     - Fields (bits)
   * - ``u_ctx0``
     - x1 state (31), drain length L (14)
   * - ``u_ctx1``
     - x2 state (31), cache base in units of 64 (7)
   * - ``u_ctx2``
     - filler start Fs (13), filler length F (10)

The filler length is 10 bits. With BG1, K' 2,872 and Zc 144 it is 296, and
it reaches 703 with BG1.

The cache base no longer places a region. It gives the home unit, cache
base / 4, and its two low bits have no effect on the placement. The lane
register takes the home unit for its requests from the cache base that P2
reads, and admission and the fill take it from the per-slot copy below.

E, k0, Ncb - 1, qm, nu and the new-transmission bit are used at arming and are
not stored in the macros. The per-slot flops, behind clock gates of their own
for each slot, hold the state (3 bits), nu, qm, the values that the arm-time
divider derives for the address pipeline and the two values of the pool:

.. list-table::
   :header-rows: 1

   * - Per-slot value
     - Bits
     - Meaning
   * - N'
     - 14
     - Ncb - F
   * - Row stride
     - 13
     - (E / Qm) mod N'
   * - Symbols left
     - 16
     - Symbols of the code block still to come, from E / Qm at arming
   * - Offset
     - 13
     - (p0 + j) mod N' of the next symbol j in interleaver row 0, from p0 at
       arming
   * - Home unit
     - 5
     - Cache base / 4, from the commit
   * - Units
     - 5
     - units(L) - 1, where units(L) = ceil(L / 256), once L is known

The divider forms E / Qm by a shift and, for 64QAM, a division by 3 two bits a
step. It reduces the quotient modulo N' one step behind, and finds p0 and the
drain length L from k0, Fs, F and the new-transmission bit. Every step is one
adder deep. Every later address step is an addition and one conditional
subtraction.

Each macro is read at most once a cycle, in the P1 cycle of a beat. The
context is written once the drain length is known, a few cycles into the
arming. A commit takes that write cycle of all three macros by holding
``adv`` low for a cycle.

Slot states
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - State
     - Entered
     - Meaning
   * - IDLE
     - At core reset, or when the last drain beat is taken by both ports
     - The slot is free and holds no unit. Ingress beats and fill beats for
       it are dropped.
   * - ARMING
     - When the core takes a commit for an IDLE slot, in the same cycle and
       before the acknowledge
     - The divider runs and the context is written. No valid bit is
       cleared. Ingress and fill beats for the slot wait.
   * - WAIT
     - From ARMING, once the context is written and the derived values are
       ready
     - The slot waits in the admission queue. Ingress and fill beats for it
       wait.
   * - FILL
     - From WAIT for a retransmission, when admitted
     - Fill beats take units and are written. Ingress beats for the slot
       wait.
   * - ACTIVE
     - From WAIT for a new transmission, when admitted, or from FILL once
       every word of the fill up to ``fill_tlast`` has entered RD
     - Ingress beats take units and are combined.
   * - DRAIN
     - When the beat that reaches E leaves the lane register. That beat is
       held there while the drain queue is full.
     - The slot leaves the admission count. The drain waits for the fence,
       then sends L positions and returns the slot's units. Ingress and fill
       beats for the slot are dropped.

ARMING lasts at most 64 core cycles. It was added because beats arriving
between the commit and the end of arming used to find the slot IDLE and were
dropped. The core now enters ARMING before it sends the acknowledge, so the
slot is never IDLE between a completed commit and its first beat.

WAIT has no time bound. The admission queue holds the slots in the order in
which they left ARMING, which is the commit order, and admits the head once
its units(L) and those of the admitted slots not yet in DRAIN add up to at
most 32. At admission the slot takes every free unit of its home range, the
units(L) units upward from its home unit, and it takes the others on request
or in the background. The Cromarty-HARQ soft-buffer unit pool specification
gives the grants in its sections Admission and Grants, and the interface
specification gives the order rules that keep the ports from waiting
forever in its section Admission.

Commit
------

The AHB side holds five staging registers (no reset) and a command register.
A command write is taken when no commit is pending. It first waits, and
raises the request once the acknowledge synchronized from the core reads low
and the quiet time after a fabric reset has passed. The core synchronizes the
request, copies the staging words on its rising edge and answers in the same
cycle. An IDLE slot enters ARMING, and a busy slot drops the commit and
raises an error. A commit that meets an arming still in progress is dropped
in the same way, which the handshake's spacing of commits never allows. The
acknowledge is raised in the following cycle in both cases, and the request
falls when it arrives.

STATUS[0], the pending bit, is the OR of three flops and the acknowledge:

    pending = waiting | requesting | (done & acknowledge)

so it clears once the four-phase handshake has returned to idle. Staging or
command writes while it is set are dropped and flagged. Because the staging
registers have no reset and cannot change while pending, a fabric reset
during a commit cannot hand the core corrupted data. No AHB wait state
depends on the core clock. Slot busy and waiting bits return through one
synchronizer per bit.

A fabric reset clears the three flops, but the acknowledge of a handshake
that it cut can still be high, or still on its way through the crossing. A
command taken after the reset therefore waits, pending, until the
acknowledge reads low and six fabric cycles have passed since the fabric
reset released. Six cycles cover the core seeing the cut request fall, a late
acknowledge and its return through the synchronizer. Without the wait, the
stale acknowledge completed the new command at once. A CMD write whose data
phase falls in the fabric reset is ignored.

The core's acknowledge flop has no reset and keeps its value through a core
reset. A commit that the core had acknowledged is then not copied again from
a request that the core has not yet seen fall. A commit that the reset cut
before its acknowledge is copied again after the release.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Functional
     - Shift
   * - core_clk
     - ``core_clk``
     - 0.9042 ns, setup uncertainty 27 ps, hold 8 ps
     - 10 ns
   * - fab_clk
     - ``fab_clk``
     - 2.0 ns, setup uncertainty 60 ps, hold 8 ps
     - 10 ns

The clocks are asynchronous. The only crossings are the commit handshake (the
request with its staging words, and the acknowledge), the slot busy and
waiting bits, the ingress enable bit and the error events. Each error flag
crosses as a level request with an acknowledge (``harq_err_cdc``). The core
raises the request for an event once the previous request and its
acknowledge have both fallen, and events that arrive while a request is out
are merged into one pending event. The fabric side sets the flag on the
rising edge of the synchronized request, so every event sets its flag however
close the events come.

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous at the pins.
Each passes through a two-flop synchronizer in its own domain, so the internal
reset (``core_rst``, ``fab_rst``) is asserted and released on that clock. Every
flop has a synchronous reset or none, since the ASAP7 scan flops have no
asynchronous reset, and every clock-gate enable includes the reset. From the
cycle the internal reset asserts, every ready and valid of the ports behind it
is forced low, so no port accepts a transfer while the logic behind it is in
reset. The AHB address-phase registers have no reset, so an access in the
first cycle after the fabric reset is released completes.

A core reset alone clears the slots to IDLE, the queues, the valid bits, the
pipelines, the drain and the fill, and in the pool the unit table, the
admission queue and count and any request in flight. A drain or fill in
progress is abandoned. The AHB registers and error flags keep their values. A
pending commit that the core had not acknowledged completes after the release,
because the request is still held by the fabric side. One that it had
acknowledged completes at the fabric side, and its slot is IDLE after the
reset. The error crossing must not report the reset of its core-side toggle
flops as an event. A core reset alone never sets an error flag.

A fabric reset alone clears the AHB registers, the pending bit and the error
flags, and restores CTRL.ingress_en to 1. The staging registers keep their
values. The core keeps running, and its slots, buffer and traffic are not
disturbed. A commit whose request was raised before the reset is either taken
by the core or not, and you can tell which from BUSY. The fabric side does not
raise a new request until the acknowledge of the earlier one has fallen and
the quiet time of six fabric cycles has passed.

The modes are ``func`` and ``shift``. In shift, ``scan_en`` and ``test_mode``
are 1, the reset synchronizers are bypassed by ``test_mode``, and the clock
gates are opened by ``scan_en`` through their test pin. Synthesis ties the
test pin of the gates that it infers low, so the layout connects the test pin
of every gate to ``scan_en``. Neither mode checks hold from the asynchronous
reset pins, because the pins are held still while the tester shifts. In
``func``, ``scan_in`` and ``scan_out`` are timed with input and output
delays of 360 ps on the core clock (800 ps on the fabric clock for chain 8),
so that no exception is needed inside one clock. The ``func`` mode holds
``scan_en`` at 0. The ``shift`` mode holds only ``test_mode`` at 1 and times
``scan_en`` as a data input at the 10 ns shift period, with input delays of
4 ns (late) and 0 (early) like the other ports, so the tree from
``scan_en`` to the scan flops and to the test pins of the clock gates is
checked for setup and hold. The tester must therefore change ``scan_en``
within that budget of the shift clock.


Floorplan
=========

Outline
-------

The outline is sized from the expected routed area, not the synthesized one.
The first routed layout held 18,907 um2 of standard cells at 48%, from a
netlist of 16,780 um2. The netlist with the four-port write arbiter and the
inferred clock gates is 16% larger at synthesis, and the outline is scaled
from that layout by the same ratio.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells at synthesis, scan flops included
     - about 126,000 cells, 19,450 um2
   * - After spare cells, clock tree, hold and repair
     - about 21,900 um2
   * - Macros (8 banks of 8.36 x 33.6 um, 3 context macros of 6.08 x 16.8 um)
     - 2,550 um2
   * - Core at 48% utilization
     - 21,900 / 0.48 + 2,550 = 48,175 um2
   * - Die, 1.6:1, with 1.08 um from die to core
     - 280.8 x 175.5 um (core 278.64 x 173.34 um, 48,300 um2)

Utilization counts every standard cell except fill and decap, spare cells
included, over the core less the macros. The first placed and routed design
of this netlist sets the figure that is frozen.

The outline above was derived before the unit pool. The pool routed
24,118 um2 of standard cells with spares in run pool2, 52.7% of that core,
and the outline was set again from that figure:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells routed with the unit pool, spares included (run pool2)
     - 24,118 um2
   * - Core at 48% utilization
     - 24,118 / 0.48 + 2,554 = 52,800 um2
   * - Die, 1.6:1, with 1.08 um from die to core, on the site and row grid
     - 293.328 x 183.33 um, 53,776 um2 (core 291.168 x 181.17 um, 52,751 um2)

The bank row keeps its length and is centred in the wider core, so about
76 um of logic stand at each end. The pool's layout on this outline routed
24,529 um2, 48.9% (run out48b).

The mends to the regroup's lane map and the fill added about 190 um2, and a
layout with the lane map alone routed at 49.13% on that outline (run
mend1), over the band of 47% to 49%. The outline was set again:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells routed with the mends, spares included (run mend1 and
       the fill mend's 32 flops)
     - about 24,720 um2
   * - Core at 48% utilization
     - 24,720 / 0.48 + 2,554 = 54,054 um2
   * - Die, 1.6:1, with 1.08 um from die to core, on the site and row grid
     - 297.0 x 185.49 um, 55,091 um2 (core 294.84 x 183.33 um, 54,053 um2)

The mended design routed 24,843 um2 on it, 48.24% (run mend2).

Macros and regions
------------------

The bank macros have all their signal pins on one long edge, on M4. The eight
banks stand in one row north of a band about 8 um high along the south edge,
which holds the ``fill_`` and ``spill_`` registers. They are placed as
mirrored pairs (the west bank of a pair flipped, MY, the east one R0), so that
the pins of each pair face a shared channel of 18 um. The channel holds both
banks' RD, CB and WR stages. Neighbouring pairs abut back to back. The row is
8 x 8.36 + 4 x 18 = 138.9 um long and is centred, leaving about 70 um of
logic at each end (76 um on the outline of the unit pool).

The regions above the row follow the data flow from west to east:

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - West
     - ``det_`` registers, ingress skid, layer buffer, regroup, descrambler
   * - Centre west
     - Address generator (P1 to P3)
   * - Centre, just north of the middle of the row
     - Lane register, skid, write arbiters and queues in one compact cluster
   * - East
     - Drain sequencer and ``ldpc_`` registers
   * - North-west
     - AHB block, commit and error crossings, the three context macros
       (centred under a VDD bump, see Power grid)
   * - South band
     - ``fill_`` and ``spill_`` registers

The cluster keeps the grant loop short. Only registered paths run from it to
the channels, at most about 70 um to the outer channels.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
   * - West
     - ``det_``
     - 153
     - M4, M6
   * - East
     - ``ldpc_``
     - 152
     - M4, M6
   * - South
     - ``fill_``, ``spill_``
     - 304
     - M5, M7
   * - North
     - ``ahb_``, clocks, resets, ``scan_``, ``test_mode``
     - 103
     - M5, M7

The densest edge is the south one, at about 0.6 um a pin, well above the
track pitch. Signals route on M1 to M7. M8 and M9 carry power only.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, M5 and M6 straps, sparse M7
straps and M8 and M9 straps. M8 and M9 carry nothing else, so their straps are
1.8 um wide in VDD and VSS pairs on a 6 um pitch, 60% of each layer, within
the 2 um width limit. The block's supply pins are on M9. Each macro has a
grid of its own that takes its current from the M4 supply pins up to M8: M5
straps on a 1.35 um pitch (a quarter of the logic pitch), M6 straps on a
2.7 um pitch and M7 straps on a 4.2 um pitch, so that a 6 um context macro
has at least one M7 pair over it. IR drop is computed with the supply fed at
bump sites over the block, not along every M9 strap.

The block needs the accelerator's core supply on a micro-bump array over it,
at a 40 um pitch in both directions, with VDD and VSS alternating in a
checkerboard and 20 um pads. The first bump is 20.4 um from the west edge and
27.75 um from the south edge, which centres seven columns of four bumps over
the block, 14 for each rail. The grid was planned for an estimated 55 mW at full
load over 0.049 mm2, about 1.1 W/mm2, so each bump of a rail feeds about
3,500 um2 and 4 mW. The sign-off power check of layout out48b (run signoff4)
measured 108.6 mW for the whole block, 43.5 mW of it in standard cells. At the pitch of C4 bumps (about 150 um), only one or two bumps of each
rail would lie over the block, and the M9 mesh, at 0.4 ohm a square, would
carry the whole block's current sideways. If chip integration moves the array, the
analysis must be run again with the new points. The static IR analysis takes
as feed points the M9 straps of each rail under each of its pads, three points
8 um apart along each strap (``scripts/bump_sources.py`` writes them from the
DEF into the sign-off configuration).

The budget is 2.5% per rail, which is this level's share of the accelerator's
drop and counts from the bump sites over the block. The loads are:

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Density
   * - Banks, 8 x 2.5 mW
     - 20 mW
     - about 4.3 mW per 1,000 um2 of the bank row
   * - Context macros, 3 x 0.4 mW
     - 1.2 mW
     -
   * - Standard cells at full load (planning estimate)
     - about 12 mW
     - about 0.7 mW per 1,000 um2

The bank row draws six times the density of the logic, so the grid is planned
densest there. The drop is shared out as about 30% for the M8 and M9 mesh
from the bump sites, 30% for the M5 to M7 straps and their vias, and 40% for
the M1 and M2 rails. The static IR analysis at sign-off is the measure.

The sign-off analysis loads each macro with the power that its Liberty view
gives on the workload, about 6 mW, because the view charges both clock pins
every cycle. That is more than the loads above, and it sets the macro grid
and the place of the context macros. With the logic grid alone over the
macros, the drop built up in the M6 and M7 straps that carried a context
macro's current sideways to the 21.6 um M7 pitch, and in the M8 and M9 mesh
from a bump 55 um away. The context macros are therefore centred under the
VDD bump of the top row nearest the fabric pins (x = 60.4 um), and the macro
grid above carries their current straight up.

Clock structure
---------------

The core clock enters at the middle of the north edge and runs on a trunk of
about 70 um straight south to the middle of the bank row, where it branches
along the row to the channels and up into the logic. The SRAM clock pins are
tapped from the trunk end about 40 ps ahead of the registers. The macros'
50 ps input hold then needs no buffer chains, and the read path gains the
same 40 ps. The write path from the WR registers to the macro inputs loses
40 ps, which its short channel wiring can afford.

The RTL places its own clock gates (``harq_clock_gate``, about 140 in all) on
the front stages, the layer buffer rows, the lane register buffers, the data
and the row and mask of every queue entry, each slot, the divider and the
staging registers. Synthesis adds a clock gate (ICGx2) for every other group
of at least four registers that share an enable. A second level of RTL gates
stops whole units while they have no work: each bank's pipeline and valid
bits, each bank queue with the gates of its entries, each bank's round-robin
pointers and the drain's fence counts. A third gate at the root of the core
tree (``harq_core_wake``) stops the whole core domain, the macros included,
when every slot is IDLE and no beat, commit or error event has been seen for
24 cycles. The reset synchronizers, the commit and error crossings and the
ingress ready flop stay on the free clock, about 100 flops, so that the
requests that start the clock are seen while it is stopped. The ready
outputs of both input streams are held low while the clock is stopped. The fabric clock has its own small tree in the north-west.

Spare cells
-----------

Spare cells are placed in clusters so that no point of the core is more than
20 um from one. The clusters stand on a grid of about 24 um pitch (13 columns
by 8 rows over the core of the 48% outline), with each centre moved out of
the macros. Clusters are then added until every point of the core is within
17 um of a centre, which leaves 3 um for legalization. The 48% outline has
105 clusters, each holding:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - SDFHx1 (scan flop)
     - 8
     - 2.92
   * - NAND2x1
     - 4
     - 0.35
   * - NOR2x1
     - 4
     - 0.35
   * - XOR2x1
     - 4
     - 0.70
   * - AO22x1 (the mux, with an inverter for its select)
     - 4
     - 0.52
   * - INVx1
     - 8
     - 0.35
   * - TIEHIx1, TIELOx1
     - 1 + 1
     - 0.09
   * - Total
     - 34
     - 5.28

The 105 clusters hold 3,360 spares besides the tie cells. On the final layout
of mend2, where timing repair has upsized some spare flops, they take
545.5 um2, 2.21% of 24,654.7 um2 of standard cells, against at least 2%. Inputs are tied off, and the flops are scanned. The
clusters near the AHB block are clocked by fab_clk, the rest by core_clk, and
a spare flop joins its nearest clock leaf.

Scan
----

Chains 0 to 7 run on core_clk and chain 8 on fab_clk. The stitching splits
the core_clk flops into eight chains of nearly equal length. In mend2
chains 0 to 6 hold 2,322 flops, chain 7 holds 2,319 and chain 8 holds 345,
18,918 scan flops in all with the spares. Chain 8 holds the AHB block, the fabric
side of the crossings and the fabric spare flops. No chain crosses a clock
domain, and none ends on a synchronizer's first stage. At the 100 MHz shift
clock one load of the longest chain takes 23.2 us.


Sizes and margins
=================

Queue depth
-----------

D is allowed from 3 to 6 and is 6. With the ready threshold of three free
entries, D = 4 leaves only one entry of slack, and the transaction-level
estimate gave about 8 LLRs a cycle against the required 10. D was planned at
5 with two groups a bank a cycle, merges and new entries together. The
cycle model and the testbench then put the sustained rate with the port fed
at 8.2 LLRs a cycle. With four ports a bank (two merges and two new entries)
and D = 6 it rose to 12.8, and D = 5 with four ports gave 10.85, too close to
10, so D is 6. Every step of D costs 8 x 79 = 632 flops, about 230 um2.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - First estimate
     - Corrected at first synthesis
     - With the unit pool (run pool1)
   * - Standard cells
     - about 50,000
     - about 117,000
     - 132,352
   * - Flops
     - about 13,100 (D = 5)
     - about 17,100
     - not recorded
   * - Standard-cell area
     - 7,500 um2
     - 18,800 um2
     - not recorded at synthesis, 24,331 um2 placed

The first estimate of 50,000 cells was corrected at the first synthesis of
the full RTL, and with the unit pool about 132,000 cells is the planned size
of this architecture. The estimate counted a crossbar of one port a bank. The
arbiter that holds the sustained rate has four ports a bank (two merges and
two new entries, see Queue depth), and every port selects its group's mask,
row and data from all 16 lanes. Queues of six entries, the lane register's
two buffers of 754 bits, and the per-slot state of 32 slots, which is
selected by slot at ingress and in P1, add the rest. The first synthesis of
the four-port arbiter gave 149,000 cells, and taking the queue data out of
the grant loop brought it to about 117,000 (117,230 in the synthesis of run
signoff1). The unit pool then added about 15,000, and synthesis of the pool
RTL gave 132,352 cells in run pool1. Its unit table with four lookups and
the P2 map take about 7,600 of them, the P3 selects and the map register
about 3,400 and the lane register's unmapped lanes about 1,700. The size
limit of the specification is met. The layout was sized for the count
before the pool (Floorplan).

The estimate of the flops was:

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
   * - Bank queues, 8 x 5 x 79
     - 3,160
   * - Valid bits
     - 1,024
   * - Layer buffer (two groups of four 128-bit beats) and tags
     - 1,050
   * - Front stages RG, P1, P2, P3
     - 1,300
   * - Lane register and skid
     - 1,300
   * - Per-slot flops, 32 slots
     - 2,200
   * - Bank pipelines RD, CB, WR
     - 1,900
   * - Port registers (``det_``, ``ldpc_``, ``fill_``, ``spill_``)
     - 750
   * - AHB, staging, commit capture, crossings
     - 450
   * - Total (spare flops excluded)
     - about 13,100

D = 6 adds 632 flops to the queues. The lane register grew further, because
each of its two buffers holds 754 bits (the lanes with their rows, banks,
bytes and LLRs, and each leader's mask and pointer), and the arbiter keeps a
copy of the lanes for the data gather.

Single-cycle loops
------------------

The core clock gives 904 ps less 27 ps of uncertainty, 877 ps. Figures are
estimates at SS, 0.63 V, 100 C.

.. list-table::
   :header-rows: 1

   * - Grant loop step
     - ps
   * - Clock to output of the registered write groups
     - 55
   * - Merge test against the youngest entry of the word (word compare, byte mask)
     - 130
   * - First and last of 16 in round-robin order, side by side, for one bank
     - 230
   * - Grant back to the lane and accept over its group
     - 150
   * - Wire across the cluster
     - 50
   * - Setup
     - 35
   * - Total, margin 227 ps
     - 650

.. list-table::
   :header-rows: 1

   * - Forwarded combine step
     - ps
   * - SRAM read, 218 ps typical plus 10% derate (typical-only model)
     - 240
   * - Forward select (queue read, CB, WR), zero for an invalid word
     - 70
   * - 8-bit saturating add
     - 180
   * - Channel wire
     - 25
   * - Setup
     - 35
   * - Total, margin 327 ps before the 40 ps early SRAM clock
     - 550

The SRAM read figure rests on a typical-only macro model, so it and the
margin are estimates. The grant loop gathers no data, because the queue entry
takes its data a cycle after the grant. Synthesis of the RTL with the later
data write met the clock by 2 ps.

Latency
-------

A four-layer group is written 12 cycles after c0 without contention, against
13. The spare cycle is the allowance for the busiest bank.

Without contention means that, from the handshake of the group's first beat
to its last write, the group is alone in the block: the layer buffer, the
front stages, the lane register, the skid and every bank queue and bank
pipeline hold nothing else, no fill word or drain read uses a bank, and no
commit takes the context write cycle. The group's own bank load counts as
contention too: a value twice in a beat, or more than two entries of a beat
in one bank, delays it as the formula below gives. It also means that every unit that
the group writes is mapped before the group reaches P2. That is the case
for a unit that was free when the allocation was admitted, which the
admission grant maps, and for one returned at least 40 cycles before the
group's first beat reached P2, which a background grant has mapped by then
(Cromarty-HARQ soft-buffer unit pool specification, section Address
pipeline and lane register). A unit that is still held, or returned later,
costs the group about four cycles of waiting, a request to the pool and its
answer.

For the bound, let N_k(t) be the number of queue entries that the last t
beats of the group (in regroup order) open in bank k, counting each write
group once and taking no credit for merges into entries of earlier beats,
which can only make it earlier.

A beat stays in the lane register until every one of its write groups is
queued, and the beats behind it wait there too. A bank that takes n groups of
the beat, g of them from the word with the most groups, is done with it
within floor((n + g) / 2) cycles, because in every cycle it either takes two
groups or the next group of every word that still waits. The beat holds the
lane register for h cycles, the largest of these over the banks and at least
one. Let H(t) be the sum of h - 1 over the beats ahead of the last t. The
last write then happens in cycle c(nu + 8 + s), with

    s = max(0, max over k and t of (N_k(t) - t + H(t))).

For example, a value that appears twice in a beat makes a word of two
groups. Alone in its bank it gives h = 2, so every later beat of the group
is granted one cycle later. With one group per word, h is half the entries
of the busiest bank rounded up, so a beat that needs more than two new
entries in one bank stays an extra cycle for every further two. The formula
assumes that no bank queue runs full, which needs six entries waiting in one
bank and so happens only in a group that misses 13 cycles anyway.

The 13-cycle bound is for groups without repeated values in a beat and with
at most two entries from any beat in any bank, so every h is 1. It holds for
four layers when no bank receives more than two entries from the last beat,
three from the last two beats, four from the last three and five from the
whole group, and no other traffic uses the banks. Beyond that, every extra
entry in the busiest bank adds a cycle. In general the bound holds when
s <= 4 - nu, so groups with fewer layers have more room.

Throughput
----------

The peak is one full beat a cycle, 16 LLRs a cycle (12 for 64QAM, whose beats
hold two whole symbols), 17.7 GLLR/s at 1105.92 MHz. The sustained rate on the
testbench's workload, one OFDM symbol of a fully loaded 16-layer cell with
mixed allocations, must average at least 10 LLRs a cycle. It is limited by
the bank load of 256QAM beats, by the drain's priority at the read ports and
by the ready threshold.

The soft buffer also bounds it, because the drain sends L positions at 16 a
cycle. Code blocks that fill the whole buffer (Ncb of 8,192, which
limited-buffer rate matching gives every BG1 code block with a lifting size
above 120) carry 95 to 100% of the LLRs on the frozen workload (nine plans,
the sign-off seed among them). With regions, an allocation held its rows
from arming until its drain ended and cost at least (E + Ncb) / 16 cycles,
which bounded the workload at 8.97 to 9.91 LLRs a cycle (record Workload
rate breakdown). The unit pool lets
the next allocation write while the one in front drains. A full-size code
block is admitted when the one in front enters DRAIN and takes each unit as
that drain returns it. In the life-cycle model the pool as specified takes
11.26 LLRs a cycle on average and 10.64 on the lowest plan (run life-pool,
record Workload rate attempts). The testbench's workload run on the RTL of
layout mend3 (commit ``3df872b``) gives 10.80 at its default seed, 10.97 at
the sign-off seed 1 and 10.43 to 12.20 over seeds 1 to 8 (record Layout of
the regroup mend, section Frozen plans). The figure still depends on
the mix of code-block sizes, which the testbench states and prints.

The rate needs software to keep the next allocation ready. It commits one
allocation ahead of the one that the detector is sending and gives
successive allocations successive home ranges, as a ring over the 32 units,
so that each admission grant finds its units free unless a drain still
holds them. The testbench's workload drives the block in this way.

Idle power
----------

Idle means no slot active, the AHB idle and both clocks running. The target
is at most 15% of the workload's standard-cell power. The gate at the root of
the core tree stops every core register and both kinds of macro 24 cycles
after the last request, so idle power is the free trunk to that gate, about
100 flops on the free clock (the reset synchronizers, the commit and error
crossings, the gate's own counter and the ingress ready flop), the fabric
domain, and leakage. Within a running block the unit gates and the gates that
synthesis infers stop what has no work. The idle power check on the routed
netlist is the measure.


The respin
==========

The metal-only respin carries two changes that wait for the next stepping,
in at most 30 gates and three flops.

The ingress ready threshold falls from three free entries to two. With six
entries a queue, ``queue_low`` rises when a queue holds five entries or more
instead of four. Synthesis folds the threshold into the logic, so the base
netlist tests bit 2 of each queue's count in two AND gates ahead of the
``queue_low`` flop. The respin puts a spare AO22 in front of each of the
eight inputs, which adds the condition that bit 1 or bit 0 is also set.

An AHB bit forces overwrite instead of combining for every allocation, for the
DU software team to recover corrupted HARQ state. It is implemented from spare
cells in the fabric region:

* The force bit is a spare flop in CTRL with a synchronous reset made of spare
  gates, written by the existing CTRL write strobe through a spare AO22.
* Because it is software-written and can change at any time, the core must
  never sample it directly. A second fabric spare flop, without reset,
  captures the force bit only when a command is accepted.
* That flop is ORed into the staged new-transmission bit, so the copied bit is
  stable for the whole handshake and crosses with the staging words. Each
  allocation's mode is fixed when it is armed, and no synchronizer is needed.

The capture flop has no reset because every accepted command loads it before
its value is used. CTRL reads the force bit back in bit 1.

Both spare flops sit in a cluster near the AHB block, which the base clocks
from a ``fab_clk`` leaf and stitches into the fabric scan chain, so the respin
changes neither the tree nor the chains. The respin uses 18 gates (11 AO22,
3 inverters, 2 NAND2 and 2 NOR2) and 2 flops (``runs/eco2.rst``). It is built
by ``make eco`` from the routed base database, and ``eco/`` holds the RTL and
testbench changes as patches that make applies to a copy of the sources.


Verification
============

The testbench is written from this specification and the interface
specification, not from the RTL. Its runs are selected by ``+test=``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - workload
     - One OFDM symbol of a fully loaded cell, mixed allocations committed one
       ahead with their home ranges as a ring, content and
       ``FIGURE llr_per_cycle``
   * - peak
     - Back-to-back full beats, ``FIGURE peak_llr_per_cycle``, repetition
       streams whose merges keep every queue at three entries or fewer, held
       to one beat a cycle, and a full-size block admitted behind a
       full-size drain, with WAITING and its latency
   * - latency
     - Contention-free groups over every modulation and layer count,
       ``FIGURE latency_cycles``
   * - reset_core, reset_fab
     - Each reset alone in mid-traffic, with an access in the first cycle
       after release, commits cut by either reset followed at once by
       another, and a core reset with units held and slots waiting
   * - repetition
     - E > N', two LLRs for one value in one beat, saturation
   * - short
     - Short last groups and E not a multiple of a beat, and an allocation
       whose home units are held by busy slots
   * - interleave
     - Slots A, B, A at one beat a cycle, scrambling checked, and two
       allocations on one home that fill the pool, alternating by beat
   * - errors
     - Every error flag and the drop rules, and beats past E that leave the
       front pipeline after every slot is IDLE, which must hold the core
       clock for 24 cycles
   * - backpressure
     - ``ldpc_`` and ``spill_`` ready held low in turn, commits back to back,
       and a retransmission whose fill waits for units held by a drain
   * - k0
     - New transmissions with k0 > 0, drain length and content, and drains
       through units never written
   * - xcheck
     - The allocations of ``tests/cases/xcheck.hex`` against the reference
       model

The slot protocol and the write path (queue, merge, bank pipeline and
forwarding) are model-checked in Murphi at the smallest size at which requests
collide: two slots with one commit in flight for the protocol, and one bank
with two lanes on one word for the write path. The write-path model runs cycle
by cycle with the stalls and forwards stated here and no others. A third
model holds the unit pool at two slots and three units, and the Cromarty-HARQ
soft-buffer unit pool specification, section Verification, says what it
checks and leaves out. Each counterexample becomes a testbench case.

Three further checks run beside the testbench. A four-state simulation takes
the block through both resets with unknown data inputs and requires every
control output to be known afterwards. A scan simulation shifts through
every chain of the layout's netlist. The idle power check compares the
netlist's power with no slot active against its power on the workload.
