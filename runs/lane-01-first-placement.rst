Lane, first placement
=====================

The first synthesis of the complete lane gave 26,393 cells, 6,927 of them registers, and
3,764 um2 of standard cells besides the 7,383 um2 of memories. The plan's core of about
13,000 um2 (112 x 116 um) leaves 5,620 um2 free, so the lane would have stood at 67 % before scan
insertion, taps and repair, against 52 % at the final layout. The core was set to 138.24 x
120.96 um, and the floorplan was fixed from the data flow:

* the record row (two facing pairs, 10 um pin channels) is flush with the north and east edges,
* the chunk memories stand upright in a column 34 um from the inner edge, under which the column
  writer, link and bus capture logic sit,
* the program store stands below the row at the east edge, pins toward the walker,
* bus pins take the south half of the inner edge, link pins the north third beside the chunk
  memories, ring, clock, reset and scan pins the band between.

The stock grid with M4 straps over the rows failed: pdngen placed no via from the M2 rails to the
M4 straps (PDN-0110) and gave up on the rails beside them (PDN-0179, "Unable to repair all
channels"). The grid was built with M5 straps alone; the memories' M4 supply pins are joined to them
by a macro grid.

The macro placer of the flow, run after the script has fixed every memory, covered each pin channel
with a soft blockage. A hook replaces these by a halo of 1 um and a 2 um soft strip along each pin
edge, kept for hold buffers.

Results
-------

======================  ==========================
Figure                  First placement
======================  ==========================
Cells (no taps)         28,077
Cell area               4,585 um2
Utilization             49.9 %
Worst setup slack, SS   +36.9 ps
Worst hold slack, FF    -8.2 ps (ideal clock)
SLVT share              4.1 %
======================  ==========================

The worst path ran inside the decimal converter, from ``stage1_digits[68]`` to
``stage2_pair[19]`` through 17 cells, most of them full adders. Timing, the four scan chains
(1,732 and 1,733 flops) and every flow check passed; the utilization decided the next run.

Checks
------

The checks at the end of global placement stop the step on a constraint that matches nothing, an
unconstrained endpoint, an illegal macro or an unconnected supply. On the saved placement with a
constraint file that names ``bus_mask*`` (``make flow-checks-bad``, input
``tests/cases/crs_lane_unmatched.sdc``) they stop with ``1 names ... match nothing: [WARNING
STA-0366] port 'bus_mask*' not found``; the top's first placement showed the endpoint and macro
checks failing (``top-01-first-placement.rst``). The supply check has not yet been seen to fail.
The floorplan check rejects ``tests/cases/crs_lane_bad_floorplan.def`` with 16 misses
(``make floorplan-check-bad``) and passes the placed lane.

The picture shows the placement of the final core (``lane-02-clock-tree.rst``).

.. image:: lane_placed.png
   :width: 800
