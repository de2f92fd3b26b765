Release run, make signoff on commit fc77705
===========================================

``make signoff`` on a fresh clone of commit ``fc77705`` rebuilt both levels to GDS (lane 143 s,
top 256 s at 8 threads), ran the sign-off command on each (``--record``, lane first) and the
project's scripts. ``signoff run --release`` then ran on each level of the same build, and
``make handoff`` wrote both levels' views there (GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF, SDC by mode, with checksums). This run is release 1.1.

=====================  ==========================================  ==========================================
Check                  crs_lane                                    crs_top
=====================  ==========================================  ==========================================
Verdict                SIGNOFF PASS (27 passed)                    SIGNOFF OPEN (27 passed, drc open)
``--release``          SIGNOFF PASS (28 passed)                    SIGNOFF FAIL (28 passed, drc)
Setup, SS              +71.0 ps                                    +116.4 ps
Hold, FF               +13.0 ps                                    +12.5 ps
Drop, VDD / VSS        0.35% / 0.45% (limit 0.5%)                  0.55% / 0.44% (limit 2.5%)
Power, SS workload     50.2 mW                                     371.8 mW
Cell area              5,157.5 um²                                 14,559.0 um²
=====================  ==========================================  ==========================================

The lane's layout is the one of ``release-04-signoff`` (its DEF is byte-identical); the top's is
the one of ``top-28-hold-latency``. The top's only open item is the command's fault that
``release-04-signoff`` found, now a 'tool:' row of ``signoff/pending``:

::

  OPEN  drc          3 of 4 items passed, 3125 s
          fail rule/M4.W.3: 166 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (375.91, 44.11) in crs_top, (375.63, 44.11) in crs_top, (375.91, 44.88) in crs_top and 163 more; stock blocks have none [open: tool: ...]
  SIGNOFF OPEN crs_top (not signed off): 27 passed; open: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

At the release bars nothing may be open, so ``signoff run --release`` of the top fails on the same
item, with every other check passed (``record`` among them, which compares the figures with
``runs/signoff.csv``):

::

  FAIL  drc          3 of 4 items passed, 2769 s
          fail rule/M4.W.3: 166 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (375.91, 44.11) in crs_top, ... [open: tool: ...]
  SIGNOFF FAIL crs_top (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults

The 166 markers lie in the same two columns of the lane's coordinates as before (x = 27.096 and
75.696 um), now in lanes 0, 2, 3, 4 and 6 of the windows drawn. ``make memory-pads-check`` passed
(5,160 M4 shapes over the lane's 7 memories, every one on a pin) and ``make
memory-pads-check-bad`` saw it fail on the moved memory.

Worst points
------------

Drop (sign-off's ``ir``):

::

  crs_lane  drop/VDD  0.35333 % (at most 0.5), 2.23 mV at u_program_store.u_store.u_macro (116.024, 11.088)
  crs_lane  drop/VSS  0.45302 % (at most 0.5), 2.85 mV at u_program_store.u_store.u_macro (116.024, 10.704)
  crs_top   drop/VDD  0.55048 % (at most 2.5), 3.47 mV at clkbuf_3_1__f_core_clk (835.38, 38.88)
  crs_top   drop/VSS  0.4373 % (at most 2.5), 2.75 mV at clkbuf_leaf_376_core_clk (412.83, 109.89)

Setup at SS and hold at FF in the functional mode (sign-off's ``timing/func`` reports). The top's
first setup path on ``core_clk`` is the ring crossing's core-side capture; its path-delay group
(the crossing's held data under its 1 ns maximum delay) is worst at +229.7 ps:

::

  crs_lane  setup  bus_data[38] (input port) -> u_record_buffer.capture_data[38]                      0.0710 slack (MET)
  crs_lane  hold   u_column_writer.pending[26] -> u_column_writer.link_header[26]                     0.0130 slack (MET)
  crs_top   setup  u_ring_master.u_request_sync.data_out -> u_ring_master.command_data[18]            0.1164 slack (MET)
  crs_top   hold   u_ring_master.u_registers.records[25] -> u_gatherer.g_lane[4].capture_word[119]/SI 0.0125 slack (MET)

The project's scripts
---------------------

================================================  ======================  ======================
Measurement                                       crs_lane                crs_top
================================================  ======================  ======================
Stage slack against routed, place / tree / GRT    -39.7 / -1.4 / -10.6    -64.4 / -15.5 / 0.2
Long nets within 20% of extraction (95%)          88.78% (missed)         85.35% (missed)
Layer medians within 10%                          all, worst -3.2%        all, worst 5.4% (M2)
SLVT share (25%)                                  3.96%                   2.95%
Utilization (52%), channels (12 um)               51.26%                  11.904 um
================================================  ======================  ======================

Flat timing of the strip passed in both modes and three corners (func: setup +75.2 ps at SS,
hold +12.7 ps at FF), and the core skew across the hierarchy is 85.2 ps at SS, 68.4 ps at TT and
59.7 ps at FF (``make skew``). Scan shift through all 33 chains and the four-state runs passed.
``make signoff`` reports 17 steps passed and 3 failed: the top's sign-off step, which asks for
SIGNOFF PASS and got OPEN, and the two long-net correlations.

The top's long nets moved from 85.39% to 85.35% with the new placement; the lane's did not move,
as its layout did not. The item stays in ``signoff/pending`` with its attempts.

Not run or not judged
---------------------

The sign-off command found no locked limit files beside the clone, so its ``lock`` check was not
applicable in this run; the limit files of this commit were compared with the locked ones by
``diff`` and are equal. The drc deck ran on a fifth of each level's windows, as the command draws them.

``.ci/run`` from a clean clone of commit ``07c3327`` (this record's documents aside, the same
files) with an empty HOME passed: 20 passed, 0 failed, 1,417 s while the top's ``--release`` run
shared the machine.
