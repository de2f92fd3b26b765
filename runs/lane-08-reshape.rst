Lane, reshaped to 124.416 x 142.02 um
=====================================

The lane of ``lane-07-signoff`` on the taller outline that the strip's 8 to 1 aspect needs
(commit ``66aa01a``), at the same area. The record row stays 14 um below the north edge with its
14 um pin channels and flush with the outer edge, so that 28.4 um remain west of it. The chunk
column stands in that strip, level with the row, 10.7 um from the inner edge, which leaves the
north room and the 43 um band below the row open across the whole width. The record bus pins
moved to the north part of the inner edge, the links beside the chunk column and the ring,
reset and scan pins to the south.

.. image:: lane_placed.png
   :width: 40%

The layout reached GDS with no routing violation; synthesis to GDS takes about a minute at 8
threads. A second run (commit ``55bf91c``) added the clock gates' advance at placement
(``top-23-reshape``), which changed the placement.

===============================  ================  ================  ================
Figure                           lane-07-signoff   66aa01a           55bf91c
===============================  ================  ================  ================
Outline                          145.152 x 121.5   124.416 x 142.02  124.416 x 142.02
Placed utilization               n/a               45.8 %            45.9 %
Final utilization                51.3 %            50.91 %           51.44 %
SLVT share                       6.0 %             4.26 %            7.53 %
Setup, flow's final report, SS   n/a               +106.1 ps         +78.4 ps
Setup, sign-off slack            +120.2 ps         +123.3 ps         not run
Hold, sign-off slack             +13.0 ps          +10.2 ps          not run
Stage slack, place / tree / GRT  -12 / -35 / 21.5  6.0 / -54 / 11.7  66.1 / -24 / 17.5
===============================  ================  ================  ================

Stage slack is ``make measure``: the worst amount by which a stage's slack, less its margin,
exceeds the routed slack over the routed worst 100 endpoints (at most 20 ps). Sign-off figures
are ``signoff run --only slack,electrical`` on the layout of ``66aa01a``; both checks passed.

In the second run the worst 100 routed endpoints are the record bus capture flops
(``u_record_buffer.capture_info``, +78.4 ps routed, 144.5 ps at placement after its 170 ps
margin). Their input paths carry hold buffers, which the min input delay of 0 needs at FF and
which the tree stage inserts, so placement does not see them. That is the placement figure's
cause and is still open.
