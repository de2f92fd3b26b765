Release run, the strip over the changed lane
============================================

A fresh clone of commit ``dbbcc17``, placed beside the locked limit files so that sign-off's
``lock`` check ran, took ``make signoff``: release 1.3's lane rebuilt from ``rtl/`` (184 s at 8
threads), the 8-byte UBIN ECO on it (51 s), and the strip over the changed lane with the repaired
framer (322 s), then the sign-off command on the three configurations (``--record``) and the
project's scripts. ``signoff run --release`` followed on the changed lane and on the strip, and
the clone was brought to commit ``597b5b1`` for ``make handoff`` and the hand-off constraint
checks; that commit changes only the hand-off's make rules and scripts, and ``git diff dbbcc17
597b5b1`` is empty for ``rtl/``, ``flow/``, ``constraints/``, ``tools/``, ``signoff/``,
``designs/``, ``eco/`` and ``scripts/signoff.sh``.

Layouts and sign-off
--------------------

The lane's final DEF is byte for byte release 1.3's (MD5 ``1e230929...``), and the ECO's layout
gives release 1.4's figures: 4 cells added, none moved, resized or removed, 14 nets rerouted. The
strip's synthesized netlist, placement and final DEF are byte for byte those of a development
build of the same commit on another build folder. Both lanes passed:

::

  SIGNOFF PASS crs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS crs_lane_ubin_overflow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The strip's sign-off in ``make signoff`` was killed by the kernel's out-of-memory killer 21
minutes in, while ``signoff run --release`` of the changed lane had been started beside it
(``Out of memory: Killed process 23416 (python3) ... anon-rss:9202140kB``). The lane's
``--release`` run was stopped, and the strip's sign-off ran again alone on the same files, with
the same command:

::

  PASS  mutants      2 of 2 items passed, 2726 s
        note: survivor 108 (control): .../rtl/lane/crs_field_walker.sv:539: the value after 'if (!core_srst_n) begin' stuck at 1, in the logic of g_lane[0].u_lane.u_field_walker.field_read
  PASS  drc          3 of 3 items passed, 2932 s
  SIGNOFF PASS crs_top_ubin_overflow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

So ``make signoff`` lists ``top-signoff`` as failed, and the separate run of the same command
passed. The script gave 24 passed and 5 failed: that ``top-signoff``, the three long-net
correlations and the strip's flat timing.

=====================  =====================  =====================  =====================
Figure                 Lane, release 1.3      Lane with the ECO      Strip
=====================  =====================  =====================  =====================
Setup, SS              +81.2 ps               +81.3 ps               +109.1 ps
Hold, FF               +13.3 ps               +13.3 ps               +11.8 ps
Drop VDD / VSS         0.35% / 0.45%          0.35% / 0.45%          0.44% / 0.62%
Power, SS workload     50.23 mW               50.19 mW               371.24 mW
Cell area              4,935.4 um²            4,936.0 um²            13,368.7 um²
Synthesized cells      26,423                 26,545                 49,340
=====================  =====================  =====================  =====================

The strip's stage slack is -12.5 / -41.3 / -15.6 ps at placement, tree and global route against
routed (20 ps allowed), its SLVT share 4.79% and its channels 11.904 um. The lane's utilization is
49.09% and its stage slack release 1.3's, -32.4 / 5.1 / 8.3 ps. Scan shift passed through the
lane's 4 and the strip's 33 chains, and the four-state runs of both final netlists passed. Core
skew across the hierarchy is 84.6, 57.3 and 46.9 ps at SS, TT and FF (70.3 ps at SS in release
1.4), the strip's own registers arriving latest (534.0 to 570.9 ps at SS).

Misses of the project's scripts
-------------------------------

The long-net correlation stays as listed in ``signoff/pending``: 89.05% for both lanes and 84.84%
for the strip (85.85% in release 1.4), with every layer's median within 6.9%.

Flat timing of the strip misses hold at FF by 1.16 ps on one path, in both modes::

  MEASURE flat_hold_worst_slack_ps_func_fast -1.16 0 FAIL
    func_fast hold     -1.2 ps  rec_tdata[9] -> u_framer.spare_data[9]$_DFF_P_
    func_fast hold      0.6 ps  rec_tdata[10] -> u_framer.spare_data[10]$_DFF_P_

Flat setup is +70.81 ps at SS. The flat analysis counts the record inputs' 0 ps hold budget from
the register nearest the mean clock arrival over all 68,587 clock pins of the strip, lanes
included, which arrive up to 48 ps earlier than the strip's own at SS. The strip's sign-off, which
takes the mean over the strip's own registers, meets hold at these inputs. Releases 1.3 and 1.4
held +2.7 and +2.53 ps on the same kind of path. No repair was tried in this run: a hold repair
of the record inputs against the flat reference needs the strip laid out and signed off again.
The miss is listed in ``signoff/pending``.

Release bars and hand-off
-------------------------

``signoff run --release`` passed on the changed lane (30 passed, its ``record`` check holding
the figures to ``runs/signoff.csv``) and failed on the strip only where it could not read the
synthesized netlist. That run started while ``make handoff`` was rebuilding the strip (see
below), whose synthesis deletes ``build/crs_top/synth/crs_top.v`` before writing it again, so
``size``, ``equiv``, ``gatesim`` and ``record`` found no file; the rewritten netlist is byte for
byte the one that the strip's sign-off passed with. Every other check passed (26). A second
``--release`` run of the strip, alone, was started at 05:07 UTC; it passed (30 passed, in 48 min 46 s)::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS crs_top_ubin_overflow: 30 passed; not applicable: frozen, antenna, rebuilt, faults

::

  SIGNOFF PASS crs_lane_ubin_overflow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file build/crs_top/synth/crs_top.v
  SIGNOFF FAIL crs_top_ubin_overflow (not signed off): 26 passed; failed: gatesim, size, equiv, record; not applicable: frozen, antenna, rebuilt, faults

``make handoff`` wrote both levels' views, the lane's from the lane with the ECO. Its rules
rebuild the strip from synthesis, since the lane's views are always brought up to date first;
the rebuilt strip's DEF is byte for byte the signed-off one. Each hand-off constraint file names
its reference pins (``u_framer.g_side[0].u_side.g_entry[0].g_byte[25].stored[4]$_DFF_P_/CLK``
for ``core_clk`` at the strip) and sources no file. ``make handoff-sdc-check`` passed at both
levels, ``make handoff-sdc-check-bad`` failed the bad input as it must:

::

  handoff_sdc: crs_lane: PASS, 36 figures, 0 misses, tolerance 2.0 ps
  handoff_sdc: crs_top: PASS, 60 figures, 0 misses, tolerance 2.0 ps
  handoff_sdc: crs_lane: func inputs core_clk SS setup: the hand-off's slack 310.776 ps differs from the flow's 74.491 ps by more than 2.0 ps

The largest difference between the hand-off files read alone and sign-off's reading is 0.15 ps
at the lane and 1.46 ps at the strip (``core_clk`` inputs, setup at FF), where sign-off picks
the reference pin at each corner alone.

CI
--

``.ci/run`` from a clean clone of ``597b5b1``, with an empty HOME, passed: 22 passed, 0 failed in
38 min 32 s, while the strip's sign-off shared the machine (the strip's function checks with the
mutants took 1,201 s of it).

Not run
-------

``signoff run --release`` was not run on release 1.3's lane, which is the ECO's start and not a
layout of the strip; it passed on the same layout in ``release-08-signoff``.
