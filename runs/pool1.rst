Placement of the unit pool RTL (pool1)
======================================

The RTL of the soft-buffer unit pool was synthesized and placed with
``make place``, in the present outline and with the flow as it stands, four
times as the pool and P3 changed. The base revision (commit ``76d82cf``) was
placed again in the same way for comparison. Figures are from
``3_place_slow.rpt`` and the flow's placement log, at SS with ideal clocks.

First placement
---------------

Synthesis wrote 135,239 cells. The placement met the clock, but the five
worst paths all ended in the pool's unit table, with 11.0 ps of slack::

  Startpoint: u_pool.queue_read[3]$_DFF_P_
  Endpoint: u_pool.logical[27]$_DFFE_PP_
                                 11.01   slack (MET)

In one cycle the queue head was read, its home range decided the admission
grant, the fill's lookup raised its request, the request's own lookup ran
on the table and the granted unit enabled the table write. The fix holds a
request in a register of one entry and serves it from there, and reads the
queue head with its home range, and the slot at the background cursor, a
cycle ahead. The worst pool endpoint then had 27.0 ps, and 59.3 ps in the
last placement.

P3 and the lane register
------------------------

In the second placement the P3 paths into the lane register's unit and bank
flops had 21.7 ps, with the filler skip, the five-level unit select and the
three levels of the bank fold in series. The map register now holds each
unit as the fold terms of its row, so the bank is one XOR behind the select.
Those paths then had 30.4 ps, and 75.5 ps in the last placement.

The grant loop keeps its structure and gains only the mapped flop at each
group request. Its worst endpoints (``u_lane_reg.mapped`` and
``u_lane_reg.pending``) have 25.4 and 26.7 ps in the last placement,
against 59.7 ps for ``pending`` in the base placement. In the second
placement the worst path of the loop passed about as many gates as in the
base (28 against 30), and the loss was in wire and buffer delay, since the
block carries 13% more cells in the same outline.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Cells at synthesis
     - Design area (um2)
     - Worst slack (ps)
     - Worst endpoints
   * - base, ``76d82cf``
     - 117,241
     - 22,206 (46%)
     - +33.4
     - P2 lane positions
   * - first placement
     - 135,239
     - not recorded
     - +11.0
     - pool table writes
   * - pool request held
     - 132,482
     - not recorded
     - +18.7
     - P2 lane positions, grant loop, P3 into the lane register
   * - P3 fold terms
     - 132,412
     - 24,593 (51%)
     - +18.4
     - P1 stride, drain queue count, grant loop
   * - request refused when no unit is free
     - 132,352
     - 24,331 (50%)
     - +20.5
     - P2 lane positions, grant loop

WNS and TNS were 0 in every run, and hold slack at SS stayed positive
(+14.4 ps in the last run). The worst slack moves by a few picoseconds from
run to run with unchanged logic (P1 and P2 lead in turn), so only the
changes of tens of picoseconds above are read as effects of the RTL.

Open
----

The pool adds about 15,200 cells, against the 9,000 that the specification
estimated: the unit table with its four lookups (request, background, fill,
drain) and the P2 map take about 7,600, the P3 selects and the map register
about 3,400 and the lane register's unmapped lanes about 1,700. The
utilization rises from 46% to 51%, and the larger outline that the
specification allows was not tried. No clock tree, routing or sign-off check
ran on this RTL.
