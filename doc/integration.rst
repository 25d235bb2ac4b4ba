===============================
Cromarty-HARQ integration notes
===============================

Cromarty-HARQ (top module ``cromarty_harq``) is delivered to the accelerator
as a flat hard block in ASAP7, 280.8 by 175.5 um, with its own clock trees,
power grid up to M9 and 11 SRAM macros. It comes in two revisions with the
same outline and pins: the base revision ``harq`` and the metal-only respin
``harq_eco``. The ports, registers and protocols are defined in the
Cromarty-HARQ interface specification. This guide gives what you need to
place the block in the top level, feed it and time it.

One rule of that specification (section Admission) constrains the top level
itself. The readies of the LDPC decoder and the HARQ DMA at ``ldpc_tready``
and ``spill_tready`` must never wait for the block to take a fill or
detector beat, because such a beat can wait for soft-buffer units that only
the drain returns.

Unless a figure names another run, the figures below come from run pool2,
recorded in the run record The unit pool laid out and signed off (pool2). It
laid out the unit pool RTL of commit ``82a77ba`` with ``make final``, built the
respin on it with ``make eco``, ran the project's own checks and wrote the
hand-off views of both revisions with ``make handoff``.


Outline and pins
================

The pins stand on all four edges, grouped by interface. Each 128-bit data bus
is placed as a group in bit order. The pin placer keeps 2 um free at each
corner and puts pins at least 0.2 um apart. It may use M4 or M6 on the west
and east edges and M5 or M7 on the north and south edges. In the abstract of
run pool2 every pin landed on the lower of the two layers.

=============================  ========================================================  ====  ==========  ==================
Edge                           Ports                                                     Pins  Layers      Layer in abstract
=============================  ========================================================  ====  ==========  ==================
West                           ``det_``                                                  153   M4, M6      M4
East                           ``ldpc_``                                                 152   M4, M6      M4
South                          ``fill_``, ``spill_``                                     304   M5, M7      M5
North, 0 to 112.32 um          ``ahb_``, ``fab_clk``, ``fab_rst_n``, ``scan_in[8]``,     83    M5, M7      M5
                               ``scan_out[8]``
North, 112.32 um to the end    ``core_clk``, ``core_rst_n``, ``scan_en``,                20    M5, M7      M5
                               ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=============================  ========================================================  ====  ==========  ==================

The fabric part of the north edge is the west 40% of the die width. The
abstract of run pool2 holds 712 signal pins (305 shapes on M4, 407 on M5)
and obstructs the whole die on M1 to M9. Route nothing over the block, and
take the exact pin positions from the abstract.


Clocks and resets
=================

The two clocks are asynchronous. Every crossing inside the block is a
synchronized handshake or data held stable during one. The top needs no
timing between them.

============  ======================  ==================  ==================
Clock         Functional              Scan shift          Uncertainty (ps)
============  ======================  ==================  ==================
``core_clk``  904.2 ps, 1105.92 MHz   10 ns, 100 MHz      27 setup, 8 hold
``fab_clk``   2,000 ps, 500 MHz       10 ns, 100 MHz      60 setup, 8 hold
============  ======================  ==================  ==================

On the final layout of run pool2 (``make clock_report`` with extracted
parasitics) the core tree reaches the register clock pins at 334.6 ps on
average at SS, within 40.4 ps, and the SRAM clock pins 22.6 to 45.7 ps ahead
of that mean. When the block has no work, a gate at the root of the core tree
stops the core clock, and ``det_tready`` and ``fill_tready`` are 0 while it
is stopped. The gate is inside the block, so keep both clocks running at the
pins. A valid at either input starts the core clock again, and the first
beat after an idle stretch is taken one cycle later.

``core_rst_n`` and ``fab_rst_n`` are active low and asynchronous. Each passes
through a two-flop synchronizer on its own clock, and that clock must run
while you hold the reset. The internal reset asserts at the second or third
rising edge after the pin falls and releases at the second (or third) after
it rises. The block bounds the path from each reset pin to its synchronizer
to one core period and checks no hold on it.

Either reset can be applied alone. The Cromarty-HARQ interface
specification, section Resets, gives the full table, summarized here:

==================  ============================================  ============================================
Item                Core reset alone                              Fabric reset alone
==================  ============================================  ============================================
Streaming ports     Readies and valids 0. A drain in progress     Not affected
                    ends without ``tlast``, so the LDPC decoder
                    and the HARQ DMA must discard the partial
                    code block. A fill in progress is abandoned.
Slots and buffer    Every slot IDLE and every unit free, the      Not affected
                    soft buffer reads zero
AHB                 Not affected                                  HREADYOUT 1, HRESP OKAY. Do not access the
                                                                  block while this reset is asserted.
Registers           Keep their values. BUSY and WAITING read 0    STATUS and ERR cleared, CTRL 0x1. CMD and
                    within three ``fab_clk`` cycles.              the staging registers keep their values.
Commit in flight    Completes, or leaves the slot IDLE.           Taken or not. A new CMD waits for the old
                    Read BUSY.                                    acknowledge and six ``fab_clk`` cycles.
==================  ============================================  ============================================

In functional operation ``scan_en`` and ``test_mode`` must be 0. In shift
mode both are 1, ``test_mode`` bypasses the reset synchronizers and
``scan_en`` opens every clock gate. Chains 0 to 7 run on ``core_clk`` and
chain 8 on ``fab_clk``.


Port budgets
============

The constraints give each interface an external delay in ps. An input delay
is the time your logic takes from the clock edge to the pin, and an output
delay is the time it needs from the pin to the next edge. Every minimum is
0. The budgets count from the mean clock arrival at the block's registers.
Registers of yours that are balanced to that arrival see the figures as they
stand.

==========================================  ==========  ======================  ======================
Interface                                   Clock       Inputs, max             Outputs, max
==========================================  ==========  ======================  ======================
Detector (``det_``)                         core_clk    360                     360 (``det_tready``)
LDPC (``ldpc_``)                            core_clk    400 (``ldpc_tready``)   400
HARQ DMA (``fill_``, ``spill_``)            core_clk    490                     490
AHB-Lite (``ahb_``)                         fab_clk     1,000                   1,000
Scan chains 0 to 7, ``scan_en``,            core_clk    360                     360
``test_mode``
Scan chain 8                                fab_clk     800                     800
==========================================  ==========  ======================  ======================

In shift mode every port has 4,000 ps each way, 40% of the 10 ns period.
Both modes assume that a ``BUFx4_ASAP7_75t_L`` drives every input and that
every output drives 5 fF. Drive each input at least as strongly and keep
each output's load within 5 fF, for example with a register or buffer next to
the pin.


Supply and bump feed
====================

The block's supply pins are VDD and VSS on M9, 95 shapes in the abstract of
run pool2. M8 and M9 carry power only, as straps of 1.8 um in VDD and VSS
pairs on a 6 um pitch. The static IR analysis assumes that the accelerator's
core supply reaches the block through a micro-bump array over it, as the
Cromarty-HARQ specification, section Power grid, requires:

==========================  ====================================================
Item                        Value
==========================  ====================================================
Pitch                       40 um in both directions
Pattern                     Checkerboard, VDD where column and row add up to an
                            even number
Pad                         20 um
First bump (VDD)            20.4 um from the west edge, 27.75 um from the south
                            edge
Bumps over the block        Seven columns of four, 14 of each rail
Feed points                 126 of each rail, three points 8 um apart on every
                            M9 strap of the rail under a pad
Static IR drop              See the closure table
==========================  ====================================================

``scripts/bump_sources.py`` writes the feed points from the final DEF into
the sign-off configuration, and ``make test`` checks them against the grid.
The floorplan also centres the three context macros under the VDD bump at
x = 60.4 um of the top row. If your array differs in pitch, pattern or
offset, the IR figure does not hold. The floorplan and the feed points must
then follow the new array, and the IR analysis must be run again on the new
layout (``signoff run signoff/harq.toml --only ir``).


Power
=====

Every figure is taken on the testbench's workload or, for idle, with no
slot active, the AHB idle and both clocks running.

================================================  =============  ==========================================
Figure                                            Value          Run
================================================  =============  ==========================================
Whole block, macros included                      107.78 mW      sign-off power check, run pool2
SRAM macros, from their Liberty views             66.93 mW       ``make check-idle-power``, run pool2
                                                  (6.08 each)
Standard cells on the workload                    42.691 mW      the same
Standard cells at idle                            3.610 mW       the same
Idle against workload (at most 15%)               8.46%          the same
================================================  =============  ==========================================

The macros' power comes from their typical-only views, so the first two rows
are estimates. The idle check leaves the macros out of its ratio, and at
idle their views give 1.418 mW of leakage in all.


Timing views
============

``make handoff`` writes every view of each revision into
``build/handoff/base`` and ``build/handoff/eco`` and then checks them:

==================================  ==============================================
File                                Contents
==================================  ==============================================
``cromarty_harq.gds``               The final GDS
``cromarty_harq.lef``               Abstract with pins and obstructions
``cromarty_harq.v``                 Routed netlist, without fill, decap and taps
``cromarty_harq_pg.v``              Routed netlist with supply pins, for LVS and
                                    power
``cromarty_harq_{SS,TT,FF}.lib``    Timing view of each corner
``cromarty_harq_{SS,TT,FF}.spef``   Parasitics of each corner
``cromarty_harq_{func,shift}.sdc``  Constraints of each mode, as read on the layout
==================================  ==============================================

Each corner is written in a session of its own, which reads only that
corner's standard cells and the SRAM views, extracts the layout and writes
the SPEF and the timing view. The corners are sign-off's defaults, and the
slow one is at 100 C:

======  ========  ========  ============  =================================
Corner  Cell set  Supply    Parasitics    Minimum ``core_clk`` period (ps)
======  ========  ========  ============  =================================
SS      WC        0.63 V    maximum RC    878.29
TT      TC        0.70 V    nominal       659.97
FF      BC        0.77 V    minimum RC    570.45
======  ========  ========  ============  =================================

The kit has one set of extraction rules, which sign-off also takes at every
corner, so the three SPEF files are the same extraction (300.80 pF in all).
Note these points when you use the views:

- The timing derates of the constraints (5% on cells and nets, 10% on the
  SRAMs) are inside the arcs. Do not derate the block's instance again, or
  they count twice.
- The driving cell of the constraints is left out of the views, and your own
  drivers take its place.
- The mode constraints are written at TT, and their port delays refer to the
  registers chosen there.
- There is no timing view of the shift mode. Time shift flat, from the
  netlist, the SPEF and the shift constraints.

The SRAM macros have a typical view only, which stands in at every corner.
Every figure that rests on them is an estimate, and each timing view says so
in its header. At each corner no port path passes through a macro, and the
worst path through one has more setup slack than the block's worst path
(85.1 against 25.9 ps at SS, 252.2 against 129.4 at TT, 333.7 against 179.6
at FF). The port arcs and the minimum periods above therefore do not rest on
them, but the macros' power and the IR drop do.

``make handoff`` reads each view back in a top with a port on each pin,
propagated clocks, ideal input edges and 5 fF on the outputs. The figures of
run pool2 are in ps, late and early for the clock-to-output. Setup is
small or negative at the core inputs because the block's own tree delays
its capture registers, and hold is large for the same reason.

=================  =================  =============  =============  =============
Port               Figure             SS             TT             FF
=================  =================  =============  =============  =============
``det_tready``     clock-to-output    594.0 / 452.5  428.9 / 334.1  333.1 / 264.1
``ldpc_tvalid``    clock-to-output    604.1 / 534.9  453.8 / 390.5  367.9 / 307.4
``spill_tvalid``   clock-to-output    540.6 / 465.1  404.7 / 341.5  328.8 / 268.6
``ahb_hrdata[0]``  clock-to-output    506.7 / 277.8  366.3 / 200.3  285.8 / 156.4
``det_tvalid``     setup / hold       48.9 / 221.3   19.3 / 174.1   5.2 / 146.5
``ldpc_tready``    setup / hold       83.9 / 175.1   46.0 / 136.9   37.8 / 114.3
``fill_tvalid``    setup / hold       25.2 / 244.3   9.3 / 184.3    5.1 / 151.1
``ahb_hwrite``     setup / hold       -5.7 / 57.8    -10.0 / 47.3   -11.0 / 43.0
=================  =================  =============  =============  =============

The respin's views differ from these by 0.2 ps at most, on ``ahb_hrdata[0]``
and ``ahb_hwrite``. In the sessions that wrote the base's views, without the
port drivers, the worst setup and hold slack were 25.9 and 23.8 ps at SS,
129.4 and 15.4 at TT, and 179.6 and 10.9 at FF. The worst hold at TT and FF
is on a scan input of a synchronizer flop on ``fab_clk``, and at SS on a
scan input of a bank register. Sign-off, with the drivers, gave +10.9 ps of
hold at FF.


The respin
==========

The respin ``harq_eco`` changes only metal and keeps every cell of the base
in its place. It carries two changes for the next stepping, both defined in
the Cromarty-HARQ specification, section The respin:

===================================  ==========================================================
Change                               What you see
===================================  ==========================================================
Ingress ready at two free entries    ``det_tready`` falls when a bank queue has fewer than two
                                     free entries, instead of three. The protocol is unchanged.
CTRL[1], force overwrite             When software writes 1, every later commit is a new
                                     transmission, which overwrites instead of combining. The
                                     bit is taken with each accepted command, and a change
                                     applies from the next command on. A fabric reset clears
                                     it, and in the base it reads 0.
===================================  ==========================================================

``make eco`` builds the respin from the routed base database. The ECO script
rewires spare and existing cells to the logic of the patches in ``eco/`` and
routes the changed nets again. To repeat the respin, run ``make eco`` again
on the same base database. The target fixes the router's thread count,
because another count can route the changed nets differently, so do not
override it. ``make handoff`` then writes the respin's views beside the
base's, together with its patches and the ECO script.

The XOR check compares the GDS of the two revisions layer by layer. They
must differ only from M1 up, so that the respin needs new masks for the metal
and via layers alone. Its result goes in the closure table.


Closure figures
===============

The ``harq`` column comes from run signoff2, the recorded sign-off of the
pool2 layout, which gave SIGNOFF PASS (record Sign-off of the unit pool base).
The ``harq_eco`` column comes from run signoff3, the recorded sign-off of
the respin rebuilt from committed files, which gave SIGNOFF PASS (record
Sign-off of the respin on the unit pool, signoff3). The rate, peak and latency rest on the RTL alone. Setup is at SS and hold
at FF, in the functional mode unless named.

==============================  ===============  ======================  ======================
Figure                          Limit            ``harq``                ``harq_eco``
==============================  ===============  ======================  ======================
Setup, func, SS                 >= 0             +23.0 ps                +22.5 ps
Hold, func, FF                  >= 0             +10.9 ps                +10.7 ps
Setup, shift, SS                >= 0             +1,311.5 ps (1)         +1,311.0 ps (1)
Hold, shift, FF                 >= 0             +10.9 ps                +10.7 ps
Static IR drop, VDD             <= 2.5%          1.81%, 12.7 mV          1.82%, 12.7 mV
Static IR drop, VSS             <= 2.5%          1.75%, 12.3 mV          1.75%, 12.3 mV
Power on the workload                            107.8 mW                108.2 mW
Idle against workload           <= 15%           8.46% (pool2)           not measured
Sustained rate (LLR/cycle)      >= 10            10.97                   11.13
Peak rate (LLR/cycle)           16               16                      16
Latency, isolated group         <= 13 cycles     12                      12
Routing, DRC, LVS               clean            pass                    pass
Equivalence to the RTL          proved           pass                    pass
Constraint audit                passes           pass                    pass
Spare cells                     >= 2%, 20 um     2.13%, 16.45 um         17 gates, 2 flops used
GDS XOR with the base           none below M1    (reference)             0 differences
==============================  ===============  ======================  ======================

The spare figures of the base are from ``make check-cells`` and the respin's from
``make eco-checks``, both in run pool2, and so is the idle figure
(``make check-idle-power``). The respin's equivalence is to the patched RTL.

(1) The worst shift path at SS runs from ``core_rst_n`` through the
``test_mode`` bypass of the reset synchronizer to the output ``ldpc_tvalid``,
in run signoff3 and in run shift1 on the base of the same build, which gives
the base's figure again. The worst path to a register is +4,923.7 ps in
signoff3 and +4,924.4 ps in shift1 (record Shift-mode setup of the base and
the respin).


Spare cells
===========

The Cromarty-HARQ specification, section Spare cells, places the spares in
36 clusters of scan flops (SDFHx1), NAND2, NOR2, XOR2, AO22, inverters and
tie cells, with their inputs tied off and their flops scanned. The clusters
near the AHB block are clocked by ``fab_clk`` and the rest by ``core_clk``.
In the base, spares make up 2.13% of the standard-cell area, and every point
of the core has a spare of every kind within 16.45 um. The respin uses 17
gates (11 AO22, 2 inverters, 2 NAND2, 2 NOR2) and 2 scan flops. After the
respin 3,117 spare cells are left in every region of the core: 381 AO22,
782 inverters, 390 NAND2, 390 NOR2, 392 XOR2 and 782 scan flops, as
``make eco-checks`` reported them by type and by region of the core in run
pool2 (``build/flow/reports/asap7/harq/eco/spares.txt``).


Open items
==========

These items are open:

- The SRAM macros have typical views only, so their power, the IR drop and
  every path through them are estimates at SS and FF. This stands against
  both revisions.

Run handoff1 also left these unchecked at a top:

- Whether the router reaches the pins through the abstract's obstructions,
  which cover them, and the antenna values, which the abstract lacks.
- Timing through the block's views against flat timing of the same top.
