Layouts of the RTL mends (mend1)
================================

Two layouts were built with ``make final`` on clean clones, each in about
seven to eight minutes of flow time on this machine. The first rebuilt the
signed-off layout from commit ``bb17d7c``, whose RTL is that of out48b, to
measure the routed utilization with the floorplan check that now reads the
final DEF. The second took commit ``c682481``, with the mends for stray
detector beats and short groups but not yet the fill mend.

=======================  ==================  ==================
Figure                   ``bb17d7c``         ``c682481``
=======================  ==================  ==================
Flow setup slack (SS)    +30.07 ps           +27.00 ps
Flow hold slack (FF)     not read            +12.48 ps
Overflow after GRT       142 tracks          152 tracks
Routing DRC              0                   0
Routed cell area         24,529 um2          24,663 um2
Routed utilization       48.86%              49.13%
Floorplan check          PASS                FAIL utilization
Scan chain lengths       2,318 x 7, 2,315,   2,319 x 7, 2,316,
                         345                 337
=======================  ==================  ==================

The first layout gives the same routed cell area and flow slack as out48b,
so the 48.86% stands for out48b. The new lane map of the regroup adds 134
um2 of cells, and the second layout routes at 49.13%, over the band of 47%
to 49% that the specification sets for the routed design with spares. The
fill mend adds 32 flops and their logic on top. The outline must therefore
grow before the mended RTL is laid out for sign-off. At 48% the core less
the macros needs about 24,700 / 0.48 = 51,460 um2, a die of about 55,000
um2, which is inside the die-area goal of 52,200 to 55,400 um2.

A full sign-off run was started on the first layout and stopped after its
coverage check (size, placement, structure, grid, equivalence, RTL and
coverage had passed), because the layout under it is not the one to be
signed off. Neither layout is signed off, and the fill mend has not been
laid out.

Excerpt of the floorplan check on the second layout::

  FAIL  utilization: 24663 um2 of cells over 50197 um2 (core 52751 less macros 2554) = 49.13%, accepted 47 to 49% routed, fill and decap left out
  PASS  scan chains: 9 of 9 chains reach scan_out, lengths [2319, 2319, 2319, 2319, 2319, 2319, 2319, 2316, 337]
