make signoff on commit 17a4f4f, after the release
=================================================

``make signoff`` on a fresh clone of commit ``17a4f4f``, whose flow is that of ``2c4a0fd``
(input hold repaired at placement, ``slack-03-port-latency``), in 67 minutes:

::

  PASS lane-layout (95 s)
  PASS top-layout (184 s)
  PASS lane-signoff (517 s)
  FAIL top-signoff (2935 s)
  FAIL lane-measure (7 s)
  PASS top-measure (13 s)
  FAIL lane-rc-correlation (10 s)
  FAIL top-rc-correlation (26 s)
  PASS lane-rc-split, top-rc-split, top-ir-partitions, top-ir-partitions-bad, flat-timing, skew,
       lane-scan-shift, top-scan-shift, four-state, lane-four-state-final, top-four-state-final,
       measure-selftest
  16 passed, 4 failed

::

  figures: synth_cells=26423 cell_area_um2=5145.8 power_mw=50.204 setup_slack_ns=0.053959 hold_slack_ns=0.01403
  SIGNOFF PASS crs_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: synth_cells=49286 cell_area_um2=14544 power_mw=371.56 setup_slack_ns=0.11222 hold_slack_ns=0.01189
  SIGNOFF OPEN crs_top (not signed off): 27 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults, record

=================================  ==========================  ==========================
Figure                             crs_lane                    crs_top
=================================  ==========================  ==========================
Sign-off setup / hold              +54.0 / +14.0 ps            +112.2 / +11.9 ps
Utilization, SLVT share            51.14%, 4.03%               channels 11.904 um, 3.70%
Stage slack, place / tree / GRT    11.6 / -1.1 / 45.4 ps       -49.1 / -30.4 / -21.2 ps
Long nets within 20%, medians      86.70%, within 1.9%         85.63%, within 5.0%
Static drop with partition loads                               1.00% VDD, 0.92% VSS
Flat timing, SS setup / FF hold                                +39.4 ps / +13.5 ps
Core skew, SS / FF / TT                                        84.6 / 64.9 / 71.9 ps
Scan shift, four-state             pass                        pass
=================================  ==========================  ==========================

Against the release run (``release-02-signoff``) the top's stage slack now meets the target at
every stage, and the lane's at placement and tree; the lane's global route misses on the record
buffer's capture flops (``slack-03-port-latency``), and both levels' long-net correlation stays
under 95% on the coupling (``rc-02-release``). The top's drop check is open as before, with
``make ir-partitions`` standing in. Hold slack rose at both levels, and setup fell by 8.6 ps in
the lane and 19.6 ps at the top, all positive. ``runs/signoff.csv`` is this run's record.
``signoff run --release`` was not run on this commit.
