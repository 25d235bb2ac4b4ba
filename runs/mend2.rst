Layout of the mended RTL on the grown outline (mend2)
=====================================================

The RTL with the three mends (fill beat after ``fill_tlast``, stray detector
beats, short groups) and the shift mode that times ``scan_en`` was laid out
with ``make final`` on commit ``c3ed42b``, in 897 s of flow time. That commit
grows the outline for the lane map of the regroup mend, which routed at
49.13% on the old outline (run mend1). The derivation is in the flow
settings and in the specification (Floorplan, Outline):

- expected routed cells: 24,663 um2 (mend1) and about 60 um2 for the fill
  mend's 32 flops and their logic, about 24,720 um2
- core at 48%: 24,720 / 0.48 + 2,554 um2 of macros = 54,054 um2
- die on the site and row grid: 5,500 sites by 687 rows, 297.0 by 185.49 um
  (1.6012:1, 55,091 um2), core 294.84 by 183.33 um (54,053 um2)

The floorplan script places the banks, the context macros, the pins and the
spare grid from the core edges, so nothing else changed. The bump feed
points of the IR analysis are those of the old outline, because no further
bump fits over the wider die (``bump_sources.py --check`` passes on both
sign-off configurations with the final DEF of this layout).

Results
-------

Figures are the flow's own (final report, GRT-9010 line of the last global
route, detailed route count) and the floorplan check on the final DEF.

============================  ======================  ======================
Figure                        mend1, ``c682481``      mend2, ``c3ed42b``
============================  ======================  ======================
Die                           293.328 x 183.33 um     297.0 x 185.49 um
Flow setup slack (SS)         +27.00 ps               +33.20 ps
Flow hold slack (FF)          +12.48 ps               +11.22 ps
Overflow after GRT            152 tracks              262 tracks
Routing DRC                   0                       0
Routed cell area              24,663 um2              24,843 um2
Routed utilization            49.13%                  48.24%
Floorplan check               FAIL utilization        PASS
Scan chain lengths            2,319 x 7, 2,316, 337   2,322 x 7, 2,319, 345
============================  ======================  ======================

The worst setup path now starts at the ``fill_tvalid`` port and ends at the
fill's skid register (``u_fill.skid_data[48]``), +33.2 ps. The global router
reports that every overfull gcell edge still has free tracks, and the
detailed router ends with no violation. The congestion picture of the final
stage shows the densest cells in the east third of the core and over the
bank row between banks 1 and 6, as in out48b. Routed cells grew by 180 um2
against mend1, more than the fill mend alone, because the larger core
lengthens the scan chains' hold repair (3,124 hold buffers) and the clock
tree.

Excerpts of the project's own checks on this build (``make checks``)::

  PASS  utilization: 24843 um2 of cells over 51499 um2 (core 54053 less macros 2554) = 48.24%, accepted 47 to 49% routed, fill and decap left out
  PASS  scan chains: 9 of 9 chains reach scan_out, lengths [2322, 2322, 2322, 2322, 2322, 2322, 2322, 2319, 345]
  PASS  SLVT share: 57487 of 182228 standard cells end in _SL, 31.55% (at most 32%)
  PASS  spare area: 545.5 um2 of spares in 24654.7 um2 of standard cells, 2.21% (at least 2%)
  PASS  spare reach: 0 of 54760 points lack a spare of some kind within 20 um, worst 16.20 um at (229.1, 1.1)
  PASS  idle ratio: 4.091 mW idle against 45.690 mW under the workload, 8.95% (at most 15%)
  CHECKS PASSED

The SLVT share is 31.55%, close to its limit of 32% (29.9% on out48b).

Respin
------

``make eco`` rebuilt the respin on this layout. The ECO stage used 28 spare
cells, 26 gates (11 AO22, 11 INV, 2 NAND2, 2 NOR2) and 2 flops, within 30
and 3. On out48b it used 17 gates with the same AO22, NAND2 and NOR2 but
only 2 inverters. In the new base netlist the nets that the stage finds for
most bank counters have the other polarity, so it puts a spare inverter
behind each of them. The two force flops are now
``spare_15_0_sdfhx1_2`` (``u_ahb.force_commit_q``) and
``spare_15_0_sdfhx1_3`` (``u_ahb.force_q``), so the respin's sign-off
configuration names the first in its qualified crossing
(``make eco-names``).

Shift-mode crossings
--------------------

The first sign-off start on this layout failed the crossings check in the
shift mode::

  FAIL  crossings    7 of 8 items passed, 1113 s
        fail unlisted/shift: 3231 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_write_arb.u_lanes_gate.u_cell.ENA (core_clk), fab_rst_n (asynchronous) to u_fab_rst_sync.stage1_q (fab_clk).

With ``scan_en`` held at 1, the scan muxes hid the synchronous resets from
the search. With ``scan_en`` free, the test-mode bypass of the reset
synchronizers carries each reset pin straight to the resets of its domain.
Both sign-off configurations now list these paths for the shift mode with
the scheme for a test mode that bypasses resets, and the crossings check
passes alone on this layout (9 of 9 items, ``--only crossings``). The run
was stopped after that check and started again.
