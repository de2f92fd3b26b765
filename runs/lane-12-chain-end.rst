Lane laid out from the RTL with the 8-byte UBIN rule
====================================================

The 8-byte UBIN overflow rule was first made as an ECO on release 1.3's routed lane. To lay the
lane out anew from RTL that holds the rule, the change's patch was applied to the sources (commit
``eb3cbcd``) and the lane was built four times, each with one fix for what the layout before had
shown. Every layout missed a sign-off bar, each on a net that the detailed router had led far
from its global route, and every such net ran through the west edge channel or the north-west
corner, where the bus pins' wires turn into the north room. The lane therefore stays release
1.3's layout with the ECO (commit ``b8d8681`` restores that flow), and the strip is laid out over
it.

First layout (commit ``eb3cbcd``). Detailed routing left 47 faults after its own rounds, 24 of
them shorts, in two places about 11 um from the lane's inner edge: at the top of the upright chunk
memory ``u_column_writer.g_buffer[1]`` (y = 85 um) and among the column writer's batch flops in
the north-west corner (y = 132 to 142 um)::

  [INFO DRT-0199]   Number of violations = 47.
  [WARNING DRT-9910] 47 violations are left after 8 rounds; this call does not close the route.

A further call of the router from those wires closed them, and the layout then missed setup by
128 ps in the flow's final report at SS::

  Startpoint: u_column_writer.g_map[0].g_group[6].null_bits[15]$_DFFE_PP_
  Endpoint: scan_out[3] (output port clocked by core_clk)
                560.67  187.40  584.63 v rebuffer3479/A (INVx6_ASAP7_75t_SL)
                               -128.05   slack (VIOLATED)

The flop is the last of chain 3, whose band had an odd number of rows, so the stitch ended it at
the east edge (x = 123.8 um). Its wire to the port at the west edge ran 250 um against a 122 um
global route.

Second layout (commit ``985a350``: the last row of such a band walked out and back, so that the
chain ends beside its pins, and up to two further router calls). It routed clean at the first call
and sign-off passed every check but two. Setup was +77.6 ps and hold +12.0 ps, and the record
figures had moved, as expected. The clock slew at TT missed::

  FAIL  clocks       8 of 10 items passed, 737 s
          fail slew/func/TT: 66.903 ps (at most 60), u_record_buffer.capture_data[224]$_DFF_P_/CLK; 25 of 6960 pins over

The tree stage had put the clock pins of two record memories, ``u_ping_odd`` and ``u_pong_odd``,
on one leaf (``clknet_leaf_39_core_clk``) with 26 flops.

Third layout (each leaf takes one memory at most). The pong memory went to a leaf 20.7 um away,
and the rest of the flow changed with it. Routing closed at the first call after passing 314
faults, and slew missed on 16 pins (0.462 ns against 0.32 ns) of one net, ``net2081``: 17 loads
in the north room fed from a buffer in the edge channel over 240 um of wire. Setup was +18.1 ps.
Global route named its tightest area at the chunk memory's corner::

  [INFO GRT-9011] Tightest area (11.4, 83.2) (13.7, 85.5) um: 135% of what detailed routing can fill; 5.0% of the die is above 100%.

A 2 um gap between the chunk memories left that area at 139%, and the router had not closed after
its first call, so that run was stopped. Of its 1,839 congested global-route cells, 744 lie in the
edge channel (x below 10 um) and 1,024 north of y = 120 um between x = 10 and 50 um. A placement density
of 0.56 instead of 0.62 gave 138%, and setup missed by 140.9 ps on the record bus input
``bus_data[141]``. A hard keep-out over the north-west corner stopped at detailed placement,
because it covered the rows' end cells.

==========================  ==============  ==============  ==============  ===============
Figure                      First           Second          Third           Density 0.56
==========================  ==============  ==============  ==============  ===============
Route faults, first call    47              0               0               0
Setup, flow report at SS    -128.1 ps       +66.1 ps        +11.3 ps        -140.9 ps
Setup, sign-off             not run         +77.6 ps        +18.1 ps        not run
Sign-off misses             not run         clock slew      pin slew        not run
==========================  ==============  ==============  ==============  ===============

Release 1.3's lane has the same floorplan and passed sign-off with the same tools, and its layout
is rebuilt byte for byte (run ``release-08-signoff``). Only four gates of the converter differ in
the new netlist, so the outcome of the west side's routing is a matter of where placement happens
to put the cells there. None of the changes tried is kept. Widening the edge channel is not
possible inside the lane's width, since the chunk column stands 0.1 um from the record row.
