Top, port paths and flow exceptions
===================================

After ``top-03`` the failing paths were at the ports and in the flow's own treatment of scan:

* ``g_lane[0].u_lane/scan_out[2]`` to ``scan_out[2]``, -143 ps. The scan ports stood at the north
  center, 650 um from the end lanes, under the 450 ps output budget of the functional mode. Each
  lane's scan pins now stand on the north edge over that lane (``top-04``).
* ``scan_en`` and ``scan_mode`` to every scan enable and reset gate, timed at 1 GHz because the
  flow leaves them free. The flow now times them over ten core cycles, the shift rate; toward the
  ring clock's registers only their hold is kept in the flow (``top-06``, ``top-07``). A first
  multicycle that named no capture clock put the ring clock's hold edge 81 ns away (``top-05``,
  hold -80,785 ps).
* The crossing bounds named clocks, so they also covered the scan enable's input delay. They now
  run from the registers of one clock to those of the other (``top-05``).
* In the shift mode three flops behind the bypassed reset synchronizers had only the raw reset as a
  start and were unconstrained; the resets now have an input delay of 0, which the 1 ns bound
  replaces.

The remaining misses are the gatherer's queue heads of the end lanes to ``col_tdata`` and
``col_tuser`` (``u_gatherer.g_lane[0].head[121]`` to ``col_tuser[57]``, 10 cells): each head
flop drives both the queue and the port, 580 um from lane 0, and its place decides both paths. They
moved by up to 130 ps between runs with equal settings but rewritten views (``top-08`` to
``top-11``). Placement repair now aims 40 ps past zero (``PLACE_SETUP_MARGIN``) and closes every end
within reach (``top-12``). The top's RTL changed during these runs: its synthesis fell from 64,257
to 42,064 cells.

==========================  =========  ==========  ==========
Figure                      top-03     top-07      top-12
==========================  =========  ==========  ==========
Worst setup slack           -143.1 ps  -5.2 ps     +8.0 ps
Setup TNS                   -3.3 ns    -8.5 ps     0
Worst hold slack (ideal)    +11.0 ps   +4.3 ps     +3.1 ps
Cells (no taps)             71,650     60,412      58,252
Utilization                 36.9 %     n/a         33.4 %
==========================  =========  ==========  ==========

A clean rebuild of both levels from synthesis gave the figures of ``top-12``. The worst paths now
meet by 8 to 29 ps (gatherer heads to ``col_*``, and ``g_lane[0].g_west.u_slice`` to
``scan_out[32]``), so noise of the size seen between runs can still break them. The bus slices are
placed by their wires alone: most stand in or beside their lane's channel, a few cells of each
spread into the neighbouring channels. The clock tree of the top, its balance against the lanes'
insertion delay and all routing are not run yet.

.. image:: top_placed.png
   :width: 800
