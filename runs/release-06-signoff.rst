Release run, make signoff on commit 3ff73aa
===========================================

``make signoff`` on a fresh clone of commit ``3ff73aa``, placed beside the locked limit and
testbench files so that sign-off's ``lock`` check ran, rebuilt both levels to GDS (lane 212 s, top
252 s at 8 threads), ran the sign-off command on each (``--record``, lane first) and the project's
scripts. ``signoff run --release`` then ran on each level of the same build, and ``make handoff``
wrote both levels' views there. This run is release 1.2.

=====================  ==========================================  ==========================================
Check                  crs_lane                                    crs_top
=====================  ==========================================  ==========================================
Verdict                SIGNOFF PASS (28 passed)                    SIGNOFF PASS (29 passed)
``--release``          SIGNOFF PASS (29 passed)                    SIGNOFF PASS (30 passed)
Setup, SS              +96.4 ps                                    +71.3 ps
Hold, FF               +11.9 ps                                    +7.5 ps
Drop, VDD / VSS        0.35% / 0.45% (limit 0.5%)                  0.52% / 0.61% (limit 2.5%)
Power, SS workload     50.2 mW                                     371.4 mW
Cell area              5,141.8 um²                                 14,460.1 um²
=====================  ==========================================  ==========================================

The lane's layout is the one of ``lane-11-memory-pads``, whose grid pads on the memories' pin ends
are legal on their own, and the top's drc, at the same draw as there, found no marker outside the
classes that stock blocks break:

::

  PASS  drc          3 of 3 items passed
        note: the deck ran on 336 of the die's 1680 windows; --seed draws others
        note: 265731 markers lie in 17 rules that stock blocks break too, and are not judged
  SIGNOFF PASS crs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At the release bars both levels passed, the top's drc again among them:

::

  PASS  drc          3 of 3 items passed, 2830 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS crs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS crs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The other draw, ``--seed 1``, passed on the same top layout in ``lane-11-memory-pads``. The
``lock`` check compared 23 locked files, the testbench among them, and found none missing or
changed. ``make memory-pads-check`` passed (5,160 M4 shapes over the lane's 7 memories, every one
on a pin) and ``make memory-pads-check-bad`` saw it fail on the moved memory.

Worst points
------------

Drop (sign-off's ``ir``):

::

  crs_lane  drop/VDD  0.35333 % (at most 0.5), 2.23 mV at u_program_store.u_store.u_macro (116.024, 11.088)
  crs_lane  drop/VSS  0.45302 % (at most 0.5), 2.85 mV at u_program_store.u_store.u_macro (116.024, 10.704)
  crs_top   drop/VDD  0.51683 % (at most 2.5), 3.26 mV at clkbuf_7_1_0_core_clk (268.272, 38.34)
  crs_top   drop/VSS  0.6073 % (at most 2.5), 3.83 mV at clkbuf_11_6__f_core_clk (541.242, 137.43)

Setup at SS and hold at FF in the functional mode (sign-off's ``timing/func`` reports). The top's
worst setup path on ``core_clk`` is the internal ring's turn from lane 0 to lane 4, and its worst
hold path a shift hop between two bus slices:

::

  crs_lane  setup  u_decimal_converter.stage1_digits[50] -> u_decimal_converter.stage2_pair[24]      0.0964 slack (MET)
  crs_lane  hold   u_field_walker.count_table[68][3] -> u_field_walker.count_table[68][0]             0.0119 slack (MET)
  crs_top   setup  g_lane[0].u_lane (ring_out_data[54]) -> g_lane[4].u_lane (ring_in_data[54])       0.0713 slack (MET)
  crs_top   hold   g_lane[1].g_west.u_slice.down_beat[343] -> g_lane[0].g_west.u_slice.rec1_length_q[13] 0.0075 slack (MET)

The project's scripts
---------------------

================================================  ======================  ======================
Measurement                                       crs_lane                crs_top
================================================  ======================  ======================
Stage slack against routed, place / tree / GRT    -44.7 / -10.7 / 1.1     65.1 / 47.8 / -4.3
                                                                          (missed)
Long nets within 20% of extraction (95%)          87.8% (missed)          85.11% (missed)
Layer medians within 10%                          all, worst -3.4%        all, worst 5.5% (M2)
SLVT share (25%)                                  4.00%                   2.74%
Utilization (52%), channels (12 um)               51.10%                  11.904 um
================================================  ======================  ======================

Flat timing of the strip passed in both modes and three corners (func: setup +88.0 ps at SS,
hold +11.9 ps at FF), and the core skew across the hierarchy is 61.3 ps at SS, 52.1 ps at TT and
47.1 ps at FF (``make skew``). Scan shift through all 33 chains and the four-state runs passed.
``make signoff`` reports 17 steps passed and 3 failed: the top's measurements, whose stage slack
missed, and the two long-net correlations.

The top's stage slack
---------------------

The lane's new layout changed its views, and through them the top's synthesis (49,260 cells
against 49,205) and its placement. The top's setup margins by stage were derived from the routed
top of ``signoff-03-after-release`` and no longer fit: the worst 100 routed endpoints (105.4 to
129.8 ps) are framer registers that placement saw 178 ps ahead, and 63 of them are more than
20 ps optimistic at placement, 59 at the tree stage.

::

  crs_top.slack_3_place: u_framer.g_side[0].u_side.g_entry[5].g_byte[23].stored[7]$_DFF_P_/D 178.4 ps at the stage, 113.2 ps routed, 65.1 ps optimistic
  crs_top.slack_4_cts: u_framer.g_side[0].u_side.g_entry[10].g_byte[17].stored[7]$_DFF_P_/D 166.8 ps at the stage, 120.9 ps routed, 45.9 ps optimistic

The miss stands in ``signoff/pending`` as ``stage_slack_crs_top``. Margins derived again by ``make
margins`` from a later layout of the top met the target (run ``top-29-scan-reorder``), but no
release run has been made on them.

``make handoff`` in the same clone wrote both levels' views (GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF, SDC by mode, with checksums).

Not run or not judged
---------------------

The drc deck ran on a fifth of each level's windows, as the command draws them; the top's other
draw was run on the same layout before the release (``lane-11-memory-pads``). Sign-off's
equivalence of the lane notes that 3 of its 21,859 compare points
(``u_column_writer.w_address[5]`` to ``[7]``) rest on 20,000 random cycles, not on a proof, as
in release 1.1.

``.ci/run`` from a clean clone of commit ``4c77835`` (the release commit with the scan reorder and
the documents that follow it) with an empty HOME passed: 20 passed, 0 failed, 1,543 s while the
top's ``--release`` run shared the machine.
