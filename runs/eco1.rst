Respin eco1: spares for the ready threshold and the force bit
=============================================================

The metal-only respin ``harq_eco`` carries ``eco/rtl.patch`` on the routed
base (``build/flow/results/asap7/harq/base``). ``make eco`` rewires spare and
existing cells of the base's ``6_final.odb`` with ``flow/eco.tcl``, routes
the touched nets again and writes the variant ``eco`` through the flow's
final report and GDS steps. ``make eco-checks`` then runs the checks below.
Every figure here is from run eco1, made at ``36ca2c6``.

What was rewired
----------------

The script finds each object by register and port names, and each net that
it taps by the function that the net computes of named registers and ports,
so it needs no generated name of the base.

Ingress ready (``READY_FREE`` 3 to 2). In the base, synthesis folded the
threshold into ``u_write_arb.queue_low``'s input, an AND4 and an AND5 over
the QN outputs of the eight ``count[2]`` flops (``~rst & OR(count >= 4)``).
The plan (The respin) expects a single tie connection for this change, but
the netlist keeps no such tie. Each bank's pin of that tree now takes a spare
AO22 that computes ``qn1 & qn0 | qn2``, which is ``~(count >= 5)`` since
QDEPTH is 6. Its fourth input is its cluster's tie-high net. The pins elsewhere that read
``count[2]`` are untouched.

Force bit (CTRL[1]). The CTRL write strobe, the synchronized fabric reset and
both polarities of ``commit_start`` already exist as nets in the cones of
``u_ahb.ingress_en_q`` and ``u_ahb.slot_q[0]``, so no inverter was needed for
them. The CTRL address decode exists only as two terms of its complement in
the read-back of bit 0, which a NOR2 joins.

=========================  =========================  =======  =============================================
Role                       Spare                      Cell     Function
=========================  =========================  =======  =============================================
count >= 5, bank 0         ``spare_68_3_ao22x1_31``   AO22x1   ``qn1 & qn0 | qn2`` at the queue_low tree
count >= 5, bank 1         ``spare_66_1_ao22x1_15``   AO22x1   as bank 0
count >= 5, bank 2         ``spare_78_1_ao22x1_15``   AO22x1   as bank 0
count >= 5, bank 3         ``spare_86_1_ao22x1_15``   AO22x1   as bank 0
count >= 5, bank 4         ``spare_73_1_ao22x1_15``   AO22x1   as bank 0
count >= 5, bank 5         ``spare_82_2_ao22x1_23``   AO22x1   as bank 0
count >= 5, bank 6         ``spare_83_1_ao22x1_15``   AO22x1   as bank 0
count >= 5, bank 7         ``spare_93_0_ao22x1_7``    AO22x1   as bank 0
``force_q``                ``spare_14_2_sdfhx1_18``   SDFHx4   flop on fab_clk
force_q, positive          ``spare_14_2_invx1_24``    INVx1    ``~QN``
force_q hold               ``spare_14_0_nor2x1_5``    NOR2x1   ``~wr_ctrl & ~fab_rst``
force_q next state         ``spare_14_2_ao22x1_23``   AO22x1   ``wr_ctrl & hwdata[1] | hold & force_q``
``force_commit_q``         ``spare_14_3_sdfhx1_26``   SDFHx1   flop on fab_clk
force_commit_q, positive   ``spare_14_3_invx1_32``    INVx1    ``~QN``
force_commit_q next state  ``spare_14_0_ao22x1_7``    AO22x1   ``commit_start ? force_q : force_commit_q``
stage4[20] at cm_newtx     ``spare_14_2_nand2x1_20``  NAND2x1  ``word4_q[20] | force_commit_q`` from the QNs
CTRL read select           ``spare_14_3_nor2x1_29``   NOR2x1   ``addr_q == CTRL``
CTRL read of force_q       ``spare_14_1_nand2x1_12``  NAND2x1  ``~(select & force_q)``
ahb_hrdata[1] term         ``spare_14_3_ao22x1_31``   AO22x1   AND of the AOI21's A2 net and the above
=========================  =========================  =======  =============================================

Four cells of the base were rewired: the AND4 and AND5 of the queue_low tree
(all their inputs), the D pin of ``u_commit_cdc.cm_newtx`` (its old inverter
from ``word4_q[20]`` is left without a load), and the A2 pin of the AOI21 that
drives ``ahb_hrdata[1]``, whose B pin carries ``~read``. The AHB read-back
path of STAGE4 keeps ``word4_q[20]`` alone, as the patch has it.

Both spare flops hang on ``clknet_leaf_8_fab_clk``, driven by the tree's
leaf buffer ``clkbuf_leaf_8_fab_clk`` (BUFx12f), and sit in the fabric
chain (chain 8). The base provides both: the spare clusters are placed after
global placement, and those within 24 um of the fab_clk registers' centroid
get fab_clk, so the tree built afterwards takes them as sinks; the scan
stitching that follows in the same step chains every scan flop by its clock.
``flow/eco.tcl`` checks both before it routes. 30 free spare flops on fab_clk
are left.

Count
-----

``make eco-check`` (``scripts/eco_check.py`` on the two final DEFs):

::

    count by cell type:
      AO22x1        11
      INVx1          2
      NAND2x1        2
      NOR2x1         2
      SDFHx1         1
      SDFHx4         1
      gates 17 of 30, flops 2 of 3
    cells compared: 340941, differing: 0
    ECO CHECK PASS

The SDFHx4 is a spare SDFHx1 that repair had upsized in the base. The check
failed, as it must, on a copy of the respin's DEF with the AOI21 moved by
71.5 um (``cell _119736_ ... became ...``, exit 1), and with a limit of 16
gates (exit 1).

Route
-----

The incremental global route and the detailed route of the 75 touched nets
(50 of which had wires to remove) took 5 s, on 8 threads. The router's
iterations read 28, 4, 0 and 0 violations, and its report
``eco_route_drc.rpt`` is empty. The 3 violations among cells and pads that
the router does not count are those of the base. Three runs of ``make eco``
from an empty variant folder gave the same ``6_1_fill.odb``, DEF, netlist and
SPEF, byte for byte, and GDS files that differ only in their date records.

==============================  ===========  ===========
Flow's final report             Base         eco1
==============================  ===========  ===========
Setup, worst slack (ps)         28.35        28.26
Hold, worst slack (ps)          12.35        12.35
Max slew slack, share of limit  0.234        0.173
fab_clk fmax (MHz)              698.4        684.7
Cells                           340,941      340,941
Nets                            161,133      161,150
==============================  ===========  ===========

Checks
------

The first four ran as ``make eco-checks`` (669 s, ``ECO CHECKS PASSED``).

================  ========================  =====================================
Check             Run                       Result
================  ========================  =====================================
Cells and count   ``make eco-check``        PASS, 17 gates and 2 flops, 14 s
GDS XOR below M1  ``make eco-xor``          PASS, 15 layers, 0 differences, 9 min
Equivalence       ``make eco-equiv``        EQUIVALENT, 50 s
Scan shift        ``make eco-scan``         PASS, 9 chains, 17,501 flops
Frozen            sign-off, ``eco_frozen``  PASS, 8 of 8 items, 301 s
Frozen            sign-off, ``eco_layout``  PASS, 8 of 8 items, 367 s
Placement         sign-off, ``eco_layout``  PASS, 4 of 4 items
Macros            sign-off, ``eco_layout``  PASS, 11 of 11 items
Grid              sign-off, ``eco_layout``  PASS, 7 of 7 items
Routing           sign-off, ``eco_layout``  PASS, 6 of 6 items, 937 s
Antenna           sign-off, ``eco_layout``  N/A, the kit has no antenna rules
================  ========================  =====================================

The GDS XOR (``scripts/gds_xor.py``) compares every layer of the kit's layer
map below M1. Of its 31 entries, 15 are drawn in both files (well drawing and
pin, fin, P_SUB pin, Gate, GCut, Active, Nselect, Pselect, LIG, LISD, V0, SDT,
SLVT, LVT) and show no difference, and 16 are drawn in neither. From M1 up, M2
to M7 and V1 to V6 differ, and M1 does not. On a copy of the respin's GDS with
one INVx1 moved by 54 nm it failed on 12 layers below M1 (exit 1), and it
fails on a truncated GDS.

Equivalence proves the respin's netlist against the patched RTL, with the
stages of the patched RTL's synthesis as hints. The checker pairs registers by
the names that the stages give them, so the two spare flops are given those
names in the check's copy of the netlist. Under their own names, on the same
netlist before the script named them, the check ended inconclusive after 877 s
with 11,666 registers unpaired.

The sign-off runs used a scratch configuration of the respin's limits, the
macros and ``signoff/harq_eco.frozen.toml`` alone, on a DEF and GDS equal to
eco1's byte for byte (GDS dates aside). The first ran ``--only frozen`` into
``build/signoff/eco_frozen``, the second the layout checks that need no bench
into ``build/signoff/eco_layout``:

::

    --only frozen,placement,macros,grid,routing,antenna

The frozen check gave ``cells_added`` 0, ``cells_moved`` 0 and
``nets_rerouted`` 91, and needed no exception. The layout run read a cell
area of 22,228 um2 and 1.4068e6 um of wire.

Failed or unchecked
-------------------

* With one bank's AO22 miswired, the equivalence check failed only as
  inconclusive after 886 s (exit 2 of the checker), without a trace.
* Sign-off timing, DRC, LVS, crossings, equivalence and power were not run
  on the respin. The new crossing from ``force_commit_q``
  (``spare_14_3_sdfhx1_26``) into ``u_commit_cdc.cm_newtx`` is bounded by the
  SDC's clock-to-clock delay but not yet listed as a qualified crossing.
* The bench was not run on the patched RTL, nor a gate-level simulation of
  the respin.
* The recovery from DRT-1231 in ``flow/eco.tcl`` (wires of the nets that the
  error names removed, and one more route) was exercised only with an
  injected error; the real route did not meet it.
