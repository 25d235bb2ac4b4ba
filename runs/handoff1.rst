Hand-off views: run handoff1
============================

Run handoff1 built the hand-off views of the base revision with
``make handoff HARQ_VARIANTS=base``, from the final layout of run wake2
(``d8340b0``), which the full sign-off run full2 judged. The respin has no
ECO stage on this branch yet (no ``flow/eco.tcl`` and no layout under
``results/asap7/harq/eco``), so its views were not built.

Views
-----

Every view is in ``build/handoff/base``:

===============================  =============  ==============================================
File                             Size (bytes)   Contents
===============================  =============  ==============================================
``cromarty_harq.gds``            256,902,662    The flow's ``6_final.gds``
``cromarty_harq.lef``            115,405        Abstract: pins and obstructions
``cromarty_harq.v``              20,447,418     Routed netlist, 161,352 cells and 11 macros
``cromarty_harq_pg.v``           37,103,276     Routed netlist with supply pins, all cells
``cromarty_harq_SS.lib``         1,824,305      Timing view at SS (0.63 V)
``cromarty_harq_TT.lib``         1,875,666      Timing view at TT (0.70 V)
``cromarty_harq_FF.lib``         1,820,737      Timing view at FF (0.77 V)
``cromarty_harq_SS.spef``        255,599,698    Parasitics for SS, 160,490 nets
``cromarty_harq_TT.spef``        255,599,692    Parasitics for TT, 160,490 nets
``cromarty_harq_FF.spef``        255,599,832    Parasitics for FF, 160,490 nets
``cromarty_harq_func.sdc``       305,711        Functional mode, as read on the layout
``cromarty_harq_shift.sdc``      306,059        Scan shift mode, as read on the layout
===============================  =============  ==============================================

The plain netlist leaves out the 179,578 fill, decap and tap cells (20
masters), so it holds the same 161,352 standard cells as the flow's
``6_final.v``. The netlist with supply pins keeps them (340,930 standard
cells), for LVS and power.

How they are made
-----------------

Each corner is written in a session of its own, which reads only that
corner's standard cells (the platform's WC, TC or BC list of LVT and SLVT
NLDM files, ten files each) and the two SRAM views. It extracts the layout,
writes the SPEF, reads it back, reads the functional constraints with the
tree built and scan held off, and writes the timing view. The one
``set_driving_cell`` line of the constraints is left out, because the timing
view would count the clock port's driver into every arc. The timing derates
of the constraints stay in, so a top that derates this block's instance
again counts them twice. Each mode's constraints are read on the layout at
TT and written back by the timer, so they need no helper script, and their
port delays refer to the registers chosen at TT.

The limits name no corners, so sign-off's default ones apply: SS with
maximum RC, TT nominal and FF with minimum RC. The platform ships one set of
extraction rules (``rcx_patterns.rules``, with one model), which sign-off
also takes at every corner. Each corner was extracted with it, so the three
SPEF files are the same extraction. They give the same capacitance for every
net (285.80 pF in all) and differ only in how a few couplings are split
between nodes. A corner's own rules can be named in ``flow/handoff.mk``.

The 11 SRAM macros (fakeregfile) have a typical view only, which stands in
at every corner, so any figure that rests on them is an estimate. Each
Liberty file says so in its header and its library comment. At each corner
no port path passes through a macro. The worst internal path through them
has 76.5 ps of setup slack at SS, against 28.3 ps for the block (244.1
against 125.2 at TT, 331.7 against 174.4 at FF), so the minimum period of
``core_clk`` in the views (875.85, 671.75 and 572.51 ps) does not rest on
them either.

Key figures
-----------

Each timing view was read back in OpenSTA, instanced in a top with a port
on each pin, with propagated clocks, ideal input edges, no external delay
and 5 fF on the outputs. The figures are in ps, late and early for the
clock-to-output. Setup is negative at the core inputs because the block's
own clock tree delays the capture registers, and hold is large for the same
reason.

=================  =================  =============  =============  =============
Port               Figure             SS             TT             FF
=================  =================  =============  =============  =============
``det_tready``     clock-to-output    684.1 / 493.3  516.4 / 363.4  421.3 / 287.7
``ldpc_tvalid``    clock-to-output    673.9 / 570.2  506.3 / 415.5  409.3 / 327.3
``spill_tvalid``   clock-to-output    638.2 / 503.5  479.9 / 371.4  388.6 / 294.9
``ahb_hrdata[0]``  clock-to-output    424.6 / 222.8  305.4 / 160.5  239.1 / 125.6
``det_tvalid``     setup / hold       -2.8 / 292.9   -13.7 / 222.9  -22.9 / 183.2
``ldpc_tready``    setup / hold       -62.3 / 296.1  -42.3 / 223.8  -32.3 / 181.6
``fill_tvalid``    setup / hold       -53.6 / 309.7  -50.1 / 230.9  -43.4 / 184.6
``ahb_hwrite``     setup / hold       9.6 / 38.3     -0.4 / 34.7    -1.4 / 29.2
=================  =================  =============  =============  =============

In the sessions that wrote the views, without the port drivers, the worst
setup and hold slack were 28.35 and 20.82 ps at SS, 125.20 and 11.13 at TT,
and 174.39 and 7.05 at FF.

The other views were read back as well:

- The LEF, read into OpenROAD with the technology LEF, gives a block of
  280.8 by 175.5 um with 712 signal pins (305 shapes on M4, 407 on M5),
  VDD and VSS on M9 (93 shapes), and obstructions over the whole die on the
  implant layers and M1 to M9.
- The plain netlist, the SS and FF SPEF and the functional constraints,
  timed flat in OpenSTA, gave +24.12 ps of setup at SS and +12.33 ps of hold
  at FF, against +32.4 and +11.2 in sign-off run full2. The reference
  registers chosen at TT may explain part of the setup difference, which was
  not traced. 2,995 drivers have no parasitics, all of them without loads
  (spare cells and their tie cells, idle tie cells of clock gates, unused
  adder outputs and unused SRAM read bits).

Times
-----

On the 15-core build machine, from an empty ``build/handoff``:

================================  ==============  ==============
Step                              One job         ``-j4``
================================  ==============  ==============
GDS copy, abstract, netlists      1 to 2 s
One corner (extraction 15 s)      17 to 25 s
Constraints of one mode           4 to 6 s
Read-back of one timing view      1 s
Whole ``make handoff``            74 s, 88 s      53 s
================================  ==============  ==============

The one-job figures are from two runs, the second with the final scripts.
The machine's load was 11 to 18 during these runs, from other work. A
corner's session took up to 1.8 GB.

Check
-----

``make handoff`` ends with ``scripts/check_handoff.py``, which requires every
view to exist, hold more than nothing and end as its format ends, and each
output's clock-to-output to fall from SS to TT to FF. It passed on the
views above. It failed, exit 1, with the TT SPEF moved away (``FAIL
cromarty_harq_TT.spef: missing``), with the LEF emptied (``FAIL
cromarty_harq.lef: empty``), and with the SS view copied over the FF view
(``FAIL  det_tready clock-to-output SS 684.1, TT 516.4, FF 684.1 ps`` and
the same on the three other outputs).

Not checked
-----------

- The respin's views. With ``eco/rtl.patch`` present, its copy under
  ``build/handoff/eco/eco`` was made alone, and without it make stopped for
  want of the file. The rules that need the ECO stage's layout were not run.
- The abstract at a top: whether the router reaches the pins through the
  obstructions, which cover them, and antenna values, which it has none of.
- Timing through the block at a top, against flat timing of the same top.
- A timing view of the scan shift mode, which is not written.
