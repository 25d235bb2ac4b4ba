Stray detector beats
====================

This is an RTL change to the acceptance of detector beats in the layer
buffer. Interface specification, section Acceptance, holds or drops a beat by
its slot state only when it is a layer 0 beat. A beat that continues the open
group is accepted in any state, and every other beat is dropped with ERR[5].

Cause
-----

In ``harq_regroup`` the state checks took no account of the layer.
``drop_state`` (ERR[0]) dropped a beat of any layer whose slot was IDLE or
DRAIN, ``tag_hold`` held a beat of any layer whose slot was ARMING, WAIT or
FILL, and ``extend`` took the next layer of the open group only while its slot
was ACTIVE. Three faults followed:

- A layer 1 beat of an IDLE or DRAIN slot set ERR[0] instead of ERR[5].
- A layer 1 beat of a slot in WAIT was held at the head of the port. When the
  slot waited for the units of the allocation whose beats queued behind it,
  that allocation never reached DRAIN and the port stopped for good.
- A group begun while its slot was ACTIVE, past E, lost its later layers to
  ERR[0] once the slot entered DRAIN, where ERR[1] was due.

Fix
---

``drop_state`` and ``tag_hold`` now require ``tag_first``, ``extend`` no
longer requires ``tag_active``, and ``drop_sequence`` drops every beat that is
neither layer 0 nor the next layer of the open group, in any slot state. The
rest of the regroup, the lane map included, is unchanged.

The errors run gained a phase of stray beats ahead of its other phases:

- one layer 1 beat of slot 2 right after reset, ERR 0x20 expected;
- a layer 1 beat of an IDLE slot between the layer 0 and layer 1 beats of
  another slot's two-layer group, ERR 0x20;
- a layer 1 beat of a slot in DRAIN, its drain held by ``ldpc_tready`` low,
  ERR 0x20;
- slot A (four QPSK layers, new transmission, Ncb 4,096, E of three full
  groups), then a fourth group whose layer 0 beat follows at once and whose
  layer 1 beat is sent 40 cycles later, once A drains, ERR 0x02;
- X (QPSK, two layers, E 64, Ncb 8,192 at rv2, 32 units) admitted and Y
  (Ncb 512) committed behind it in WAIT, with a layer 1 beat of Y ahead of
  X's four beats and, in a second case, between X's layer 0 and layer 1
  beats. X must drain within 2,000 cycles, Y must then read 0 in WAITING and
  drain within 500 cycles, and ERR must read 0x20. The run stops at the first
  of these that misses its bound, since the port is then stuck.

Results
-------

The errors run at the default seed, before the change (the bench cases on
the old RTL) and after it:

====================================================  ==============  ============
Case                                                  Before          After
====================================================  ==============  ============
Layer 1 of an IDLE slot after reset                   ERR 0x01        ERR 0x20
Layer 1 of an IDLE slot inside another group          ERR 0x01        ERR 0x20
Layer 1 of a slot in DRAIN                            ERR 0x01        ERR 0x20
Group past E continued in DRAIN                       ERR 0x01        ERR 0x02
Layer 1 of Y ahead of X's beats                       stuck, 3 of 4   X drained in
                                                      beats taken     529 cycles
Layer 1 of Y inside X's group                         not reached     X drained in
                                                                      529 cycles
Errors run                                            BENCH FAIL      BENCH PASS
====================================================  ==============  ============

Lines from the log before the change::

   [91000] ERROR ERR 000001 after a layer 1 beat of an idle slot after reset, expected 100000
   [659000] ERROR ERR 000001 after a group past E begun before DRAIN, expected 000010
   [2604000] ERROR alloc 4 slot 3 Qm 2 layers 2 E 64 Ncb 8192 F 64@2496 k0 4096 base 0  new
     not drained 2000 cycles after its beats were queued, 3 of its detector beats taken, det_tready 0

After the change Y drained 20 cycles after its admission in both cases. The
whole default bench then passed, 12 of 12, with workload at 10.81 LLRs a
cycle over 27,166 cycles, peak 16.00 and latency 12. It was run as four
invocations of ``scripts/run_bench.sh`` on one build, three tests each.

The second case of X and Y was not reached before the change, because the
run stops at the first stuck port. Other seeds were not run.

Commits
-------

- ``8f3920b`` bench cases of the stray beats
- ``2fbba8a`` X started at rv2, so that it counts 32 units (at rv0 its short
  E shortened the drain to one unit and Y never waited)
- ``dd5564d`` the change to ``harq_regroup``
