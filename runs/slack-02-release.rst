Stage slack of the release layouts
==================================

``make measure`` of the release run (``release-02-signoff``, commit ``bee1b96``) times the worst
100 endpoints of each level's routed layout at the end of placement, of the clock tree and of
global route, each with the parasitics that the stage sees, and compares each endpoint's slack
with its routed slack. The target allows a stage no more than 20 ps of optimism.

==============================================  ======================  ======================
Worst optimism, place / tree / global route     crs_lane (ps)           crs_top (ps)
==============================================  ======================  ======================
No margins (first pass)                         189 / 142 / 38          67.2 / 45.6 / n/a
Margins by stage                                42 / 96 / 12
Per-layer values fitted to extraction           -12 / -35 / 21.5
Clock gates' advance at placement               66.1 / -24.3 / 17.5
Release run of ``8ad8482`` (release-01)         99.8 / 47.7 / 32.5      -10.2 / -12.9 / 0.7
Release run of ``bee1b96`` (this record)        99.8 / 47.7 / 32.5      68.2 / -28.5 / 6.8
==============================================  ======================  ======================

Lane
----

The lane is unchanged since ``release-01``, and so are its figures. Its worst endpoints:

::

  crs_lane.slack_3_place: u_ring_node.response[11]$_DFF_P_/D 238.8 ps at the stage, 139.0 ps routed, 99.8 ps optimistic
  crs_lane.slack_4_cts: u_record_buffer.half_records[1][1]$_DFFE_PP_/D 104.9 ps at the stage, 57.2 ps routed, 47.7 ps optimistic
  crs_lane.slack_5_1_grt: u_record_buffer.capture_data[203]$_DFF_P_/D 124.3 ps at the stage, 91.8 ps routed, 32.5 ps optimistic

Three endpoints are optimistic at placement, five at the tree and four at global route. The
record buffer's capture flops take the bus from the north part of the inner edge; the tree
stage adds hold buffers on those input paths, which a minimum input delay of 0 needs at FF, and
the bus's parallel wires extract above their estimate (``rc-02-release``). The five attempts in
``signoff/pending`` left the target open.

Top
---

With the placement regions of ``top-27-regions`` the top's tree and global-route stages are
pessimistic or within 6.8 ps, but three of the 100 endpoints are optimistic at placement:

::

  crs_top.slack_3_place: u_framer.head_data[279]$_DFF_P_/D 209.1 ps at the stage, 141.0 ps routed, 68.2 ps optimistic
  crs_top.slack_3_place: u_framer.head_data[390]$_DFF_P_/D 209.5 ps at the stage, 146.7 ps routed, 62.8 ps optimistic
  crs_top.slack_3_place: u_framer.head_data[327]$_DFF_P_/D 209.3 ps at the stage, 153.6 ps routed, 55.7 ps optimistic

The routed path to ``head_data[279]`` at SS starts at ``rec_tdata[279]`` with the 400 ps input
delay and passes four hold buffers at the pin (``hold91125`` to ``hold91128``, 143 ps) and three
before the flop (``hold89345`` to ``hold89347``, 113 ps). At FF the pin's minimum input delay is
0 and the framer's head flops are clocked about 330 ps after the clock pin, behind the head's
clock gate, so the tree stage's hold repair must add that delay. Placement times with ideal
clocks and sees neither the insertion delay nor the buffers. With the anchors these paths were
not among the worst 100. No attempt so far has aimed at the input pins' hold buffers; the next
is to repair the input paths' hold at placement against the expected insertion delay.

Median optimism over the 100 endpoints is -152.7 ps at placement, -115.9 ps at the tree and
-30.4 ps at global route for the top, and -27.5, -75.7 and -2.5 ps for the lane: most endpoints
are timed pessimistically at each stage, and the misses rest on a few endpoints of one kind at
each level.
