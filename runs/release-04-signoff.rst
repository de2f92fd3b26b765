Release run, make signoff on commit 3dfc352
===========================================

``make signoff`` on a fresh clone of commit ``3dfc352`` (the via names of ``ea14406`` in place)
rebuilt both levels to GDS and ran the sign-off command on each. ``crs_lane`` gave SIGNOFF PASS
again. At ``crs_top`` the short and the M4 and M5 markers of ``release-03-signoff`` are gone:
``lvs`` passed (0 shorts, 0 of 99,910 nets open), and so did 26 other checks, the drop check
among them (0.48% VDD, 0.73% VSS). ``drc`` failed on one rule:

::

  FAIL  drc          3 of 4 items passed, 2676 s
          fail rule/M4.W.3: 140 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (785.14, 75.07) in crs_top, (785.30, 75.07) in crs_top, (785.14, 76.61) in crs_top and 137 more; stock blocks have none
  SIGNOFF FAIL crs_top (not signed off): 27 passed; failed: drc; not applicable: lock, frozen, antenna, rebuilt, faults, record

Diagnosis
---------

The markers stand in 6 of the 336 windows that the deck drew, in lanes 0, 2, 3, 4 and 6, in two
columns of the lane's own coordinates, x = 27.096 and 75.696 um: the right ends of the M4 supply
pins of the column writer's lower memory and of ``u_record_buffer.u_pong_even``. Each marker pair
is one M4 pad, 0.16 x 0.096 um, of the lane's grid vias from its 0.408 um M5 straps onto the
memory's 0.096 um M4 supply pins. The lane's GDS and the top's merged GDS hold the same pad at the
same place, with no other M4 touching it, because the memories have no layout and are empty
cells in the lane's GDS.

The lane's own ``drc`` notes "black boxes with no layout, taken as their LEF pins", and draws each
memory's pins before the deck runs, so there each pad is part of a 16.6 um pin. At the top the
command draws the pins only of black boxes that the top itself places; the memories stand inside
the hardened lane, whose GDS is taken as it is, so their pins are not drawn and each pad stands
alone, 0.096 um tall, four times the minimum width, which M4.W.3 forbids. The configuration names
the memories under ``[[macro]]`` at both levels, as the command asks for a memory inside a
hardened block. With the 0.12 um straps of release 1.0 the pad was as tall as the strap's via
row, 0.024 um, and broke no rule.

This is a fault of the command's top-level ``drc``, which cannot serve a hardened block that holds
memories. The row ``crs_top:drc:rule/M4.W.3`` in ``signoff/pending`` starts with 'tool:'. The
project's stand-in, ``make memory-pads-check`` (``scripts/memory_pads.py``, commit ``fc77705``),
holds every M4 shape of the lane's GDS over its memories to the memories' M4 pins, placed as the
lane's DEF places them: 5,160 shapes over 7 memories, every one on a pin. It fails on
``tests/cases/crs_lane_moved_memory.def``, where ``u_pong_even`` is raised by half its pin pitch
(1,032 shapes off the pins). The grid and its vias stay as they are.

Other figures
-------------

``crs_top``: setup +62.2 ps, hold +12.5 ps, power 371.9 mW, as in ``release-03-signoff``, since
the top's layout flow did not change. The project's scripts gave the same misses as that run: the
top's tree-stage slack (23.2 ps against 20) and the long nets within 20% (88.78% lane, 85.39% top);
flat timing, skew, scan shift, four-state and the self-tests passed. The next commit (``1e3b304``,
run ``top-28-hold-latency``) changed the top's placement, so this run was not carried further: its
``--release`` runs and ``make handoff`` were not made.
