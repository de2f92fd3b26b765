Top, seven lanes
================

The strip now holds seven lanes, four west of the center and three east of it, placed from the
lanes' own views of ``lane-04-current-rtl``. Synthesis of the top gave 49,265 cells, seven of
them the lanes; the framer with its 16-beat staging queues has 28,415 cells and the gatherer
8,903. Runs ``top-13`` to ``top-19`` led to the floorplan below; every figure is the worst setup
slack at SS after placement, with the scan flops, clock gates, 5 % derates and 30 ps of
uncertainty, and ideal clocks.

Floorplan by query
------------------

The floorplan scripts no longer name lanes. The macro script counts the ``crs_lane`` copies,
mirrors the first ``ceil(LANES/2)`` of them (MY) to the west, and lays lanes, channels and center
out as one row in the middle of the die, so the center stands between lanes 3 and 4 whatever the
count. The pin plan has two new kinds of region. ``{top over crs_lane scan_in* scan_out*}`` puts
the ports whose nets reach a copy of the master over that copy, and ``{top center ...}`` takes the
widest stretch between two blocks, which is the center. The strip's own chains are given by bits
counted from the end of the scan bus (``{core_clk 4 -5} {ring_clk 1 -1}``). The floorplan check
follows both kinds of region through the placed netlist's port buffers.

===================  =======================================================
Item                 Place
===================  =======================================================
Lanes 0 to 3 (MY)    x = 5.952, 163.008, 320.064, 477.120 um
Center               622.272 to 814.272 um
Lanes 4 to 6 (R0)    x = 814.272, 971.328, 1128.384 um
Channels             11.904 um
Die                  1279.584 x 124.2 um
Record pins          593 on the north edge over the center
Column pins          1,115 on the south edge over the center
Lane scan pins       8 on the north edge over each lane
Ring pins            132 on the west edge
===================  =======================================================

Scan hops
---------

The first placement (``top-13``) missed by 79 ps on ``u_gatherer.g_lane[0].head[43]`` to
``col_tdata[43]``. The head flop's output carried 27.5 fF, most of it a 150 um scan wire to
``head[63]`` in the next channel: each chain walked whole rows and crossed every lane on each row.
The chains now keep to one stretch between blocks at a time (``SCAN_BETWEEN_BLOCKS``), and a hop
longer than 20 um is driven by a ``BUFx2`` beside its flop (``SCAN_HOP_BUFFER``); 45 to 140 hops a
run are buffered. That run (``top-14``) reached -51.3 ps.

The gatherer's queues
---------------------

The worst paths of ``top-14`` were the gatherer's lane-0 queue. Its capture, entries and heads
were spread over three channels, so that ``head[60]`` stood at x = 160.5 um, 470 um from its
column pin, and ``take_entry[1]`` in the center reached ``head[121]`` through a multiplexer beside
lane 0. The lane's port budget allows up to 500 um of buffered wire between the lane's pins and
the top's flop, so the gatherer is meant to stand in the center, with the link wires carrying the
distance.

Fences did not serve (``top-15``). A region that holds the center's modules keeps every other cell
out of it, so the slice of lane 4 was pushed into the west channels (-3,650 ps). With a
channel left free beside lanes 3 and 4, the outer slices were still pushed toward the center
(-1,940 ps at lane 0's bus). With a region for each slice in its channel as well, detailed
placement stopped about 93,000 sites short, as the repair buffers had nowhere to stand.

A hook before global placement now holds the gatherer's capture flops, the registers that take a
lane's outputs (524 west, 393 east), in columns just inside the center on their lanes' side, and
frees them once global placement has ended (``anchors.tcl``, ``CENTER_CAPTURE``). The queues then
follow into the center: in ``top-19`` every head stands between x = 624 and 809 um.

Center width
------------

With the capture flops held, the 153.6 um center of the eight-lane strip stayed unstable
(``top-17``). On some placements the framer's staging queues spilled out of the center (2,058
framer cells east of x = 780 um after global placement) and its read pointers reached their
registers across a channel. A change of 4 nm in the pitch of the held columns moved seed 1 from
+71.2 to -174.6 ps. The center's cells take 9,250 to 9,420 um2 after placement, 50 % of a
153.6 um center; the framer alone grew from 4,230 to 6,420 um2 with its 16-beat queues. The center
was widened until five placement seeds met. Turning the router's register spreading off helped
some seeds at 153.6 um and at 192 um moved one seed by 1.4 ps, so it stays at its default.

================  =======================  =======================  =====================
Center            153.6 um                 172.8 um                 192 um
================  =======================  =======================  =====================
Placed density    50 %                     44 %                     39 %
Seeds             +71.2, +22.8, -70.8,     -21.2 and +17.7 (seeds   +20.0, +17.2, +18.7,
                  and down to -444.8 with  1, 3); with spreading    +18.6, +21.4
                  other column orders      off +24.8 to -13.5
Without the hold  -51.3, -111.6, -133.2    n/a                      -49.1, -7.4
================  =======================  =======================  =====================

Results
-------

=========================  ==================  ==================
Figure                     top-12 (8 lanes)    top-19 (7 lanes)
=========================  ==================  ==================
Die                        1398.2 x 124.2 um   1279.6 x 124.2 um
Center                     153.6 um            192 um
Worst setup slack, SS      +8.0 ps             +20.0 ps
Setup TNS                  0                   0
Worst hold slack, ideal    +3.1 ps             +3.3 ps
Cells (no taps)            58,252              63,955
Cell area                  10,338 um2          12,110 um2
Utilization                33.4 %              35.6 %
=========================  ==================  ==================

The worst paths now start or end at the strip's own scan ports, whose chains begin at the west
end and end at the east end, 650 um from their pins in the center:

::

  scan_in[28] -> g_lane[0].g_west.u_slice.down_beat[269]    20.0   slack (MET)
  scan_in[29] -> g_lane[0].g_west.u_slice.down_beat[108]    32.0   slack (MET)
  g_lane[6].g_east.u_slice.last_q -> scan_out[29]           34.5   slack (MET)
  u_framer.rec_active -> u_framer.bat_rotate[5]             45.2   slack (MET)

``u_framer.rec_active`` to ``bat_rotate[5]`` and to ``side_place[0][5]`` run through 23 levels of
logic in the framer, past the 12 to 15 levels that the RTL rules allow; they meet by 45 to 61 ps.
The ring's turn from lane 0 to lane 4 (``ring_out_*`` to ``ring_in_*``) is an unregistered wire of
about 660 um between two lane ports and meets by 124 ps. Synthesis notes that the framer's read of
``credit[next_global]`` (``rtl/top/crs_framer.sv``, line 458) can index past its seven entries
when the rotation count is not held below ``LANES``.

The floorplan check passes: seven lanes in their orientations, channels of 11.904 um, every pin
in its region and five chains of 130 to 4,953 flops. The clock tree of the top, its balance against
the lanes' insertion delay and all routing are not run yet, so overflow and DRC counts are open.

.. image:: top_placed.png
   :width: 800

The center, from x = 622.3 to 814.3 um:

.. image:: top_center_placed.png
   :width: 800
