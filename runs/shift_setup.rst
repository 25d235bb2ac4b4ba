Shift-mode setup of the base and the respin (shift1)
=====================================================

The closure table of the integration notes (section Closure figures) gave
the worst setup slack in shift mode at SS as +1,311.5 ps for ``harq`` (run
signoff2) and +4,923.7 ps for ``harq_eco`` (run signoff3). The two figures
are of different kinds of endpoint, not of different timing.

Cause
-----

The sign-off command reports setup in two items for each mode and corner.
The item ``setup/MODE/CORNER`` covers register and macro pins, and
``output_setup/MODE/CORNER`` covers output ports. Its figure
``setup_slack_MODE_CORNER_ns`` is the lower of the two. In shift mode the
worst path of both revisions ends at an output port. It runs from
``core_rst_n`` through the ``test_mode`` bypass of the reset synchronizer to
``ldpc_tvalid``. The ``harq`` entry is that path. The ``harq_eco`` entry was
read from the ``setup`` item, which leaves output ports out, so it names the
worst register path instead. Taken the same way, the respin gives +1,311.0 ps,
0.5 ps below the base.

Signoff3's own report of shift mode at SS holds both paths, first and fifth::

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: ldpc_tvalid (output port clocked by core_clk)
  Path Group: path delay
                                        1.3110   slack (MET)

  Startpoint: core_rst_n (input port clocked by core_clk)
  Endpoint: u_write_arb.g_bank[3].u_queue.entry_young[2]$_DFFE_PP_
  Path Group: path delay
                                        4.9237   slack (MET)

and ``report.json`` lists them as two items::

  output_setup/shift/SS  1.311 ns, core_rst_n to ldpc_tvalid
  setup/shift/SS         4.9237 ns, core_rst_n to u_write_arb.g_bank[3].u_queue.entry_young[2]$_DFFE_PP_/D
  setup_slack_shift_SS_ns = 1.310956

The two paths
-------------

Both paths start at ``core_rst_n`` and fall under the shift constraints'
bound on the resets, ``set_max_delay 10000 -ignore_clock_latency``, so no
capture edge is used. The launch is the 4,000 ps input delay from the clock
pin of the register nearest the mean ``core_clk`` arrival (0.36 ns). The port
path also carries the 4,000 ps output delay, which leaves a required time of
6.000 ns. The register path is required at 10 ns less the 19.7 ps setup time
of the flop, and its data takes 367.6 ps longer. The difference is therefore
4,000 - 367.6 - 19.7 = 3,612.7 ps, which is exactly the gap between the two
entries.

==========================================  ==============  ==============
Endpoint at shift SS                        ``harq``        ``harq_eco``
                                            (shift1)        (signoff3)
==========================================  ==============  ==============
``ldpc_tvalid`` from ``core_rst_n``         +1,311.5 ps     +1,311.0 ps
``entry_young[2]`` from ``core_rst_n``      +4,924.4 ps     +4,923.7 ps
Worst register to port (``ahb_hrdata[8]``)  +5,487.6 ps     +5,480.5 ps
Setup endpoints                             39,272          39,274
==========================================  ==============  ==============

The base and the respin take the same cells and the same data delays on
both paths, to within 0.1 ps. The 0.5 ps between them comes from the launch.
The mean clock arrival moved by less than 0.01 ps in the respin, and that was
enough to pick another reference register, ``u_bank2.cb_data[17]`` instead of
``u_lane_reg.g_buffer[1].beat_q[190]``, whose late arrival is 0.6 ps later.
The respin adds two setup endpoints, the rewired spare flops
``spare_6_0_sdfhx1_3`` (+5,500.6 ps) and ``spare_6_1_sdfhx1_10``
(+5,572.7 ps). No other endpoint moves by more than 45 ps. Of the 42 that
move by more than 10 ps, 23 are scan inputs and most of the rest are in the
AHB and commit logic that the respin changed. So neither the endpoint set,
the spare flops, the constraints nor the parasitics account for the 3.6 ns.

Fix
---

No fault of the design or of the constraints was found, and no constraint
change is proposed. The ``harq_eco`` entry of the closure table must read
+1,311.0 ps, the figure over all endpoints, as the ``harq`` entry does, and
the integration notes now give it so.

Note that the reset bound is pessimistic by about 0.36 ns on both paths.
``-ignore_clock_latency`` drops the clock latency at the capture side, but the
input delay counts from the reference register's clock pin, so the launch
keeps it. This costs margin only, and the port path still has 1.3 ns of the
2,000 ps that the two 4,000 ps port budgets leave.

What was run
------------

Run shift1 is ``signoff run --only slack -j 2`` with its own output folder
in ``build/``. It ran on the base of the layout built from commit ``fc757f5``
for run signoff3, with the netlist, final DEF and GDS copied into
``build/flow/results/asap7/harq/base``. The configuration was that commit's
``signoff/harq.toml`` with its own limits file. The constraints, RTL and
layout scripts are the same at the head. Parasitics were extracted afresh,
and the sessions for func at SS, TT and FF and for shift at SS and FF
finished. The session for shift at TT was stopped by the kernel's
out-of-memory killer after 20 minutes at 5.6 GB, with a sign-off run on the
same machine, so the slack check ended in ERROR after 3,677 s with no items
and no figures. The base's figures above are therefore read from the shift
SS session's own path report and endpoint table, not from the check's items.
The same session tables give the base +23.0 ps setup in func at SS and
+10.9 ps hold at FF, as signoff2 did.

The respin was not timed again. Its figures are from signoff3's own reports
of the same build.

Not checked
-----------

The pool2 layout of run signoff2 no longer exists, so its shift path was not
shown. The rebuild gives the same +1,311.5 ps on ``core_rst_n`` to
``ldpc_tvalid``, and the same func setup and hold, so signoff2's figure is
taken to be that path. Shift mode at TT was not timed for the base in this
run.
