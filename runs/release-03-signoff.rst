Release run, make signoff on commit 935b547
===========================================

``make signoff`` on a fresh clone of commit ``935b547`` rebuilt both levels to GDS, ran the
sign-off command on each (``--record``, lane first) and the project's scripts. ``crs_lane`` gave
SIGNOFF PASS, and SIGNOFF PASS again with ``signoff run --release`` on the same build (28 passed):
setup +71.0 ps, hold +13.0 ps, drop 0.45% (fed at the strip's stacks alone), power 50.2 mW.

``crs_top`` gave SIGNOFF FAIL on two checks; the other 26 passed, the drop check among them at
0.73% (setup +62.2 ps, hold +12.5 ps, power 371.9 mW):

::

  FAIL  lvs          6 of 7 items passed, 1089 s
          fail shorts: 1 shorts: VDD to VSS to _00119_ to _00120_ (the database has no metal on M4 at 556.692 72.330 um)
  FAIL  drc          3 of 8 items passed, 3128 s
          fail rule/M4.AUX.3: 9695 of 'M4 may not bend' at (648.22, 96.89) in crs_top ...
          fail rule/M5.AUX.3: 61729 of 'M5 may not bend' at (653.83, 101.50) in crs_top ...

Cause: the router names a generated via by its layers, cuts and pitches, not by its metal. With
the lane's 0.408 um straps the lane's ``VIA_VIA45_1_2_58_58`` has an M4 pad of 0.16 x 0.096 um,
the top's one of 0.104 x 0.024 um, and the GDS merge made the two one cell, so every such via of
the top took the larger pad. Fix, commit ``ea14406``: the lane's via cells take the lane's name
(``scripts/gds_prefix_vias.py``, which fails on a GDS that holds no unrenamed via). On the rebuilt
top GDS the top's via cells hold their own metal again. The top's ``lvs`` and ``drc`` checks were
started on that GDS; their result is not recorded here, and no whole run of ``ea14406`` was made.

The project's scripts in the same run: lane stage slack -39.7 / -1.4 / -10.6 ps (met), top
-26.6 / 23.2 / 13.3 ps (tree missed on one ring endpoint), long nets within 20% 88.78% (lane) and
85.39% (top), flat timing, skew (SS under 100 ps), scan shift, four-state and self-tests passed.
Three top placements at seeds 1 to 3 (4 threads) ended at -156.3, -165.4 and -139.3 ps, 26.1 ps
apart, against the 20 ps target: the worst path runs into the ring master's ``command_data``
through the hold buffers that placement now adds on the lanes' outputs (``margins-01-derived``).
Not run: ``signoff run --release`` of the top, and ``make handoff``.
