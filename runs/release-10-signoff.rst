Release run, the strip laid out again for its flat hold and long nets
=====================================================================

A fresh clone of commit ``cd1ece8``, placed beside the locked limit files so that sign-off's
``lock`` check ran, took ``make signoff``: release 1.3's lane rebuilt from ``rtl/`` (139 s at 8
threads), the 8-byte UBIN ECO on it (35 s), and the strip over the changed lane (210 s), then the
sign-off command on the three configurations (``--record``) and the project's scripts. The strip
differs from release 1.5 in its flow alone: the input-hold reference, the refitted wire values,
the margins and the lanes' clock balance of runs ``top-30-strip-reference``, ``top-31-margins``
and ``top-32-lane-balance``. The RTL, the lane and the constraints that sign-off reads are those
of release 1.5.

Layouts and sign-off
--------------------

The lane's final DEF and the ECO's are byte for byte those of release 1.5, and the strip's final
DEF is byte for byte that of ``top-32-lane-balance``, built from the same commit in another build
folder. All three configurations passed, each alone on its configuration's checks::

  SIGNOFF PASS crs_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS crs_lane_ubin_overflow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  PASS  mutants      2 of 2 items passed, 2185 s
        note: survivor 108 (control): .../rtl/lane/crs_field_walker.sv:539: the value after 'if (!core_srst_n) begin' stuck at 1, in the logic of g_lane[0].u_lane.u_field_walker.field_read
  SIGNOFF PASS crs_top_ubin_overflow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make signoff`` gave 25 passed and 3 failed, the three long-net correlations (lane, lane with the
ECO, strip), which stay in ``signoff/pending``. Flat timing passed in both modes and all three
corners::

  MEASURE flat_setup_worst_slack_ps_func_slow 70.81 0 PASS
  MEASURE flat_hold_worst_slack_ps_func_fast 12.84 0 PASS
    func_fast hold     12.8 ps  u_framer.head_data[473]$_DFF_P_ -> u_framer.q_beat[473]$_DFF_P_
  MEASURE core_skew_ps_func_slow 79.34 100 PASS
  MEASURE rc_long_within_20pct_share 86.66 95 FAIL

=====================  =====================  =====================  =====================
Figure                 Lane, release 1.3      Lane with the ECO      Strip
=====================  =====================  =====================  =====================
Setup, SS              +81.2 ps               +81.3 ps               +101.3 ps
Hold, FF               +13.3 ps               +13.3 ps               +10.8 ps
Drop VDD / VSS         0.35% / 0.45%          0.35% / 0.45%          0.49% / 0.50%
Power, SS workload     50.23 mW               50.19 mW               371.52 mW
Cell area              4,935.4 um²            4,936.0 um²            13,645.1 um²
Synthesized cells      26,423                 26,545                 49,340
=====================  =====================  =====================  =====================

The strip's worst setup path is now an input, ``rec_tkeep[52]`` to ``u_framer.spare_full``, whose
hold buffers against the strip's mean arrival cost it setup; its worst hold path is
``u_framer.head_data[473]`` to ``u_framer.q_beat[473]``. Its stage slack is -1.4 / -34.4 / -11.6
ps at placement, tree and global route against routed (20 ps allowed), its SLVT share 5.90% and its
channels 11.904 um. Scan shift passed through the lane's 4 and the strip's 33 chains, and the
four-state runs of both final netlists passed. Core skew across the hierarchy is 79.34, 60.9 and
55.31 ps at SS, TT and FF. ``ring_clk`` reaches the ring-side registers after 337, 264 and 221 ps
at SS, TT and FF.

Release 1.5 against this run
----------------------------

==================================  =====================  =====================
Strip                               release-09-signoff     this run
==================================  =====================  =====================
Flat hold, FF                       -1.16 ps               +12.84 ps
Flat setup, SS                      +70.81 ps              +70.81 ps
Core skew, SS                       84.57 ps               79.34 ps
Long nets within 20% of extraction  84.84%                 86.66%
Worst layer median                  +6.8%                  +1.2%
Setup, SS / hold, FF                +109.1 / +11.8 ps      +101.3 / +10.8 ps
Stage slack against routed          -12.5 / -41.3 / -15.6  -1.4 / -34.4 / -11.6 ps
Cell area                           13,368.7 um²           13,645.1 um²
Power at SS, lanes included         371.24 mW              371.52 mW
SLVT share                          4.79%                  5.90%
Drop VDD / VSS                      0.44% / 0.62%          0.49% / 0.50%
==================================  =====================  =====================

The cell area rose 2.1%. The repairs added 2,284 hold buffers at the tree stage and 1,540 at
global route, against 2,192 and 307 in release 1.5; the inputs held against the earlier reference
and the buses into the three delayed lanes would need more, but where each buffer stands was not
counted. The long-net share is 0.81 points above release 1.4's 85.85%,
still below the 95% target; the M6 buses over the lanes stay at 77.1% within 20%.

Release bars and hand-off
-------------------------

``signoff run --release`` passed on the changed lane (30 passed, its ``record`` check holding the
figures to ``runs/signoff.csv``). The first ``make handoff`` in the clone stopped at the strip's
functional constraints: the hand-off writer's own guard found ``::env(`` left in the text, from
the line that sets the flow's input-hold figure. The writer now resolves such a line to sign-off's
value (commit ``17aa98c``, which changes only ``scripts/handoff_sdc.tcl``), and the clone, brought
to that commit, wrote both levels' views; the strip's functional file sets the figure to 0. The
strip was rebuilt from synthesis inside ``make handoff`` to the same final DEF. ``make
handoff-sdc-check`` passed at the lane (36 figures, largest difference 0.15 ps) and at the strip
(60 figures, largest difference 0.25 ps, the core-clock inputs' hold at FF reading +29.18 ps
against the strip's own reference), and ``make handoff-sdc-check-bad`` failed the clock-source
budgets as it must.

``signoff run --release`` of the strip then ran in the clone at ``17aa98c``, after ``make
handoff`` had finished and beside the hand-off checks and CI, and passed::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS crs_top_ubin_overflow: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI (``.ci/run``) passed from a clean clone of ``6d167d6`` and again of ``17aa98c``, each with an
empty HOME: 22 passed, in 40.3 and 38.9 minutes. Both shared the machine with sign-off runs
(the strip's sign-off and its ``--release`` run), so they ran over the 20-minute aim; ``17aa98c``
changes nothing that CI runs. Only documents and run records changed after it.

Not checked or still open
-------------------------

- The long-net correlation stays below 95% at both levels (``signoff/pending``), so the design is
  not signed off by the project's own definition.
- The strip's lanes are balanced on the tree stage's estimate, and routing still spreads their
  clock pins by 28 ps at SS; core skew has 20.7 ps of its 100 ps left.
- ``signoff run --release`` was not run on release 1.3's lane, whose layout is byte for byte that
  of release 1.5 and passed there.
- Where the 1,325 hold buffers added over release 1.5 stand was not counted.
