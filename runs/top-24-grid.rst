Top, supply grid sized against the bumps
========================================

The first pass's grid (M8 0.8 um every 10.8 um, M9 1.6 um every 25 um, stacks from M5 to M8 with
the default via arrays) failed sign-off's drop check at 5.84% and 6.04% and its DRC at 1,126
M6.W.2 and 37,488 V6.S.1-2-3 markers (``top-22-signoff``). A stacked via's M6 pad is as tall as
its cut array, which under an 0.8 um strap is 0.8 um against the 0.64 um that M6.W.2 allows, so
every M8-to-M5 stack failed. Commit ``718db76`` sets the grid that the specification derives
(M8 1.6 um every 8.1 um, M9 1.6 um every 6.25 um, stacks capped at seven rows of cuts at 0.08 um,
V8 at 0.114 um) and gives sign-off feed points on the M9 straps under each bump of a 50 um array
(``scripts/bumps.py``).

One crossing first
------------------

Before any full run the grid was built on the first pass's floorplan and the flow's DRC deck
was run on 14 um clips, counting markers in the inner 10 um, and on the whole die for M5 to M9:

=======================  ===============  ===============  ===============
Rule                     Lane window      Center window    Whole die M5-M9
=======================  ===============  ===============  ===============
M6.W.2, old / new        4 / 0            4 / 0            5,445 / 0
V6.S.1-2-3, old / new    136 / 0          136 / 0          188,721 / 0
V5.S, V7.S, V8.S, M6.W.3 0 / 0            0 / 0            0 / 0
=======================  ===============  ===============  ===============

Only rules on sign-off's list of a stock block's classes remained (V5.M6.AUX.2, V7.M8.AUX.2).
The router's static analysis on that floorplan, with the lanes' own power and the bump feed
points, gave 0.97% on VDD and 1.49% on VSS (2.87% and 5.22% on the old grid).

Whole sign-off run
------------------

The reshaped top of commit ``718db76`` (lane of ``88e987c``), ``build/signoff/crs_top``,
57 minutes at 12 jobs:

::

  PASS  grid         7 of 7 items passed
  PASS  crossings    6 of 6 items passed
  PASS  slack        39 of 39 items passed
  PASS  lvs          7 of 7 items passed
  PASS  routing      5 of 5 items passed
  PASS  gatesim      24 of 24 items passed
  FAIL  ir           2 of 3 items passed
          fail pending/drop/*: nothing fails under the pending row crs_top:ir:drop/*: remove the row
  PASS  mutants      2 of 2 items passed
  FAIL  drc          3 of 4 items passed
          fail pending/rule/*: nothing fails under the pending row crs_top:drc:rule/*: remove the row
  FAIL  levels       0 of 1 items passed
          fail crs_lane: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       11 of 16 items passed
  figures: synth_cells=49340 die_area_um2=1.6101e+05 cell_area_um2=14723 setup_slack_ns=0.10355
           hold_slack_ns=0.004276 power_mw=20.343
  SIGNOFF FAIL crs_top (not signed off): 26 passed; failed: ir, drc, levels, record

The drop was 0.62% (VDD) and 0.69% (VSS) and DRC found no judged marker, so both pending rows
were removed. That drop and the 20.3 mW of power leave the lanes out: sign-off counts a hardened
block's power from its own whole run on the same GDS, and the reshaped lane had none yet
(``levels``). The record check failed only because the recorded figures were the first pass's.
The figures with the lanes counted are those of the release run in ``runs/signoff.csv``.
