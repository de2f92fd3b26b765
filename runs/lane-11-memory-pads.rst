Lane, grid pads on the memories' pins legal on their own
========================================================

The top's DRC of release 1.1 (runs ``release-04-signoff`` and ``release-05-signoff``) marked
M4.W.3 on 140 and 166 edges, all on the lane's grid pads over its memories' M4 supply pins, and
the item stood in ``signoff/pending`` as a fault of the sign-off command. At the strip, sign-off's
DRC draws black-box pins only for the memories that the strip places itself, and the lane's GDS
holds each memory as an empty cell, so those pads stand alone in the strip's check. The rule
itself is plain: M4.W.3 marks the vertical edges of any M4 shape narrower than 481 nm whose height
is an even multiple of 24 nm. A pad that is legal by itself leaves nothing to mark, whatever the
memory's layout holds, so the fault was the layout's.

Why two columns
---------------

The lane's grid joins each memory's M4 supply pins (0.096 um tall, 16.624 um long) to the M5
straps that cross them (0.408 um wide, every 5.4 um). Where a strap crosses a pin over its whole
width, the grid draws a single row of V4 cuts with an M4 pad as tall as the cuts, 0.394 x
0.024 um, which is legal. Where a strap crosses a pin's end, the grid fills the whole overlap with
M4, 0.096 um tall, an even multiple of 24 nm. Read from the layout of commit ``fc77705``, with
every memory's pin span against the straps:

================================  ======  ==================  ==================================
Memory                            Orient  Pin span x (um)     Strap over a pin end
================================  ======  ==================  ==================================
Column writer, both chunks        N       10.752 to 27.376    27.096 to 27.504 (pad 0.280 um)
``u_pong_even``                   N       59.232 to 75.856    75.696 to 76.104 (pad 0.160 um)
``u_ping_even``, ``u_ping_odd``   FN      28.512 to 45.136,   none
                                          76.992 to 93.616
``u_pong_odd``, program store     N       107.712 to 124.336  none
================================  ======  ==================  ==================================

Only the pads at lane x = 27.096 and 75.696 um are therefore 0.096 um tall, 110 on the column
writer's pins and 110 on ``u_pong_even``'s, and every marker lay on one of them.

Fix
---

``flow/scripts/pdn_post.tcl`` (the grid stage's post hook, formerly ``pdn_check.tcl``) finds by
query every supply via whose M4 pad is shorter than 0.481 um and an even multiple of 24 nm tall,
and gives it a copy of its via with the M4 pad cut to its cuts' height, as the full crossings
have. The cuts keep their 11 nm and more of M4 enclosure along the pin, and the pad stays inside
the pin. In the lane it changed 220 vias in two via definitions:

::

  pdn: 220 via pads on M4 cut to their cuts' height, in 2 vias

One pin first
-------------

Before any full run, a 10 um window around one pad of ``u_pong_even`` (lane x 70.776 to 80.776,
y 122.488 to 132.488) was cut from the lane's GDS before and after the fix
(``scripts/gds_clip.py``) and run through the flow's KLayout deck (``asap7.lydrc``). Counted in
the inner 6 um, away from the cut's edges:

==============================================  ======  =====
Rule                                            Before  After
==============================================  ======  =====
M4.W.3                                          8       0
M4.S.5, V4.M5.AUX.2, LIG.S.4-5 (stock classes)  73      75
==============================================  ======  =====

The pictures show that pad with its memory pin, which the GDS does not hold, drawn as a yellow
outline from the memory's LEF (``scripts/pad_picture.py``; M4 blue, V4 white, M5 red outline):
before (``lane_memory_pad_before.png``) and after (``lane_memory_pad_after.png``).

.. image:: lane_memory_pad_before.png
.. image:: lane_memory_pad_after.png

Sign-off of the rebuilt levels
------------------------------

Commit ``61c42ef``, both levels rebuilt with ``make final`` at 8 threads. The top's DRC, each
draw with its own ``--out``:

::

  signoff run signoff/crs_top.toml --only drc --out build/signoff/top17_drc
  PASS  drc          3 of 3 items passed, 2839 s
        note: the deck ran on 336 of the die's 1680 windows; --seed draws others
        note: 265731 markers lie in 17 rules that stock blocks break too, and are not judged
        note: nothing fails under the pending row crs_top:drc:rule/M4.W.3 in signoff 1.6d: remove the row if its fault is mended

  signoff run signoff/crs_top.toml --only drc --seed 1 --out build/signoff/top17_drc_seed1
  PASS  drc          3 of 3 items passed, 3620 s
        note: 263527 markers lie in 15 rules that stock blocks break too, and are not judged

No window of either draw holds an M4.W.3 marker, so the 'tool:' row was removed (commit
``3ff73aa``). ``make memory-pads-check`` stays, with its failing input: 5,160 M4 shapes over the 7
memories, every one on a memory pin.

The lane's whole sign-off run on the same layout passed every check but ``record``, because
routing moved with the smaller pads:

===============================  ==================  =====================
Figure (crs_lane)                Release 1.1         Commit ``61c42ef``
===============================  ==================  =====================
Setup at SS                      +71.0 ps            +96.4 ps
Hold at FF                       +13.0 ps            +11.9 ps
Drop, VDD / VSS                  0.35% / 0.45%       0.35% / 0.45%
Power                            50.25 mW            50.24 mW
Cell area                        5,157.5 um2         5,141.8 um2
Stage slack (place, tree, grt)   -39.7 / -1.4 /      -44.7 / -10.7 /
                                 -10.6 ps            1.1 ps
Utilization                      51.26%              51.10%
===============================  ==================  =====================

The release run of commit ``3ff73aa`` (``release-06-signoff``) rebuilds both levels from a clean
checkout and repeats every check.
