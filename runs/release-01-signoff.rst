Whole sign-off from a clean checkout
====================================

``make signoff`` on a fresh clone of commit ``8ad8482`` rebuilt both levels from their sources to
GDS, ran the sign-off command on each (``--record``, lane first) and the project's scripts, in
71 minutes. ``scripts/signoff.sh`` printed:

::

  PASS lane-layout (105 s)
  PASS top-layout (195 s)
  PASS lane-signoff (838 s)
  FAIL top-signoff (2780 s)
  FAIL lane-measure (12 s)
  PASS top-measure (23 s)
  FAIL lane-rc-correlation (16 s)
  FAIL top-rc-correlation (36 s)
  PASS lane-rc-split, top-rc-split, flat-timing, skew, lane-scan-shift, top-scan-shift,
       four-state, lane-four-state-final, top-four-state-final, measure-selftest
  14 passed, 4 failed

The sign-off command's last lines:

::

  figures: synth_cells=26423 die_area_um2=17670 cell_area_um2=5128.8 power_mw=50.139
           setup_slack_ns=0.062617 hold_slack_ns=0.006319
  SIGNOFF PASS crs_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

  FAIL  ir           0 of 2 items passed
          fail drop/VDD: 7.5044 % (at most 2.5), 47.3 mV at g_lane[6].u_lane (1006.83, 72.753)
          fail drop/VSS: 5.2681 % (at most 2.5), 33.2 mV at g_lane[0].u_lane (105.398, 72.912)
  figures: synth_cells=49281 die_area_um2=1.6101e+05 cell_area_um2=14066 power_mw=370.57
           setup_slack_ns=0.092845 hold_slack_ns=0.010688
  SIGNOFF FAIL crs_top (not signed off): 27 passed; failed: ir

The lock check had nothing to compare in the clone and is N/A there; CI runs it. The top's DRC,
LVS, crossings, slack in both modes at three corners, electrical, gatesim, coverage, mutants,
equivalence and levels passed. Its drop failed once each lane was counted at its own run's
50.1 mW: the run of ``top-24-grid`` had read 0.62% and 0.69% with no lane power. The cause is
not yet traced (``signoff/pending``).

.. image:: lane_routed.png
   :width: 40%

The project's scripts:

=================================  ==========================  ==========================
Figure                             crs_lane                    crs_top
=================================  ==========================  ==========================
Utilization, SLVT share            51.25%, 4.13%               channels 11.904 um, 3.34%
Stage slack, place / tree / GRT    99.8 / 47.7 / 32.5 ps       -10.2 / -12.9 / 0.7 ps
Long nets within 20%, medians      86.43%, within 1.7%         84.69%, within 2.4%
Flat timing, SS setup / FF hold                                +57.2 ps / +7.2 ps
Core skew, SS / FF / TT                                        83.6 / 68.5 / 73.2 ps
Scan shift                         4 of 4 chains               33 of 33 chains
Four-state, RTL and final netlist  pass                        pass
=================================  ==========================  ==========================

The lane's stage slack and both levels' long-net correlation are the failures of the measure
steps; both stand in ``signoff/pending`` with their attempts. The top's stage slack, which
failed after three general attempts, holds since the clock gates' advance and the tree stage's
hold cap (``top-23-reshape``), so its pending row was removed.
