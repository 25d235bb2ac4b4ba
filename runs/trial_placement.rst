Trial placement
===============

The first full netlist was taken through floorplan, power grid, scan swap,
global placement with spares and scan stitching, and detailed placement, at
the real clock. Figures are from the flow's slow-corner report after
placement (``3_place_slow.rpt``), with ideal clocks, scan flops, clock gates,
5% derates and the specification's uncertainty.

Size
----

Synthesis gave about 105,000 cells and 16,900 registers (16,860 um2 by
synthesis's estimate), against the plan's 50,000 cells and 12,000 flops. The
outline was derived again from this netlist rather than the plan's 182 by
114 um, which would have run at about 87% utilization: the die is 269.136 by
168.21 um (1.600:1), with the core at 48% of its area less the macros once
the tree and hold repair are in.

What limits timing
------------------

The worst paths run from the lane register's pending bits through the
two-of-16 round robin and the merge test back to the lane register and into
the queue entries. Logic alone takes 620 to 720 ps over 27 to 33 gates, so
about 75 ps of the period is left for wires and buffers. Fencing the loop's
registers made it worse (try4), since the gates between them do not follow
the fence. The address generator's stage-to-stage paths are pure logic (830
to 870 ps), and the arm-time divider has 800 ps register paths.

Repair buys slack by swapping cells to SLVT, which adds 4 to 23 points of
SLVT share. Keeping the Vt costs about 35 ps (try6, try8).

Before and after
----------------

====  ========  ========  =========
Run   WNS (ps)  TNS (ns)  SLVT share
====  ========  ========  =========
base  -271.2    -739.6    22.1%
try7  -46.3     -76.0     36.3%
try8  -81.4     -180.0    27.6%
====  ========  ========  =========

Open
----

The best run misses the target of -45 ps by 1.3 ps and the SLVT limit of 32%
by 4.3 points, and the run that keeps the SLVT share misses the slack by 36
ps. The grant loop and the front pipeline are being shortened in the RTL.
The clock tree, routing, hold at the fast corner and IR drop were not run.
