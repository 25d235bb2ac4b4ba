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

Unless a figure names another run, the base figures below come from run
full2, the full sign-off run recorded in the run record Full sign-off of the
layout with the root clock gate (full2).


Outline and pins
================

The pins stand on all four edges, grouped by interface. Each 128-bit data bus
is placed as a group in bit order. The pin placer keeps 2 um free at each
corner and puts pins at least 0.2 um apart. It may use M4 or M6 on the west
and east edges and M5 or M7 on the north and south edges. In the abstract of
run handoff1 every pin landed on the lower of the two layers.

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
abstract of run handoff1 holds 712 signal pins (305 shapes on M4, 407 on M5)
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

In run full2 the core tree reached the register clock pins at 382 ps on
average at SS, within 35.9 ps, and the SRAM clock pins 33 to 43 ps ahead of
that mean. When the block has no work, a gate at the root of the core tree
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
Slots and buffer    Every slot IDLE, the soft buffer reads zero   Not affected
AHB                 Not affected                                  HREADYOUT 1, HRESP OKAY. Do not access the
                                                                  block while this reset is asserted.
Registers           Keep their values. BUSY reads 0 within three  STATUS and ERR cleared, CTRL 0x1. CMD and
                    ``fab_clk`` cycles.                           the staging registers keep their values.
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

The block's supply pins are VDD and VSS on M9, 93 shapes in the abstract of
run handoff1. M8 and M9 carry power only, as straps of 1.8 um in VDD and VSS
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
Whole block, macros included                      119.2 mW       sign-off power check, run full2
Each SRAM macro, from its Liberty view            6.02 mW        run full2
Standard cells on the workload                    32.099 mW      ``make check-idle-power``, layout of run
                                                                 wake2
Standard cells at idle                            3.483 mW       the same
Idle against workload (at most 15%)               10.85%         the same
================================================  =============  ==========================================

The idle figures are those of the run record Idle power: core clock gate,
on the layout (commit ``d8340b0``) that run full2 judged. The macros' power
comes from their typical-only views, so the first two rows are estimates.


Timing views
============

``make handoff`` writes every view of each revision into
``build/handoff/base`` (and ``build/handoff/eco`` once the respin's ECO stage
exists) and then checks them:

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
SS      WC        0.63 V    maximum RC    875.85
TT      TC        0.70 V    nominal       671.75
FF      BC        0.77 V    minimum RC    572.51
======  ========  ========  ============  =================================

The kit has one set of extraction rules, which sign-off also takes at every
corner, so the three SPEF files are the same extraction (285.80 pF in all).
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
(76.5 against 28.3 ps at SS, 244.1 against 125.2 at TT, 331.7 against 174.4
at FF). The port arcs and the minimum periods above therefore do not rest on
them, but the macros' power and the IR drop do.

Run handoff1 read each view back in a top with a port on each pin,
propagated clocks, ideal input edges and 5 fF on the outputs. The figures
are in ps, late and early for the clock-to-output. Setup is negative at the
core inputs because the block's own tree delays its capture registers.

=================  =================  =============  =============  =============
Port               Figure             SS             TT             FF
=================  =================  =============  =============  =============
``det_tready``     clock-to-output    684.1 / 493.3  516.4 / 363.4  421.3 / 287.7
``ldpc_tvalid``    clock-to-output    673.9 / 570.2  506.3 / 415.5  409.3 / 327.3
``spill_tvalid``   clock-to-output    638.2 / 503.5  479.9 / 371.4  388.6 / 294.9
``ahb_hrdata[0]``  clock-to-output    424.6 / 222.8  305.4 / 160.5  239.1 / 125.6
``det_tvalid``     setup / hold       -2.8 / 292.9   -13.7 / 222.9  -22.9 / 183.2
``ldpc_tready``    setup / hold       -62.3 / 296.1  -42.3 / 223.8  -32.3 / 181.6
``fill_tvalid``    setup / hold       -53.6 / 309.7  -50.1 / 230.9  -43.4 / 184.6
``ahb_hwrite``     setup / hold       9.6 / 38.3     -0.4 / 34.7    -1.4 / 29.2
=================  =================  =============  =============  =============

Timed flat from the plain netlist, the SS and FF parasitics and the
functional constraints, the views gave +24.12 ps of setup at SS and +12.33 ps
of hold at FF, against +32.4 and +11.2 ps in run full2.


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

The respin has not yet had its sign-off run, and each of its figures reads
not yet run until the figures of that run replace it. The base's layout
figures are those of the layout of run wake2 (commit ``d8340b0``), which run
full2 judged. The present flow adds a grid over each
macro and moves the context macros under a VDD bump (the run record Static
IR drop at the macros, section Fix), and that layout has not yet been
through sign-off. The rows marked (1) will change with it, the IR drop most
of all. The rate, peak and latency rest on the RTL alone.

==============================  ===============  ======================  ==================  ==============
Figure                          Limit            ``harq``                Run                 ``harq_eco``
==============================  ===============  ======================  ==================  ==============
Setup, func, SS (1)             >= 0             +32.4 ps                full2               not yet run
Hold, func, FF (1)              >= 0             +11.2 ps                full2               not yet run
Setup, shift, SS (1)            >= 0             +1,247.9 ps             full2               not yet run
Hold, shift, FF (1)             >= 0             +11.2 ps                full2               not yet run
Static IR drop, VDD (1)         <= 2.5%          4.50%, 31.5 mV, missed  full2               not yet run
Static IR drop, VSS (1)         <= 2.5%          3.39%, 23.7 mV, missed  full2               not yet run
Power on the workload (1)                        119.2 mW                full2               not yet run
Idle against workload (1)       <= 15%           10.85%                  wake2 layout        not yet run
Sustained rate (LLR/cycle)      >= 10            7.85, missed            full2               not yet run
Peak rate (LLR/cycle)           16               16                      full2               not yet run
Latency, isolated group         <= 13 cycles     12                      full2               not yet run
Routing, DRC, LVS (1)           clean            pass                    full2               not yet run
Equivalence to the RTL (1)      proved           pass                    full2               not yet run
Spare cells (1)                 >= 2%, 20 um     2.30%, 16.3 um          wake2 layout        not yet run
GDS XOR with the base           none below M1    (reference)                                 not yet run
==============================  ===============  ======================  ==================  ==============

The spare figures of the base are from ``make check-cells`` on the final
layout, as the Cromarty-HARQ front page gives them in section Status.


Spare cells
===========

The Cromarty-HARQ specification, section Spare cells, places the spares in
36 clusters of scan flops (SDFHx1), NAND2, NOR2, XOR2, AO22, inverters and
tie cells, with their inputs tied off and their flops scanned. The clusters
near the AHB block are clocked by ``fab_clk`` and the rest by ``core_clk``.
In the base, spares make up 2.30% of the standard-cell area, and every point
of the core has a spare of every kind within 16.3 um. The respin uses some
of them. The spare summary script of the respin gives what is left, by type
and region, and its figures are not yet run.


Open items
==========

These items stand against the base and therefore also against the respin:

- The sustained rate on the workload is 7.85 LLRs a cycle against 10. With
  the port fed the block takes 12.1, but full-size code blocks fill the
  8,192-value soft buffer, which holds them below 16 E / (E + Ncb) (the
  Cromarty-HARQ specification, section Throughput). In the cycle model only
  a free pool of buffer rows reaches 10 (11.55 on average and 11.05 on the
  lowest plan with four-row units, from the run record Workload rate
  attempts). It needs an RTL and interface change that has not been written.
- The static IR drop of run full2 is 4.50% on VDD at the context macro
  ``u_ctx0`` and 3.39% on VSS at bank 1, against 2.5%. Sign-off loads each
  macro with its Liberty power plus the limit's addition, 8.5 mW a bank and
  6.4 mW a context macro, where the requirements take 2.5 and 0.4 mW. The
  figure with the requirements' loads is not known. On the placement of run
  full2, with the signal wiring ignored, run ir1 ranked the present grid at
  1.82% on VDD, which is no sign-off figure.
- Synthesis gives 117,241 cells against the first estimate of about 50,000,
  because of the 16-lane to eight-bank crossbar with four ports a bank.
- The respin is not built, nor are its views and its figures above.
  A ``make signoff`` that rebuilds every level from a clean checkout does
  not exist yet.
- The layout of the present flow, with the grid over each macro, has not
  been through sign-off, and the figures marked (1) are still those of run
  full2.

Run handoff1 also left these unchecked at a top:

- Whether the router reaches the pins through the abstract's obstructions,
  which cover them, and the antenna values, which the abstract lacks.
- Timing through the block's views against flat timing of the same top.
