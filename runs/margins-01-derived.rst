Stage margins and placement latencies derived from the routed layout
====================================================================

The setup margins by stage (lane 170 / 130 / 20 ps, top 250 / 140 / 20 ps at placement, tree and
global route) had been typed in from first-pass runs, and the placement latencies and port skews
from one routed run. Commit ``71afd23`` derives them instead. ``make margins`` runs
``flow/scripts/clock_arrivals.tcl`` on the level's routed layout, one router session at SS and
one at FF, and ``scripts/derive_margins.py`` writes ``flow/LEVEL/margins.mk``, which names the run
and commit that it read and which the configuration includes:

- each stage's margin is the worst of stage less routed slack over the worst 100 routed endpoints
  (the stage's slack taken before its margin), less 10 ps of headroom against the 20 ps target,
  rounded up and at least 0;
- every core clock sink's placement latency is the registers' mean arrival at SS, a clock gate's
  pin the gates' median advance at SS ahead of it, and a hardened block's clock pin the routed
  tree's mean arrival there (at the top the lanes' pins, which the tree reaches a lane's own
  insertion delay ahead of the registers; before, they took the registers' latency);
- the ports' early edge lies the FF skew ahead of the sinks (95th percentile at FF with the 5%
  derates, less the mean) and the late edge the SS skew behind (mean, less the 5th percentile).

An ideal clock takes one latency a pin for every corner of the session: a pin's ``-min`` and
``-max`` latencies are its early and late edges in each corner, not its FF and SS values. A first
try with FF as ``-min`` and SS as ``-max`` put 252 ps of false skew into every hold check of the
top and stopped placement after 33,367 hold buffers (RSZ-0060). The sinks therefore take SS,
where placement repairs setup, and FF enters through the ports' early edge, where it repairs hold.

Iterations
----------

All builds at 8 threads in one checkout, ``make final`` then ``make measure`` at each level.
"Derived 1" is the first derivation, from run ``signoff-03-after-release`` (commit ``17a4f4f``),
and is what commit ``71afd23`` and the release carry. "Derived 2" was derived from the build of
derived 1 with the lane's 0.408 um straps (run ``lane-10-feeds``).

=====================================  ===============  ==============  ==============
Setting                                Typed (17a4f4f)  Derived 1       Derived 2
=====================================  ===============  ==============  ==============
Lane margins, place / tree / GRT (ps)  170 / 130 / 20   172 / 119 / 56  229 / 156 / 38
Lane insertion, gate advance (ps)      214, 85          233, 87         238, 87
Lane port skews, hold / setup (ps)     30 / 31          26 / 34         23 / 32
Top margins, place / tree / GRT (ps)   250 / 140 / 20   191 / 100 / 0   138 / 163 / 0
Top insertion, gate advance (ps)       522, 50          602, 51         651, 53
Top lanes' clock pins (ps)             522              334             367
Top port skews, hold / setup (ps)      39 / 59          51 / 70         45 / 78
=====================================  ===============  ==============  ==============

The typed insertion delays were sign-off's clock arrival figures, which carry the early derate;
the derived ones are the router's arrivals without derates. Only differences between sinks enter
placement's timing, so the shift of every sink by the same amount changes nothing.

The latencies and skews move by a few ps from one derivation to the next, except the top's
insertion (49 ps, with the lanes' pins 33 ps). The margins do not settle: the second derivation
moved them by +57 / +37 / -18 ps (lane) and -53 / +63 / 0 ps (top).

===========================================  =====================  ===================  =====================
Result (flow's own figures)                  Typed (17a4f4f)        Derived 1            Derived 2
===========================================  =====================  ===================  =====================
Lane stage slack, place / tree / GRT (ps)    11.6 / -1.1 / 45.4     66.2 / 46.6 / -8.4   123.8 / 147.8 / 216.2
Lane routed slack, worst 100 endpoints (ps)  39.4 to 129.4          62.8 to 104.7        -13.8 to 92.7
Top stage slack, place / tree / GRT (ps)     -49.1 / -30.4 / -21.2  -43.0 / 72.1 / -0.5  94.2 / 42.9 / 14.6
Top routed slack, worst 100 endpoints (ps)   143.7 to 168.6         97.1 to 144.4        120.3 to 152.5
===========================================  =====================  ===================  =====================

The typed column has the lane's 0.12 um straps; the others the 0.408 um straps. Derived 1 on the
0.12 um straps, built first, gave 13.2 / 47.7 / -7.9 ps (lane) and -12.0 / 119.0 / 16.0 ps (top).
Each time the
worst of the 100 is a small group of endpoints that the earlier stages cannot see, and the group
changes with the margins:

- in the lane, the column writer's ``null_bits`` flops (derived 1), whose path runs through the
  control net ``rs_valid`` to about 50 loads. Placement saw 336.3 ps of raw slack on
  ``null_bits[5]``; by routing, repair had split that net into buffer trees for other endpoints and
  the tree had put the launch 34 ps after the capture, for 98.2 ps. With derived 2 the worst are
  the record buffer's ``half_length`` flops and a ``capture_data`` flop that fails routed setup;
- at the top, the first east bus slice's ``down_beat`` flops (``g_lane[4]``), whose wires from the
  framer's band cross the center's most crowded edge, and, with the lanes' 0.12 um straps, the
  ring's turn from lane 0 to lane 4, a 660 um wire that global route buffers again (332.9 ps at the
  tree, 113.9 ps routed).

A uniform margin moves every endpoint alike, while the stage estimates of these paths miss by
100 to 240 ps against a median that is pessimistic by 40 to 260 ps; placing the worst at the
target puts the rest far below it, and the larger repair changes which paths are worst.

Cost of a larger margin
-----------------------

From the logs of the same builds (repair's own counts):

================================================  ===================  ===================  ===================
crs_lane                                          Typed                Derived 1            Derived 2
================================================  ===================  ===================  ===================
Hold buffers, place / tree / GRT                  1,131 / 3,673 / 736  1,146 / 3,799 / 774  1,079 / 3,912 / 752
Design area at the end (um²)                      12,610               12,619               12,627
SLVT share                                        4.03%                3.68%                7.54%
Global route over capacity (tracks, edges short)  1,507, 4             1,811, 76            2,188, 46
================================================  ===================  ===================  ===================

===================================  ======================  =======================  =======================
crs_top                              Typed                   Derived 1                Derived 2
===================================  ======================  =======================  =======================
Hold buffers, place / tree / GRT     6,089 / 17,524 / 2,374  16,914 / 17,920 / 2,164  18,963 / 16,113 / 1,505
Design area at the end (um²)         138,527                 138,888                  138,738
SLVT share                           3.70%                   3.61%                    3.98%
Global route over capacity (tracks)  79                      25                       31
===================================  ======================  =======================  =======================

The lane's placement margin of 229 ps doubled its SLVT share and left a routed setup miss
(-13.8 ps on ``u_record_buffer.capture_data[150]``), so a margin that covers the outliers costs
the routed result it is meant to protect. At the top the lanes' clock pins at the routed arrival
add about 10,800 hold buffers at placement: the one latency a pin is the SS value, at which the
lanes' outputs launch 268 ps ahead of the registers, against 150 ps at FF, so placement repairs
hold on the lanes' outputs that the tree would not need; the area grows by 0.3%.

The lanes' clock pins at the top
--------------------------------

Since one value a pin cannot be right at both corners, the top was built three ways from the same
lane, margins of derived 1, at 4 threads, to see which value serves the stages best:

=================================  ===================  ===================  ===================
Lanes' clock pins at placement     334 ps (SS arrival)  452 ps (FF offset)   602 ps (registers)
=================================  ===================  ===================  ===================
Stage slack, place / tree / GRT    -43.0 / 72.1 / -0.5  142.1 / 58.3 / 5.8   15.2 / 66.1 / 16.5
Routed slack, worst 100 endpoints  97.1 to 144.4        111.0 to 163.0       97.8 to 144.9
Hold buffers at placement          16,914               10,114               7,295
=================================  ===================  ===================  ===================

452 ps puts the lanes' pins where they stand against the registers at FF (150 ps ahead), which
makes the paths into the lanes 118 ps optimistic at SS, and placement's figure shows it; 602 ps is
the earlier behaviour. Each misses at the tree stage on the same east-slice flops. The SS arrival
stays, as the one that times setup at placement where it will be.

The lane's repair margins at global route
-----------------------------------------

The wide straps also left seven routed slew misses in the lane (run ``lane-10-feeds``), which
the repair at global route now clears with 30% of slew and 20% of capacitance in hand. With that,
derived 1 gives at 8 threads:

=====================================  ======================  ======================
Result (flow's own figures)            crs_lane                crs_top
=====================================  ======================  ======================
Stage slack, place / tree / GRT (ps)   -39.7 / -1.4 / -10.6    -26.6 / 23.2 / 13.3
Routed slack, worst 100 endpoints      70.5 to 112.9 ps        72.5 to 131.8 ps
Sign-off setup / hold (``--only``)     +71.0 / +13.0 ps        +62.2 / +12.5 ps
Hold buffers, place / tree / GRT       1,146 / 3,799 / 655     see the release run
SLVT share                             3.96%                   2.35%
=====================================  ======================  ======================

The lane meets the target at every stage. The top misses at the tree stage on one endpoint,
``g_lane[4].u_lane/ring_in_valid`` (140.3 ps at the stage, 117.1 ps routed, 23.2 ps optimistic),
the ring's turn from lane 0 to lane 4, which global route buffers again.

Outcome
-------

The derivation is in place and the configurations read it. Two derivations did not converge, so
the release carries derived 1. With it the lane meets the stage-slack target and the top misses it
by 3.2 ps at the tree stage on one endpoint, which stands in ``signoff/pending`` with the
attempts. What would close it is a stage estimate that sees the later buffering of long and
high-fanout nets, not a margin. The release run (``release-03-signoff``) signs off these layouts.
