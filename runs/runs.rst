Runs
====

One row per run that reached a stage worth recording. Setup figures are at
the slow corner (SS, 0.63 V, 100 C) with derates and uncertainty, in the
functional mode. Placement figures use ideal clocks. The record of each run
that decided something is in this folder under the name in the last column.

=====  =================================  =========  ========  ========  ========  ========  =====  ==========  =====================
Run    RTL and change                     Stage      WNS (ps)  TNS (ns)  Hold ps   Overflow  DRC    Cell area   Record
                                                                                                    (um2)
=====  =================================  =========  ========  ========  ========  ========  =====  ==========  =====================
base   first full RTL, medium effort,     placement  -271.2    -739.6    n/a       n/a       n/a    16,841      trial_placement.rst
       253 x 158 um die
try2   + setup repair after placement     placement  -123.0    -425.3    n/a       n/a       n/a    n/a         trial_placement.rst
try3   + area price, xp cells barred      placement  -69.9     -234.9    n/a       n/a       n/a    17,413      trial_placement.rst
try4   + fence on the grant loop          placement  -186.5    -704.3    n/a       n/a       n/a    n/a         trial_placement.rst
try5   newer RTL, high effort             placement  -64.8     -202.4    n/a       n/a       n/a    18,706      trial_placement.rst
try6   try5 with Vt kept                  placement  -104.3    -352.6    n/a       n/a       n/a    18,441      trial_placement.rst
try7   high effort, 269 x 168 um die      placement  -46.3     -76.0     +15.7     28 edges  n/a    17,632      trial_placement.rst
try8   newer RTL, Vt kept                 placement  -81.4     -180.0    n/a       n/a       n/a    17,713      trial_placement.rst
try9   four-port arbiter trial            placement  -187.6    -512.3    n/a       n/a       n/a    25,008      trial_placement.rst
rt1    103,333-cell netlist, first route  final      -18.5     -4.70     +9.5      81 edges  0      18,907      route1.rst
base   cf306c5, clock gates, 280.8 um     final      +8.5      0         +9.4      n/a       0      22,128      base1.rst
gate1  c1dc81e unit clock gates,          final      +9.7      0         +11.8     231       n/a    22,273      idle1.rst
       b52b8cf M8 and M9 widened
wake1  root clock gate                    final      -5.4      -0.005    +7.8      n/a       n/a    n/a         idle2.rst
wake2  d8340b0 descriptor off its gate    final      +32.4     0         +11.2     n/a       0      22,228      full2.rst
eco1   eco/rtl.patch on the routed base,  respin     +28.3     0         +12.4     n/a       0      22,228      eco1.rst
       19 spare cells rewired
=====  =================================  =========  ========  ========  ========  ========  =====  ==========  =====================

Overflow for try7 is from a trial global route of the placed design (28
gcell edges over capacity, 28 tracks in all), for gate1 from the flow's
global route (231 tracks, which detailed routing cleared). From gate1 on,
WNS and hold are the sign-off command's at SS and FF: gate1 from run full1,
which was stopped by the machine before its DRC, gatesim and clock checks
ended, wake1 from a slack check alone, and wake2 from run full2.
eco1's WNS and hold are from the flow's final report of the respin, which
read +28.35 and +12.35 ps on the base, since sign-off ran only its frozen and
layout checks, which gave the cell area.
