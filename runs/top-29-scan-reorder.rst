Scan chains ordered along the built tree
========================================

The chains are stitched by location after the first global placement
(``flow/scripts/scan_stitch.tcl``), before the clock tree exists. Consecutive flops of a chain
then often hang on different leaves, and a QN-to-SI hop, which has no logic in it, needs delay to
cover the uncommon clock path under the 5% derates, the 8 ps hold uncertainty and the repair's
15 ps margin. The release layouts of commit ``fc77705`` (run ``release-05-signoff``) were measured
first with ``make measure-hold-hops`` (``flow/scripts/hold_hops.tcl`` at FF in the functional
mode, ``scripts/measure/hold_hops.py`` against sign-off's power at SS):

::

  crs_top: 19936 shift hops at FF, 5 chain heads; mean slack 22.5 ps = clock to QN 30.3 + data 12.6 - hold 6.0 - uncertainty 8.0 - skew 6.4 ps (after -31.2 ps of CRPR)
    hold buffers   hops   slack  clk-QN    data   hold   skew   crpr common  leaf
               0   4857    18.6    32.0     1.2    5.8    0.7  -35.8   10.3  10.4
               1  14305    23.2    29.7    15.0    6.0    7.5  -30.3    8.2  10.9
               2    467    25.8    30.0    29.3    6.0   19.5  -19.3    4.7  10.9
              3+    307    43.2    30.2    51.5    5.9   24.6  -15.7    3.4  10.7

Hops whose two flops meet deep in the tree (common depth 10.3 of 10.4) see under 1 ps of skew and
need no buffer. The 14,305 hops with one buffer meet about three levels higher and see 7.5 ps;
without the buffer they would stand near 9 ps, under the repair's 15 ps margin. Of the top's
24,598 hold buffers, 16,197 drive a scan input alone, and 3,054 of the lane's 5,597. Only 4,805
of the top's 19,936 hops and 3,521 of the lane's 6,956 had both flops on one leaf.

Fix
---

``flow/scripts/scan_reorder.tcl`` (``SCAN_REORDER = 1`` at both levels) runs in the tree stage's
post script, after the memories' clock pins are hung on the tree and before its hold repair. It
keeps each chain's flops, its first and last flop and their port paths, and orders the rest by
walking the built tree depth first, the branches of the chain's ends first and last and the rest
nearest first, and within a leaf by distance. Each synchronizer's first stage stays directly
ahead of its second stage, and a hop over 20 um at the top gets a buffer. The cells that
placement had put on the old hops go when they are left without a load. The chain file that the
stitch writes is written again, and ``make scan-shift`` holds the netlist's traced chains to it
flop by flop (it fails on a file with two flops swapped, both in its self-test and on the lane's
routed netlist).

The same work showed that the stitch's rule for synchronizers never ran: its test had pattern and
name swapped, and it looked for the second stage's D pin on the first stage's own output, which
reaches it through an inverter. The ring chain had ``u_acknowledge_sync.stage`` followed by
``u_stop.request_address[9]``. Both passes now share ``flow/scripts/scan_common.tcl``.

Why it is safe: the chains keep their flops, ends, ports and lengths (1,740 a chain in the lane,
4,952 to 4,953 and 130 at the top), scan shift through all 33 chains passed on the final netlists
of both levels, the placed netlist that equivalence checks is not touched (the order changes
after placement), and sign-off's ``equiv`` passed on the routed lane.

Results
-------

Commits ``56acdb3`` and ``ab6f25f`` (margins) at 6 threads, lane and top rebuilt from synthesis
(``4_1_cts.log`` and ``5_1_grt.log`` for the repair's counts). The top was then built again with its stage margins
derived by ``make margins`` from that layout (the third column), because its stage slack had
moved past the target. Sign-off figures are from ``signoff run`` of each layout (the lane's whole
run; the top's ``--only slack,electrical`` and ``--only power``). Power is at SS from sign-off's
power check; the top's is its own cells only, since its power-only run does not add the lanes.

===========================================  ================  =============  ================
crs_lane                                     Release 1.1       Reordered
===========================================  ================  =============  ================
Hold buffers inserted, place / tree / GRT    1,146 / 3,799 /   1,146 / 1,049
                                             655               / 499
Hold buffers in the layout, on SI            5,597, 3,054      2,676, 342
Hold buffer area                             442.9 um²         221.7 um²
Cell area                                    5,157.5 um²       4,935.4 um²
Leakage, SS                                  1.248 mW          1.249 mW
Power, SS (whole lane)                       50.25 mW          50.23 mW
Setup SS / hold FF                           +71.0 / +13.0 ps  +81.2 / +13.3
                                                               ps
Stage slack, place / tree / GRT              -39.7 / -1.4 /    -32.4 / 5.1 /
                                             -10.6 ps          8.3 ps
Utilization, SLVT share                      51.26%, 3.96%     49.08%, 4.59%
Sign-off                                     PASS              28 passed,
                                                               record moved
===========================================  ================  =============  ================

===========================================  ================  =============  ================
crs_top                                      Release 1.1       Reordered      Reordered, new
                                                                              margins
===========================================  ================  =============  ================
Hold buffers inserted, place / tree / GRT    11,617 / 15,882   11,805 /       11,839 / 2,750
                                             / 1,404           2,512 / 676    / 737
Hold buffers in the layout, on SI            24,598, 16,197    10,549, 2,587  9,908, 2,950
Hold buffer area                             1,912.5 um²       811.5 um²      789.9 um²
Cell area                                    14,559.0 um²      13,527.5 um²   13,484.8 um²
Leakage, SS (own cells)                      1.180 mW          1.203 mW       1.299 mW
Power, SS (own cells)                        20.06 mW          19.80 mW       19.51 mW
Setup SS / hold FF                           +116.4 / +12.5    +65.2 / +12.5  +134.3 / +12.3
                                             ps                ps             ps
Stage slack, place / tree / GRT              -64.4 / -15.5 /   49.8 / 113.7   -6.2 / -63.8 /
                                             0.2 ps            / 42.1 ps      -35.0 ps
SLVT share                                   2.95%             3.58%          4.70%
===========================================  ================  =============  ================

At the tree stage the lane's hold buffers fell to 28% and the top's to 16%, and in the final
layouts the buffers on scan inputs fell from 3,054 to 342 and from 16,197 to 2,950. The top's
setup fell to +65.2 ps with the old margins, its worst path the internal ring's turn from lane 0
to lane 4, and its stage slack moved 50 to 114 ps past the target, so the margins were derived
again (``flow/crs_top/margins.mk``, generated): placement 231 ps, tree 204 ps, global route
33 ps. With them setup is +134.3 ps and every stage meets the target.

The top's leakage rose by 10% (1.180 to 1.299 mW) while its cell area fell by 7.4%: with the
larger margins more cells were made SLVT (4.70% against 2.95%). Total power of the top's own cells
fell by 2.7%, and the lane's leakage and power did not move.

Flat timing and skew of the reordered strip (``make flat-timing``, ``make skew`` on the lane of
``56acdb3`` and the top of ``ab6f25f``) passed in both modes and three corners, but with less
room than the release: setup +70.8 ps at SS inside each lane's converter, and hold +2.7 ps at FF
from ``rec_tdata[156]`` to ``u_framer.spare_data[156]`` (+11.9 ps in ``release-06-signoff``).
Sign-off of the top alone reads its worst hold at +12.3 ps, on a shift hop; the input's
thinner flat figure comes from the port's clock reference, which the flat strip takes from the
lanes' earlier registers (traced in ``runs/release-07-signoff.rst``). The
core skew across the hierarchy is 70.3 ps at SS, 54.3 ps at TT and 45.3 ps at FF. Scan shift
through all 33 chains and the four-state runs of both final netlists passed.

The top's whole sign-off run on the layout with the new margins (``signoff run
signoff/crs_top.toml``, 14 jobs, 43 minutes) passed 28 checks, ``drc`` at the default draw and
``lvs``, ``ir`` and ``mutants`` among them:

::

  PASS  drc          3 of 3 items passed, 2225 s
        note: 272690 markers lie in 17 rules that stock blocks break too, and are not judged
  FAIL  levels       0 of 1 items passed, 0 s
          fail crs_lane: no run of its own has judged this GDS; see 'signoff help levels'
  FAIL  record       12 of 16 items passed, 0 s
  SIGNOFF FAIL crs_top (not signed off): 28 passed; failed: levels, record

``levels`` failed because the reordered lane's own run had been written to another folder than
the one that the top's run reads, and ``record`` because the figures moved from those of
release 1.2 (cell area 13,485 against 14,460 um², setup +134.3 against +71.3 ps). The top's
power of 19.5 mW is its own cells only, for the same reason as ``levels``.

Not run
-------

No release run has been made on these commits. The top's power with the lanes and its DRC at a
second draw are open, and the
layouts were built at 6 threads, where the release flow uses 8. The measurement script was seen
to fail on a short or cut ``hops.csv``, a missing folder, a missing power table, a power log
without its end line and another level's sign-off folder. Those inputs were not kept; commit
``8d982e1`` later added small bad inputs of its own to ``make measure-selftest``
(``tests/cases/measure/hold_hops``).
