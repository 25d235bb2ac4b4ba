Idle power: core clock gate
===========================

This is the second RTL change after the freeze. Its reason is the idle power
check on the routed layout of ``b52b8cf``, which read 19.98% against 15%
after the unit clock gates of ``runs/idle1.rst``.

Cause
-----

With the unit gates, the sequential cells took 2.0 mW of the 6.0 mW idle,
and the clock tree 3.2 mW. The 877 gates and flops still on the free clock
are spread over the whole core, so every branch of the tree toggled in every
idle cycle. Gating more units one by one would not stop the branches that
lead to them.

Fix
---

A gate at the root of the core tree (``harq_core_wake``) stops the whole core
domain, the SRAM macros included. It stays open for 24 cycles after the last
request, which is any ``det_tvalid`` or ``fill_tvalid``, a commit from its
synchronized request until the slot table takes it, any slot that is not
IDLE, an error event, or the reset. The reset synchronizers, the commit and
error crossings and the ingress ready flop stay on the free clock, so that
these requests are seen while the clock is stopped. Both ready outputs are
held low while it is stopped, so a beat offered then waits one cycle for the
clock. The interface specification states this.

The bench gives the same figures as before (Verilator, every run: workload
7.70 LLRs a cycle over 37,894 cycles, latency 12; sign-off bench: 7.85 over
24,560 cycles), so the gate never closed in the middle of traffic.

After the first layout, the flow missed setup by 19.2 ps on the enable of a
clock gate that synthesis had put on the lane register's descriptor, which
loads when the last group of an allocation is granted. The root gate made
the tree about 100 ps deeper, and that gate sits higher in it than the
registers that drive its enable. Synthesis now leaves those 49 bits on a
multiplexer.

Results
-------

==============================  ============  ============  ============  ============
Routed layout                   ``cf306c5``   ``b52b8cf``   core gate     ``d8340b0``
==============================  ============  ============  ============  ============
Idle, standard cells (mW)       10.3          6.001         3.541         3.483
Workload, standard cells (mW)   31.7          30.042        31.780        32.099
Idle against workload           32.6%         19.98%        11.14%        10.85%
==============================  ============  ============  ============  ============

Each column is ``make check-idle-power`` on a routed layout. The core gate
column is the first layout with the root gate, before the descriptor change,
and ``d8340b0`` is the layout with both, which the full sign-off run
``full2`` judged.

The root gate made the core tree deeper: the register clock pins arrive at
382 ps on average at SS after the tree (about 256 ps before), within a
spread of 35.9 ps over all 17,220 core register pins, the free ones
included (``make clock_report``, 4_cts). The macros are tapped 33 to 43 ps
ahead of that mean.
