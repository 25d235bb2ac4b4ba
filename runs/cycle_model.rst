Write path cycle model
======================

The cycle model (``model/cycle_model.py``) follows the write path of the plan
cycle by cycle: ingress handshake into a four-beat layer buffer with a two-beat
skid, the registered front pipeline on the advance flop, the lane register and
its skid, per-word groups split by occurrence rank, merge into the youngest
queued entry of the word, at most two new entries per bank a cycle by 16-way
round robin, a queue of D entries per bank and one word a cycle from the head.
Drain and fill words take two banks' read ports a cycle and have priority over
the queue. ``det_tready`` is a flop fed by a registered ``queue_low``, so it
drops two cycles after a queue falls below three free entries. Latency counts
the cycles from the handshake that completes a symbol group (c0) to the WR
cycle of its last word, inclusive, with the stage timing of the specification
(12 cycles for four layers with nothing in the way).

Bank fold
---------

Every fold keeps ``bank = W[2:0] ^ fold(row)``, so a 64-value block fills one
row of all eight banks and two aligned consecutive words sit in different
banks. The sweep takes every modulation and layer count, each LDPC buffer shape
with Ncb up to 8,192 (both base graphs, limited-buffer shapes at large lifting
sizes), random redundancy versions and cache bases, and E between a code rate of
0.93 and 0.1 (at most four times N'). It counts, for every symbol group, the
largest number of distinct words that fall in one bank. Candidates were the
XOR of row bit groups with rotations, sums modulo 8, and linear folds over
GF(2); 1,500 random GF(2) folds were screened and the best refined by single-bit
changes, then checked on a second, independent sample.

The chosen fold is linear over GF(2)::

  fold[0] = row[4] ^ row[5] ^ row[6]
  fold[1] = row[0] ^ row[2] ^ row[4] ^ row[5] ^ row[6]
  fold[2] = row[4] ^ row[6]

It replaces ``row[2:0] ^ row[5:3] ^ {row[6], 2'b00}`` in ``harq_pkg::row_fold``.
No fold removes the rare groups with seven to nine words in one bank (strides
near a multiple of 64 positions put most bit rows of a symbol in one bank for
any fold), so the choice rests on the review cases and the per-class worst.

.. table:: Worst bank load per symbol group (seed 1, 1,179,750 groups)

   ============================  =============  =============
   Case                          Chosen         First XOR
   ============================  =============  =============
   256QAM, 4 layers, E 1,920     3              3
   64QAM, 3 layers, E 3,456      3              7
   QPSK, 1 / 2 / 3 / 4 layers    3 / 3 / 4 / 4  4 / 4 / 4 / 4
   16QAM, 1 / 2 / 3 / 4 layers   5 / 5 / 5 / 5  5 / 5 / 5 / 6
   64QAM, 1 / 2 / 3 / 4 layers   6 / 6 / 7 / 7  6 / 7 / 7 / 7
   256QAM, 1 / 2 / 3 / 4 layers  7 / 7 / 9 / 8  7 / 8 / 9 / 9
   Sum of class worsts           91             97
   ============================  =============  =============

Queue depth
-----------

The workload is one OFDM symbol of a 16-layer 273-PRB cell: 19 users in three
bands (four users of four layers, eight of two, and seven of one to three
layers), QPSK to 256QAM, 79 code blocks with Ncb 2,112 to 3,200 and E of 1.0 to
2.2 times N', 21 of them retransmissions (rv 2 or 3) that are filled before
their beats. Regions are given out from a ring over the 8,192 values, each
block drains all Ncb positions after its fence, and the ports are always ready.
The rate is the LLRs accepted over the cycles from the first handshake to the
last write.

.. table:: Workload, chosen fold, 283,032 LLRs

   ===  ========  ==========  ==================  ===============
   D    Cycles    LLR/cycle   Worst latency       Groups over 13
   ===  ========  ==========  ==================  ===============
   3    45,680    6.20        29                  1,972
   4    40,546    6.98        27                  1,933
   5    26,859    10.54       25                  2,355
   6    22,216    12.74       23                  4,372
   ===  ========  ==========  ==================  ===============

D = 5 holds the required 10 LLRs a cycle with little margin, and D = 4 does
not, with the ready threshold of three free entries. Latency under this load
includes queueing behind other groups and drains, so it is not held to the
13-cycle bound.

Latency without contention
--------------------------

Each symbol group was also run alone through empty queues at D = 5, without
drain or fill, for six sampled allocations of every modulation and layer count
and for the two review cases.

.. table:: Isolated groups, D = 5

   =========================  =============  ===============  ================
   Case                       Worst, chosen  Over 13, chosen  Worst, first XOR
   =========================  =============  ===============  ================
   256QAM, 4 layers, E 1,920  15             8 of 30          15
   64QAM, 3 layers, E 3,456   12             0 of 96          20
   QPSK, 4 layers             14             3 of 695         14
   16QAM, 4 layers            17             141 of 434       18
   64QAM, 4 layers            17             115 of 277       18
   256QAM, 4 layers           19             270 of 316       19
   =========================  =============  ===============  ================

One and two layers stay within 13 cycles except a few 16QAM to 256QAM
two-layer groups. For three and four layers the pipeline leaves one cycle of
slack, and a bank that receives three or more words from the group, or two
from its last beat, passes the bound. The bound therefore holds only for
groups whose busiest bank takes at most two words, and the specification must
state it against that load, as the review asked. The worst isolated latency
is about 12 plus the busiest bank's load less two.

Rerunning
---------

You can rerun every figure above from the repository root::

  python3 model/cycle_model.py sweep                # fold comparison, about 1 minute
  python3 model/cycle_model.py workload             # D = 3 to 6, about 4 minutes
  python3 model/cycle_model.py latency              # isolated groups, chosen fold
  python3 model/cycle_model.py latency --fold "xor r0^r1^r6<<2"

Not modelled: scrambling and data values, the context macro read slot taken by
a commit, errored beats, the shortened drain of a new transmission with k0 = 0,
and back-pressure on ``ldpc_`` and ``spill_``.
