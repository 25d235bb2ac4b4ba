First closed layout (base)
==========================

The RTL of commit ``cf306c5`` (four-port write arbiter with the data
gathered a cycle after the grant, queue depth 6, the shortened front
pipeline) was synthesized with clock gates inferred for registers that share
an enable, placed on the grown outline of 280.8 by 175.5 um and taken
through the clock tree, routing and the GDS in one run of ``make final``
from commit ``9be2f18``. Sign-off was then run on its DEF and GDS
(``signoff run ... --out build/signoff/layout1``), without the function
group.

What changed from route1
------------------------

The first routed layout (route1.rst) missed setup by 18.5 ps at SS on the
lane register loop, and the shift-mode reset synchronizers missed hold by 28
ps. Since then the grant loop carries only the decision (the queue data is
gathered a cycle later), the front pipeline lost its slot decode, the
outline grew with the netlist, and the shift constraints stop checking hold
from the asynchronous reset pins. Two scan outputs that lacked a port buffer
now get one when the chains are stitched.

Figures
-------

Synthesis wrote 116,811 cells (16,712 registers, 480 inferred clock gates
for 5,700 bits), 18,776 um2 by its estimate. The placement met the clock
with ideal clocks (worst setup slack +24.4 ps at SS, on
``u_addrgen.s1_qm_hot`` to ``u_addrgen.s2_pos``). Excerpt of the final
sign-off timing, functional mode:

::

  func SS setup worst slack  +0.0085 ns
  func FF hold  worst slack  +0.0094 ns
  func TT setup worst slack  +0.1231 ns
  shift SS setup worst slack +1.5947 ns

=====================  ===========  ===========
Figure                 route1       base
=====================  ===========  ===========
Setup WNS, SS (ps)     -18.5        +8.5
Hold worst, FF (ps)    +9.5         +9.4
Router violations      0            0
Standard cells (um2)   18,907       22,128
Utilization            48%          48.4%
SLVT share             n/a          29.2%
=====================  ===========  ===========

Routing, DRC, LVS, antenna, placement, macros, grid, electrical, power,
equivalence and the RTL comparison of the routed netlist passed. The
comparison with the RTL rests on random cycles for 647 of 52,248 compare
points in the address pipeline, as the sign-off command notes.

Open
----

The shift constraints of this run still cut hold from the reset pins without
a bound, which the sign-off command's constrained check rejects; the
constraints now bound them to one shift period, and this is judged again on
the next run. The crossing schemes and the unread and constant ports were
listed after this run and are not judged again yet. The static drop was
3.24% on VDD and 3.11% on VSS against 2.5%, fed over the M9 pins, since the
bump sites are not set yet. Idle power on this netlist was 32.6% of the
workload's standard-cell power against 15% (``make check-idle-power``).
The gate-level simulation was not run on this layout.
