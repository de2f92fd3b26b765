Lane, current RTL
=================

The lane was rebuilt from synthesis after the record buffer began to drop a record that its batch
end cuts off. Synthesis gave 26,329 cells, 6,960 of them registers (26,067 and 6,940 before). The
floorplan, the scan chains and the clock tree settings are those of ``lane-03-wider-core``, and
the views were written from the placement, each corner in a session of its own from the
constraints without their driving cells. A typical view is now written beside the slow and fast
ones, because the top's sign-off times that corner too.

Results
-------

==========================  ===============  ===============
Figure                      lane-03          lane-04
==========================  ===============  ===============
Cells after synthesis       26,067           26,329
Cells, placed               27,963           28,300
Utilization, placed         45.9 %           46.3 %
Worst setup slack, placed   +66.7 ps         +47.4 ps
Worst hold slack, placed    -9.7 ps (ideal)  -8.7 ps (ideal)
Cells after the tree        33,074           33,070
Worst setup slack, tree     +24.4 ps         +21.0 ps
Worst hold slack, tree      +15.0 ps         +15.0 ps
SLVT share, tree            n/a              1.9 %
==========================  ===============  ===============

The worst placed path is again the decimal converter's digit adder, from
``u_decimal_converter.stage1_digits[68]`` to ``stage2_pair[19]`` through 11 cells, six of them
full adders:

::

  884.9   data arrival time
  932.2   data required time
   47.4   slack (MET)

After the tree the worst path runs inside the record buffer, from ``capture_info[52]`` to
``credits_owed[1]`` through 24 cells (23 levels of logic and one repair buffer), +21.0 ps with
36 ps of skew against it. It meets, but it is deeper than the 12 to 15 levels that the RTL rules
allow a stage. The placed hold misses (-8.7 ps, ring node to the program store)
are closed by the hold repair after the tree.

The placed netlist was proved equal to the source with scan held off, the floorplan check passes
(four chains of 1,740 flops) and the early sign-off checks pass (``flow-01-checks.rst``). Global
routing, detailed routing and extraction were not run, so overflow and DRC counts are open.

.. image:: lane_placed.png
   :width: 800
