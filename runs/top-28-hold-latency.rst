Top placement repairs hold at the tree's FF latencies
=====================================================

Placement times the core clock against the latencies that the routed tree will give
(``flow/scripts/gate_latency.tcl``). An ideal clock has one latency a pin for every corner
loaded, and until commit ``1e3b304`` that was the SS value. At the top it put the lanes' clock
pins 268 ps ahead of the top's registers (334 against 602 ps), where the routed tree at FF puts
them 150 ps ahead (200 against 350 ps). Placement repairs hold at FF, so every path from a lane's
output to a top register looked 118 ps shorter than it will be, and placement added hold buffers
that the tree does not need. Some stood on the top's worst setup paths: the placement repair ended
at -156.3 ps, worst from ``u_ring_master.u_request_sync.data_out`` to
``u_ring_master.command_data[12]``, and its end varied by 26.1 ps over three seeds.

Fix
---

``make margins`` now also derives the FF values (``CLOCK_INSERTION_DELAY_FAST``,
``GATE_CLOCK_ADVANCE_FAST``, ``BLOCK_CLOCK_LATENCY_FAST``). ``flow/scripts/repair_place.tcl`` sets
them for the hold repair alone and the SS values again before the setup repair, and
``flow/scripts/place_report.tcl`` reports placed hold at the FF values. The derivation was run again
on a clean build of commit ``17a4f4f``, which reproduced ``signoff-03-after-release`` (lane GRT
stage slack 45.4 ps, top -49.1 / -30.4 / -21.2 ps), so the SS values in ``margins.mk`` are
unchanged and only the FF lines were added: lane 136 ps and 49 ps, top 350 ps, 33 ps and
``crs_lane 200``.

The lane's layout is unchanged: its 3_place, 5_1_grt and 6_final DEF are byte-identical to those
of the release run of ``3dfc352``. Its clock gates' FF advance (49 against 87 ps) moved no repair.

Results
-------

Both columns at 8 threads with the same lane (``3dfc352`` from the release run, ``1e3b304`` in the
working build); flow figures from the repair's own counts, sign-off figures from
``signoff run signoff/crs_top.toml --only slack,electrical``.

=============================================  =======================  =======================
crs_top                                        SS latencies (3dfc352)   FF for hold (1e3b304)
=============================================  =======================  =======================
Hold buffers, place / tree / GRT               16,927 / 17,287 / 1,455  11,617 / 15,882 / 1,404
Placement setup after repair (ps)              -156.3                   +1.0
Placement hold at FF latencies (ps)            not reported             -30.6
Cells after placement                          75,394                   70,134
Design area at the end (um²)                   138,973                  138,542
SLVT share at the end                          2.1%                     2.7%
Global route over capacity (tracks)            27                       39
Stage slack, place / tree / GRT (ps)           -26.6 / 23.2 / 13.3      -64.4 / -15.5 / 0.2
Routed slack, worst 100 endpoints (ps)         (release-03: +62.2)      110.8 to 151.5
Sign-off setup / hold (ps)                     +62.2 / +12.5            +116.4 / +12.5
=============================================  =======================  =======================

The stage-slack column of ``3dfc352`` and its sign-off figures are those of run
``release-03-signoff`` (commit ``935b547``, the same top layout flow). The tree stage no longer
misses the 20 ps target: its worst endpoint before, ``g_lane[4].u_lane/ring_in_valid`` at the end
of the ring's 660 um turn, is no longer among the worst 100 routed endpoints, and the worst tree-stage endpoint is now
15.5 ps pessimistic; why that path's estimate changed was not traced. The placement stage is now pessimistic by
64 to 309 ps on the worst 100 routed endpoints: the tree repairs hold with real latencies, and
its buffers cost setup that placement repaired for in advance.

Seeds
-----

Three placement seeds at 4 threads (``GLOBAL_PLACEMENT_ARGS=-random_seed N``, seed 1 the
default), placement setup after repair:

========================  =======  =======  =======  ======
Placement                 Seed 1   Seed 2   Seed 3   Spread
========================  =======  =======  =======  ======
SS latencies (935b547)    -156.3   -165.4   -139.3   26.1
FF for hold (1e3b304)     +1.0     +0.8     +1.0     0.2
========================  =======  =======  =======  ======

The 4-thread and 8-thread builds of seed 1 gave byte-identical DEF at placement and at the end.
Every seed now reaches the repair's target, so the spread says less than before about the
placement itself; the routed results of seeds 2 and 3 were not built.

Not checked here
----------------

The whole sign-off of this layout is in the release run that follows. Hold at SS during the
placement hold repair is judged with the FF latencies, which is optimistic for SS hold; the tree
stage repairs hold at both corners with propagated clocks.
