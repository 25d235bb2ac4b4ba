Static IR drop at the macros (run ir1)
======================================

In run ``full2`` the static IR drop was 4.50% on VDD (31.5 mV at the context
macro ``u_ctx0`` in the north-west corner) and 3.39% on VSS (23.7 mV at bank
1), against the specification's 2.5% per rail. Over the logic it stayed under
1%. The sign-off command loads each macro with the power that its Liberty
view gives on the workload, about 6 mW (8.6 mA at 0.7 V) for a 6 um wide
context macro as for a bank, because the abstract view charges both clock
pins every cycle.

Where the drop builds up
------------------------

The command's own analysis of run ``full2`` (its script, the layout it read
and the same feed points) was solved again with OpenROAD's analyzer, once
for each layer or via level with its resistance set to nearly zero. The
fall of the worst drop shows how much of it each level carries. The worst
point stays at ``u_ctx0``.

===============================  ==============  =========
Level set to nearly zero         Worst VDD drop  Share
===============================  ==============  =========
none (as in run full2)           31.5 mV         
M6 straps                        12.4 mV         19.1 mV
M5 straps                        19.5 mV         12.0 mV
M7 straps                        20.0 mV         11.5 mV
M8 and M9 mesh                   19.6 mV         11.9 mV
V4 (M4 pins to M5)               27.9 mV         3.6 mV
V7 and V8                        28.7 mV         2.8 mV
M4 (the macro's pins)            29.1 mV         2.4 mV
V5                               30.3 mV         1.2 mV
V6                               30.7 mV         0.8 mV
V9                               31.5 mV         0
===============================  ==============  =========

The shares overlap, since the paths are in series and share the current. The
drop builds up in the straps above the macro, not in the vias. A context
macro is 6.08 um wide, and the core's M7 straps, 0.544 um on a 21.6 um pitch,
can miss it entirely, so its current runs sideways along M6 (0.288 um
straps) to the nearest M7 pair. The macro grid had only M5 straps, 0.12 um
on a 2.7 um pitch, about two of each net over a context macro. The M8 and
M9 share comes from the distance to the bump: ``u_ctx0`` sat 55 um from the
nearest VDD bump centre.

Changes tried on the same placement
-----------------------------------

Candidate grids were built again on the layout of run ``full2`` with the
flow's grid commands and solved the same way. The signal wiring is ignored
there, so these figures only rank the candidates.

=====================================================  ========  =========
Candidate                                              VDD       VSS
=====================================================  ========  =========
Grid of run full2 (solved again)                       4.50%
M7 straps added over each macro                        4.48%
Macro grid: M5 at 1.35 um, M6 at 2.7 um, M7 at 3 um    3.35%     1.74%
Context macros centred under a VDD bump, old grid      5.11%
Both, M7 at 3 um                                       1.72%     1.77%
Both, M7 at 4.2 um                                     1.82%     1.84% (1)
=====================================================  ========  =========

(1) With M7 at 3 um; M7 at 4.2 um was solved for VDD only.

Neither change is enough alone. The M7 straps do nothing without M6 in the
macro grid to reach them, and a context macro moved under a bump still
drops 5.1% through the logic grid's M6 and M7. Together they reach 1.8%. The
sparser M7 pitch (4.2 um, still one pair over a context macro) costs 0.1%
and leaves more M7 tracks over the bank row.

Fix
---

``flow/pdn.tcl`` gives the macros a grid of their own up to M8: M5 straps on
a 1.35 um pitch, M6 straps on 2.7 um and M7 straps on 4.2 um, each with its
vias, and ``flow/floorplan.tcl`` centres the three context macros under the
VDD bump of the top row nearest the fabric pins (x = 60.4 um, the bump array
of the specification, Power grid). The layout was built again from these
files.

Result
------

The layout built from commit ``76e0d5d`` was judged by ``signoff run
signoff/harq.toml --only power,ir,slack`` (run ir1):

.. code-block:: text

   PASS  power        4 of 4 items passed, 1252 s
   PASS  slack        36 of 36 items passed, 1388 s
   FAIL  ir           2 of 3 items passed, 1692 s
           fail pending/*: nothing fails under the pending row harq:ir: remove the row
   figures: power_mw=97.148 period_ns=0.9042 setup_slack_ns=0.037863 hold_slack_ns=0.009152

Both rails pass, so the pending row is removed.

=====================  ======================  ======================
Figure                 Run full2 (d8340b0)     Run ir1 (76e0d5d)
=====================  ======================  ======================
VDD drop               4.50% (31.5 mV)         1.72% (12.0 mV)
VSS drop               3.39% (23.7 mV)         1.72% (12.0 mV)
Worst VDD macro        u_ctx0, 31.5 mV         u_ctx0, 11.9 mV
Worst VSS macro        bank 1, 23.7 mV         u_ctx1, 12.0 mV
Setup at SS            +32.4 ps                +37.9 ps
Hold at FF             +11.2 ps                +9.2 ps
Global-route overflow  97 tracks               68 tracks
=====================  ======================  ======================

The worst point is now shared between the context macros and the logic next
to the bank row (12.0 mV at a macro clock tap at x 115.8 um), so no single
level dominates. The first attempt reached the target, so no further grid
change was tried.
