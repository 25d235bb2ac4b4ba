===============================
Cromarty-HARQ integration notes
===============================

Cromarty-HARQ (top module ``cromarty_harq``) is delivered to the accelerator
as a flat hard block in ASAP7, 293.328 by 183.33 um, with its own clock
trees, power grid up to M9 and 11 SRAM macros. The core is 291.168 by
181.17 um, 1.08 um inside each edge. It comes in two revisions with the
same outline and pins: the base revision ``harq`` and the metal-only respin
``harq_eco``. The ports, registers and protocols are defined in the
Cromarty-HARQ interface specification. This guide gives what you need to
place the block in the top level, feed it and time it.

One rule of that specification (section Admission) constrains the top level
itself. The readies of the LDPC decoder and the HARQ DMA at ``ldpc_tready``
and ``spill_tready`` must never wait for the block to take a fill or
detector beat, because such a beat can wait for soft-buffer units that only
the drain returns.

Unless a figure names another run, the figures below come from layout
out48b, recorded in the run record Floorplan at 48% for the unit pool
(out48), and from its respin. The layout holds the unit pool RTL of run pool2
on the 48% outline. The build that these notes read has the final DEF of
out48b (MD5 ``e5929390...``). The respin was built on it with ``make eco``,
the project's own checks were run with ``make checks`` and
``make eco-checks``, and the hand-off views of both revisions were written
with ``make handoff``. The sign-off figures of out48b are not in this
revision of the notes.


Outline and pins
================

The pins stand on all four edges, grouped by interface. Each 128-bit data bus
is placed as a group in bit order. The pins are placed on M4 on the west and
east edges and on M5 on the north and south edges. In the abstract of
out48b the closest pins are two tracks (0.096 um) apart, and the outermost
pins on the west, east and north edges stand 0.78 um from a corner. The
span below is the range of pin centres along each edge, measured from the
south or west end.

=============================  ========================================================  ====  =====  ===================
Edge                           Ports                                                     Pins  Layer  Span (um)
=============================  ========================================================  ====  =====  ===================
West                           ``det_``                                                  153   M4     0.78 to 182.51
East                           ``ldpc_``                                                 152   M4     0.78 to 15.28
South                          ``fill_``, ``spill_``                                     304   M5     77.10 to 221.96
North, 0 to 117.33 um          ``ahb_``, ``fab_clk``, ``fab_rst_n``, ``scan_in[8]``,     83    M5     0.78 to 117.32
                               ``scan_out[8]``
North, 117.33 um to the end    ``core_clk``, ``core_rst_n``, ``scan_en``,                20    M5     117.42 to 292.52
                               ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=============================  ========================================================  ====  =====  ===================

The fabric part of the north edge is the west 40% of the die width. The
east pins are packed at two-track pitch into the lowest 15.3 um of that
edge, so plan the top's LDPC wiring for that corner. The abstract of out48b
has a ``SIZE`` of 293.328 by 183.33 um, holds 712 signal pins (305 shapes on
M4, 407 on M5) and obstructs the whole die on the implant layers and M1 to
M9. Route nothing over the block, and take the exact pin positions from the
abstract.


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

On the final layout of out48b (``make clock_report`` on the final stage
with extracted parasitics) the core tree reaches the register clock pins at
340.9 ps on average at SS, within 46.5 ps, and the SRAM clock pins 18.5 to
42.8 ps ahead of that mean. The respin's final layout gives the same figures
to 0.1 ps. When the block has no work, a gate at the root of the core tree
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

At power-up, assert both resets together, with both clocks running, for at
least six ``fab_clk`` cycles (14 ``core_clk`` cycles), then release them in
either order. If the core is released while the fabric domain has not been
reset, the core can take a random commit. After that, either reset can be
applied alone. The Cromarty-HARQ interface specification, section Resets,
gives the full table, summarized here:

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
chain 8 on ``fab_clk``. The shift mode times ``scan_en`` like any input of
the shift clock (4 ns late, 0 early, on a 10 ns period), so you must drive it
from the tester's shift clock domain within that budget.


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

The block's supply pins are VDD and VSS on M9, 97 shapes in the abstract of
out48b (48 VDD, 49 VSS). M8 and M9 carry power only, as straps of 1.8 um in
VDD and VSS pairs on a 6 um pitch. The static IR analysis assumes that the
accelerator's core supply reaches the block through a micro-bump array over
it, as the Cromarty-HARQ specification, section Power grid, requires:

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
The 48% outline gives the same 126 points of each rail as the earlier one,
because the next bump column (x = 300.4 um) and row (y = 187.75 um) lie
outside the die (record Floorplan at 48% for the unit pool, section Feed
points). The floorplan also centres the three context macros under the VDD
bump at x = 60.4 um of the top row. If your array differs in pitch, pattern or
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
Whole block, macros included                      108.64 mW      sign-off power check, run signoff4
SRAM macros, from their Liberty views             66.93 mW       ``make check-idle-power``, out48b
                                                  (6.08 each)
Standard cells on the workload                    43.535 mW      the same
Standard cells at idle                            3.899 mW       the same
Idle against workload (at most 15%)               8.96%          the same
Idle against workload, respin                     8.91%          ``make eco-idle-power``, respin of out48b,
                                                                 3.901 mW idle against 43.780 mW
================================================  =============  ==========================================

The macros' power comes from their typical-only views, so the first two rows
are estimates. The idle check leaves the macros out of its ratio, and at
idle their views give 1.418 mW of leakage in all.


Timing views
============

``make handoff`` writes every view of each revision into
``build/handoff/base`` and ``build/handoff/eco`` and then checks them. On
out48b and its respin the check gave ``HANDOFF PASSED`` for both:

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
SS      WC        0.63 V    maximum RC    880.41
TT      TC        0.70 V    nominal       663.14
FF      BC        0.77 V    minimum RC    574.21
======  ========  ========  ============  =================================

The kit has one set of extraction rules, which sign-off also takes at every
corner, so the three SPEF files are the same extraction (178,836 nets and
316.49 pF in all on out48b).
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
(73.4 against 30.1 ps at SS, 241.1 against 143.1 at TT, 330.0 against 192.5
at FF on out48b). The port arcs and the minimum periods above therefore do
not rest on them, but the macros' power and the IR drop do.

``make handoff`` reads each view back in a top with a port on each pin,
propagated clocks, ideal input edges and 5 fF on the outputs. The figures of
out48b are in ps, late and early for the clock-to-output. Setup is small or
negative at the inputs because the block's own tree delays its capture
registers, and hold is large for the same reason.

=================  =================  =============  =============  =============
Port               Figure             SS             TT             FF
=================  =================  =============  =============  =============
``det_tready``     clock-to-output    595.6 / 465.9  427.1 / 341.4  330.9 / 268.1
``ldpc_tvalid``    clock-to-output    605.5 / 556.4  447.9 / 409.2  358.2 / 323.1
``spill_tvalid``   clock-to-output    555.2 / 510.2  411.5 / 372.0  329.6 / 293.6
``ahb_hrdata[0]``  clock-to-output    543.3 / 308.9  396.2 / 223.3  312.2 / 174.8
``det_tvalid``     setup / hold       44.5 / 217.4   18.7 / 171.1   2.7 / 146.5
``ldpc_tready``    setup / hold       29.4 / 219.7   18.4 / 161.6   15.9 / 126.4
``fill_tvalid``    setup / hold       -3.4 / 249.6   -12.5 / 187.2  -14.4 / 151.9
``ahb_hwrite``     setup / hold       -19.6 / 77.7   -26.8 / 67.0   -23.6 / 62.1
=================  =================  =============  =============  =============

In the sessions that wrote the base's views, without the port drivers, the
worst setup and hold slack were 30.1 and 15.4 ps at SS, 143.1 and 13.3 at
TT, and 192.5 and 9.4 at FF. The worst hold at TT and FF is on a scan input
of a synchronizer flop on ``fab_clk``, and at SS on a scan input of a bank
register. Sign-off, with the drivers, gave +11.4 ps of hold at FF and
+33.4 ps of setup at SS (run signoff4).

The respin's views differ from the base's by 0.03 ps at most, except on
``ahb_hrdata[0]``, whose clock-to-output is 2.1 to 4.9 ps shorter (538.5 /
304.0 ps at SS, 393.1 / 220.0 at TT, 310.1 / 172.7 at FF). Its minimum
``core_clk`` period is the same to 0.01 ps. The minimum ``fab_clk`` period
is longer in the respin, 598.6 ps against 559.2 at SS, 433.9 against 407.1
at TT and 343.5 against 323.9 at FF, which is still far inside the 2,000 ps
period. In the respin's sessions the worst setup and hold slack were 29.6
and 15.5 ps at SS, 143.9 and 13.3 at TT, and 192.7 and 9.4 at FF, and its
SPEF holds 178,860 nets and 316.62 pF.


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

The ``harq`` column comes from run signoff4, the recorded sign-off of layout
out48b, which gave SIGNOFF PASS (record Sign-off of the base on the 48%
outline). The ``harq_eco`` column comes from run signoff5, the recorded
sign-off of the respin on out48b, which gave SIGNOFF PASS as well (record
Sign-off of the respin on the 48% outline). The rate, peak and latency rest
on the RTL alone.
Setup is at SS and hold at FF, in the functional mode unless named.

==============================  ===============  ======================  ======================
Figure                          Limit            ``harq``                ``harq_eco``
==============================  ===============  ======================  ======================
Setup, func, SS                 >= 0             +33.4 ps                +33.3 ps
Hold, func, FF                  >= 0             +11.4 ps                +11.4 ps
Setup, shift, SS                >= 0             +1,303.3 ps (1)         +1,303.2 ps (1)
Hold, shift, FF                 >= 0             +11.4 ps                +11.4 ps
Static IR drop, VDD             <= 2.5%          1.92%, 13.4 mV          1.92%, 13.4 mV
Static IR drop, VSS             <= 2.5%          1.93%, 13.5 mV          1.93%, 13.5 mV
Power on the workload                            108.6 mW                109.0 mW
Idle against workload           <= 15%           8.96%                   8.91%
Sustained rate (LLR/cycle)      >= 10            10.97                   11.13
Peak rate (LLR/cycle)           16               16                      16
Latency, group, s <= 4 - nu     <= 13 cycles     12                      12
Routing, DRC, LVS               clean            pass                    pass
Equivalence to the RTL          proved           proved                  proved
Constraint audit                passes           pass                    pass
Spare cells                     >= 2%, 20 um     2.25%, 16.12 um         17 gates, 2 flops used
GDS XOR with the base           none below M1    (reference)             0 differences
==============================  ===============  ======================  ======================

The spare figures of the base are from ``make check-cells`` and the respin's
from ``make eco-checks``, and so are the idle figures
(``make check-idle-power`` and ``make eco-idle-power``). The respin's
equivalence is to the patched RTL, proved by ``make eco-checks``, and its
XOR compares 15 layers below M1.

(1) Sign-off reports shift setup in two items, one over register and macro
pins and one over output ports, and its figure is the lower of the two. On
the earlier outline the worst shift path at SS of both revisions ran from
``core_rst_n`` through the ``test_mode`` bypass of the reset synchronizer to
the output ``ldpc_tvalid``, and both gave about +1,311 ps on it (+1,311.5 ps
for the base in run shift1, +1,311.0 ps for the respin in run signoff3). The
+4,923.7 ps once given for the respin was the register-only item (record
Shift-mode setup of the base and the respin). On out48b the base's port
path gives +1,303.3 ps and its register item +4,856.9 ps (run signoff4).


Spare cells
===========

The Cromarty-HARQ specification, section Spare cells, places the spares in
clusters of scan flops (SDFHx1), NAND2, NOR2, XOR2, AO22, inverters and tie
cells, with their inputs tied off and their flops scanned. The clusters
near the AHB block are clocked by ``fab_clk`` and the rest by ``core_clk``.
The 48% outline has 105 clusters, each of 8 scan flops, 8 inverters, 4 each
of NAND2, NOR2, XOR2 and AO22 and 2 tie cells, 3,360 spares in all besides
the tie cells. In the
base of out48b, spares make up 2.25% of the standard-cell area (547.1 of
24,342.3 um2), and every point of the core has a spare of every kind within
16.12 um (``scripts/check_cells.py`` on the final DEF). Of the spare flops,
24 are SDFHx4 and 2 are SDFHx2 on the final layout, most of them in four
clusters in the north-west.

The respin uses 17 gates (11 AO22, 2 inverters, 2 NAND2, 2 NOR2) and 2 scan
flops, which are two of the SDFHx4. After the respin 3,341 spare cells are
left, and every region of the core keeps some of every type:

==============  =====  =====
Type            Used   Left
==============  =====  =====
AO22            11     409
Inverter        2      838
NAND2           2      418
NOR2            2      418
XOR2            0      420
Scan flop       2      838
==============  =====  =====

``make eco-checks`` writes this count by type and by region of the core
into ``build/flow/reports/asap7/harq/eco/spares.txt``.


Open items
==========

These items are open:

- The SRAM macros have typical views only, so their power, the IR drop and
  every path through them are estimates at SS and FF. This stands against
  both revisions.
- The floorplan asks the pin placer for 2 um free at each corner, at least
  0.2 um between pins and M4 or M6 (west, east) and M5 or M7 (north, south).
  The placement stage places the pins again on M4 and M5 alone, with its
  default spacing of two tracks and no corner margin, so neither the corner
  margin nor the 0.2 um spacing holds in the abstract of out48b.

Run handoff1 also left these unchecked at a top:

- Whether the router reaches the pins through the abstract's obstructions,
  which cover them, and the antenna values, which the abstract lacks.
- Timing through the block's views against flat timing of the same top.
