Top, first placements
=====================

The top was placed with the lane's abstract and its slow and fast views, written from the placed
lane one corner a session and without the input drivers.

The first attempt stopped at the end of global placement, as the flow's checks are meant to:

* ``check_setup: There are 24 unconstrained endpoints`` at ``u_gatherer.g_lane[k].capture_word[107]``
  to ``[109]``. The lane ties ``link_user[45:43]`` low, so its view has no arc for them. The top's
  constraints now hold those lane pins at 0 by case analysis, with the reason beside it.
* ``macro g_lane[0].u_lane may not stand MY``, for the four west lanes: the abstract had no
  symmetry. The view step now writes ``SYMMETRY X Y``.

The first complete placement (``top-01``) had a center of 96 um and a placement density of 0.45.
The framer, gatherer and ring master spread over the whole strip, and the worst paths crossed up to
600 um of wire.

=====================  =========  =============
Figure                 top-01     top-03
=====================  =========  =============
Center width           96 um      153.6 um
Placement density      0.45       0.65
Worst setup slack      -645.9 ps  -143.1 ps
Setup TNS              -724.7 ns  -3.3 ns
Cells (no taps)        86,534     71,650
=====================  =========  =============

Fences for the framer, gatherer, ring master and each bus slice (``top-02``) did not serve: the
placer keeps every cell outside a region that is not its member, repair buffers included. Global
placement stopped with ``GPL-0301 Utilization 394.356 % exceeds 100% in region top-level`` while
only the flops carried module names, and with ``112.160 % ... in region u_framer`` once synthesis
named every cell by its module. With the fences in place the worst slack fell to -3,604 ps, as
buffers for the slices' nets could stand only at the ends of the strip. The fences were dropped.

The center needs about 9,700 um2 of cells after scan insertion, the framer 7,200 of them, so it was
widened to 153.6 um and the density raised to 0.65 (``top-03``). The strip is now 1,398 x 124 um.
