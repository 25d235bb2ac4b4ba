Runs
====

One row per run that reached a stage worth recording. Setup figures are at
the slow corner (SS, 0.63 V, 100 C) with derates and uncertainty, in the
functional mode. Placement figures use ideal clocks. The record of each run
that decided something is in this folder under the name in the last column.

========  =================================  =========  ========  ========  ========  ========  ========  ==========  =====================
Run       RTL and change                     Stage      WNS (ps)  TNS (ns)  Hold ps   Overflow  DRC       Cell area   Record
                                                                                      (tracks)            (um2)
========  =================================  =========  ========  ========  ========  ========  ========  ==========  =====================
base      first full RTL, medium effort,     placement  -271.2    -739.6    not       not       not       16,841      trial_placement.rst
          253 x 158 um die                                                  measured  measured  measured
try2      + setup repair after placement     placement  -123.0    -425.3    not       not       not       not         trial_placement.rst
                                                                            measured  measured  measured  measured
try3      + area price, xp cells barred      placement  -69.9     -234.9    not       not       not       17,413      trial_placement.rst
                                                                            measured  measured  measured
try4      + fence on the grant loop          placement  -186.5    -704.3    not       not       not       not         trial_placement.rst
                                                                            measured  measured  measured  measured
try5      newer RTL, high effort             placement  -64.8     -202.4    not       not       not       18,706      trial_placement.rst
                                                                            measured  measured  measured
try6      try5 with Vt kept                  placement  -104.3    -352.6    not       not       not       18,441      trial_placement.rst
                                                                            measured  measured  measured
try7      high effort, 269 x 168 um die      placement  -46.3     -76.0     +15.7     28        not       17,632      trial_placement.rst
                                                                                                measured
try8      newer RTL, Vt kept                 placement  -81.4     -180.0    not       not       not       17,713      trial_placement.rst
                                                                            measured  measured  measured
try9      four-port arbiter trial            placement  -187.6    -512.3    not       not       not       25,008      trial_placement.rst
                                                                            measured  measured  measured
rt1       103,333-cell netlist, first route  final      -18.5     -4.70     +9.5      81        0         18,907      route1.rst
base      cf306c5, clock gates, 280.8 um     final      +8.5      0         +9.4      231       0         22,128      base1.rst
gate1     c1dc81e unit clock gates,          final      +9.7      0         +11.8     231       0         22,273      idle1.rst
          b52b8cf M8 and M9 widened
wake1     root clock gate                    final      -5.4      -0.005    +7.8      626       0         22,538      idle2.rst
wake2     d8340b0 descriptor off its gate    final      +32.4     0         +11.2     97        0         22,228      full2.rst
ir1       76e0d5d macro grid, contexts       final      +37.9     0         +9.2      68        0         22,200      ir1.rst
          under a VDD bump, scan timed
eco1      eco/rtl.patch on the routed        respin     +28.3     0         +12.4     not       0         22,228      eco1.rst
          wake2 layout, 19 spares rewired                                             measured
eco2      eco/rtl.patch on the routed        respin     +29.1     0         not       not       0         22,200      eco2.rst
          ir1 layout, 20 spares rewired                                     measured  measured
signoff1  5313a0c make signoff from a        final      +37.9     0         +9.2      68        0         22,200      signoff1.rst
          clean clone, the ir1 layout again
signoff1  the same run, the respin           respin     +38.0     0         +9.2      not       0         22,200      signoff1.rst
                                                                                      measured
pool1     324aff1 unit pool                  placement  +20.5     0         +14.4     not       not       24,331      pool1.rst
                                                                                      measured  measured
pool2     82a77ba unit pool, background      final      +23.0     0         +10.9     189       0         24,118      pool2.rst
          grants after refusals
pool2     the same run, the respin           respin     +22.5     0         +10.7     not       0         24,118      pool2.rst
          fff174d on the pool2 layout                                                 measured
signoff2  4cd8c57 sign-off of the pool2      final      +23.0     0         +10.9     189       0         24,118      signoff2.rst
          layout, SIGNOFF PASS
signoff3  fc757f5 layout rebuilt from        respin     +22.5     0         +10.7     189       0         24,118      signoff3.rst
          committed files, sign-off of the                                            (base)
          respin, SIGNOFF PASS
shift1    fc757f5 rebuild of signoff3,       final      +23.0     0         +10.9     not       not       not         shift_setup.rst
          the base, slack check alone                                                 measured  measured  measured
out48a    c0cb2bb 293.3 x 183.3 um die,      final      +23.1     0         +13.3     237       0         24,783      outline48.rst
          density 0.60 (flow figures)
out48c    the same at density 0.52           final      +25.6     0         not       133       not       24,647      outline48.rst
          (flow figures)                                          read                read
out48b    4a8c76c density 0.56               final      +30.1     0         +12.4     103       0         24,529      outline48.rst
          (flow figures)
respin48  eco/rtl.patch on the routed        respin     not       not       not       not       0         24,529      respin48.rst
          out48b layout, 19 spares rewired              timed     timed     timed     measured
signoff4  4a8c76c sign-off of the out48b     final      +33.4     0         +11.4     103       0         24,342      signoff4.rst
          layout, SIGNOFF PASS
signoff5  99132ac sign-off of respin48,      respin     +33.3     0         +11.4     103       0         24,342      signoff5.rst
          SIGNOFF PASS                                                                (base)
mut6      8c4b4a9 bench phases for           function   not       not       not       not       not       not         mutants6.rst
          survivors 92 and 107, RTL of                  measured  measured  measured  measured  measured  measured
          82a77ba
mend1     c682481 regroup mends on the       final      +27.0     0         +12.5     152       0         24,663      mend1.rst
          293.3 x 183.3 um die (flow)
mend2     c3ed42b all three mends, 297.0     final      +33.2     0         +11.2     262       0         24,843      mend2.rst
          x 185.5 um die (flow figures)
signoff6  c3bd75a sign-off of the mend2      final      +30.5     0         +10.5     262       0         24,655      signoff6.rst
          layout, SIGNOFF PASS
signoff7  da050a3 sign-off of the respin     respin     not       not       not       not       not       not         signoff7.rst
          on mend2, not finished                        read      read      read      read      read      read
stale1    3df872b regroup mark for stale     bench      not       not       not       not       not       not         stale_group.rst
          groups, errors run                            read      read      read      read      read      read
mend3     3df872b stale-group mend on the    final      +26.9     0         +8.1      156       0         24,829      mend3.rst
          mend2 outline (flow figures)
signoff8  66ad3cb sign-off of the mend3      final      +24.4     0         +7.9      156       0         24,641      signoff8.rst
          layout, SIGNOFF PASS
signoff9  48e4b95 sign-off of the respin     respin     +27.0     0         +7.9      156       0         24,641      signoff9.rst
          on mend3, SIGNOFF PASS                                                      (base)
========  =================================  =========  ========  ========  ========  ========  ========  ==========  =====================

Overflow counts the tracks over the adjusted capacity that the flow's global
route leaves after its extra congestion rounds, as the GRT-9010 line beside
the final congestion report of ``5_1_grt.log`` gives it (for base, whose
flow logs gate1 overwrote, the same line in the output of its ``make final``
run). The timing repairs later in the stage move it a little, to 211 tracks
for base, 183 for gate1, 534 for wake1 and 79 for wake2, and in each of these
runs the router notes that every overfull gcell edge still has free tracks.
Overflow for try7 is from a trial global route of the placed design (28
gcell edges over capacity, 28 tracks in all), and for rt1 from its record
(81 gcell edges one track over).

DRC counts the violations left after the last iteration of the detailed
router, from the DRT-0199 lines of ``5_2_route.log`` (for base, of the
``make final`` output). In base, gate1, wake1 and wake2 the router also
warned of 3 violations among cells or supplies that it leaves out of its
count, the first a short on M5 (DRT-9916). The sign-off routing check found
no violation on gate1 (run full1) or wake2 (run full2), and the sign-off DRC
check passed on wake2.

Cell area counts standard cells without fill or tap cells. For wake1 it was
counted from its final DEF in the same way as the sign-off command's figure
for wake2.

The placement trials ran no clock tree and no routing (see the Trial
placement record, section Open), so they have no routing figures but the
trial global route of try7. The hold of the other trials and the cell area
of try2 and try4 were not recorded, and their logs no longer exist, so these
read not measured.

From gate1 on, WNS and hold are the sign-off command's at SS and FF: gate1
from run full1, which was stopped by the machine before its DRC, gatesim and
clock checks ended, wake1 from a slack check alone, and wake2 from run
full2.
For signoff3 the overflow is the base's global route on the rebuild, the
same as pool2's, and DRC is zero in the base's and the respin's router logs.
Its cell area is pool2's figure. Slack, power and overflow equal pool2's,
so the rebuild is taken to repeat that layout, but the DEFs were not
compared.
shift1's WNS and hold are read from the session tables of its slack check,
which ended in error because its shift session at TT was stopped for memory.
Its shift-mode setup at SS is +1,311.5 ps at an output port and +4,924.4 ps at
a register (record Shift-mode setup of the base and the respin).
mut6 ran the sign-off command's lock, bench, coverage and mutant checks
alone, on the sources, so it has no layout figures.
eco1's WNS and hold are from the flow's final report of the respin (the base
read +28.35 and +12.35 ps there), since sign-off ran only its frozen and
layout checks on it, and eco2's WNS from the same report.
For out48a, out48b and out48c, slack is from the flow's final report (SS and
FF), not from the sign-off command, and cell area from the floorplan check
on the final DEF (for out48c from the flow's design area less the macros).
For signoff4 the cell area is the command's figure, which leaves out the tap
cells that the floorplan check counts (24,529 um2 with them, out48b).
For signoff8 the overflow is mend3's global route, the same layout rebuilt
with an equal final DEF, and the cell area is the command's figure.
For signoff9 the overflow is the base's, mend3's global route, since the
respin routes only the nets it touches, and the cell area is the command's
figure.
