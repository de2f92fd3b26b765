Flow checks, early sign-off and a clean checkout
================================================

Early sign-off
--------------

The early sign-off checks (constraints, exceptions, constrained endpoints and taps, in both modes
and at every corner, with ideal clocks) were run on the lane's placement and on the top's
synthesized netlist. Their verdict is at best ``SIGNOFF PARTIAL``.

The lane first failed ``sdc`` on five items (``early-01-lane``). In the functional mode
``core_srst_n`` had an input delay but no port budget, and in the shift mode no port had a budget,
driver or load at all:

::

  fail input_delay/func: core_srst_n: no [[timing.port]] gives input_ns (the SDC has [0, 0.6] ns as written at SS)
  fail input_delay/shift: bus_bytes[0], bus_bytes[1], bus_bytes[2] and 404 more: no [[timing.port]] gives input_ns

The constraints were right and the sign-off configuration lacked the entries. With
``core_srst_n`` added to the functional budget and a shift entry of 4.5 ns in and 5.0 ns out (the
top's 40 % and 45 % of the shift period plus 0.5 ns of its wire), which
``signoff/crs_lane.toml`` now has, the lane passes (``early-01-lane-shift-budgets``).

The top stopped before any check (``early-01-top``): its configuration names the lane's typical
view, and the flow wrote only the slow and fast ones. The view step now writes a typical view
too, each corner in a session of its own (``early-01-top-typical-view``). The top's synthesis
now always reads the lane's views, which make brings up to date from the lane's placement first,
so that a clean checkout judges the paths into and out of the lanes as well; with no view at all
the check passed without judging them.

=============  =================================  ==========================
Level          Input                              Verdict
=============  =================================  ==========================
crs_lane       ``3_place.def``                    SIGNOFF PARTIAL, 5 passed
crs_top        ``synth/crs_top.v``                SIGNOFF PARTIAL, 4 passed
=============  =================================  ==========================

The top's case analysis on ``link_user[45:43]`` of the lanes stands with its reason: a batch
holds at most 32 records, so a chunk's record count never reaches bit 43.

Supply check
------------

The check at the end of global placement that every supply pin is on its net had not been seen
to fail. ``tests/cases/crs_lane_stray_supply.lef`` describes one cell whose supply pins
(``VDDX``, ``VSSX``) no connection rule of the grid names. ``make flow-checks-bad-supply`` adds
one copy of it to the saved placement and runs the checks, which stop as they should:

::

  supply pin extra_crs_stray_supply/VDDX is unconnected
  supply pin extra_crs_stray_supply/VSSX is unconnected

Both bad-input targets of the checks, and the floorplan check's, now also require the expected
message in their log, so that a crash no longer counts as the intended failure.

Clean checkout
--------------

The flow steps of CI were run in a fresh clone with an empty build folder, HOME set to an empty
folder, no standard input and 8 threads. All pass; the lane's placement came out identical to
that of the working tree, and so did the top's netlist.

=======================================  =======  ======
Step                                     Result   Time
=======================================  =======  ======
``make place LEVEL=crs_lane``            pass     33.8 s
``make floorplan-check LEVEL=crs_lane``  pass     1.5 s
``make floorplan-check-bad``             fails    0.2 s
``make flow-checks-bad LEVEL=crs_lane``  fails    1.7 s
``make flow-checks-bad-supply``          fails    1.7 s
Equivalence of the lane                  pass     5.8 s
``make synth LEVEL=crs_top``             pass     16.6 s
Total                                             61 s
=======================================  =======  ======

The three bad-input targets pass by failing their check as intended. ``make synth LEVEL=crs_top``
includes the lane's three views (about 6 s). The sign-off steps of CI were not timed here.
