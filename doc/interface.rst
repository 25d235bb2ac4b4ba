=======================================
Cromarty-HARQ interface specification
=======================================

This document gives what you see at the ports and registers of
``cromarty_harq``, fully enough to verify the block from. The content of the
soft buffer and of every drain beat is defined in the Cromarty-HARQ
specification (sections Function and data flow, and Allocations and context),
and ``model/harq_ref.py`` computes it.

Every signal is active high except the two resets. Every transfer on the
AXI4-Stream ports happens at a rising edge of ``core_clk`` when valid and
ready are both 1. Lane i of a 128-bit ``tdata`` is bits [8i + 7 : 8i], a
signed 8-bit value, and bit i of ``tkeep`` belongs to lane i.


Ports
=====

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1105.92 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 500 MHz, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric reset, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - both
     - Scan shift enable. Opens every clock gate.
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in shift mode. Bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 9
     - both
     - Chain inputs. Chains 0 to 7 on ``core_clk``, chain 8 on ``fab_clk``.
   * - ``scan_out``
     - out
     - 9
     - both
     - Chain outputs, bit i for chain i

In functional mode ``scan_en`` and ``test_mode`` must be 0.

Detector port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``det_tdata``
     - in
     - 128
     - core
     - 16 LLRs of one layer, lane 0 first
   * - ``det_tkeep``
     - in
     - 16
     - core
     - Lanes that carry LLRs, whole symbols from lane 0
   * - ``det_tuser``
     - in
     - 7
     - core
     - [4:0] slot, [6:5] layer
   * - ``det_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``det_tready``
     - out
     - 1
     - core
     - Beat taken. A flop, gated by the core clock's running state.

LDPC port
---------

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ldpc_tdata``
     - out
     - 128
     - core
     - 16 soft values, position 16b + i in lane i of drain beat b
   * - ``ldpc_tkeep``
     - out
     - 16
     - core
     - All ones, except on the last beat, where it covers the remaining
       positions from lane 0
   * - ``ldpc_tuser``
     - out
     - 5
     - core
     - Slot of the allocation
   * - ``ldpc_tlast``
     - out
     - 1
     - core
     - Last beat of the allocation. It is 0 while the port presents no beat,
       so it is never unknown after reset.
   * - ``ldpc_tvalid``
     - out
     - 1
     - core
     - Beat valid
   * - ``ldpc_tready``
     - in
     - 1
     - core
     - Beat taken

HARQ DMA ports
--------------

``spill_`` carries exactly the beats of ``ldpc_``, with the same signals and
meanings. ``fill_`` is its input counterpart.

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``fill_tdata``
     - in
     - 128
     - core
     - 16 soft values, positions 16b to 16b + 15 of fill beat b
   * - ``fill_tkeep``
     - in
     - 16
     - core
     - All ones, except on the last beat, where it covers positions from
       lane 0
   * - ``fill_tuser``
     - in
     - 5
     - core
     - Slot being filled
   * - ``fill_tlast``
     - in
     - 1
     - core
     - Last beat of the fill
   * - ``fill_tvalid``
     - in
     - 1
     - core
     - Beat valid
   * - ``fill_tready``
     - out
     - 1
     - core
     - Beat taken
   * - ``spill_tdata``, ``spill_tkeep``, ``spill_tuser``, ``spill_tlast``,
       ``spill_tvalid``
     - out
     - 128, 16, 5, 1, 1
     - core
     - As ``ldpc_``
   * - ``spill_tready``
     - in
     - 1
     - core
     - Beat taken

AHB-Lite port
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 7 12 55

   * - Name
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ahb_hsel``
     - in
     - 1
     - fab
     - Slave select
   * - ``ahb_haddr``
     - in
     - 8
     - fab
     - Byte address. Bits [1:0] are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - fab
     - Transfer type. Bit 1 marks a transfer, bit 0 is not used.
   * - ``ahb_hwrite``
     - in
     - 1
     - fab
     - 1 for a write
   * - ``ahb_hwdata``
     - in
     - 32
     - fab
     - Write data, in the data phase
   * - ``ahb_hready``
     - in
     - 1
     - fab
     - Previous transfer complete on the bus
   * - ``ahb_hrdata``
     - out
     - 32
     - fab
     - Read data in the data phase of a read, 0 in every other cycle
   * - ``ahb_hreadyout``
     - out
     - 1
     - fab
     - Always 1, also in reset
   * - ``ahb_hresp``
     - out
     - 1
     - fab
     - Always 0 (OKAY)

A transfer is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready``
are 1 at a rising edge of ``fab_clk``. Every access is a 32-bit word access,
and the block has no size input.


Detector ingress
================

Symbol groups
-------------

For every group of symbols the detector sends one beat per layer of the
allocation, nu + 1 beats in layer order 0 to nu, with no beat of any other group
between them. Idle cycles (``det_tvalid`` low) may fall between the beats of
a group. A full beat carries S whole symbols (8 for
QPSK, 4 for 16QAM, 2 for 64QAM in lanes 0 to 11, 2 for 256QAM). The last
group of an allocation may be short, with ``det_tkeep`` covering the same
number of whole symbols from lane 0 on every layer. Every allocation starts
at lane 0 of a new beat, and E must be a multiple of Qm (nu + 1). The block
takes the group's symbol count from its layer 0 beat and ignores ``det_tkeep``
of the other layers. You must not send a beat whose ``det_tkeep`` covers no
whole symbol. The block's behaviour for it is not specified.

Acceptance
----------

Every beat that is handshaken is either processed, held inside the block, or
dropped with an error flag. The ingress decides in the cycle after a beat
reaches the head of its skid, from the beat's registered slot and layer, and
an error flag's event follows one cycle after the decision:

#. While a group is open (its layer 0 beat accepted, its last layer not yet
   seen), the next beat must carry the group's slot and the next layer. It is
   accepted whatever the slot state. A layer 0 beat of an ACTIVE slot
   (of any slot, the open group's own included) discards the open group,
   sets ERR[5] and opens a new group, so a detector that abandons a group
   part-way loses only that group. A layer 0 beat of a slot in another state
   is handled as in rule 3 and the open group stays open. Any other beat is
   dropped and sets ERR[5], and the group stays open.
#. With no group open, a beat whose layer is not 0 is dropped and sets ERR[5].
#. A layer 0 beat with no group open is checked against its slot's state.
   IDLE or DRAIN: dropped, ERR[0]. ARMING, WAIT or FILL: held at the head
   until the slot is ACTIVE, and every later beat waits behind it. ACTIVE:
   accepted, and the group opens (and completes at once for one layer).
#. After regroup, LLRs whose codeword index is E or more are dropped and set
   ERR[1]. The beat that reaches E moves the slot to DRAIN.

A beat of a group that starts after the one reaching E is dropped with ERR[1]
if its group began before the slot entered DRAIN, and otherwise as rules 2
and 3 give (ERR[0] for its layer 0 beat, ERR[5] for the others).
Both outcomes are correct, and the soft buffer is unchanged in either.

A beat held for a slot in WAIT waits at the port for as long as the slot
waits for admission, which has no time bound (section Admission). An
accepted beat can also wait inside the block for a soft-buffer unit that a
drain has not yet returned. Neither wait drops or reorders a beat.

``det_tready`` falls when the skid cannot take two more beats, when any bank
queue has fewer than three free entries, when CTRL.ingress_en is 0 and in
core reset. A write of 0 to CTRL.ingress_en drops ``det_tready`` within four
core cycles after the end of the write's data phase. Beats taken before that
are processed.

When the block is idle, its core clock stops, and ``det_tready`` and
``fill_tready`` are 0 while it is stopped. With no commit pending and every
slot IDLE, the readies fall between the 25th and the 40th cycle after the
later of the last cycle in which ``det_tvalid`` or ``fill_tvalid`` was high,
the last drain handshake and the last cycle of a core reset. A beat dropped with an error keeps the clock
running until its error flag is set. A ``det_tvalid`` or ``fill_tvalid``
starts the clock again, so the first beat after an idle stretch is taken one
cycle later than it would be otherwise. A commit starts it too.


Fill
====

A retransmission is filled before it combines. The DMA sends the fill for one
slot as consecutive beats, position 0 first, 16 positions a beat, and marks
the last with ``fill_tlast``. ``fill_tkeep`` is all ones except on the last
beat. Lanes outside ``fill_tkeep`` and positions after the last beat read
zero. A value of -128 is taken as -127. The fill must not cover more than Ncb
positions.

.. list-table::
   :header-rows: 1

   * - Slot state of ``fill_tuser``
     - Outcome
   * - ARMING, WAIT
     - The beat waits at the port, in WAIT with no time bound.
   * - FILL
     - The beat is written. It can wait at the port for a soft-buffer unit
       that a drain has not yet returned.
   * - IDLE, ACTIVE, DRAIN
     - The beat is dropped and sets ERR[2].

After the beat with ``fill_tlast`` the slot moves to ACTIVE once every word of
the fill has entered the bank pipeline. A further fill beat for the slot is
dropped with ERR[2]. Fill beats of one slot must not interleave with those of
another, and fills must be sent in commit order (section Admission).

Waiting for a unit
------------------

The beat at the head of the fill port asks the unit pool for its unit when
that unit is not mapped. It asks in the cycle after it reaches the head, that
is, the cycle after its handshake when the port held no other beat, or else
the cycle after the beat ahead of it was written or dropped. The pool answers
each request in the next cycle, and the fill makes no other request until
the answer has arrived.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Answer to a request in cycle t
     - What follows
   * - Refused in t + 1, no unit free
     - The beat asks again in t + 2, so a waiting beat asks in every second
       cycle.
   * - Served in t + 1
     - The beat is written in t + 2, later only while a drain read keeps a
       word of the beat ahead of it from its bank. The next request of the
       fill is made in t + 3 at the earliest, also when the beat that asked
       was dropped meanwhile.
   * - Not taken in t, because the pool took a request of the detector path
     - The beat asks again in t + 1. The two requesters take turns.

A drain returns a unit in the third cycle after it reads the unit's last row,
and a request answered in the cycle after that return gets it. While its
beats wait at the ports, the drain holds three of them, and it reads the row
of beat b + 3 in the cycle in which the later of the two ports takes beat b.
For example, when the later port takes beat 12 of an allocation in cycle r,
the drain reads the last row of the allocation's first unit in r and returns
the unit in r + 3. A fill beat that first asked in cycle a asks in a, a + 2,
a + 4 and so on. The first of these requests at or after r + 3 is served, and
the beat is written two cycles after it.

The port holds two beats. While it holds two and the first of them waits,
``fill_tready`` is low, and it rises in the cycle after the waiting beat is
written.


Drain to LDPC and spill
=======================

An allocation drains once every write of its last beat has retired. Its drain
sends L positions (Ncb, or the shortened length of a new transmission with
k0 = 0 that does not wrap) in ceil(L / 16) beats with ``tuser`` = slot and
``tlast`` on the last. Filler positions carry +127.

``ldpc_`` and ``spill_`` present the same beat. A port that has taken the
beat drops its valid for it, and the next beat is presented on both ports in
the cycle after the second port has taken it. Either ready may be low for any
time, but it must not wait for a fill or detector beat to be taken (section
Admission). Drains leave one allocation at a time, in the order in which the
allocations' last beats reached the bank side, and beats of two allocations
never interleave. The slot returns to IDLE when both ports have taken its last
beat. The drain returns the slot's soft-buffer units as it passes them, so
the next allocation can write while it runs.


Registers
=========

The registers are on ``fab_clk`` at ``ahb_haddr[7:0]``. A read of an unmapped
address returns 0, and a write to it or to a read-only register has no effect.

.. list-table::
   :header-rows: 1
   :widths: 8 10 44 10 28

   * - Offset
     - Name
     - Fields
     - Access
     - Reset
   * - 0x00
     - STAGE0
     - [30:0] x1 state
     - RW
     - none
   * - 0x04
     - STAGE1
     - [30:0] x2 state
     - RW
     - none
   * - 0x08
     - STAGE2
     - [15:0] E, [28:16] k0, [30:29] nu (layers - 1)
     - RW
     - none
   * - 0x0C
     - STAGE3
     - [12:0] Ncb - 1, [28:16] filler start Fs
     - RW
     - none
   * - 0x10
     - STAGE4
     - [9:0] filler length F, [16:10] cache base (units of 64, bits [16:12]
       give the home unit), [19:17] qm, [20] new transmission
     - RW
     - none
   * - 0x14
     - CMD
     - Write: [4:0] slot, commits the staging words to it. Read: [4:0] slot
       of the last accepted command.
     - RW
     - none
   * - 0x18
     - STATUS
     - [0] commit pending
     - RO
     - 0
   * - 0x1C
     - ERR
     - [5:0] sticky error flags
     - RW1C
     - 0
   * - 0x20
     - BUSY
     - [31:0] slot not IDLE, bit s for slot s
     - RO
     - follows the core
   * - 0x24
     - CTRL
     - [0] ingress enable
     - RW
     - 0x1
   * - 0x28
     - WAITING
     - [31:0] slot waiting for admission, bit s for slot s
     - RO
     - follows the core

Bits not listed read 0 and are ignored on write. The staging registers read
back what was written. They have no reset, and a fabric reset keeps their
values. BUSY and WAITING pass through one synchronizer per bit, so they show
the slot states two to three ``fab_clk`` cycles late. A slot in WAIT reads
busy in BUSY. A read whose address phase is in the data phase of a write to
the same register returns the new value (a write dropped with ERR[4] leaves
the old one). In the respin, CTRL[1] forces a new transmission for every
later commit (reset 0). In the base revision it reads 0.

The fields follow the definitions of the specification. Software must keep
them in range: qm 1 to 4, E a multiple of Qm (nu + 1) and below 65,536,
1 <= Ncb <= 8,192, Fs + F <= Ncb with F < Ncb and F <= 1,023, k0 < Ncb. The
block does not check these rules, and a context that breaks one has no
specified outcome. The cache base may take any value, and busy slots may
have overlapping home ranges (section Admission).

Commit
------

#. Wait until STATUS[0] reads 0.
#. Write STAGE0 to STAGE4, in any order.
#. Write the slot number to CMD. STATUS[0] reads 1 from the data phase of
   this write.
#. Wait until STATUS[0] reads 0. The core has then taken the commit. BUSY
   shows the slot busy, unless the commit was dropped for a busy slot. A
   dropped commit has set ERR[3] by the time STATUS[0] reads 0.
#. For a retransmission, start the fill. Then send the detector beats. Both
   must keep the order rules of section Admission.

STATUS[0] is 1 while the command waits to raise its request, while the
request is raised, and while the core's acknowledge has not yet fallen. After
a fabric reset the command waits until the acknowledge of any handshake that
the reset cut reads 0 and six ``fab_clk`` cycles have passed since the
release, so a stale acknowledge cannot complete it. Step 4 covers this wait.

The DMA and the detector must not send beats for the slot before step 4 is
complete, because a beat for an IDLE slot is dropped. Beats sent after it
wait while the slot is ARMING, WAIT or FILL. The slot stays in ARMING for at
most 64 ``core_clk`` cycles after the core takes the commit and then enters
WAIT, where it stays until it is admitted. WAIT has no time bound, and
WAITING shows it.

You may commit an allocation to any IDLE slot at any time, for example one
code block ahead of the one that the detector is sending.

Admission
---------

The soft buffer is divided into 32 units of four rows, 256 positions each.
An allocation needs units(L) = ceil(L / 256) of them, and it takes them only
after it is admitted. Slots are admitted one at a time in commit order. The
slot at the head is admitted once its units(L) and those of every admitted
allocation that has not yet entered DRAIN add up to at most 32. An allocation
stops counting when it enters DRAIN, because its drain then returns every
unit without further input.

At admission the allocation takes every free unit of its home range, the
units(L) units upward from the home unit (cache base / 4), modulo 32. It
takes any other unit as it first writes it. Where its units go has no effect
on the soft values or the drain, only on the time that a group can wait for
a unit.

A beat or fill beat of a waiting slot holds back the beats behind it, so
you must keep these rules, or the ports can wait forever:

- Before you send a detector beat of an allocation, that allocation and
  every allocation committed before it whose detector beats you have not all
  sent must count at most 32 units together. A count of ceil(Ncb / 256) for
  an allocation is always safe. For example, after A and C of 16 units each
  and B of 8, committed in that order, you must not send a beat of B before
  the last beat of A or of C.
- Fills must be sent in commit order. A fill beat needs no unit count beyond
  that.
- ``ldpc_tready`` and ``spill_tready`` must never wait for a fill or
  detector beat to be taken, because a fill or beat can wait for a unit that
  only a drain returns.

It follows that allocations whose beats you interleave must fit in 32 units
together. A small code block still takes whole units (Ncb of 300 takes two,
512 positions), so at most 16 such code blocks can be interleaved.
Allocations sent one after another have no such limit.


Error flags
===========

Each flag is set by its event and stays set until software writes 1 to it. A
write of 1 in the same cycle as a new event on the same flag leaves the flag
set. A core event reaches ERR within about eight ``fab_clk`` cycles, and every
event sets its flag however close the events come.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Bit
     - Name
     - Set by
   * - 0
     - beat state
     - A layer 0 beat with no group open for a slot in IDLE or DRAIN
   * - 1
     - beyond E
     - An LLR whose codeword index is E or more
   * - 2
     - fill state
     - A fill beat for a slot in IDLE, ACTIVE or DRAIN, or after the
       slot's ``fill_tlast``
   * - 3
     - commit busy
     - A commit for a slot that is not IDLE. The commit is dropped, and
       STATUS[0] still clears.
   * - 4
     - stage while pending
     - A write to STAGE0 to STAGE4 or CMD while STATUS[0] is 1. The write
       is dropped.
   * - 5
     - layer sequence
     - A beat that breaks the order of symbol groups

Every dropped beat, LLR, fill beat, commit or write leaves the soft buffer and
the slot states as they were.


Resets
======

Each reset pin passes through a two-flop synchronizer on its own clock. The
internal reset asserts at the second or third rising edge after the pin
falls, and releases at the second rising edge after the pin rises (the third
if the pin rises within the setup window of an edge). The first cycle after a
reset is the cycle that starts at that release edge. From the cycle the
internal reset asserts until it releases, every ready and valid of the ports
behind it is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Core reset alone
     - Fabric reset alone
   * - ``det_tready``, ``fill_tready``
     - 0 in reset. Rise within four cycles after release (ingress subject to
       CTRL).
     - Not affected. Ingress stays enabled, since CTRL resets to 1.
   * - ``ldpc_tvalid``, ``spill_tvalid``
     - 0 in reset. A drain in progress is abandoned without ``tlast``, and the
       receiver must discard the partial code block.
     - Not affected
   * - Slots, queues, pipelines, soft buffer
     - Slots IDLE, queues and pipelines empty, every unit free and no slot
       waiting for admission, every valid bit cleared, so the whole buffer
       reads zero. A fill in progress is abandoned.
     - Not affected
   * - AHB
     - Not affected. HREADYOUT stays 1 and accesses complete.
     - HREADYOUT is 1 and HRESP OKAY. A CMD whose data phase is in reset
       is ignored. A write to CTRL or a staging register whose data phase is
       in reset still takes effect, and reads return the register's value,
       so do not access the block while its fabric reset is asserted. An
       access whose address phase is in the first cycle after release
       completes normally.
   * - Registers
     - Keep their values. BUSY and WAITING show 0 within three ``fab_clk``
       cycles after the core reset asserts.
     - STATUS and ERR cleared, CTRL = 0x1. CMD and the staging registers
       keep their values (a CMD read returns the last slot written).
   * - Error flags
     - Neither set nor cleared by the reset. Core events in the last few
       cycles before it may be lost.
     - Cleared. Core events during the reset are lost.
   * - Commit in flight
     - Completes. If the core had not acknowledged it before the reset, it
       arms the slot after release with the staged values, and the slot
       waits for admission as usual. If it had, the slot is IDLE after the
       reset. Read BUSY to find out.
     - Taken by the core or not, depending on how far the handshake got. Read
       BUSY to find out. A CMD whose data phase falls in the reset is
       ignored. A CMD written after release waits, with STATUS[0] = 1, until
       the earlier acknowledge has fallen and six ``fab_clk`` cycles have
       passed since the release.

At power-up neither domain has been reset. Assert both resets together, with
both clocks running, for at least six ``fab_clk`` cycles (14 ``core_clk``
cycles), then release them in either order. That covers the three edges that
each synchronizer can take to assert, the clearing of the fabric's commit
request and its two-flop path into the core. If the core is released while
the fabric domain has not been reset, the core can take a commit from the
random state of the request and staging flops.

In shift mode (``test_mode`` = 1) the synchronizers are bypassed and the pins
reset the logic directly.


Latency
=======

Let c0 be the cycle of the handshake of the beat that completes the last
symbol group of an allocation. The last write of that group happens in cycle
c(nu + 8) at most, without contention (as defined in the specification,
section Sizes and margins), so four layers are written by c11, 12 cycles
counting c0. With no other drain in progress and ``ldpc_tready`` and
``spill_tready`` high, the allocation's first drain beat becomes valid on both
ports in exactly the third cycle after the cycle of the last write (c14 for
c11).

The testbench measures

    latency_cycles = (cycle in which ``ldpc_tvalid`` first rises for the
    allocation) - (cycle of the completing handshake) - 2,

which is the number of cycles from c0 to the last write inclusive. The bound
is 13. The specification states how the busiest bank's load extends it.

The bound also needs every soft-buffer unit that the group writes to be
mapped when the group arrives. That is the case for a unit that was free
when the allocation was admitted, and for one that a drain returned at least
40 cycles before the group's first beat reached the address pipeline's P2
stage (specification, section Pipeline). A group that writes a unit still
held by another allocation, or returned later, waits about four cycles more
for each such unit. This wait counts as contention.


Throughput
==========

``det_tready`` can stay high for one beat a cycle. A one-layer QPSK stream
keeps one beat a cycle, 16 LLRs. Streams of the other modulations are limited
by bank load. In the testbench's peak run a four-layer 16QAM stream took 14.70
LLRs a cycle and a two-layer 256QAM stream 13.50. No general figure exists for
64QAM, whose full beats carry 12 LLRs. A drain beat a cycle leaves while both
readies are high.

The testbench's workload is one OFDM symbol of a 16-layer, 273-PRB cell. Users
of one to four layers (drawn evenly) share the 16 layers. In each layer group
91 PRBs go to small users of 2 to 16 PRBs and 182 to large users of at least
24 PRBs. Each user draws a modulation evenly from QPSK to 256QAM and a code
rate from that modulation's MCS range, and its transport block is segmented
as in TS 38.212, section 5.2.2. A slot has 12 data symbols, so the symbol
carries about a twelfth of each user's code blocks. Every tenth code block is
a retransmission with rv2, filled before its beats, and Ncb is limited to
8,192. Software commits one allocation ahead, with home ranges on a ring. On
this workload the block takes at least 10 LLRs a cycle on every frozen plan,
10.43 on the lowest of the nine.

The average rate needs the next allocation to write while the one in front
drains. You get it when software commits one allocation ahead of the one that
the detector is sending and gives successive allocations successive home
ranges, as a ring over the 32 units (cache base advancing by 4 units(L) a
time, modulo 128). A full-size code block is then admitted as the one in front
enters DRAIN and takes each unit as that drain returns it. The testbench's
workload drives the block in this way.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Two LLRs for one soft value in one beat
     - Added in lane order, lower lane first, each addition saturating.
   * - Two LLRs for one soft value in different beats
     - Added in codeword order, earlier beat first.
   * - An LLR for a word that is in a queue, in CB or in WR
     - Merged into the queued entry or forwarded. The stored result equals
       adding every LLR one at a time in codeword order.
   * - Drain and queue at one bank read port
     - The drain reads first. Queued entries belong to other allocations and
       wait, and the drain sees every write of its own allocation. The order
       between them is free.
   * - Fill and queue at one bank read port
     - They always belong to different slots, so the order is free. Both make
       progress.
   * - Fill and drain at one bank read port
     - The drain reads first.
   * - Context read and scrambling write-back of one slot
     - Forwarded. Every beat descrambles from the state left by the previous
       beat of its slot.
   * - Commit and ingress at the context macros
     - The commit takes one write cycle while the ingress pipeline holds. The
       order is free, since the armed slot has no beat in flight.
   * - Valid-bit clear of a granted unit and writes of other slots
     - A unit is granted only after the drain of its previous holder has
       passed it, so no write to it is in flight. The order is free.
   * - Slots waiting for admission
     - Admitted one at a time, in commit order.
   * - Two allocations asking for units at once
     - Served one a cycle. Every allocation gets its units, in no specified
       order, and the soft values and drains do not depend on which it
       gets.
   * - Commit while another is pending
     - Dropped, ERR[4]. The pending commit is not affected.
   * - Commit for a slot that is not IDLE
     - Dropped, ERR[3]. STATUS[0] clears as usual.
   * - Staging write while a commit is pending
     - Dropped, ERR[4].
   * - Ingress beat, fill beat and commit against the slot state
     - As given in the sections Detector ingress, Fill and Error flags.
   * - Beat out of layer order or of another group
     - Dropped, ERR[5]. The open group stays open, except that a layer 0
       beat of an ACTIVE slot discards it and opens a new group (ERR[5]).
   * - Two allocations ready to drain
     - In the order in which their last beats reached the bank side.
   * - ``ldpc_`` and ``spill_`` taking a beat in different cycles
     - The port that took it drops valid, and the other keeps it. The next
       beat waits for both.
   * - ERR write of 1 and a new event on the same flag
     - The flag stays set.
   * - CTRL.ingress_en written to 0 in mid-group
     - The group stays open and completes when ingress is enabled again.
   * - Core reset or fabric reset alone
     - As given in the section Resets.
