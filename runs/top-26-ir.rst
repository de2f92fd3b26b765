Top, static drop with the lanes' power counted
==============================================

The release run of commit ``8ad8482`` (``release-01-signoff``) failed only the top's drop check,
at 7.50% on VDD and 5.27% on VSS against 2.5%, once each lane was counted at its own run's
50.1 mW. Its worst points were the lanes themselves, at one fixed place in each lane's frame,
24.9 um from its inner edge and at mid-height. The layouts for this record were rebuilt from
commit ``d8021bf``, whose flow and design equal ``8ad8482``.

Cause
-----

Sign-off's drop check takes a hardened block as one load on each supply pin, and the solver
joins that load to the block's pin shapes at one row in the middle of them. The current file of
the check (``ir/VDD.current.csv``) shows the whole of a lane's current running along its 0.12 um
M5 pins toward that row. On lane 6's pin at x = 1004.17 um:

::

  M5,1004.1720,60.6500,M5,1004.1720,68.4300,2.351e-04
  M5,1004.1720,68.4300,M5,1004.1720,68.7500,1.045e-03
  M5,1004.1720,68.7500,M5,1004.1720,72.3540,1.778e-03
  M5,1004.1720,72.3540,M5,1004.1720,76.5300,1.615e-03
  M5,1004.1720,76.5300,M5,1004.1720,76.8500,6.365e-04

About 3.4 mA reaches y = 72.354 on each of the lane's 23 pins of a net, over about 4 um of 0.12
um M5 on each side from the two nearest M8 stacks: 3.6 um at 0.46 ohm per square is about 14
ohm, and 1.78 mA makes 25 mV of the 38 mV. The lane's
cells draw that current over the whole lane through its own rails and straps, and the lane's own
drop check feeds its pins along their whole length, so that figure describes the solver's model
of a block, not the strip. A grid of any strength above the stacks leaves it.

The feed
--------

A second, smaller cause lay in the feed. Sign-off took each bump as one 1.6 um square on each M9
strap under it, so each fed strap carried its share along its length before the M8 straps took
it up. A pad contacts its straps over its whole 16 um, and commit ``5f71fc2`` gives ten squares
along each strap under a pad (``scripts/bumps.py``).

Own check
---------

Commit ``ee6eeca`` adds ``make ir-partitions``: the same solver on the routed strip, each lane's
current drawn evenly at the 414 stacks of each net that land on its pins (the lane's own run's
power), the top's cells at the power of the top's own sign-off run, fed at the sign-off feed
points, M8 and M9 at 0.4 ohm per square. With one feed point a rail it fails at 218%
(``make ir-partitions-bad``).

=========================================================  ======  ======
Run                                                        VDD     VSS
=========================================================  ======  ======
Sign-off, one square a strap (release-01, ``8ad8482``)     7.50%   5.27%
Sign-off, squares along the pad (``5f71fc2``)              6.10%   4.74%
make ir-partitions, one square a strap                     1.44%   1.27%
make ir-partitions, squares along the pad (``ee6eeca``)    1.00%   0.93%
Sign-off, squares along the pad, no lane power             0.54%   0.84%
=========================================================  ======  ======

All but the first are on the layouts of ``d8021bf``. The sign-off lines are from ``signoff run
signoff/crs_top.toml --only ir``: the second with the
lane's power from a lane run of power and LVS, the last with a lane run of power alone, whose
report does not name the lane's GDS, so that no lane power was counted. The worst points of
``make ir-partitions`` are the stacks at the strip's east end on VDD (1101.4, 93.0) and its west
end on VSS (11.3, 1.8), where the last bump of a rail stands up to 45 um from the end. The top's
own cells drew 19.6 mW in that run.

::

  ir_partitions: VDD worst 6.31 mV (1.00%) at ir_sink_2491 (1101.37, 92.97); 7 partitions on 414 stacks each, 199610 cells of the table
  ir_partitions: VSS worst 5.84 mV (0.93%) at ir_sink_414 (11.268, 1.838); 7 partitions on 414 stacks each, 199610 cells of the table
  MEASURE ir_partitions 1.00 2.5 PASS

The item stays in ``signoff/pending`` as a fault of the check, with ``make ir-partitions``
standing in for it. Not covered by either analysis: the lanes' M5 pins between the top's stacks,
about 0.8 mV by the specification's estimate, and the chip's package and bumps above the strip.
