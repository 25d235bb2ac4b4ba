===============================
Cromarty-HARQ integration notes
===============================

Cromarty-HARQ (top module ``cromarty_harq``) is delivered to the accelerator
as a flat hard block in ASAP7, 297.0 by 185.49 um, with its own clock
trees, power grid up to M9 and 11 SRAM macros. The core is 294.84 by
183.33 um, 1.08 um inside each edge. It comes in two revisions with the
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
mend3, recorded in the run record Layout of the regroup mend, and from its
respin. The layout holds the RTL of commit ``3df872b``, in which the regroup
marks a group whose slot has left ACTIVE, so that a new commit of the slot
never takes its beats. That mend comes on top of the three mends of layout
mend2 (fill beat after ``fill_tlast``, stray detector beats, short groups),
and mend3 keeps the outline and flow settings of mend2. The build that
these notes read has the final DEF of mend3 (MD5 ``01a13a84...``). The
respin was built on it with ``make eco``, the project's own checks were run
with ``make checks`` and ``make eco-checks``, and the hand-off views of both
revisions were written with ``make handoff``. The base is signed off on
mend3 (run signoff8, SIGNOFF PASS), and so is the respin built on it (run
signoff9, SIGNOFF PASS).


Outline and pins
================

The pins stand on all four edges, grouped by interface. Each 128-bit data bus
is placed as a group in bit order. The pins are placed on M4 on the west and
east edges and on M5 on the north and south edges. In the abstract of
mend3 the closest pins are two tracks (0.096 um) apart, and the outermost
pins on the west, east and north edges stand 0.78 um from a corner. The
span below is the range of pin centres along each edge, measured from the
south or west end.

=============================  ========================================================  ====  =====  ===================
Edge                           Ports                                                     Pins  Layer  Span (um)
=============================  ========================================================  ====  =====  ===================
West                           ``det_``                                                  153   M4     0.78 to 184.24
East                           ``ldpc_``                                                 152   M4     0.78 to 15.28
South                          ``fill_``, ``spill_``                                     304   M5     73.55 to 226.38
North, 0 to 118.8 um           ``ahb_``, ``fab_clk``, ``fab_rst_n``, ``scan_in[8]``,     83    M5     0.78 to 118.67
                               ``scan_out[8]``
North, 118.8 um to the end     ``core_clk``, ``core_rst_n``, ``scan_en``,                20    M5     118.86 to 294.92
                               ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
=============================  ========================================================  ====  =====  ===================

The fabric part of the north edge is the west 40% of the die width. The
east pins are packed at two-track pitch into the lowest 15.3 um of that
edge, so plan the top's LDPC wiring for that corner. The abstract of mend3
has a ``SIZE`` of 297 by 185.49 um, holds 712 signal pins (305 shapes on
M4, 407 on M5) and obstructs the whole die on the implant layers and M1 to
M9. The abstract of the respin is identical. Route nothing over the block,
and take the exact pin positions from the abstract.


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

On the final layout of mend3 (``make clock_report HARQ_CLOCK_STAGE=6_final
HARQ_PARASITICS=extract``) the core tree reaches the register clock pins at
362.7 ps on average at SS, within 36.9 ps, and the SRAM clock pins 21.9 to
40.2 ps ahead of that mean. The respin's final layout gives the same figures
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

The block's supply pins are VDD and VSS on M9, 98 shapes in the abstract of
mend3 (49 of each rail). M8 and M9 carry power only, as straps of 1.8 um in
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
The outline of mend3 gives the same 126 points of each rail as that of
out48b, because the next bump column (x = 300.4 um) and row
(y = 187.75 um) still lie outside the die (record Layout of the mended RTL
on the grown outline). With the final DEF of mend3,
``scripts/bump_sources.py --check`` passes on the sign-off configurations of
both revisions. The floorplan also centres the three context macros
under the VDD bump at x = 60.4 um of the top row. If your array differs in
pitch, pattern or offset, the IR figure does not hold. The floorplan and
the feed points must then follow the new array, and the IR analysis must be
run again on the new layout (``signoff run signoff/harq.toml --only ir``).


Power
=====

Every figure is taken on the testbench's workload or, for idle, with no
slot active, the AHB idle and both clocks running.

================================================  =============  ==========================================
Figure                                            Value          Run
================================================  =============  ==========================================
Whole block, macros included                      109.21 mW      sign-off power check, run signoff8 on
                                                                 mend3
Whole block, macros included, respin              109.60 mW      sign-off power check, run signoff9 on
                                                                 the respin of mend3
SRAM macros, from their Liberty views             66.92 mW       ``make check-idle-power``, mend3
                                                  (6.08 each)
Standard cells on the workload                    44.227 mW      the same
Standard cells at idle                            3.928 mW       the same
Idle against workload (at most 15%)               8.88%          the same
Idle against workload, respin                     8.75%          ``make eco-idle-power``, respin of mend3,
                                                                 3.928 mW idle against 44.884 mW
================================================  =============  ==========================================

The macros' power comes from their typical-only views, so the first two rows
are estimates. The idle check leaves the macros out of its ratio, and at
idle their views give 1.418 mW of leakage in all.


Timing views
============

``make handoff`` writes every view of each revision into
``build/handoff/base`` and ``build/handoff/eco`` and then checks them. On
mend3 and its respin the check gave ``HANDOFF PASSED`` for both:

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
SS      WC        0.63 V    maximum RC    879.72
TT      TC        0.70 V    nominal       653.61
FF      BC        0.77 V    minimum RC    565.53
======  ========  ========  ============  =================================

The kit has one set of extraction rules, which sign-off also takes at every
corner, so the three SPEF files are the same extraction (181,873 nets and
317.58 pF in all on mend3).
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
(84.8 against 27.6 ps at SS, 250.6 against 129.9 at TT, 338.7 against 178.1
at FF on mend3). The port arcs and the minimum periods above therefore do
not rest on them, but the macros' power and the IR drop do.

``make handoff`` reads each view back in a top with a port on each pin,
propagated clocks, ideal input edges and 5 fF on the outputs. The figures of
mend3 are in ps, late and early for the clock-to-output. Setup is small or
negative at the inputs because the block's own tree delays its capture
registers, and hold is large for the same reason.

=================  =================  =============  =============  =============
Port               Figure             SS             TT             FF
=================  =================  =============  =============  =============
``det_tready``     clock-to-output    683.1 / 495.8  498.2 / 367.8  390.0 / 290.8
``ldpc_tvalid``    clock-to-output    644.4 / 549.3  486.1 / 404.6  393.9 / 320.5
``spill_tvalid``   clock-to-output    595.6 / 537.9  450.4 / 394.9  367.6 / 313.8
``ahb_hrdata[0]``  clock-to-output    488.6 / 272.7  355.4 / 198.2  282.2 / 154.7
``det_tvalid``     setup / hold       44.8 / 233.5   18.9 / 186.1   6.0 / 157.9
``ldpc_tready``    setup / hold       29.3 / 254.4   10.7 / 198.7   3.1 / 165.9
``fill_tvalid``    setup / hold       -26.7 / 270.9  -35.0 / 208.9  -35.2 / 172.1
``ahb_hwrite``     setup / hold       -4.5 / 55.8    -11.7 / 48.4   -10.6 / 40.6
=================  =================  =============  =============  =============

In the sessions that wrote the base's views, without the port drivers, the
worst setup and hold slack were 27.6 and -10.4 ps at SS, 129.9 and 4.2 at
TT, and 178.1 and 7.1 at FF. The worst setup path ends at a bank queue entry
of the write arbiter (``u_write_arb.g_bank[2].u_queue.g_entry[5].row_q[3]``)
at SS and at the drain's output register at TT and FF. The worst hold is on
the scan input of the drain register ``u_drain.cb_filler[2]`` at every
corner, and at SS it fails by 10.4 ps. With the port drivers of the
constraints, the base's sign-off gives that endpoint +18.7 ps at SS, and
+7.9 ps of hold at FF and +24.4 ps of setup at SS over the block (run
signoff8).

Compared value by value, the respin's timing views differ from the base's
by 0.34 ps at most on every port outside the AHB interface. On the AHB ports
the arcs of ``ahb_hrdata[1]`` move by up to 46.0 ps, those of
``ahb_hrdata[0]`` by up to 4.3 ps and those of ``ahb_hwdata[1]`` by up to
2.9 ps, and the rest by 0.8 ps at most. The worst ``fab_clk`` setup slack
in the respin's SS session is 491.5 ps (513.4 in the base), at an
``ahb_hrdata`` output. The respin's minimum ``core_clk`` period is the same
to 0.01 ps. Its minimum ``fab_clk`` period is longer, 495.2 ps against
460.7 at SS, 363.3 against 339.6 at TT and 293.7 against 275.5 at FF, which
is still far inside the 2,000 ps period. In the respin's sessions the worst
setup and hold slack were 27.6 and -8.9 ps at SS, 128.4 and 2.8 at TT, and
178.0 and 7.1 at FF, on the same endpoints as in the base, and its SPEF
holds 181,896 nets and 317.82 pF.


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

The ``harq`` column comes from run signoff8 on layout mend3, which gave
SIGNOFF PASS (record Sign-off of the base on layout mend3), and the
``harq_eco`` column from run signoff9 on the respin of mend3, which gave
SIGNOFF PASS as well (record Sign-off of the respin on layout mend3). The
respin's rate and latency are measured on its patched RTL. Setup is at SS
and hold at FF, in the functional mode unless named.

==============================  ===============  ======================  ======================
Figure                          Limit            ``harq``, signoff8      ``harq_eco``, signoff9
                                                 (mend3)                 (mend3)
==============================  ===============  ======================  ======================
Setup, func, SS                 >= 0             +24.4 ps                +27.0 ps
Hold, func, FF                  >= 0             +7.9 ps                 +7.9 ps
Hold, func, SS                  >= 0             +18.7 ps                +21.3 ps
Setup, shift, SS                >= 0             +1,253.4 ps (1)         +1,256.0 ps (1)
Hold, shift, FF                 >= 0             +7.9 ps                 +7.9 ps
Static IR drop, VDD             <= 2.5%          1.97%, 13.8 mV          1.97%, 13.8 mV
Static IR drop, VSS             <= 2.5%          1.96%, 13.7 mV          1.96%, 13.7 mV
Power on the workload                            109.2 mW                109.6 mW
Sustained rate (LLR/cycle)      >= 10            10.97                   11.12
Peak rate (LLR/cycle)           16               16                      16
Latency, group, s <= 4 - nu     <= 13 cycles     13                      13
Routing, DRC, LVS               clean            pass                    pass
Equivalence to the RTL          proved           proved                  proved
Constraint audit                passes           pass                    pass
==============================  ===============  ======================  ======================

The project's own checks give these figures on mend3 and its respin:

==============================  ===============  ======================  ======================
Figure                          Limit            ``harq``, mend3         ``harq_eco``, mend3
==============================  ===============  ======================  ======================
Idle against workload           <= 15%           8.88%                   8.75%
Spare cells                     >= 2%, 20 um     2.22%, 16.13 um         17 gates, 2 flops used
Equivalence to the RTL          proved           (in sign-off)           proved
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
path gave +1,303.3 ps and its register item +4,856.9 ps (run signoff4). On
mend2 the port path is the same and gives +1,282.1 ps, and the register
item gives +4,345.7 ps, from ``scan_en`` to a scan enable pin (run
signoff6). On mend3 the port item gives +1,253.4 ps (``core_rst_n`` to
``det_tready``) and the register item +4,890.7 ps (``core_rst_n`` to
``u_drain.fence[12]``); the worst ``scan_en`` path there, to the test enable
of a clock gate, has +4,993.9 ps (run signoff8). The respin of mend3 gives
+1,256.0, +4,893.3 and +4,996.5 ps on the same paths (run signoff9).


Spare cells
===========

The Cromarty-HARQ specification, section Spare cells, places the spares in
clusters of scan flops (SDFHx1), NAND2, NOR2, XOR2, AO22, inverters and tie
cells, with their inputs tied off and their flops scanned. The clusters
near the AHB block are clocked by ``fab_clk`` and the rest by ``core_clk``.
The outline of mend3 has 105 clusters, each of 8 scan flops, 8 inverters,
4 each of NAND2, NOR2, XOR2 and AO22 and 2 tie cells, 3,360 spares in all
besides the tie cells. In the base of mend3, spares make up 2.22% of the
standard-cell area (546.7 of 24,640.7 um2), and every point of the core has
a spare of every kind within 16.13 um (``make check-cells`` on the final
DEF). Of the spare flops, 19 are SDFHx4 on the final layout, all in three
clusters in the north-west, one in the south-east is SDFHx2, and the rest
are SDFHx1.

The respin uses 17 gates (11 AO22, 2 inverters, 2 NAND2, 2 NOR2) and 2 scan
flops, within its allowance of 30 gates and 3 flops. The flops are
``spare_31_0_sdfhx1_2``, an SDFHx4, for ``u_ahb.force_commit_q`` and
``spare_31_1_sdfhx1_11``, an SDFHx1, for ``u_ahb.force_q``. After the
respin 3,341 spare cells are left, and every region of the core keeps some
of every type:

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
  margin nor the 0.2 um spacing holds in the abstract of mend3.
- In the sessions that write the SS views of mend3, without port drivers,
  the hold check on the scan input of ``u_drain.cb_filler[2]`` fails by
  10.4 ps in the base and by 8.9 ps in the respin. The same endpoint has
  +7.1 ps at FF in those sessions, and the sign-off, with the port drivers
  of the constraints, gives it +18.7 ps at SS in the base and +21.3 ps in
  the respin, from ``scan_in[5]`` (runs signoff8 and signoff9). A top must
  time this input with its own driver of ``scan_in``.

Run handoff1 also left these unchecked at a top:

- Whether the router reaches the pins through the abstract's obstructions,
  which cover them, and the antenna values, which the abstract lacks.
- Timing through the block's views against flat timing of the same top.
