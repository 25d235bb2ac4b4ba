First routed layout (route1)
============================

The netlist of 103,333 cells that synthesis wrote at high effort was placed
anew as the variant ``route1`` and taken through the clock tree, global and
detailed routing, fill and the GDS. The placement is that of the current
flow (269.136 by 168.21 um die, spares, scan stitched), and it placed at
-8.7 ps of setup slack at SS with ideal clocks. Setup figures are at the
slow corner (SS) and hold at the fast one (FF), in the functional mode.

You can rerun it from the repository root, with a copy of the netlist that
later RTL edits do not rebuild::

  N=$PWD/build/flow/route1/cromarty_harq.v
  make -o $N place cts route final HARQ_VARIANT=route1 HARQ_NETLIST=$N
  signoff run signoff/harq.toml --only slack,electrical,clocks -j 8 --out build/signoff/route1

``make clock_report HARQ_VARIANT=route1 HARQ_CLOCK_STAGE=4_cts`` prints the
clock figures of a stage.

Clock tree
----------

The SRAM clock pins (``rclk`` and ``wclk`` of the eight banks and three
context macros) are taken off ``core_clk`` before the tree is built, so that
the tree builder does not balance them on a macro tree of their own. After
the tree, each macro gets a BUFx16f beside its pins, and its input is tapped
from the ungated part of the register tree. Up to six tree nets are tried
for each macro, and the one whose arrival comes nearest 40 ps ahead of the
register mean is kept. A BUFx4 was tried first: it drove the two 25 fF pins
in 100 ps with a slew of 160 ps, so the stronger cell was taken.

The tree is bounded to 30 ps of skew, and clock wires are estimated on M5.

.. table:: Clock arrival at the register and SRAM clock pins (ps)

   ========  ======  ======  ============  ======  ============
   Clock     Corner  Stage   Mean arrival  Spread  SRAM lead
   ========  ======  ======  ============  ======  ============
   core_clk  SS      tree    289.1         30.5    38.0 to 50.2
   core_clk  FF      tree    178.1         22.0    12.1 to 26.2
   core_clk  SS      routed  272.8         30.9    44.1 to 50.6
   core_clk  FF      routed  167.2         23.1    19.1 to 26.0
   fab_clk   SS      routed  130.1         5.4     n/a
   fab_clk   FF      routed  76.5          3.6     n/a
   ========  ======  ======  ============  ======  ============

Arrivals are midway between early and late, over the 17,323 ``core_clk``
and 276 ``fab_clk`` registers, with placement parasitics after the tree and
extracted ones after routing. The spread is that of the registers, and the
lead is the register mean less the SRAM pin's arrival. The timer's own
``report_clock_skew`` gives 170 ps on ``core_clk``, because it counts the
clock gates' pins, which the tree clocks early on purpose (``CTS-0927``).

The tree holds 637 buffers on ``core_clk``, 50 on ``fab_clk`` and 11 taps.
Some taps reach their tree net over 60 to 120 um of wire, because the nets
that arrive early enough lie higher up in the tree.

The first repair after the tree went after ``scan_en``. The flow leaves
``scan_en`` free so that the chains get hold repair, and its 360 ps input
budget then put the ``fab_clk`` spare flops 107 ps short at ``SE``. These
paths are held off by case analysis in the functional mode that sign-off
times, and run at 10 ns in shift mode. ``flow/post_cts.tcl`` now cuts setup
from ``scan_en`` before the repair and keeps its hold check. The stage's SDC
carries the cut into the later repairs. In this run the repair held
``scan_en`` at 0 for setup instead, with the same effect, and the cut was
added to this run's ``4_cts.sdc`` by hand before global routing.

Hold repair added 10,866 buffers (4.2% of the area) after the tree and 1,913
more at global route, nearly all on scan chain links, with the hold margin
of 15 ps. Hold then met at both corners, by 0.8 ps after the tree and by
10.9 ps at global route, short of the margin at a few ends.

Routing
-------

Global routing converged in eight extra rounds. It left 81 gcell edges one
track over the adjusted capacity, every one with free tracks (0.9% of the
die above 100%, the tightest 109% at 148, 82 um, in the lane register
cluster). Layer usage was 26 to 33% on M2 to M7. The estimated congestion
picture (``6_final_congestion.png``) shows that cluster as the hottest
area, with the region north-east of it next.

The first detailed route ran 89 s on 8 threads and left 592 markers, all
on M4 and all at the pin edges of two banks: the east edge of ``u_bank2``
and the west edge of ``u_bank7``::

  Violations left: 227 Metal Spacing on M4, 105 Lef58SpacingEndOfLine on M4,
  99 Lef58EolKeepOut on M4, 74 Short on M4, 53 Corner Spacing on M4, ...
  [WARNING DRT-9910] 592 violations are left after 5 rounds; this layout does not close.

The bank pins are 24 nm squares on M4 at the macro edge, 24 nm outside the
bank's own M4 supply pins, which run along the same rows. The other six
banks have the same pins and routed clean. In ``u_bank2`` and ``u_bank7`` an
M5 track crosses the pins, and the router put its via into the pin and
patched M4 inward onto the supply, for example on ``rdata_out[0]`` of
``u_bank7``::

  NEW M4 ( 195664 15180 ) RECT ( 7 -12 57 12 )     patch from 195.671 to 195.721 um
  NEW M4 ( 195660 15180 ) VIA45                    via inside the pin, 195.652 to 195.676 um

where the supply pin starts at 195.700 um. In the clean banks the nearest M5
track lies outside the pin and the patch points outward. Off-track wires at
pins (605 markers) and routing the 2,081 macro nets first (598) changed
nothing. ``flow/pre_detail_route.tcl`` now blocks M5 over a 0.1 um strip
along every macro pin edge, so that each pin is left on M4 and its via lies
outside the macro. Detailed routing then closed in 151 s::

  [INFO DRT-0199]   Number of violations = 0.

The final report deletes the blockages before it writes the DEF. No antenna
violation was found in either route.

With the markers in place the final report had stopped at extraction
(``RCX-0577``, 84 nets that touch metal of another net, which were the
shorts). Without them it runs through, and the GDS is streamed from
``6_final.def`` with the fakeregfiles left empty.

.. table:: Detailed routing before and after the M5 strips

   ======================  =======  ========  =================================
   Route                   Markers  Time      Final report
   ======================  =======  ========  =================================
   as the flow had it      592      89 s      stops at extraction (RCX-0577)
   off-track wires         605      218 s     not run
   macro nets first        598      153 s     not run
   M5 strips at pin edges  0        151 s     runs, WNS -25.8 ps
   ======================  =======  ========  =================================

Figures
-------

.. table:: Stage figures of route1

   ================  ========  ========  =========  ==========  ======  ==========  ==========
   Stage             WNS (ps)  TNS (ns)  Hold (ps)  Overflow    DRC     Cell area   Run time
                                                    (edges)             (um2)
   ================  ========  ========  =========  ==========  ======  ==========  ==========
   placement         -8.7      -1.06     +18.6      n/a         n/a     17,340      4 min 41 s
   clock tree        -26.7     -16.8     +0.8       n/a         n/a     18,643      18 min 47 s
   global route      -34.9     -32.4     +10.9      81          n/a     18,906      7 min 17 s
   detailed route    n/a       n/a       n/a        n/a         0       18,907      2 min 31 s
   final report      -25.8     -13.9     +10.2      n/a         n/a     18,907      3 min 35 s
   sign-off          -18.5     -4.70     +9.5       n/a         n/a     18,907      n/a
   ================  ========  ========  =========  ==========  ======  ==========  ==========

Sign-off timed the routed DEF with its own extraction, one corner a
session, in the functional mode: setup at SS missed at 844 ends (713 in
``u_lane_reg``, 95 in ``u_write_arb``, 35 in ``u_addrgen``, one in
``u_drain``), and hold at FF met everywhere, by 13.8 ps at the SRAM inputs
(``u_bank0`` ``wdata_in[30]``). In shift mode the first stage of the
``core_rst_n`` synchronizer misses hold at every corner (28.4 ps at SS, 24.1
ps at FF), and that of ``fab_rst_n`` by 2.0 ps at FF: the functional SDC
that the flow repairs against has no hold check on the resets. The
electrical group passed but for ``scan_out[6]`` and ``scan_out[8]``, which
the scan stitching ties to the last flop of their chain with no buffer.

Cell area counts standard cells without fill. The clock tree row gives
setup at the end of its repair and hold at the end of hold repair, both
with placement parasitics. Hold at the clock tree and global route is the
tool's worst over both corners.

Open
----

- Setup misses by 25.8 ps at SS by the flow's extraction. The worst path
  runs from ``u_lane_reg.pending[14]`` to ``u_lane_reg.held[92]`` through
  802 ps of logic, and its capture flop is clocked 44.6 ps before its
  launch flop once the derates are in (292.9 against 248.2 ps). The RTL is
  being changed for this loop. Skew spent on purpose on it is untried.
- The reset hold misses in shift mode. The flow repairs hold against the
  functional SDC alone, which cuts hold from the resets.
- The unbuffered ``scan_out[6]`` and ``scan_out[8]``.
- Hold repair spends 12,779 buffers, nearly all on scan chain links, at a
  margin of 15 ps. A chain order that follows the leaves of the tree, or a
  smaller margin on shift paths alone, would save most of them.
- Three taps reach their tree net over more than 80 um of wire. Placing
  the tap buffer at its tree net, not at the macro, would keep that wire off
  the tree.
- The tree is the tree builder's own from the north port. The trunk to the
  middle of the bank row that the clock plan describes was not built.
- The sign-off clocks group had not reported when this record was
  written, so the clock figures above are the flow's own.
- The KLayout DRC and LVS decks, power, drop and the other sign-off groups
  were not run. The slack and electrical groups took 31 minutes
  and about 36 GB of memory at their peak.
