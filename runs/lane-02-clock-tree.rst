Lane, clock tree and final core
===============================

The clock tree of the first placement (run ``lane-02-clock-tree``) added 4,650 cells and raised the
utilization from 49.9 to 54.4 %, past the 52 % that the final layout may have. The memories' clock
pins were taken off before the tree and hung on the nearest register leaf afterwards, so none of
them got a separate macro tree.

The core was widened by 6.912 um to 145.152 x 120.96 um, the width going to the strip between the
inner edge and the chunk memories (``MACRO_EDGE_CHANNEL`` 40.9 um). The lane is now 145.152 x
121.5 um, which lengthens the strip by 55 um.

===========================  ==============  ===============
Figure                       138.24 um core  145.152 um core
===========================  ==============  ===============
Utilization, placed          49.9 %          45.9 %
Utilization after the tree   54.4 %          50.2 %
Worst setup slack, placed    +36.9 ps        +66.7 ps
Worst setup slack, tree      +21.3 ps        +24.4 ps
Worst hold slack, tree       +14.9 ps        +15.0 ps
Cells after the tree         32,728          33,074
===========================  ==============  ===============

With the wider core the worst placed path is the column writer's 32-bit sequence counter
(``u_column_writer.gen_seq[0]`` to ``gen_seq[31]``, 27 cells), +66.7 ps, and again +24.4 ps after
the tree. Hold after the tree ends at the 15 ps margin (``bus_data[94]`` to
``u_record_buffer.capture_data[94]`` and the column writer's queue entries). A clean rebuild from
synthesis gave the same figures.

The placed netlist was proved equal to the source with scan held off. Global routing, detailed
routing and extraction were not run, so overflow and DRC counts are open, and the memories' timing
rests on their typical-only views.
