Layer 0 beat held through a fill
================================

The interface specification (section Acceptance, rule 3) holds a layer 0
beat with no group open for a slot in ARMING, WAIT or FILL until the slot is
ACTIVE, and every later beat waits behind it. The bench held such beats only
for slots that were still arming. The backpressure run now ends with a phase
in which the slot is in FILL, a retransmission whose fill is under way.

The phase
---------

Two allocations are committed with the fill port held back:

- A new transmission of one QPSK layer, Ncb 256 and four beats, home unit 0.
  It is committed first and is ACTIVE when its beats arrive.
- A retransmission of two QPSK layers, Ncb 4,096 (16 units), E 800 and k0
  2,048, home unit 1. Its fill has 256 beats.

The fill is let in for eight beats, which puts the retransmission in FILL,
and then paused. The first group of the retransmission (layers 0 and 1) is
offered, followed by the four beats of the other slot. After 300 cycles the
fill is resumed, and the rest of the retransmission's groups follow once its
fill has been sent.

A held beat is handshaken and held inside the block (section Acceptance,
every beat that is handshaken is processed, held or dropped), and
``det_tready`` falls only when the skid is short of room. The phase
therefore requires that the port stops, not that the held beat itself is
refused. The checks are:

- The number of detector beats taken is the same 100 and 300 cycles into
  the pause, and smaller than the six offered.
- ``det_tready`` is 0 in each of the last 200 cycles of the pause.
- The other slot has not started to drain, and ERR reads 0, during the
  pause.
- No further detector beat is taken, and the other slot does not drain,
  before the cycle in which the fill's last beat is taken.
- Both drains match the reference model, and ERR reads 0 at the end.

The held group covers positions 2,048 to 2,847, past the eight beats of the
fill, so a group written before the fill reaches it is overwritten and the
drain shows it.

Results on the RTL
------------------

The bench was built from ``tb/harq_tb.f`` by ``scripts/run_bench.sh`` and
run with ``--test backpressure`` at the default seed and at seeds 1 to 5.

=======  ======  ============  ===============  ===============  ===============
Seed     Result  Beats taken   Fill's last      Next detector    Other slot's
                 in the pause  beat taken       beat taken       first drain
=======  ======  ============  ===============  ===============  ===============
default  pass    4 of 6        21,903           21,910           21,923
1        pass    4 of 6        21,740           21,747           21,760
2        pass    4 of 6        22,437           22,444           22,457
3        pass    4 of 6        22,240           22,247           22,260
4        pass    4 of 6        22,503           22,510           22,523
5        pass    4 of 6        21,992           21,999           22,012
=======  ======  ============  ===============  ===============  ===============

Cycles are core cycles of the run.

At every seed four of the six beats are taken before the port stops (both
layers of the held group and the first two beats of the other slot). The
next beat is taken seven cycles after the fill's last beat. The backpressure run
took 3.4 s at the default seed, against 3.1 s before the phase, on a
shared machine.

The whole default bench (``scripts/run_bench.sh --out build/bench``) then
passed 12 of 12, with 10.80 LLRs a cycle over 27,175 cycles, a peak of
16.00 and a latency of 13, as before.

A copy that does not hold the beat
----------------------------------

``harq_regroup.sv`` was changed in a copy of ``rtl/`` in ``build/scratch``,
kept out of the repository, in two ways, each behind a plusarg:

- ``+bad_fill_active`` takes a slot in FILL as ACTIVE, so the beat is
  accepted at once.
- ``+bad_fill_drop`` removes FILL from the states that hold a beat, so the
  beat is dropped with ERR[0].

Both copies already fail in earlier phases of the backpressure run (the
first copy in the first phase, fill beside a full-length drain, at
position 100 of a retransmission, the second on the watchdog). To see the
new phase fail, the change was enabled only from the 44th commit of the run,
the first of the new phase (``+bad_from=43``), and the copy was built without
C++ optimization. Without a plusarg the copy passes the
backpressure run with the same cycles as the RTL.

The first copy takes all six beats and drains the other slot during the
pause. The fill then overwrites the held group, and the drain shows the fill
value where the sum saturates::

  [19335000] ERROR det_tready 1 with a layer 0 beat held for a slot in FILL, 6 beats taken
  [19335000] ERROR 6 detector beats taken 100 cycles into the pause and 6 after 300, expected the port to stop
  [19335000] ERROR slot 10 drained from cycle 21305 behind a beat held for slot 11 in FILL
  [19622000] ERROR slot 10 drained from 21305, before the fill's last beat in 21704
  [19792000] ERROR ldpc alloc 45 position 2048: 98, expected 127 (alloc 45 slot 11 Qm 2 layers 2 E 800 Ncb 4096 F 0@227 k0 2048 base 4 retx)

The second copy drops the layer 0 beat with ERR[0] and the layer 1 beat
with ERR[5]. The retransmission never completes, so the run ends on the
watchdog::

  [19335000] ERROR slot 10 drained from cycle 21304 behind a beat held for slot 11 in FILL
  [19393000] ERROR ERR 100001 after a layer 0 beat held for a slot in FILL, expected 000000
  [90401000] ERROR watchdog after 100001 core cycles

Not covered
-----------

The phase holds the beat in FILL only. A beat held for a slot in WAIT
behind a fill in progress, and a held beat behind a stray beat of another
slot, have no case. The phase was not run in the simulator named in the
tools folder, nor at gate level.
