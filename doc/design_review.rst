=============
Design review
=============

The specification was reviewed before any design work by readers who had no
part in it and were given only the requirements and the specification. They
worked concrete cases through it, recomputed its budgets and reported the
faults they could show. A second reading of the fixed specification found
R14 to R18. R19 to R23 were found later on the RTL and the layout, by the
testbench, the four-state reset simulation, the idle power check and
sign-off timing. Each fix is in the specification and, where it is built, in
the design. Open rows say so. The last column names the testbench run
(``+test=``), the model (the cycle model, or the Murphi models run by
``make model``) or the flow run that covers the row.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Each same-word lane of a beat asked for its own queue entry. With QPSK,
       one layer and back-to-back beats, the eight even lanes hit one word,
       two entries opened and six lanes waited, so every beat took two cycles
       (8 LLRs a cycle, 16 cycles for an isolated four-layer group).
     - high
     - P3 registers a same-word matrix. The lanes of one word form a write
       group led by its lowest lane, and the round robin runs over leaders.
     - ``peak``, ``latency``, ``workload``
   * - R2
     - Two LLRs of one beat for one soft value could be queued out of order.
       256QAM, BG2, Zc 72, Ncb 3,600, E 4,112: lanes 0 and 7 share a byte, and
       with the round-robin pointer at 5 lane 7 was queued first. Stored 100,
       lane 0 -100 and lane 7 +100 must give 100 and gave 27.
     - high
     - A lane whose soft value appears lower in its word starts the next
       write group, which waits for the previous one. Entries opened in one
       cycle are queued in lane order.
     - ``repetition``, Murphi write path
   * - R3
     - Overwriting on the first pass lost LLRs, and a new transmission with
       k0 > 0 drained short. QPSK, N' 1,000, E 2,200: position 500 received
       e = 1,500 before e = 500, which then overwrote it (900 of 1,000
       positions lost an LLR). BG2, Zc 160, rv2, k0 4,000, E 6,000: the drain
       stopped near 2,047 and lost positions 4,000 to 7,999.
     - high
     - A valid bit per bank word, cleared over the region at arming. Invalid
       words read zero and every LLR is added. The drain sends Ncb positions
       except for a new transmission with k0 = 0 that does not wrap.
     - ``repetition``, ``k0``
   * - R4
     - One context macro read port served two stages. Single-layer slots A, B,
       A at one beat a cycle: ingress read the layer count of B while the
       descrambler read x1 of A from ``u_ctx0`` (8 LLRs a cycle). The
       scrambling write-back also landed on the edge of the next read of the
       same slot two beats later.
     - high
     - Layer count and modulation in per-slot flops. Each macro is read at
       most once a cycle, one cycle before the descrambler, with a forward
       over two beats. A commit takes a write cycle by holding ``adv``.
     - ``interleave``
   * - R5
     - Isolated groups whose words share a bank missed 13 cycles. 256QAM,
       four layers, E 1,920: words 0, 90 and 180 fell in bank 0 and the last
       write ended at c14. 64QAM, three layers, E 3,456: the fold put all six
       rows in two banks.
     - high
     - Addresses are computed beside regroup and descramble, so the arbiter
       follows P3 (12 cycles for four layers). The fold is chosen by a sweep
       over every valid (E, Qm, nu). The specification defines contention and
       bounds the latency by the busiest bank's load.
     - ``latency`` (measures 12), cycle model
   * - R6
     - A queue depth of 4 misses 10 LLRs a cycle under the ready threshold of
       three free entries. The estimate was 8.
     - high
     - Two merges and two new entries a bank a cycle, and D = 6. With the
       port fed the cycle model and the testbench give 12.8 LLRs a cycle,
       against 8.2 with two groups a bank a cycle and D = 5, and 10.85 with
       four ports and D = 5.
     - ``workload``, cycle model
   * - R7
     - The outline was sized from the synthesized area and the ratio taken
       from the core. With spares and hold buffers the 171 x 107 um core read
       53.6%, and a 1.08 um margin gave a die ratio of 1.586.
     - high
     - The outline comes from the expected routed area, now a core of
       48,300 um2 for the present netlist, and the core from a 1.6:1 die.
       Utilization counts standard cells less fill and decap over the core
       less the macros.
     - Floorplan check, first routed layout (route1)
   * - R8
     - A 5 um gap between banks cannot hold RD, CB and WR and the pin escape,
       and the SRAMs' 50 ps input hold would take about five buffers on each
       of 1,464 inputs.
     - medium
     - Banks in mirrored pairs facing an 18 um channel, pairs back to back
       (row 139 um). SRAM clock pins tapped about 40 ps early.
     - First routed layout (route1): SRAM clock lead 44 to 51 ps at SS,
       hold met at FF, by 13.8 ps at the SRAM inputs
   * - R9
     - A core reset just before an edge let ``det_tready``, a synchronously
       reset flop, take a beat that the ingress flops then lost. The first AHB
       access after the fabric reset was sampled by flops still in reset
       while HREADYOUT was high. Gated flops could miss a synchronous reset.
     - high
     - Two-flop reset synchronizers on each domain clock. Ready and valid
       forced low from the cycle the internal reset asserts. AHB
       address-phase registers without reset. Every clock-gate enable
       includes the reset.
     - ``reset_core``, ``reset_fab``, four-state reset simulation
   * - R10
     - Staging words could change under a pending commit. Arming slots 3 and
       4 back to back, the first staging write for slot 4 landed 2 ns after
       the command, inside the core's capture window, and a second command
       inside the handshake was dropped without notice.
     - high
     - Staging and command writes while pending are dropped and set ERR[4].
       STATUS[0] shows the pending commit.
     - ``backpressure``, ``reset_fab``, Murphi slot protocol
   * - R11
     - Code blocks end inside beats. QPSK, one layer, E 1,002: the block ends
       at symbol 501, inside the beat of symbols 496 to 503, and a beat could
       carry only one slot.
     - high
     - The last group may be short, with ``det_tkeep`` covering whole symbols
       from lane 0. Every allocation starts at lane 0, and a lane-valid mask
       runs through the pipeline.
     - ``short``, ``workload``
   * - R12
     - The respin's force bit was a spare flop without reset, so it could
       power up at 1 and silently turn off combining.
     - medium
     - A synchronous reset made of spare gates. The bit reaches the core only
       through the staged new-transmission bit (see R15).
     - ``force_reset_fab`` in the respin's testbench, run inside
       ``reset_fab``
   * - R13
     - The cell limit of 100,000 lets synthesis reach 150,000, three times
       the estimate.
     - medium
     - None. The limit is twice the estimate because synthesis settings alone
       move the count by half. The estimate was corrected at first synthesis
       to about 117,000 cells, mostly the 16-lane to eight-bank crossbar with four
       ports a bank and the per-slot state (see the specification, Sizes and
       margins).
     - Synthesis cell count, sign-off size check (open until the routed
       netlist)
   * - R14
     - A detector that interleaved beats of three groups (A0, B0, C0, A1)
       filled the double layer buffer with two open groups, and ingress hung.
     - high
     - The beats of a group arrive back to back in layer order. Any other
       beat is dropped and sets ERR[5], so the buffer holds one open group.
       A new layer 0 beat of an ACTIVE slot discards the open group.
     - ``errors``, ``interleave``
   * - R15
     - The respin's force bit sits in CTRL, has a reset and is not frozen by
       the pending bit, so it could change while the core copied the staging
       words.
     - medium
     - A second fabric spare flop without reset captures the force bit when
       a command is accepted, and is ORed into the staged new-transmission
       bit, which is stable for the whole handshake.
     - ``force_pending`` in the respin's testbench, run inside
       ``backpressure``, CTRL written during commits
   * - R16
     - Beats sent just after a commit found the slot still IDLE while it
       armed, and were dropped.
     - high
     - The core enters ARMING when it takes the commit, before the
       acknowledge. Ingress and fill beats for an ARMING slot wait.
     - Murphi slot protocol, ``backpressure``
   * - R17
     - Two write groups of one word (a soft value repeated in one beat) could
       merge into one queue entry in the same cycle, and an LLR was lost.
     - high
     - A later group of a word may neither merge nor open an entry until the
       cycle after the previous group of that word was queued, for any number
       of groups. A 4-bit pointer to the previous group holds it back.
     - Murphi write path, ``repetition``
   * - R18
     - An 8-bit filler length is too small. BG1, K' 2,872, Zc 144 gives
       F = 296, and BG1 reaches 703.
     - high
     - F is 10 bits, STAGE4[9:0], kept whole in the third context macro.
     - ``xcheck`` (F = 296 and 703), ``k0``
   * - R19
     - A fabric reset 2 ns after the command for slot 3 left the acknowledge
       of the cut handshake high, and STATUS[0] read it as pending. The
       staging writes for slot 4 after release were dropped, and slot 4
       armed with slot 3's scrambling state.
     - high
     - STATUS[0] is waiting, requesting, or done with the acknowledge still
       high. A command raises its request only once the acknowledge reads
       low and six fabric cycles have passed since the fabric reset. A CMD
       whose data phase is in reset is ignored. The core's acknowledge keeps
       its value through a core reset.
     - ``reset_fab``, ``reset_core``
   * - R20
     - ``ldpc_tlast`` and ``spill_tlast`` were unknown after reset, because
       they came from drain data that has no reset.
     - medium
     - Each ``tlast`` is qualified by its port's valid.
     - Four-state reset simulation
   * - R21
     - The soft buffer bounds the sustained rate. A full-size code block
       holds its region until its drain ends, so the next waits, and such
       blocks take at most 16 E / (E + Ncb) LLRs a cycle. The workload
       measures about 7.8 LLRs a cycle, and 12.1 while the port is fed,
       against 10.
     - high
     - Open. The bound is stated in the specification (Throughput).
     - ``workload``
   * - R22
     - The placed netlist drew 51% of the workload's power when idle, against
       15%, mostly in the clock pins of flops without a clock gate.
     - high
     - Synthesis infers clock gates (ICGx2) for registers that share an
       enable, from four bits up. The layout ties every gate's test pin to
       ``scan_en``. Open until measured on the routed netlist.
     - Idle power check
   * - R23
     - In shift mode the first stage of the ``core_rst_n`` synchronizer
       missed hold by 28.4 ps at SS, and that of ``fab_rst_n`` by 2.0 ps at
       FF. The shift constraints checked hold from the asynchronous reset
       pins, and the flow repairs hold against the functional ones alone.
     - medium
     - No hold check from the asynchronous resets in shift, as in func. The
       pins are held still while the tester shifts.
     - Sign-off slack in shift mode (found on route1, not yet timed again)
   * - R24
     - R22's fix left idle power at 32.6% on the routed netlist: 2,244 flops
       and about 500 clock gates stayed on the free clock, the 1,024 valid
       bits among them. With unit gates it was still 19.98%, since the tree
       to the 877 gates and flops left on the free clock stayed live.
     - high
     - Unit gates on each bank, bank queue, round-robin pointer set and the
       fence counts, and a gate at the root of the core tree that stops the
       core domain 24 cycles after the last beat, commit, busy slot or error
       event. Both input readies are low while it is stopped.
     - Idle power check (11.1% on the first layout with the root gate); peak
       run checks both readies low after 40 idle cycles
   * - R25
     - A review of the root gate found no failing case at a port. It found
       the plan's idle power text, a bank comment and ``det_tready``'s
       description out of date, and the 24-cycle rule counted from an
       internal event rather than from a port.
     - low
     - Texts corrected. The interface now counts the stop from the last
       cycle with a valid at an input and from the last drain handshake.
     - Peak run (readies low 40 cycles after reset and after each drain)
   * - R26
     - The specification's latency bound left out the cycles that a beat
       with repeated values holds the lane register. Lone groups with E
       above N' broke it on other seeds (16 cycles against 12 + 2).
     - medium
     - The bound counts floor((n + g) / 2) cycles in a beat's slowest bank
       and delays the beats behind it by them. The 13-cycle figure is for
       groups without repeats.
     - Latency run, seeds 1 to 12 with random starts

Unit pool
---------

The soft-buffer unit pool (Cromarty-HARQ soft-buffer unit pool) was read
before its RTL by a reader who had only the requirements and the three
specifications, and who worked cases through it. Each finding below is
fixed in that specification. The last column names the testbench run
(``+test=``) and phase, or the model, that covers it. Each of these runs
passes on the pool RTL (run pool2, run mut4-rtl for the present case of
R27, and run cx7-rtl for the interleave phase of R28 and R38).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 33 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R27
     - Units that a drain returned stayed free until a lane asked. BG2,
       Zc 160, rv1 (Ncb 8,000, k0 2,080, E 5,936, QPSK, four layers),
       admitted when the block in front entered DRAIN: its last group first
       touches logical unit 0, long after that drain ended, and took 14
       cycles or more with nothing else in the block.
     - high
     - Background grants of free units, one a cycle, to the
       earliest-admitted slot not in DRAIN that lacks units. The bound is
       stated for groups whose units were free at admission or returned 40
       cycles before.
     - Peak run, phase with a full-size block admitted behind a full-size
       drain, whose last group first touches two units (BG1, Zc 144, Ncb
       7,940, E 5,936) and must keep the bound. With background grants
       turned off the phase fails at 17 cycles (record Mutants: survivors of
       run pool2).
   * - R28
     - The detector rule counted only the allocations in front of the one
       sent. After A and C (16 units each) and B (8), committed in that
       order, A and B fit, but B waits behind C for admission and holds A's
       remaining beats at the port.
     - high
     - The rule counts the allocation sent and every earlier-committed one
       whose beats are not all sent.
     - Murphi unit-pool model, with the rule broken as planted faults in
       its two-allocation form and, at three slots, in its three-allocation
       form; interleave run, phase with the beats of slot 5 held behind
       slots 3 and 4 (8, 32 and 8 units, counterexample 7), where a beat of
       slot 5 sent early fails the order check (run cx7-early)
   * - R29
     - Fills had no order rule. With C (24 units) and then B (16) committed,
       a fill of B sent first waits for admission and holds C's fill, so C
       never reaches DRAIN. A drain behind a low ``spill_tready`` that waits
       for a fill to be taken deadlocks the same way.
     - high
     - Fills go in commit order under the same rule. The readies of the
       drain ports must not wait for fill or detector beats.
     - Murphi unit-pool model, which found the fill case on its own
       (counterexample 6, planted fault ``FILL_ORDER_RULE``); backpressure
       run, phase with a full-size retransmission behind a held drain
   * - R30
     - Lanes that write nothing (64QAM lanes 12 to 15, lanes outside
       ``tkeep``, lanes past E) could request units outside units(L), which
       no drain returns, so a later full-size block waits forever.
     - medium
     - Only lanes that will be written are looked up, only FILL and ACTIVE
       slots request, and only below units(L).
     - Workload run (64QAM and short groups before full-size blocks, on
       nine plans)
   * - R31
     - The admission grant and a request in the same cycle could both take
       one free unit. Two requests for one pair in successive cycles could
       map it twice. A hit could clear valid bits that hold data.
     - medium
     - The pool decides admission, then one request, then one background
       grant, each among the units left. A lookup sees every earlier grant.
       A hit grants and clears nothing.
     - Murphi unit-pool model; cycle model of the unit map, where a request
       that takes an admission grant of its cycle and a hit that grants a
       new unit are planted faults; testbench workload
   * - R32
     - A unit of filler only (Fs 1,000, F 700: logical units 4 and 5) is
       never read, so a return tied to the drain's read never came. A
       re-read under port backpressure could read a returned unit.
     - medium
     - A unit returns two cycles after the drain passes its last row, read
       or not. The drain keeps every word it has read until both ports take
       it and never reads twice.
     - k0 run, phases with units never written and units of filler only
   * - R33
     - A core reset with units held and slots waiting was not specified.
     - medium
     - A core reset clears the table, count, queue, requests and the
       drain's map.
     - Core reset run, phase with units held and two slots in WAIT
   * - R34
     - Interleaving small code blocks fits fewer of them than regions did
       (16 of Ncb 300, against 25).
     - medium
     - Stated in the interface as a limit of interleaved allocations. The
       workload sends allocations one after the other.
     - Interleave run, phase with two allocations of 16 units alternating
   * - R35
     - Software could not see admission, and WAIT has no time bound.
     - medium
     - WAITING register (0x28), one synchronizer per bit.
     - Peak and core reset runs (WAITING read while waiting and after)
   * - R36
     - The map in front of P3 stayed stale while ``adv`` was low, so the
       beats behind a waiting beat requested again for every unit.
     - medium
     - The map register takes every grant that the pool announces for its
       slot while the beat waits in P3, and so does the lane register.
     - Cycle model of the unit map, where a map register that drops the
       announced grants is a planted fault; testbench workload rate
   * - R37
     - The home unit and units(L) of a slot had no place, since the
       context macros are read only in P1.
     - medium
     - Two per-slot values, 320 flops. The cache base stays in ``u_ctx1``.
     - Short run, phase with a home unit held by two active slots
   * - R38
     - A protocol model alone does not cover a pipeline that reads the
       table in P2 and writes it from the lane register, and the detector
       rule's fault needs three allocations.
     - medium
     - The unit-pool model also runs at three slots and three units, so
       three allocations are live at once. The home unit rule, the reset
       and data that no property reads are abstracted away, and the search
       covers 17,018,996 states in 192 s (run pool3-c). A second Murphi
       model holds the P2 read, the map register in front of P3, both lane
       buffers and the pool's request and answer registers cycle by cycle,
       at two slots, three units and three beats an allocation, and finds
       no error in 5,110,528 states (run map4).
     - Murphi unit-pool model at three slots, which catches the detector
       rule's three-allocation fault (counterexample 7) that the two-slot
       model misses, and the interleave run's phase with the beats of slot 5
       held behind slots 3 and 4, which takes that case to the block. The
       cycle model of the unit map covers the P2 and lane register
       pipeline, and catches a map register that drops announced grants
       and a table written a cycle late among its twelve planted faults
       (record Cycle model of the unit map and the lane register).
   * - R39
     - About 9,000 more cells take utilization to 51% in the present
       outline, and the map's timing was not estimated.
     - medium
     - Outline up to 51,800 um2 within the die area goal. The map can move
       a stage earlier.
     - Layout of the pool RTL
   * - R40
     - Wording: an answer that can wait, home ranges held by a lowest-free
       grant, WAIT entered once L is known rather than once the context is
       written, two cell counts for one synthesis.
     - low
     - Corrected.
     - Specification text

Lesser points were also taken into the specification: ``det_tready`` falls
when the ingress skid is short of room, LLRs beyond E are dropped and
flagged, a drain beat advances only when both ``ldpc_`` and ``spill_`` have
taken it, fill values of -128 are clamped, the supported Ncb range is
stated, the per-slot flops are clock-gated for idle power, and the forward
from WR is taken at RD.

Two proposals were not taken. Sending each group in interleaver-row order
would cut read-modify-writes, but the requirements fix codeword order and a
descrambler of 16 bits a cycle. A 64QAM beat carries 12 LLRs so that every
beat holds whole symbols, so the 64QAM peak is 12 LLRs a cycle and the
16-LLR peak is shown with the other modulations.
