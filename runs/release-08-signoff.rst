Release run, release 1.3 again and the 8-byte UBIN ECO
=======================================================

A fresh clone of commit ``71bf083``, placed beside the locked limit files so that sign-off's
``lock`` check ran, took ``scripts/signoff.sh release``, the release 1.3 part of ``make
signoff``: both levels rebuilt to GDS from ``rtl/`` (lane 99 s, top 156 s at 8 threads), the
sign-off command on each (``--record``) and the project's scripts. The clone was then brought to
commit ``7e81727`` and ran ``make signoff-eco``, the ECO part of ``make signoff``, on those
layouts, then ``signoff run --release`` on both of the ECO's configurations, ``make handoff`` and
``make eco-handoff``. The commits between the two change no file that release 1.3's build reads
(``git diff 71bf083 7e81727`` is empty for ``rtl/``, ``flow/``, ``constraints/``, ``tools/``,
``signoff/settings/``, the two levels' configurations and design files, and
``scripts/signoff.sh``); they add the change's patch and its make rules, the ECO's design files,
its hand-off target (with ``make handoff``'s copy of a level's views as one make function), the
strip's ECO configuration as it ran, two CI steps, the documents and run records.

Release 1.3 again
-----------------

Both levels' final DEF are byte for byte those of run ``release-07-signoff`` (MD5
``1e230929...`` for the lane, ``d8053cda...`` for the top), and ``--record`` wrote the same
figures into ``runs/signoff.csv``, which stayed unchanged. The part gave 18 passed and 2 failed,
the two long-net correlations (89.05% and 85.85%), as in ``release-07-signoff``:

::

  PASS lane-signoff (635 s)
  PASS top-signoff (2913 s)
  FAIL lane-rc-correlation (17 s)
  FAIL top-rc-correlation (39 s)
  18 passed, 2 failed

=====================  =========================  =========================
Check                  crs_lane                   crs_top
=====================  =========================  =========================
Verdict                SIGNOFF PASS (28 passed)   SIGNOFF PASS (29 passed)
Setup, SS              +81.2 ps                   +134.3 ps
Hold, FF               +13.3 ps                   +12.3 ps
Power, SS workload     50.23 mW                   371.14 mW
Drop                   0.45%                      0.52%
=====================  =========================  =========================

The strip's mutant check, now with the testbench's ring reset test (``runs/tb-01-ring-replay.rst``),
left survivor 108 alone, at both the release 1.3 and the ECO run; survivor 19 of release 1.3 is
caught::

  PASS  mutants      2 of 2 items passed, 1911 s
        note: survivor 108 (control): rtl/lane/crs_field_walker.sv:539: the value after 'if (!core_srst_n) begin' stuck at 1, in the logic of g_lane[0].u_lane.u_field_walker.field_read

The utilization (49.08%), SLVT shares (4.59% and 4.70%), channels (11.904 um), stage slack
(lane -32.4 / 5.1 / 8.3 ps, top -6.2 / -63.8 / -35.0 ps), flat timing (setup +70.8 ps at SS,
hold +2.7 ps at FF), core skew (70.3, 54.3 and 45.3 ps at SS, TT and FF), scan shift (4 and 33
chains) and four-state runs equal those of ``release-07-signoff``. ``signoff run --release``
passed on release 1.3's lane again in the clone (29 passed, its ``record`` check holding the
figures to ``runs/signoff.csv``). It was not run on release 1.3's top again; it passed on the same
layout in ``release-07-signoff``.

::

  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS crs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO
-------

The ECO's part (``make signoff-eco``) gave 8 passed and 2 failed. The lane's layout and its GDS
are byte for byte those of the development run ``eco-01-ubin-overflow``.

::

  PASS eco-bench (83 s)
  PASS eco-layout (75 s)
  PASS eco-lane-signoff (950 s)
  FAIL eco-top-signoff (358 s)
  PASS eco-equivalence-released (207 s)
  PASS eco-measure (16 s)
  FAIL eco-rc-correlation (46 s)
  PASS eco-flat-timing (293 s)
  PASS eco-scan-shift (47 s)
  PASS eco-four-state (35 s)

``eco-top-signoff`` did not fail a check: the machine ran out of memory while the strip's ECO run,
a ``--release`` run of the strip and a ``--release`` run of the lane ran together, and the kernel
ended the strip's run 358 s in (``Out of memory: Killed process``). The same command
(``signoff run signoff/crs_top_ubin_overflow.toml --record``) ran again on its own.
``eco-rc-correlation`` is the lane's long-net share, 89.05%, as in release 1.3.

==========================  ==============================  ==============================
Check                       crs_lane, changed               crs_top, changed lanes
==========================  ==============================  ==============================
Verdict                     SIGNOFF PASS (29 passed)        SIGNOFF PASS (29 passed)
``--release``               SIGNOFF PASS (30 passed)        SIGNOFF PASS (30 passed)
Setup, SS                   +81.3 ps                        +134.3 ps
Hold, FF                    +13.3 ps                        +12.3 ps
Drop, VDD / VSS             0.35% / 0.45% (limit 0.5%)      0.52% / 0.51% (limit 2.5%)
Power, SS workload          50.19 mW                        370.63 mW
ECO figures                 4 added, 0 resized, removed     the strip's own database is
                            or moved, 14 nets rerouted      release 1.3's file
==========================  ==============================  ==============================

::

  PASS  frozen       6 of 6 items passed, 292 s
  PASS  equiv        6 of 6 items passed, 378 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS crs_lane_ubin_overflow: 30 passed; not applicable: antenna, rebuilt, levels, faults

  PASS  levels       1 of 1 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2962 s
        note: 272690 markers lie in 17 rules that stock blocks break too, and are not judged
  SIGNOFF PASS crs_top_ubin_overflow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS crs_top_ubin_overflow: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The lane's lines are from its ``--release`` run, whose ``record`` check held its figures to
those that the ECO part's run had written. The strip's lines are from its run again alone, and
the last two from its ``--release`` run that followed.
The strip's ``levels`` check read the changed lane's whole run, and its ``frozen`` check has
nothing to judge, since its DEF is release 1.3's file.

The lane's equivalence against release 1.3's netlist fails, as ``make eco-equivalence-released``
requires, on the overflow enable alone::

  FAIL  equiv        5 of 6 items passed
        fail registers: 1 of 6960 registers' next states differ from the synthesised netlist: u_decimal_converter.flags_pipe[0][2]

========================  =================  =================  =================  =================
Figure                    Lane 1.3           Lane 1.4           Top 1.3            Top 1.4
========================  =================  =================  =================  =================
Cells added, resized      .                  4, 0               .                  0, 0
Cells removed, moved      .                  0, 0               .                  0, 0
Nets rerouted             .                  14                 .                  0
Setup, SS                 +81.2 ps           +81.3 ps           +134.3 ps          +134.3 ps
Hold, FF                  +13.3 ps           +13.3 ps           +12.3 ps           +12.3 ps
Power, SS workload        50.23 mW           50.19 mW           371.14 mW          370.63 mW
Drop                      0.45%              0.45%              0.52%              0.52%
Cell area                 4,935.4 um²        4,936.0 um²        13,484.8 um²       13,484.8 um²
Utilization, channels     49.08%             49.09%             11.904 um          11.904 um
SLVT share                4.59%              4.59%              4.70%              4.70%
Flat setup SS, hold FF    .                  .                  +70.8, +2.7 ps     +70.8, +2.5 ps
Core skew SS              .                  .                  70.3 ps            70.3 ps
Long nets within 20%      89.05%             89.05%             85.85%             85.85%
Layout time               99 s               28 s               156 s              25 s (GDS)
========================  =================  =================  =================  =================

The power of the two designs comes from different workload runs, since the changed cases make
some of the workload's words null and the changed testbench reads ``ERRORS`` back after each
clear. The strip's flat hold at FF moved by 0.2 ps with the lane's new extraction. The top's
long nets are those of release 1.3's database, which the ECO leaves as it is.

Hand-off
--------

``make handoff`` wrote release 1.3's views of both levels, and ``make eco-handoff`` those of the
design with the ECO, in the clone. The strip's abstract, netlist and extraction and the lane's
abstract are the same files in both; the GDS of both levels, the lane's netlist and extraction
and the Liberty views of both levels differ.

Not run or not judged
---------------------

``signoff run --release`` was not run on release 1.3's top in this clone (see above), nor the
strip's DRC at a second draw. The drc deck ran on a fifth of each level's windows, as the command
draws them. Sign-off's ``rtl`` check of the changed lane rests on 20,000 random cycles for 2 of its
21,859 compare points (``u_column_writer.w_address[6]`` and ``[7]``; 3 points in release 1.3),
while ``equiv`` proved every point. The ``~in_null``
term of the changed line cannot move an output (``runs/eco-01-ubin-overflow.rst``). Survivor 108
of the mutant check remains, invisible at the ports (``runs/rtl-02-walker-mutant.rst``).

Three sign-off runs at once ran the machine out of memory (47 GB), as noted above: the strip's
ECO run and its ``--release`` run were killed, and each ran again alone. The ECO's part of
``make signoff`` therefore lists ``eco-top-signoff`` as failed; its result is the run of the
same command that followed.

``.ci/run`` from a clean clone of commit ``f0aa056`` (the release commit and the documents of
this run) with an empty HOME passed on an otherwise idle machine: 22 passed, 0 failed, 1,340 s.
The two new steps (``eco-bench`` 61 s and ``eco-bench-released`` 55 s) and the longer ``errors`` and
``decimal`` runs took it past the aim of 20 minutes; the top's function checks alone took 680 s.
