Layout of the regroup mend (mend3)
==================================

The RTL with the regroup mend for a group left open through its slot's
drain (record The stale group, run stale1) was laid out with ``make final``
on commit ``3df872b``, with the outline, flow settings and constraints of
mend2. The flow took 17 minutes (03:28 to 03:46). The respin was then
rebuilt on the routed base with ``make eco``.

Results
-------

Figures are the flow's own (synthesis result line, final report, GRT-9010
line of the last global route, detailed route count) and the project's own
checks on the final DEF (``make checks``).

============================  ======================  ======================
Figure                        mend2, ``c3ed42b``      mend3, ``3df872b``
============================  ======================  ======================
Cells at synthesis            133,415                 134,886
Flow setup slack (SS)         +33.20 ps               +26.86 ps
Flow hold slack (FF)          +11.22 ps               +8.07 ps
Overflow after GRT            262 tracks              156 tracks
Routing DRC                   0                       0
Routed cell area              24,843 um2              24,829 um2
Routed utilization            48.24%                  48.21%
Idle against workload         8.95%                   8.88%
SLVT share                    31.55%                  28.47%
Spares                        2.21%, 16.20 um         2.22%, 16.13 um
Scan chain lengths            2,322 x 7, 2,319, 345   2,323 x 8, 337
============================  ======================  ======================

The worst setup path of the flow starts at the ``spill_tready`` port and
ends at the drain's output register (``u_drain.out_data[148]``), +26.86 ps.
Synthesis placed its own worst path from ``u_regroup.rg_slot_hot`` to the
address path's row registers (``u_addrgen.s1_row``), which the layout
closed. The mend itself adds three flops and a slot lookup per half of the
layer buffer, off the datapath. Synthesis gave 1,471 cells more than for
mend2, mostly in repair buffers, and the routed area is 14 um2 smaller. The
global router reports that every overfull gcell edge still has free tracks,
and the detailed router ends with no violation.

Excerpts of ``make checks`` on this build::

  PASS  utilization: 24829 um2 of cells over 51499 um2 (core 54053 less macros 2554) = 48.21%, accepted 47 to 49% routed, fill and decap left out
  PASS  scan chains: 9 of 9 chains reach scan_out, lengths [2323, 2323, 2323, 2323, 2323, 2323, 2323, 2323, 337]
  PASS  SLVT share: 52143 of 183158 standard cells end in _SL, 28.47% (at most 32%)
  PASS  spare area: 546.7 um2 of spares in 24640.7 um2 of standard cells, 2.22% (at least 2%)
  PASS  spare reach: 0 of 54760 points lack a spare of some kind within 20 um, worst 16.13 um at (229.1, 1.1)
  PASS  idle ratio: 3.928 mW idle against 44.227 mW under the workload, 8.88% (at most 15%)

The IR feed points are unchanged: ``bump_sources.py --check`` passes on
both sign-off configurations with the final DEFs of this layout.

Respin
------

``make eco`` used 19 spare cells, 17 gates (11 AO22, 2 INV, 2 NAND2, 2
NOR2) and 2 flops, within 30 and 3. On mend2 it needed nine inverters more
for the bank counters' polarity, and on this netlist the counters come out
as on out48b. The force flops are now ``spare_31_0_sdfhx1_2``
(``u_ahb.force_commit_q``) and ``spare_31_1_sdfhx1_11``
(``u_ahb.force_q``), so the respin's sign-off configuration names the
first in its qualified crossing. The first ``make eco-checks`` failed its
name check on the old name, as it should::

  FAIL  spare_15_0_sdfhx1_2 is named in signoff/harq_eco.toml but the ECO stage used no such spare

Frozen plans
------------

The workload run on the nine frozen plans, on the RTL of this layout, with
the testbench build of ``scripts/run_bench.sh``:

=========  ================  ================
Plan       Before the        mend3 RTL
           lane-map mend     (``3df872b``)
           (run pool2)
=========  ================  ================
default    10.81             10.80
seed 1     10.97             10.97
seed 2     12.21             12.20
seed 3     10.43             10.43
seed 4     10.50             10.49
seed 5     10.57             10.56
seed 6     11.01             11.00
seed 7     10.50             10.55
seed 8     10.45             10.45
Mean       10.83             10.83
Lowest     10.43             10.43
=========  ================  ================

Every run passed. The lane map of the short-group mend carries a short
group in nu + 1 beats, which costs at most 0.01 LLR a cycle on these plans
and gains 0.05 on seed 7. The lowest plan stays at 10.43, 4.3% above the
requirement.
