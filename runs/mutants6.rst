Mutants: tests for survivors 92 and 107
=======================================

Survivors 92 and 107 of the base revision's mutant check change only the
cycles in which the fill asks the unit pool for a unit. The earlier record
(Mutants: proofs for the base's survivors, and the bench over seeds) left
both without a test, because the specifications did not say when a waiting
fill asks. The interface specification now states that rule (section Fill,
Waiting for a unit), and two new phases at the end of the backpressure run
hold the fill to it at the ports. Each phase fails on its mutant, and the
RTL passes at the default seed and at seeds 1 to 10. The RTL is still that
of ``82a77ba``, and nothing in ``rtl/`` was changed. The new case of the
errors run found that a fill beat sent right behind ``fill_tlast`` is
written when its unit is mapped, which the interface forbids.

The request rule
----------------

The fill's flag ``asked`` is set when the pool takes the fill's request and
cleared by the answer or the refusal. The pool holds one request, serves or
refuses it in the next cycle and announces the answer in the cycle after
that. For a request taken in cycle t this gives:

====================================  ==========================================
Outcome                               Next request of the fill
====================================  ==========================================
refused in t + 1                      t + 2
served in t + 1 (beat written t + 2)  t + 3 at the earliest, also when the beat
                                      that asked was dropped in t + 1
not taken in t, the lane register's   t + 1
request taken instead
====================================  ==========================================

A drain returns a unit in the third cycle after it reads the unit's last row,
and the pool frees it at the end of that cycle. With the drain's beats
waiting at its ports, the read of beat b + 3 is issued in the cycle in which
the later port takes beat b. So when the later port takes beat 16u + 12 in
cycle r, unit u of that allocation serves a request made in r + 3 or later.

Mutant 107 holds ``asked`` at 0, so a waiting fill asks in every cycle
instead of every second one. Mutant 92 sets ``answer_fill`` on every served
request, the lane register's included, so a lane answer in t + 1 clears the
flag of a fill request taken in t. When that request is served in t + 1 and
its beat is dropped in the same cycle, the next beat asks in t + 2 instead of
t + 3.

Phase for survivor 107
----------------------

The backpressure run ends with a full-size block whose drain is held, and a
retransmission whose fill of 1,024 positions waits behind it. The fill is
held back until its slot is admitted, so the first beat of each unit asks in
the cycle after its handshake. The port then holds two beats and stops.
``ldpc_tready`` is raised for single cycles (``spill_tready`` stays high), up
to beat 16u + 11, and then once more for beat 16u + 12 at a chosen cycle.
The bench requires the beat behind the two waiting ones in the exact cycle
that the rule gives. In rounds 1 and 3 the unit becomes free two cycles after
a request, where a fill that asks every cycle takes it a cycle sooner.

Cycles at the default seed, counted from the handshake of beat 16u + 12 at
the ldpc port:

=====  ====================  ===========  ===========  ===================
Unit   First request         Rule         RTL          Mutant 107
=====  ====================  ===========  ===========  ===================
0      49 cycles before      +6           +6           +6
1      58 cycles before      +7           +7           +6, fails
2      59 cycles before      +6           +6           +6
3      58 cycles before      +7           +7           +6, fails
=====  ====================  ===========  ===========  ===================

The mutant's run ends with::

  [17052000] ERROR fill beat 18 taken in cycle 18861, expected 18862: first request in 18797, unit free from 18859
  [17195000] ERROR fill beat 50 taken in cycle 19020, expected 19021: first request in 18956, unit free from 19018

Phase for survivor 92
---------------------

The survivor shows only when a fill request is taken one cycle after a lane
request and served in the cycle in which its beat is dropped. The phase makes
that case with every unit held:

- A retransmission of 28 units (home unit 0) holds its units from admission.
  Its fill is one beat and its detector beats are kept back to the end, so it
  stays ACTIVE.
- Three new transmissions hold units 28 and 29 (17 drain beats), unit 30 and
  unit 31 (one beat each), and stay in DRAIN behind the held ldpc port. Their drain
  returns units 28, 29, 30 and 31 at the single-cycle readies for beats 12,
  13, 14 and 15 of the first.
- Slot A, a retransmission of two units, is filled with 256 positions, and
  one extra beat for slot A, in its second unit, follows its ``fill_tlast``.
  Then come three beats of slot B's fill (one unit).
- Slot C, a new transmission of one unit, sends a single one-layer beat.

Unit 28 is returned to slot A's first beat, whose last beat is then written
in cycle g. The extra beat asks in g + 1. Slot C's beat is handed over in
g - 4, so it is in the lane register in g + 1 (stage XA of the pipeline
table in the specification, section Pipeline), and because the fill was
taken last, the lane register's request is taken first. Units 29 and 30 are
freed in g + 2 and g + 3. The pool serves the lane request in g + 2 and the
extra beat's request in g + 3, the cycle in which slot A is ACTIVE and the
beat is dropped with ERR[2]. Slot B's first beat reaches the head in g + 4
and may first ask in g + 5. Unit 31 is freed in g + 7, two cycles after that
request, so the RTL writes the beat in g + 9 and takes slot B's third beat in
g + 10. On mutant 92 slot B's first beat asks in g + 4, and the third beat is
taken in g + 9::

  [18598000] ERROR fill beat 19 taken in cycle 20572, expected 20573: the dropped beat's request answered in 20567, unit free from 20570

The bench also requires the extra beat's handshake in g, slot C's in g - 4
and slot B's second beat in g + 4, and the drains of slots A, B and C and
ERR[2] are checked against the reference model as in every run. A print of
the pool's requests from the scratch copy, kept out of the repository,
showed the cycles above: the lane request taken over the fill's in g + 1, the
fill's taken in g + 2, both served, and slot B's first request in g + 5 on
the RTL and g + 4 on the mutant. Mutant 107 fails this phase too, by the
same cycle.

The phase depends on one cycle of the pipeline table (the lane register in
c5 for a one-layer group) and on the order of the pool's turns. A later
change of either moves its cycles, and the phase then fails on the RTL
rather than passing unseen.

A fill beat right behind fill_tlast
-----------------------------------

The errors run has a further case, run only with ``+fill_beat_after_last``.
A retransmission of two units is filled with 200 positions, and one more fill
beat follows at once. Its unit is mapped, and its slot is still in FILL when
it reaches the head, because the slot becomes ACTIVE two cycles after the
last beat is written. The RTL writes the beat at positions 208 to 223 and
sets no error, where the interface specification drops it with ERR[2]
(section Fill, and the ERR table)::

  [1874000] ERROR ldpc alloc 8 position 208: 60, expected 43 (alloc 8 slot 6 Qm 2 layers 1 E 200 Ncb 512 F 0@182 k0 153 base 0 retx)
  [1949000] ERROR ERR 000000 after a fill beat right behind fill_tlast, expected 000100

The extra beat of the phase for survivor 92 is dropped because its unit is
not yet mapped. A DMA that sends nothing for the slot after ``fill_tlast``
never meets the fault. The RTL was not changed, so the case stays out of the
default runs and the command's checks, and the fault is open.

Evidence
--------

The mutations were applied to a copy of ``rtl/`` in ``build/scratch``, each
behind a plusarg (``+m92``, ``+m107``), so that one build serves both, and
the copy's file list points at the bench in ``tb/``. Each run is::

  build/scratch/bench/obj/harq_tb +test=backpressure +period_ns=0.9042 +m92

The runs below are at the default seed, with the bench of this record. The
backpressure run was then repeated with each mutant at seeds 1 to 10. Every
one of those 20 runs failed in the same checks as at the default seed (fill
beats 18, 50 and 19 with ``+m107``, fill beat 19 with ``+m92``).

Since the fill port drops a beat behind ``fill_tlast`` without a request
(record Fill beat after fill_tlast), the phase for survivor 92 no longer
fails on mutant 92.

==========================  ==============  ===========================================
Run                         Result          Failing check
==========================  ==============  ===========================================
backpressure, no mutant     pass
backpressure, ``+m107``     fail            107 phase, units 1 and 3; 92 phase
backpressure, ``+m92``      fail            92 phase
errors, no mutant           pass
errors,                     fail            drain of positions 208 to 223, ERR[2]
``+fill_beat_after_last``
==========================  ==============  ===========================================

The whole bench was built from ``tb/harq_tb.f`` (``make bench SEEDS="default
1 2 3 4 5 6 7 8 9 10"``, in ``build/bench``) and passed 132 of 132 runs. The
workload figures are those of the earlier record at every seed (10.81 at the
default seed, 10.97 at seed 1). The offsets of the new phases are the same
at every seed: the beat behind the waiting ones 6 and 7 cycles after the
return in alternate rounds, and slot B's third beat 10 cycles after slot A's
last beat. The backpressure run took 2.4 s at the default seed, and the
twelve runs 22.7 s together, within the command's 40 s.

Runs of the sign-off command
----------------------------

Run mut6 is the command's lock, bench, coverage and mutant checks on the
files of ``8c4b4a9`` (``signoff run signoff/harq.toml --only
lock,bench,coverage,mutants -j 3 --out build/signoff/mut6``). It read only the
sources and needed no netlist::

  PASS  bench        16 of 16 items passed, 552 s
  PASS  coverage     3 of 3 items passed, 601 s
  PASS  mutants      2 of 2 items passed, 1174 s
  lines     99.788 % (at least 90), 1412 of 1415 covered
  branches  98.895 % (at least 90), 537 of 543 covered
  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Its mutant list gives both survivors as caught by the backpressure run::

  92,control,caught,test=backpressure,"rtl/harq_pool.sv:309: '~pending_lane' stuck at 1 in 'serve & ~pending_lane', in the logic of u_pool.answer_fill"
  107,control,caught,test=backpressure,"rtl/harq_fill.sv:154: u_write_arb.g_bank[0].u_queue.rst stuck at 1 as the condition of 'asked <= 1'b0;', in the logic of u_fill.asked"

=========  ==================  ==================
Draw       Run mut_base        Run mut6
=========  ==================  ==================
all        29 of 30            29 of 30
control    17 of 20            19 of 20
survivors  31, 90, 92 and 107  31 (all), 90 (control)
=========  ==================  ==================

Only the bench changed, so the draw should be that of run mut_base. Its
survivors are those of run mut_base less 92 and 107, but the two draws were
not compared mutant by mutant. Survivors 31 and 90 are proved equivalent in
the earlier record. Coverage is the same as in run signoff3.

Run mut6_eco is the respin's lock, design, bench and mutant checks on the
same files (``make eco-src``, then ``signoff run signoff/harq_eco.toml --only
lock,design,bench,mutants -j 3 --out build/signoff/mut6_eco``). The make
target applied ``eco/tb.patch`` to the new bench at an offset of 966 lines
with no fuzz, and the check needed no netlist::

  PASS  design       14 of 14 items passed, 11 s
  PASS  bench        16 of 16 items passed, 289 s
  PASS  mutants      2 of 2 items passed, 1077 s
  all      96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
  control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Its list gives 92 and 107 as caught by the backpressure run, at the same
lines of the patched copy of the RTL, and its survivors are again 31 (all)
and 90 (control). Run mut_eco12, before the new phases, counted 29 of 30 and
17 of 20 with survivors 31, 90, 92 and 107 (record Mutants: survivor 12 on
the respin).

What stays open
---------------

- A fill beat right behind ``fill_tlast`` in a mapped unit is written and
  sets no ERR[2] (section A fill beat right behind fill_tlast). The case runs
  only with ``+fill_beat_after_last``.
- The gate-level check was not run with the new phases, and the scratch
  copy ran only the backpressure and errors runs with the mutants.
