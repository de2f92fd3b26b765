Top, reshaped strip with the kept reset bypass
==============================================

The strip of 1,112.544 x 144.72 um (161,007 um², 7.69 to 1) with seven lanes of
``lane-08-reshape``, five 11.904 um channels and a 170.112 um center (commit ``90df0fc``), and
the reset synchronizers' scan bypass built of two kept cells (commit ``59ddaed``). Synthesis to
GDS takes about three minutes at 8 threads, with no routing violation.

.. image:: top_routed.png
   :width: 100%

Reset bypass
------------

``top-22-signoff`` failed crossings (``reset/core_rst_n``) and one output path (ring_rst_n to
ring_out_valid, -4.44 ns). Synthesis had built ``scan_mode ? reset_in_n : settled`` as an OA222
whose third term, the consensus of the raw reset and the second flop, stays open with scan_mode
at 0, and had merged the ring reset's bypass into the gates behind it. The wrapper now
instantiates ``INVx1`` and ``AO22x1`` under ``dont_touch``, and the flow's constraints disable the
bypass gate's reset arc while scan_mode is free, as sign-off's two modes block it. On this layout
``signoff run --only slack,electrical,crossings`` gave:

::

  FAIL  crossings    6 of 7 items passed
          fail pending/reset/core_rst_n: nothing fails under the pending row ...: remove the row
  PASS  electrical   13 of 13 items passed
  FAIL  slack        39 of 40 items passed
          fail pending/output_setup/*: nothing fails under the pending row ...: remove the row
  figures: period_ns=1 setup_slack_ns=0.080351 hold_slack_ns=0.011634

The two rows were removed. The crossing items cover the four reset synchronizers (core and ring
reset in their own domains and in each other's) and the request and acknowledge toggles; the lane
has no synchronizer.

Stage slack
-----------

On the first layout (commit ``90df0fc``) the top's placement and tree stages were optimistic
against routed on a few endpoints:

::

  crs_top.slack_3_place: u_framer.u_spare_gate.u_icg/ENA 190.1 ps at the stage, 84.7 ps routed, 105.4 ps optimistic
  crs_top.slack_4_cts: scan_out[5] 169.2 ps at the stage, 79.0 ps routed, 90.3 ps optimistic

The clock gate's enable is checked at placement against an ideal clock, while on the routed tree
the gate's clock pin lies ahead of its registers by a median of 51 ps over the top's 1,189 gates
(86 ps over the lane's 43). The scan output had six hold buffers (250 ps at SS) that global route
added: the tree stage's hold repair had stopped at its cap of 20% of the cells (RSZ-0508, 14,241
buffers for 14,572 endpoints), and global route inserted 7,264 more. Commit ``55bf91c`` gives the
gates' clock pins their advance before the tree and raises the top's cap to 50%:

===============================  ================  ================
Figure                           90df0fc           55bf91c
===============================  ================  ================
Setup, flow's final report, SS   +71.0 ps          +83.5 ps
Stage slack, placement           105.4 ps          4.5 ps
Stage slack, clock tree          90.3 ps           18.2 ps
Stage slack, global route        19.2 ps           5.3 ps
SLVT share                       2.95 %            2.52 %
Channels                         11.904 um         11.904 um
===============================  ================  ================

Not run on these layouts: the whole sign-off run; the grid still has the first pass's M8 and M9
straps, whose IR drop and via faults are open (``top-24-grid``).
