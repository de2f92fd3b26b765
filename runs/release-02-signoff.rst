Release run, make signoff on commit bee1b96
===========================================

``make signoff`` on a fresh clone of commit ``bee1b96`` rebuilt both levels from their sources to
GDS, ran the sign-off command on each (``--record``, lane first) and the project's scripts, in
69 minutes. ``scripts/signoff.sh`` printed:

::

  PASS lane-layout (106 s)
  PASS top-layout (188 s)
  PASS lane-signoff (784 s)
  FAIL top-signoff (2792 s)
  FAIL lane-measure (7 s)
  FAIL top-measure (12 s)
  FAIL lane-rc-correlation (10 s)
  FAIL top-rc-correlation (22 s)
  PASS lane-rc-split (8 s)
  PASS top-rc-split (23 s)
  PASS top-ir-partitions (11 s)
  PASS top-ir-partitions-bad (10 s)
  PASS flat-timing (103 s)
  PASS skew (1 s)
  PASS lane-scan-shift (2 s)
  PASS top-scan-shift (17 s)
  PASS four-state (1 s)
  PASS lane-four-state-final (2 s)
  PASS top-four-state-final (12 s)
  PASS measure-selftest (12 s)
  15 passed, 5 failed

The lane's layout and sign-off equal those of ``release-01-signoff``, since nothing of the lane
changed. The top now places with the regions of ``top-27-regions``.

::

  figures: bench_bytes_per_cycle=56 synth_cells=26423 die_area_um2=17670 core_area_um2=17602
           cell_area_um2=5128.8 power_mw=50.139 setup_slack_ns=0.062617 hold_slack_ns=0.006319
  SIGNOFF PASS crs_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  OPEN  ir           0 of 2 items passed, 1153 s
          fail drop/VDD: 6.1019 % (at most 2.5), 38.4 mV at g_lane[6].u_lane (1006.83, 72.753) [open: tool: ...]
          fail drop/VSS: 4.7397 % (at most 2.5), 29.9 mV at g_lane[0].u_lane (105.398, 72.912) [open: tool: ...]
  figures: bench_bytes_per_cycle=56 synth_cells=49281 die_area_um2=1.6101e+05 cell_area_um2=14377
           power_mw=370.51 setup_slack_ns=0.13181 hold_slack_ns=0.00707
  SIGNOFF OPEN crs_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

The lock check had nothing to compare in the clone and is N/A there; CI runs it. At the top,
DRC, LVS, crossings, slack in both modes at three corners, electrical, gatesim, coverage,
mutants, equivalence and levels passed. The drop check is open as a fault of the check
(``top-26-ir``); ``make ir-partitions`` stands in for it and passed.

.. image:: top_routed.png
   :width: 100%

The project's scripts:

=================================  ==========================  ==========================
Figure                             crs_lane                    crs_top
=================================  ==========================  ==========================
Utilization, SLVT share            50.97%, 4.13%               channels 11.904 um, 3.17%
Stage slack, place / tree / GRT    99.8 / 47.7 / 32.5 ps       68.2 / -28.5 / 6.8 ps
Long nets within 20%, medians      86.43%, within 1.7%         86.24%, within 4.5%
Static drop with partition loads                               1.00% VDD, 0.92% VSS
Flat timing, SS setup / FF hold                                +57.2 ps / +8.5 ps
Core skew, SS / FF / TT                                        77.3 / 64.7 / 68.4 ps
Scan shift                         4 of 4 chains               33 of 33 chains
Four-state, RTL and final netlist  pass                        pass
=================================  ==========================  ==========================

The stage slack of both levels and their long-net correlation are the failures of the measure
steps, each in ``signoff/pending`` with its cause (``rc-02-release``, ``slack-02-release``). The
top's placement slack, met with the anchors in ``release-01-signoff``, is now 68.2 ps optimistic
on three framer head flops fed from the record input pins, whose routed paths carry about 250 ps
of the hold buffers that the pins' minimum input delay of 0 requires. Against ``release-01``, the
regions raised the top's sign-off setup slack from 92.8 to 131.8 ps and its wire length from
1.18 to 1.28 m, and lowered its hold slack from 10.7 to 7.1 ps and its core skew at SS from 83.6
to 77.3 ps.

Hand-off views
--------------

``make handoff`` in the same clone wrote both levels' views (``build/crs_lane/handoff``,
``build/crs_top/handoff``):

::

  crs_top.gds 177793224   crs_top.lef 356370   crs_top.v 14875529   crs_top.spef 143605845
  crs_top_SS.lib 4559938  crs_top_TT.lib 4653197  crs_top_FF.lib 4600691
  crs_top_func.sdc 5213   crs_top_shift.sdc 3873  SHA256SUMS
  crs_lane.gds 47408472   crs_lane.lef 147941  crs_lane.v 6602343   crs_lane.spef 44232724
  crs_lane_SS.lib 1616083 crs_lane_TT.lib 1600643 crs_lane_FF.lib 1601193
  crs_lane_func.sdc 1941  crs_lane_shift.sdc 1418  SHA256SUMS

Each Liberty view was written in a session of its own corner. The first entries of the
``col_tvalid`` clock-to-output table read 661, 484 and 385 ps at SS, TT and FF, and the first
entries of the hold table of ``rec_tdata[0]`` 379, 292 and 242 ps, so the fast view carries the
fast corner's delays. The strip's abstract has its VDD and VSS pins on M9 (178 shapes each),
with the ends of its M1, M2 and M8 straps at the outline marked as well.

Release check
-------------

``signoff run --release`` ran afterwards on each level of the same clone, with the record of this
run (``runs/signoff.csv``), lane first:

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS crs_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

  FAIL  ir           0 of 2 items passed, 810 s
          fail drop/VDD: 6.1019 % (at most 2.5), 38.4 mV at g_lane[6].u_lane (1006.83, 72.753) [open: tool: ...]
          fail drop/VSS: 4.7397 % (at most 2.5), 29.9 mV at g_lane[0].u_lane (105.398, 72.912) [open: tool: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL crs_top (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, faults

A release allows no open item, so the top's drop, open in the recorded run, fails there; every
other check of both levels passed at the release bars, and both levels' figures lie within 2% of
the record.
