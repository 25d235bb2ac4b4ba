Cycle model of the unit map and the lane register
=================================================

``model/murphi/unit_map.m`` holds the path from the unit table to the bank
writes one clock cycle at a time: the read of the table in P2, the map
register in front of P3, the lane register's two buffers, its request to the
pool, the pool's request register and answer, and the grants and returns
that change the table. One rule of the model is one core cycle. Software, the
detector, the fill and the drain act between cycles, at any cycle boundary.
``make model`` checks it beside the other Murphi models, and ``make
model-faults`` checks its twelve planted faults. The unit pool model (record
Model checking of the slot protocol, the write path and the unit pool) stays
the protocol model. It takes a unit in one step and cannot show a beat
that read the table before a grant, which is what this model is for.

The model has 2 slots, 3 units and 2 lanes, and an allocation has a units(L)
of 1 or 2 and sends 3 beats. Two allocations of 2 units do not fit
together, so the second one is admitted only when the first one enters
DRAIN, and its second request can be refused until that drain returns a
unit. Slots
and units are both scalarsets.

What is modelled
----------------

.. table:: State held by the model

   ====================  ====================================================
   Part                  Contents
   ====================  ====================================================
   Slots                 state (IDLE, WAIT, FILL, ACTIVE, DRAIN), units(L),
                         transmission type until admission, beats not sent
   Unit table            held bit, slot and logical unit of each unit
   Admission             queue of slots in WAIT, the registered head flag
   Port                  one detector beat waiting for P2
   P2                    the beat, whose map is read from the table
   P3                    the beat and its map register, one mapped bit and
                         unit for each logical unit that its lanes use
   Lane register         held beat and skid, each lane with its mapped bit,
                         unit and pending bit, the asked flag, the advance
                         flop and the registered allocation end
   Pool                  the request register (lane or fill), the turn flag,
                         the answer register (lane, fill or background)
   Fill                  slot, next logical unit, its asked flag
   Drain                 slot, next logical unit, the unit being returned
   Wait counter          cycles the held beat has waited with a unit free
   ====================  ====================================================

Each clock rule follows the RTL's order inside the cycle. The pool admits
the queue head and grants it units, then serves its request register (a hit
answers with the held unit, a miss takes a free unit that the admission
left, and no free unit refuses), or makes one background grant when nothing
is held or asked. The map in front of P3 adds the answer registered in the
previous cycle for its slot. The beat that leaves P3 on ``adv`` takes that
map, the held beat issues the writes of its mapped lanes, and the answer
maps every unmapped lane of its slot and logical unit in both buffers.
The beats then move (held, skid, P3, P2 and the port) as the lane
register's load and skid logic says. P2's beat reads the table before the
cycle's grants are written, and the advance flop is registered from the
next state of both buffers. A unit that the drain has passed returns at the
end of the next cycle, unless a grant of that cycle picked it.

The lane register asks for the lowest unmapped lane of the held beat, then
of the skid, and not while its answer is due or the pool holds its request.
The fill asks for the unit of its next logical unit when the table has none
and it is not waiting for an answer, and writes the unit once the table has
one. The two requesters take turns when both ask.

Abstractions
------------

Data that no property reads is left out. These reductions keep every
behaviour of the RTL that a property can see:

* LLRs, rows, words, banks, valid bits, descrambling and the bank pipeline
  are left out. Each lane stands for a write group and carries only its
  logical unit. The write arbiter takes every mapped group of the held beat
  or none in a cycle.
* The map register holds only the logical units that the beat's lanes use.
  The RTL holds all 32, and no lane reads the others.
* A grant takes any free unit, which covers the home unit and the lowest
  free unit. The table, the answer and the drain name only held units, a
  lane or map entry names a unit only once a lookup or an answer found it
  held, and a unit returns only from a slot with no beats left. A free unit
  is then referenced nowhere, so all free units are interchangeable under
  the unit symmetry and the model takes the first one. This is argued, not
  checked by an invariant of its own. The admission grant takes a
  free unit for any subset of the admitted slot's logical units, which covers
  every home range and which of its units are held.
* Background grants go to the lowest unmapped logical unit of any slot in
  FILL or ACTIVE, in every cycle in which the pool has no request held and
  neither requester asks. The RTL's cursor visits one such slot at a time in
  admission order.
* ARMING is merged into WAIT, and the front pipeline's stall (the context
  write during arming) can come in any cycle in which a slot is in WAIT.
* The detector offers beats of slots in FILL or ACTIVE in any order. Both
  slots are then admitted, so the detector rule cannot come into play. A
  beat of a slot in FILL waits at the port.
* The fill writes one word a unit. The drain passes the logical units in
  order and returns each unit at the next clock edge, which is earlier than
  the RTL's third cycle after the read of its last row. The drain fence and
  the ports are not modelled.
* There is no core reset, because it only returns the model to its start
  state.

Properties
----------

Every property below was seen to fail once, on the planted fault in the
last column.

.. table:: Properties and the fault that shows each one

   ==================================================  ======================  ===============================
   Property                                            Checked                 Fails with
   ==================================================  ======================  ===============================
   A beat leaves P3 with a unit that its slot does     as the beat leaves P3   ``BUG_P3_ANY_SLOT``
   not hold
   A write goes to a unit that its slot does not hold  at each write issued    ``BUG_LANE_ANY_SLOT``
   Unit granted while held                             at each grant           ``BUG_RETURN_FREES_EARLY``
   A slot holds each logical unit at most once         invariant               ``BUG_TABLE_WRITE_LATE``,
                                                                               ``BUG_HIT_GRANTS``
   An answer names the unit that the table holds for   invariant               ``BUG_ADMIT_SHARES_FREE``
   it
   Every grant reaches the beats that wait for it      invariant               ``BUG_NO_P3_ANSWER``,
                                                                               ``BUG_ANSWER_ONE_LANE``
   A requester that waits has its request or answer    invariant               ``BUG_REFUSAL_KEEPS_ASKED``
   in flight
   A held beat waits too long with a unit free         each cycle              ``BUG_SKID_FIRST``
   An IDLE slot holds no unit                          invariant               ``BUG_GRANT_TO_DRAIN``
   A beat overwrites the skid                          each cycle              ``BUG_NO_BACKPRESSURE``
   ==================================================  ======================  ===============================

The first three are the property that every beat leaving P3 has the unit
that its allocation was granted, from the map's side, the write's side and
the grant's side. The fourth and fifth say that no unit is mapped twice. A
grant is lost if an unmapped lane of P3 or of the lane register misses a
pair that the table holds while no answer announces it (sixth), or if a
requester waits for an answer that never comes (seventh).

Murphi cannot state that a beat never waits forever, so the model counts
the cycles in which the held beat has an unmapped lane while the table has
a free unit. The count restarts when one of its lanes is mapped or the beat
leaves, and it may reach ``WAIT_BOUND``, 5 cycles. Rumur's default deadlock
check also runs.

Results
-------

.. table:: Runs (4 threads, beside other jobs at a load average of 10 to 20)

   =========  ===========================================  ==========  =====  =======  ============================
   Run        Model                                        States      Time   Memory   Result
   =========  ===========================================  ==========  =====  =======  ============================
   map1       2 beats, background grants to any unmapped   1,072,150   30 s   63 MiB   an answer names the unit
              logical unit, stall in any cycle, returns                                that the table holds for it
              between cycles, ``WAIT_BOUND`` at 6
   map2       map1 with the return in the clock rule,      2,154,588   69 s   119 MiB  No error found
              three cycles after the drain passes a unit
   map3       map2 with 3 beats                            13,419,708  408 s  907 MiB  No error found
   map4       3 beats, background grants to the lowest     5,110,528   163 s  392 MiB  No error found
              unmapped unit, return at the next edge,
              stall while a slot waits, as in ``make
              model``
   map4-b4    map4 with ``WAIT_BOUND`` at 4                2,833,805   62 s   220 MiB  a held beat waits too long
                                                                                       with a unit free
   =========  ===========================================  ==========  =====  =======  ============================

Memory is the largest resident set reported by ``/usr/bin/time``. map4 is
``make build/model/unit_map.ok``, which took 177 s with the generation and
the compile. The whole ``make model`` took 484 s from a clean model build in
that session, at a load average of 11 to 15, against 299 s for run pool3-d.
Its other models took about as long as in their own records (unit_pool3
195 s), so the new model adds about three minutes. map3 was too slow for
``make model``, and map4 reaches 3 beats by confining the stall to the
cycles in which a slot waits and by returning units at the next edge. The
first keeps every stall that the RTL can make, and the second only adds
returns earlier than the RTL's.

map1 was a modelling error. The drain's return was an event between cycles,
so a unit of a slot that had just entered DRAIN could be returned at the
same boundary as a background grant to it in the slot's last ACTIVE cycle.
The answer then named a unit that the table no longer held. In the RTL the
drain starts behind its fence and returns a unit three cycles after the
read of its last row, long after the answer. The return was moved into the
clock rule, and map2 found no error.

Apart from map1, no run of the unmutated model found a counterexample, so
there is no design finding and no new testbench case. Two behaviours of the RTL that
the runs confirm are worth knowing:

* The admission grants are not announced, and no beat misses them, because
  a slot's first beat reads the table in P2 only after its admission.
* The lane register asks for a pair that is already held. It forms its
  request from the lanes before the cycle's answer is applied, so in the
  cycle in which a background grant for that pair is announced it asks
  again, and the request hits. ``BUG_HIT_GRANTS`` maps a unit twice after
  25,403 states (run map4-faults), which shows that such requests happen.

map4-b4 shows that the bound of 5 is reached. The held beat has lanes for
logical units 0 and 1. A background grant for unit 0 is announced in the
cycle in which the lane register asks for unit 0, so that request hits and
holds the next one for two cycles. The fill then takes its turn before the
request for unit 1, so the held beat counts five cycles with a unit free
between the mapping of its first lane and that of its second. The specification puts about four cycles on a
request and its answer, and this case adds the hit and the fill's turn.

Planted faults
--------------

Each fault is a constant in the model, which ``make model-faults`` flips.

.. table:: Planted faults (``make -f model/model.mk model-faults``, run map4-faults)

   ===========================  ======================================================  ==================================================  =========
   Fault                        Change                                                  Error reported                                      States
   ===========================  ======================================================  ==================================================  =========
   ``BUG_NO_P3_ANSWER``         the map in front of P3 does not take announced grants   every grant reaches the beats that wait for it      6,601
   ``BUG_P3_ANY_SLOT``          that map takes the grants of every slot                 a beat leaves P3 with a unit that its slot does     1,210
                                                                                        not hold
   ``BUG_LANE_ANY_SLOT``        the lane register takes the answers of every slot       a write goes to a unit that its slot does not hold  36,283
   ``BUG_TABLE_WRITE_LATE``     a grant reaches the table a cycle late, and neither     a slot holds each logical unit at most once         357
                                the P2 read nor the pool's lookups see it meanwhile
   ``BUG_ADMIT_SHARES_FREE``    a request may take a unit granted at admission in the   an answer names the unit that the table holds for   11,216
                                same cycle                                              it
   ``BUG_HIT_GRANTS``           a request for a held pair is granted a new unit         a slot holds each logical unit at most once         25,403
   ``BUG_REFUSAL_KEEPS_ASKED``  a refused lane register does not ask again              a requester that waits has its request or answer    3,641,435
                                                                                        in flight
   ``BUG_SKID_FIRST``           the lane register asks for the skid before the held     a held beat waits too long with a unit free         3,889,901
                                beat
   ``BUG_GRANT_TO_DRAIN``       background grants also go to slots in DRAIN             an IDLE slot holds no unit                          660,937
   ``BUG_NO_BACKPRESSURE``      ``adv`` ignores the lane register                       a beat overwrites the skid                          62,178
   ``BUG_RETURN_FREES_EARLY``   a unit counts as free in the cycle of its return        unit granted while held                             2,817,554
   ``BUG_ANSWER_ONE_LANE``      an answer maps only the first matching lane of a beat   every grant reaches the beats that wait for it      5,681
   ===========================  ======================================================  ==================================================  =========

``BUG_NO_P3_ANSWER`` and ``BUG_TABLE_WRITE_LATE`` are the two hazards
between a read in P2 and a grant in flight. The first drops the merge that
the map register makes while its beat sits in P3, and the second drops the
same-edge table write that lets the P2 read and the pool's lookups see a
grant in the next cycle. ``BUG_ANSWER_ONE_LANE`` needs two lanes waiting
for one unit, and ``BUG_RETURN_FREES_EARLY`` a grant racing a return. The
states are those explored when the error was found, a count that moves from
run to run with four threads. The whole ``model-faults`` list of 27 variants
took 658 s in run map4-faults.

What was not checked
--------------------

* More than 2 slots, 3 units, 2 lanes, 3 beats or a units(L) of 2. Four
  units or 3 logical units were not run.
* The home unit rule and the background cursor's order, which the unit
  pool model checks at two slots, and the admission count's effect on the
  detector rule.
* The fill's own wait. The counter covers only the held beat of the lane
  register.
* The bank pipeline, the drain fence and the timing of the drain's
  reads, which the write path and unit pool models cover in their own
  ways.
* The core reset, and every error flag.
* Liveness beyond the counter and the deadlock check. Rumur's liveness
  properties were not tried.
