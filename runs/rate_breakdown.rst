Workload rate breakdown
=======================

The block must take at least 10 LLRs a cycle on the testbench's workload and
takes 7.85 in the sign-off bench (run full2). This record freezes that
workload, measures where each allocation's cycles go in the testbench and in
the cycle model, and shows that the two agree. The attempts to raise the
rate are judged against this workload in the record Workload rate attempts.

Frozen workload
---------------

The workload is the one that the workload run of the testbench builds at
commit ``c1e839c``, unchanged from the sign-off run. None of its rules, its
cap or its seeds may change to reach a figure.

The mix is one OFDM symbol of a 16-layer, 273-PRB cell. The 16 layers are
split into groups of one to four layers, drawn at random, the last group
taking what is left. In every layer group, 91 PRBs go to small users of 2 to
16 PRBs and 182 PRBs to large users of at least 24 PRBs. Each user draws a
modulation evenly from QPSK to 256QAM and a code rate evenly from that
modulation's range in the 256QAM MCS table:

==========  ==============
Modulation  Code rate
==========  ==============
QPSK        0.12 to 0.59
16QAM       0.37 to 0.64
64QAM       0.45 to 0.85
256QAM      0.67 to 0.93
==========  ==============

The transport block of a user covers 12 data symbols and is segmented into
code blocks as TS 38.212 does (base graph, code block count and lifting
size). The symbol carries the last floor((C + r) / 12) of the user's C code
blocks, with r drawn from 0 to 11, and each carries E = layers x Qm x its
share of the user's symbols. Every tenth code block of the plan is a retransmission with
rv2, which is filled with Ncb positions before its beats. The soft buffer is
capped at Ncb = 8,192 (limited-buffer rate matching), so BG1 with Zc above
120 and BG2 with Zc above 160 take the whole buffer.

The testbench sets no seed of its own. Every draw comes from ``$urandom``,
whose stream the simulator's seed fixes. The sign-off command's bench gives
exactly the figures of Verilator's ``+verilator+seed+1`` (7.85 LLRs a cycle,
``FIGURE cycles 24560``), and ``make bench`` runs with Verilator's default
seed. The frozen set is these two and seeds 2 to 8. Their plans, as the
workload run prints them (``PLAN`` lines), are kept in ``model/workload``,
and the model reads them from there.

=========  ======  =====  =======  ==========  =========  ==========
Plan       Blocks  Retx   LLRs     Ncb 8,192   Bound      Bench
                                   (of LLRs)   (LLR/cyc)  (LLR/cyc)
=========  ======  =====  =======  ==========  =========  ==========
default    27      2      287,014  95.2%       9.12       7.70
seed 1     18      1      188,016  98.2%       8.97       7.85
seed 2     18      1      232,968  100%        9.80       8.82
seed 3     24      2      247,876  98.0%       9.15       7.74
seed 4     19      1      199,608  97.4%       9.19       7.77
seed 5     21      2      234,726  100%        9.23       7.74
seed 6     16      1      208,640  96.1%       9.91       8.33
seed 7     25      2      308,586  100%        9.62       7.74
seed 8     21      2      252,016  99.1%       9.57       7.99
=========  ======  =====  =======  ==========  =========  ==========

The bound is 16 x (sum of E) / (sum of E + Ncb), the rate that the plan would
reach if every allocation held its region from its first beat to the end of
its drain, with no other cost and a beat every cycle. Full-size code blocks
carry 95% to 100% of the LLRs, so no two allocations ever share the buffer,
and the bound is below 10 on every plan. With regions as specified, no
reduction of the fixed costs can therefore reach 10 on this workload.

Measurement
-----------

The workload run prints one ``RATE`` line for every allocation from a block
of its own at the end of the testbench. The line holds the core cycle in
which the bench placed the allocation, the end of its commit (the BUSY read),
its first and last fill handshakes, its first and last detector handshakes,
its first drain beat and the cycle in which both ports had taken its last
drain beat. The block reads only ports and the bench's own bookkeeping and
draws no random number, so the figures of every run are unchanged.

``scripts/rate_breakdown.py`` turns these lines into two tables. The first
gives the mean of each stage of an allocation. Region wait runs from the end
of the previous commit to the placement, which is the time that the bench
could have armed the allocation earlier. The second splits the measured
window, from the first to the last detector handshake, along its critical
path. The window is the sum of each allocation's ingress and of the gap to
the next allocation's first beat, and each gap is walked back from that first
beat through the events that it waited for: its fill, its commit, its
placement, and the drain that freed its region. The pieces therefore add up
to the window exactly.

The model is the life cycle mode of the cycle model
(``python3 model/cycle_model.py lifecycle``). It takes the write path of the
cycle model as it is and adds the bench's commit (five staging writes, the
command, STATUS polls and the BUSY read, timed on both clocks with the
synchronizers of the commit handshake), ARMING, the fill, the ingress skid
that holds the beats of a slot that is not yet ACTIVE, the fence, the drain
at one beat a cycle, the release of slot and region when both ports have
taken the last beat, and the bench's first-fit placement and feed order. It
prints the same ``PLAN`` and ``RATE`` lines, so the same script reads both.

Results
-------

The bench runs are Verilator builds of commit ``c1e839c`` from
``scripts/run_bench.sh --test workload`` (default seed) and the same binary
with ``+test=workload +verilator+seed+N`` (runs bench-default and bench-s1 to
bench-s8). The model runs are ``lifecycle --policy today`` at commit
``047867a`` on the nine plans (run life-today). Both columns add up the nine
plans, 189 allocations with 14 retransmissions.

===============================  ==========  ==========
Mean cycles of an allocation     Bench       Model
===============================  ==========  ==========
Region wait                      1,351.1     1,344.6
Commit and arming                49.2        49.1
Fill (14 retransmissions)        482.6       482.6
Ingress, first to last beat      914.1       904.9
Drain start, last beat to drain  14.8        16.9
Drain                            489.1       489.1
Gap to the next first beat       552.0       554.0
===============================  ==========  ==========

=================================  ===========  =====  ===========  =====
Window along the critical path     Bench               Model
=================================  ===========  =====  ===========  =====
Beats, one a cycle                 151,107      55.5%  151,107      55.8%
Ingress stalls                     14,920       5.5%   13,184       4.9%
Fill (beats held in the skid)      6,743        2.5%   6,743        2.5%
Drain start                        2,683        1.0%   3,046        1.1%
Drain                              87,823       32.3%  87,823       32.4%
Commit and arming                  8,851        3.3%   8,843        3.3%
Window                             272,127             270,746
LLRs a cycle                       7.94                7.98
=================================  ===========  =====  ===========  =====

The placement and the first beat take no cycle of the window: the bench
places an allocation in the cycle in which the previous drain ends, and the
first beat follows its commit by one cycle. For the sign-off plan (seed 1)
the window is 23,954 cycles in the bench and 23,832 in the model, of which
the drain takes 34.7% and 34.9%.

=========  ================  ================  ==========
Plan       Bench window      Model window      Difference
           (LLR/cycle)       (LLR/cycle)
=========  ================  ================  ==========
default    37,286 (7.70)     37,115 (7.73)     -0.5%
seed 1     23,954 (7.85)     23,832 (7.89)     -0.5%
seed 2     26,407 (8.82)     26,309 (8.86)     -0.4%
seed 3     32,023 (7.74)     31,893 (7.77)     -0.4%
seed 4     25,695 (7.77)     25,480 (7.83)     -0.8%
seed 5     30,332 (7.74)     30,135 (7.79)     -0.6%
seed 6     25,033 (8.33)     24,966 (8.36)     -0.3%
seed 7     39,851 (7.74)     39,508 (7.81)     -0.9%
seed 8     31,546 (7.99)     31,508 (8.00)     -0.1%
=========  ================  ================  ==========

The model and the bench agree within 0.9% on every plan and within 0.5% over
all nine. The model's drain starts about two cycles later than the RTL's,
and it stalls the ingress about 12% less, which offset each other in part.
``rate_breakdown.py --compare`` adds the pairs up and fails when the windows
differ by more than 3%. It was seen to fail on the bench run of seed 1 against
a model run of another policy (12.9%), on a pair of different plans and on a
log with a ``RATE`` line removed.

Every allocation of every plan runs alone: the bench cannot place the next
until the previous drain has ended, and the next first beat comes about 550
cycles after the last beat of the one before. Of those, 489 are the drain,
49 the commit and 15 the drain start. The ingress itself takes 13.0 LLRs a
cycle over its beats and stalls, the beats held for a fill left out.

Rerunning
---------

From the repository root, in a few minutes::

  scripts/run_bench.sh --test workload
  build/bench/obj/harq_tb +test=workload +verilator+seed+1 +period_ns=0.9042 > seed1.log
  python3 model/cycle_model.py lifecycle model/workload/*.plan --jobs 9 --log-dir build/rate/today
  python3 scripts/rate_breakdown.py --compare seed1.log build/rate/today/seed1.log

Not checked
-----------

The sign-off command's seed was matched by its figures, not read from the
command. The model leaves out the root clock gate, which may stop the core
clock for a few cycles before a commit's request arrives, and it times
ARMING as a fixed 12 cycles, which the bench cannot see because the commit
ends later. No gate-level run was made.
