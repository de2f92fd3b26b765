Lane, fed where the strip feeds it
==================================

The lane's abstract gave each supply net 23 M5 pins, each a 0.12 um strap over the lane's whole
height, but the strip feeds each net only through the 414 (VDD) and 391 (VSS) stacks that its M8
straps drop onto those straps. Both drop checks took the abstract's word for it. The lane's own
check fed the straps along their whole length, so the M5 between the stacks lay in neither
analysis. The top's check took each lane as one load joined at the middle of its pin shapes and
drew about 3.4 mA along 4 um of 0.12 um M5 on every pin, which read 6.10% on VDD whatever the
mesh (run ``top-26-ir``).

One definition
--------------

``scripts/lane_feeds.py`` (commit ``5308b74``) computes the crossings from the top's M8 straps
(``PDN_STRAPS``), the lanes' south edge in the strip (``LANE_ROW_Y``, 1.344 um, which
``macro_place.tcl`` now reads instead of centring the row itself), the stacks' cut pitch and rows
(``PDN_MACRO_CONNECTS``) and the lane's own M5 straps. It writes the lane's sign-off feed points,
the seven V5 cuts of every stack (2,898 points on VDD, 2,737 on VSS), and cuts the abstract's M5
pins to the stacks' landing areas, 0.56 um over each crossing, when the views are written. The
mirrored west copies flip x alone and take their stacks on the same rows. ``make feeds-check``
holds ``signoff/crs_lane.toml`` to the configurations and fails on
``tests/cases/crs_lane_moved_feed.toml``, where one point is moved by a cut pitch.

The top's drop check on the cut abstract
----------------------------------------

``signoff run --only ir`` of the top, on the layouts of run ``signoff-03-after-release`` (commit
``17a4f4f``) with only the lane's abstract replaced by the cut one, 11 minutes:

::

  PASS  ir           2 of 2 items passed, 632 s
        note: static, with ideal supplies: VDD at the 1320 points of power.sources; VSS at the 1980 points of power.sources

It read 3.48 mV (0.55%) on VDD and 4.57 mV (0.73%) on VSS, at the top's own cells, against
38.4 mV with the whole straps as pins. Its current file shows each lane's whole current entering
through that lane's stacks: the M5-to-M6 cuts inside lane 6 carry 79.69 mA on VDD, the lane's
50.2 mW at 0.63 V, and each stack about 0.2 to 0.4 mA, for example

::

  M5,1020.3720,68.4300,M6,1020.3720,68.4300,4.214e-04
  M5,1020.3720,76.5300,M6,1020.3720,76.5300,4.215e-04

so the check now models the strip, and the pending row that called it a fault of the tool goes.
The project's own analysis that stood in for it, ``make ir-partitions``, is removed. It had read
1.00% and 0.92% on the same layouts; the difference was not traced.

The lane's drop from the stacks
-------------------------------

Fed only at the stacks, the lane's own drop check (``signoff run --only ir``) read more than the
lane's 0.5% at 0.12 um straps. The worst point was the program store, whose current the check
draws on each of its 0.096 um M4 pins at the macro's middle, 2.3 um from the nearest strap, and
which then runs along the straps to the stacks 8.1 um apart. Three stronger grids were laid out
from synthesis in scratch checkouts at 4 threads and checked the same way:

=============================  ===============  ===============  ====================================
Lane M5 straps (width, pitch)  VDD              VSS              Worst point
=============================  ===============  ===============  ====================================
0.12 um, 5.4 um (17a4f4f)      3.75 mV, 0.59%   4.86 mV, 0.77%   program store
0.216 um, 5.4 um               4.07 mV, 0.65%   3.38 mV, 0.54%   a clock buffer at (9.18, 128.52)
0.12 um, 2.7 um                2.12 mV, 0.34%   2.61 mV, 0.41%
0.408 um, 5.4 um               2.23 mV, 0.35%   2.85 mV, 0.45%
=============================  ===============  ===============  ====================================

M5 takes only the kit's widths (0.024, 0.12, 0.216, 0.312, 0.408 um and so on, PDN-0114). Twice
the straps would double the stacks and the top's M6 tracks that they block, so the lane keeps its
pitch and takes 0.408 um straps. Each stack onto them holds 7 x 5 cuts on V5, V6 and V7; its M6
pad stays 0.534 um tall (M6.W.2).

One crossing first
------------------

Before a whole run, the flow's DRC deck ran on 14 um clips of the rebuilt top's GDS around a VDD
stack of lane 4 (764.22, 68.67) and of the mirrored lane 2 (348.228, 68.67), counting markers in
the inner 10 um:

==============  ===========================  =========================
Rule            Lane 4 and lane 2, 0.408 um  Lane 4, 0.12 um (17a4f4f)
==============  ===========================  =========================
V2.M3.AUX.2     407                          37
V4.M5.AUX.2     324                          74
V5.M6.AUX.2     91                           14
V6.M7.AUX.2     56                           0
V7.M8.AUX.2     91                           14
M4.S.3, M4.S.5  0, 4                         4, 2
==============  ===========================  =========================

All are rules of classes that stock blocks break too, which sign-off counts but does not judge;
the wider via arrays hold more cuts and so more of those markers. No other rule fired.

Slew after routing
------------------

A whole sign-off run of the first such lane (margins of commit ``71afd23``, 8 threads) failed
only ``electrical`` (and ``record``, whose figures it was not meant to match):

::

  FAIL  electrical   7 of 13 items passed, 109 s
          fail slew/func/SS: 7 pins over; worst u_column_writer.g_map[1].g_group[7].u_gate.u_icg/ENA 0.4634 ns (at most 0.32), u_record_buffer._4960_/A 0.4405 ns (at most 0.32)

The routed nets detour round the wider straps on M5, and a few ended well over the limit that
repair had met on its estimate. The top's 30% slew and 20% capacitance margins, set for the
whole lane flow, buffered so many nets that detailed routing ended with 252 shorts and the
extraction stopped (RCX-0577). Given to the repair at global route alone
(``flow/scripts/grt_pre.tcl``, ``GRT_SLEW_MARGIN`` and ``GRT_CAP_MARGIN``), where the routes'
detours are known, they added 120 buffers there and routed with no violation; ``signoff run
--only slack,electrical`` then passed (setup +71.0 ps, hold +13.0 ps), and the lane's stage slack
came to -39.7 / -1.4 / -10.6 ps against routed, which meets the target.

Cost
----

The wider straps take about 0.58 um more of each 5.4 um of M5. The lane's global route ends with
1,811 tracks over the derated capacity on 1,426 edges, 76 of them short (1,507 and 4 before), and
detailed routing takes 2 minutes 12 seconds at 8 threads instead of about 20 seconds; it ends
with no violation. Not run here: the whole sign-off of these layouts, which the release run does.
