ECO of the routed lane: an 8-byte UBIN above 2^63 - 1 is an overflow
======================================================================

Release 1.3's converter kept an 8-byte UBIN whose top bit is set as its bit pattern, which the
column encoder reads as a negative number. The changed rule makes it an overflow: the word is
null with the error flag, ``ERRORS.OVERFLOW`` is set, and as a count it counts as 0
(``doc/interface.rst``, Conversion). The RTL change is one term in
``crs_decimal_converter``: the first stage's ``overflow_check`` flag, which lets bit 63 of the
adder's sum raise the overflow in the fourth stage, is also set for an 8-byte UBIN that is not
null. An 8-byte UBIN passes through the adder unchanged, so no other logic is needed.

This run made the change as an ECO on the routed lane of release 1.3, in the development build
(the lane and the strip of that build are byte for byte those of release 1.3's run
``release-07-signoff``), and signed it off at the lane and, in part, at the strip.

The gate change
---------------

``eco/ubin_overflow/edit.tcl`` finds the enable flop
(``u_decimal_converter.flags_pipe[0][2]``, bit 2 of ``flags_t``) and the extractor's
``out_null``, ``out_kind`` and ``out_length`` registers by name. The scan flops drive QN alone, so
the script reads each register's output pin and sorts the nine literals of
``~null & kind == 4 & length == 8`` into seven nets that must be high and two that must be low,
and stops if the polarities differ from that plan. Four cells implement it:

==========================  ======================  =============================================
Cell                        Function                Inputs
==========================  ======================  =============================================
``..._and5`` (AND5x1)       five QN nets high       ``out_null``, ``out_kind[1:0]``, ``out_length[4]``, ``out_length[2]``
``..._and2`` (AND2x2)       two QN nets high        ``out_length[1:0]``
``..._nor2`` (NOR2x1)       two QN nets low         ``out_kind[2]``, ``out_length[3]``
``..._or`` (AO31x2)         the three, or the old   the gates above and the flop's former D net
                            enable
==========================  ======================  =============================================

Each cell takes the nearest run of fill cells in a row that is wide enough, within 8 um of the
middle of the drivers and loads on its nets, and the fill under it is removed. Every cell of the
start is locked around ``detailed_placement``, which moved nothing, and ``filler_placement`` closed
the rest of the runs. The cells stand 0.25 to 1.58 um from their pins' middle and took the place
of 7 fill cells. ``route.tcl`` joins the pins of the 14 nets of the four cells again inside an
incremental global route, destroys their wires and runs the detailed router, which keeps every
other wire: 0 violations. ``repair.tcl`` extracts the routed change and found no end that misses
(setup +70.8 ps, hold +13.4 ps in the flow's own view, the same as the start), so it changed
nothing. The lane's own final stage, GDS and views followed, one corner a session.

::

  eco: 7 nets read high, 2 low
  eco: eco_ubin_overflow_and5 at (93906, 19710), 0.253 um from its pins, 1 fill cells removed
  eco: eco_ubin_overflow_or at (90180, 25110), 1.582 um from its pins, 2 fill cells removed
  eco: 14 nets routed again
  [INFO DRT-0199]   Number of violations = 0.
  eco: no end misses, nothing to repair

.. image:: eco_ubin_overflow_routed.png
   :width: 60%

The picture shows the four cells and the routes of their 14 nets, between x = 78 and 106 um and
y = 4 and 36 um of the lane; the other cells and wires are left out.

Run time
--------

===============================  ==========
Step                             Wall time
===============================  ==========
Edit and placement               1 s
Global and detailed route        2 s
Extraction and repair            1 s
Final stage and extraction       7 s
GDS                              8 s
Views, three corners             9 s
Strip GDS with the changed lane  20 s
===============================  ==========

The steps took 28 s at the lane, 48 s with the strip's GDS, against 99 s for the lane's layout
from synthesis to views and 156 s for the strip's, at 8 threads on an idle machine (run
``release-08-signoff``). Each step is a make target on the last one's database
(``make eco-layout``, ``make eco-top``).

Sign-off
--------

``signoff/crs_lane_ubin_overflow.toml`` includes the same locked limits and settings as the
lane, with the changed design (``designs/crs_lane_ubin_overflow.json``: the copy's RTL,
testbench, model and cases), the resynthesised changed RTL as ``files.synth``, a ``[frozen]``
table against release 1.3's routed lane (ports, pins, pin order, outline, clock tree, placement)
and the change's own goals. Its whole run passed:

::

  PASS  frozen       6 of 6 items passed, 96 s
  PASS  equiv        6 of 6 items passed, 222 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS crs_lane_ubin_overflow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=14

The same layout against release 1.3's synthesised netlist (``make eco-equivalence-released``,
which passes only on this failure) fails on the overflow enable alone::

  FAIL  equiv        5 of 6 items passed, 41 s
        fail registers: 1 of 6960 registers' next states differ from the synthesised netlist: u_decimal_converter.flags_pipe[0][2]

The strip's configuration ``signoff/crs_top_ubin_overflow.toml`` names release 1.3's own DEF, the
same file, with the changed lane's views and GDS and a GDS of the strip that merges it. A
``[frozen]`` table against that DEF stopped with ``frozen.start is the final layout itself``,
since the strip's database is the start, so the configuration has none. In this build only the
strip's checks that the change can move were run (``--only lock,design,frozen,levels,macros,slack``);
its whole run is part of the release run::

  PASS  slack        39 of 39 items passed, 323 s
  PASS  macros       7 of 7 items passed, 333 s
  PASS  levels       1 of 1 items passed, 0 s
  figures: period_ns=1 setup_slack_ns=0.13425 hold_slack_ns=0.012322

Before and after
----------------

Figures of sign-off at SS (setup, power) and FF (hold), lane; release 1.3 from run
``release-07-signoff``.

=========================  ================  ================
Figure                     Release 1.3       ECO
=========================  ================  ================
Cells added / resized      .                 4 / 0
Cells removed / moved      .                 0 / 0
Nets rerouted              .                 14
Placed cells               31,453            31,457
Cell area                  4,935.43 um²      4,935.96 um²
Wire length                244,945 um        245,043 um
Setup, SS                  +81.2 ps          +81.3 ps
Hold, FF                   +13.3 ps          +13.3 ps
Power, SS workload         50.23 mW          50.19 mW
Leakage                    1.249 mW          1.248 mW
Drop, VSS                  0.45%             0.45%
Core skew                  50.2 ps           50.2 ps
=========================  ================  ================

The power figures come from different workload runs: the changed cases make 102 of the
workload's words null, and the changed testbench clears ``ERRORS`` in two writes with a read-back,
so the run lasts 58,478 ns against 56,238 ns. They are not a measure of the four cells.

Not run or not judged
---------------------

``~in_null`` in the new term cannot change an output, because the extractor zeroes a null field's
bytes, so bit 63 is clear; a hand-made mutant that drops it passes every run. Sign-off's own draw
put no mutant on the new line; three other hand-made mutants of it (no kind test, SBIN for UBIN,
length 7 for 8) failed the decimal, errors and rdw runs.
