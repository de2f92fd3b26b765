Stage slack, input hold repaired at placement
=============================================

The release run (``slack-02-release``) left both levels' stage slack open on endpoints fed from
input pins: the top's framer head flops behind ``rec_tdata`` (68.2 ps optimistic at placement)
and the lane's record buffer and ring node flops (99.8 / 47.7 / 32.5 ps). Their routed paths
carry hold buffers that only the tree stage adds, and placement, with ideal clocks, sees neither
the tree's insertion delay nor those buffers.

Cause, more exactly
-------------------

After the tree, ``cts_post.tcl`` reads the constraints again with the clock tree built, so each
port delay counts from a reference register near the mean arrival (``-reference_pin`` in
``4_cts.sdc``). In the routed hold path of ``rec_tdata[279]`` at FF the input launches at
289.6 ps, the reference register's arrival, and ``head_data[279]`` captures at 327.5 ps; the
tree stage repairs that difference of about 38 ps with the derates, plus hold time, uncertainty
and margin. The lane is alike: launch at 125.4 ps, capture at 148.1 ps, three hold buffers of
about 36 ps. A latency on the registers alone, with the ports left at 0, would over-repair the
inputs by the whole insertion delay; that variant was run as well (below).

Fix
---

Commit ``2c4a0fd``: ``gate_latency.tcl`` gives every core clock sink (registers, SRAM clock pins
and, at the top, the lanes' clock pins) the routed tree's mean insertion delay at SS, and the
clock gates' pins that less ``GATE_CLOCK_ADVANCE``. The clock's own latency, which an ideal clock
adds to port delays only, is that delay less ``PORT_HOLD_SKEW`` early and plus
``PORT_SETUP_SKEW`` late, so that the ports stand where the tree's reference register will. The
values come from the routed layouts of ``release-02-signoff`` and are derived in each level's
``config.mk`` (lane 214, 30 and 31 ps; top 522, 39 and 59 ps). ``repair_place.tcl`` repairs
hold before setup, and ``cts_pre.tcl`` takes every latency off before the tree. The placement
stage's SDC carries the latencies, so the measurement sees what the stage's repair saw.

Results
-------

``make final`` and ``make measure`` of each level on a fresh clone of ``2c4a0fd`` at 8 threads,
and ``signoff run --only slack,electrical`` on those layouts (the same figures came from a run
at 4 threads):

====================================================  ======================  ======================
                                                      crs_lane                crs_top
====================================================  ======================  ======================
Stage slack, place / tree / GRT (ps), release         99.8 / 47.7 / 32.5      68.2 / -28.5 / 6.8
Stage slack, place / tree / GRT (ps), ``2c4a0fd``     11.6 / -1.1 / 45.4      -49.1 / -30.4 / -21.2
Registers at the delay, ports at 0, 4 threads (ps)    -106.3 / -18.8 / 29.9   5.8 / 68.8 / 12.7
Sign-off setup / hold (ps), release                   +62.6 / +6.3            +131.8 / +7.1
Sign-off setup / hold (ps), ``2c4a0fd``               +54.0 / +14.0           +112.2 / +11.9
Hold buffers at placement / routed, 4 threads         1,131 / 5,540           6,003 / 24,173
  against the release's                               12 / 5,436              0 / 21,015
SLVT share                                            4.03% (4.13%)           3.70% (3.17%)
Utilization                                           51.14% (50.97%)
====================================================  ======================  ======================

The top meets the target at every stage. The lane's placement and tree stages now meet it, and
its global route misses by more than before, on the record buffer's capture flops:

::

  crs_lane.slack_5_1_grt: u_record_buffer.capture_data[131]$_DFF_P_/D 169.4 ps at the stage, 124.1 ps routed, 45.4 ps optimistic
  crs_lane.slack_5_1_grt: u_record_buffer.capture_data[150]$_DFF_P_/D 155.7 ps at the stage, 120.3 ps routed, 35.5 ps optimistic
  crs_lane.slack_5_1_grt: u_record_buffer.capture_data[203]$_DFF_P_/D 127.2 ps at the stage, 100.4 ps routed, 26.7 ps optimistic

That is the bus's coupling, which the global-route estimate takes at one value per layer
(``rc-02-release``), and which this change does not touch. The lane's worst routed setup path
moved to a register-to-register path in the decimal converter, at +54.0 ps at sign-off.

Weaknesses: one latency serves both corners, and the values follow one routed run, so they drift
as the layout changes. The same port edges apply to outputs, whose placement timing is
pessimistic by the setup skew. At the top, placement now repairs input paths that are well off
once routed (its worst placed slack is -95.8 ps), for 15% more hold buffers, 1.1% more cell area
and half a point of SLVT share.

Not run on ``2c4a0fd``: a whole sign-off run, and ``make signoff``. Release 1.0 rests on
``bee1b96`` and its figures; this change comes after it.
