Floorplan at 48% for the unit pool (out48)
==========================================

The unit pool routed 24,118 um2 of standard cells with spares in run pool2,
52.7% of the outline that was set at RTL freeze for the design with regions.
The die-area goal of the specification now allows 52,200 to 55,400 um2, and
the outline is set from the pool's cell area instead:

- core = 24,118 / 0.48 + 2,554 um2 of macros = 52,800 um2
- at 1.6:1 with the 1.08 um core margin, a die of about 293.4 by 183.4 um
- snapped to the grid, 5,432 sites by 679 rows: 293.328 by 183.33 um
  (1.6000:1, 53,776 um2), with a core of 291.168 by 181.17 um (52,751 um2)

The floorplan script places everything from the core edges, so nothing else
in it changed. The bank row keeps its four pairs with 18 um channels and is
centred in x (77.2 to 216.1 um), 15.1 um above the south edge. The context
macros stay under the VDD bump at x = 60.4 um in the top bump row. The pins
keep their edges. The spare grid grew from 96 to 105 clusters. The RTL,
constraints and netlist are those of run pool2.

Feed points
-----------

``scripts/bump_sources.py`` was run again on the new placed DEF. It gives
the same 126 VDD and 126 VSS points as before, because no further bump fits
over the block. With the 40 um pitch and 20 um pads, the next column (at
x = 300.4 um) and the next row (at y = 187.75 um) lie outside the die. The
east strip beyond the last pad is now 23 um wide instead of 10. The check
``bump_sources.py --check signoff/harq.toml`` passes on it.

Placement density
-----------------

Three routed layouts were built from the same netlist, at placement
densities of 0.60 (the earlier setting), 0.56 and 0.52. Figures are the
flow's own: its final report at the slow corner for setup and at the fast
corner for hold, the GRT-9010 line after the last repair of global route, and
the floorplan check on the final DEF.

===========================  ==============  ==============  ==============
Item                         0.60 (out48a)   0.56 (out48b)   0.52 (out48c)
===========================  ==============  ==============  ==============
Cell area placed             22,048 um2      21,861 um2      not read
Cell area routed             24,783 um2      24,529 um2      24,647 um2 (1)
Utilization routed           49.4%           48.9%           49.1% (1)
Overflow after global route  237 tracks      103 tracks      133 tracks
Setup at SS (flow)           +23.1 ps        +30.1 ps        +25.6 ps
Hold at FF (flow)            +13.3 ps        +12.4 ps        not read
DRC after detailed route     0               0               not read
SLVT share                   29.5%           29.9%           not read
===========================  ==============  ==============  ==============

(1) From the flow's design area line, 27,201 um2, less the 2,554 um2 of
macros. For the other two layouts that line exceeds the floorplan check's
figure by exactly the macro area.

At 0.60 the placer packed the cells into a few dense blocks and left the
east strip and the south-west corner almost empty (the congestion picture of
the final stage shows this). Every overflowing gcell edge was horizontal,
one or two tracks over, in those blocks at x = 140 to 230 um, with 40 of
them at y = 140 to 160 um and most of the rest in front of banks 4 to 7.
At 0.56 the cells spread over the core, and 97 edges remain, 83 of them one
track over, mostly south of y = 80 um between x = 160 and 240 um, around the
queues of banks 5 to 7 and the DMA pins. The router reports that every
overfull edge still has free tracks, and the detailed router ends with no
violation. At 0.52 the spread went further and the overflow and setup were
both worse than at 0.56, so 0.56 is taken.

The worst setup path of out48b runs from the lane register to an entry of a
bank queue (``u_lane_reg.active_lane[14]`` to
``u_write_arb.g_bank[4].u_queue.g_entry[5].mask_q[7]``), +30.1 ps, the same
crossbar path as at 0.60 (+23.1 ps). The bank row is as wide as before, so
the crossbar's wires did not grow. Most of the repair after global route
is hold repair on scan-in pins (2,535 buffers at 0.56, 3,161 at 0.60),
which grew with the outline because the chains are stitched over a larger
core.

Routed utilization is 48.9%, above the planned 48.0%, because the clock tree
and the repair after it add about 2,670 um2 to the placed cells (on the
earlier outline they added 2,450 um2). The floorplan check judges the
planned figure, 24,118 / 50,197 um2 = 48.0%, and passes.

Scan tracing
------------

On out48a the project's scan shift check failed with "chain 2: 0 scan loads
on _000972_ after 538 flops". Timing repair had put a clock inverter
(``CKINVDCx20``) on a net that drives both logic and the next scan input,
and the tracers of the scan shift check and the floorplan check followed
only ``BUF``, ``HB`` and ``INV`` cells. Both now follow ``CKINV`` too, and the
shift check passed on out48a (9 chains, 0 mismatches), as the floorplan
check does on the final DEF of both layouts.

Pins
----

The placement step places the pins a second time after global placement,
with M4 and M5 only and none of the floorplan's spacing or corner margin.
The edge regions and bus order are kept, so every pin is on its edge, but
in out48b the pins stand two tracks (0.096 um) apart and 0.78 um from the
corners, and the 152 east pins fill only the lowest 15.3 um of that edge.
A trial (pins1) gave the placement step the floorplan's layers (M4 and M6,
M5 and M7), 0.2 um spacing and 2 um corner margin through its settings
(``IO_PLACER_H``, ``IO_PLACER_V``, ``PLACE_PINS_ARGS``). The pins then use all
four layers, start 2.03 um from each corner and the east pins spread over
30.5 um. Laid out to the end in a build of its own, it compares with out48b
as follows (flow figures):

=============================  ==============  ==============
Item                           out48b          pins1
=============================  ==============  ==============
Setup at SS after placement    +28.2 ps        +34.9 ps
Setup at SS, final             +30.1 ps        +24.7 ps
Hold at FF, final              +12.4 ps        +12.2 ps
Overflow after global route    103 tracks      188 tracks
DRC after detailed route       0               0
Cell area routed               24,529 um2      24,367 um2
=============================  ==============  ==============

The worst setup path of pins1 runs from the ``fill_tvalid`` port into the
fill's head register. The congestion of pins1 was not read. It is not taken
in this layout, because it changes the layout that was signed off, and
needs a new layout and sign-off of both revisions.

Rebuild from the committed files
--------------------------------

Layout out48b was built with the density given on the command line. The
same layout was built again by ``make final`` on commit ``4a8c76c``, which
holds that density in the flow settings, in a build folder of its own. Its
final DEF has the same MD5 sum as out48b's (``e5929390...``), and the two
GDS files differ only in the header bytes that hold the time of writing.

Not run
-------

The 0.52 layout was read only for the figures in the table. out48a and
out48c were not signed off, and their databases are not kept.
