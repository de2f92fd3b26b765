Release run, make signoff on commit 8d982e1
===========================================

``make signoff`` on a fresh clone of commit ``8d982e1``, placed beside the locked limit and
testbench files so that sign-off's ``lock`` check ran, rebuilt both levels to GDS (lane 163 s,
top 238 s at 8 threads), ran the sign-off command on each (``--record``, lane first) and the
project's scripts. ``signoff run --release`` then ran on each level of the same build, the top's
DRC ran at its second draw, and ``make handoff`` wrote both levels' views there. This run is
release 1.3. Its design is that of release 1.2 with the scan chains ordered along the built tree
before the tree stage's hold repair, and the top's stage margins derived again from that layout
(``runs/top-29-scan-reorder.rst``). The commit after those changes adds only test cases of a
measurement script.

=====================  ==========================================  ==========================================
Check                  crs_lane                                    crs_top
=====================  ==========================================  ==========================================
Verdict                SIGNOFF PASS (28 passed)                    SIGNOFF PASS (29 passed)
``--release``          SIGNOFF PASS (29 passed)                    SIGNOFF PASS (30 passed)
Setup, SS              +81.2 ps                                    +134.3 ps
Hold, FF               +13.3 ps                                    +12.3 ps
Drop, VDD / VSS        0.35% / 0.45% (limit 0.5%)                  0.52% / 0.51% (limit 2.5%)
Power, SS workload     50.23 mW                                    371.14 mW
Cell area              4,935.4 um²                                 13,484.8 um²
=====================  ==========================================  ==========================================

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  ir           2 of 2 items passed, 1106 s
  PASS  drc          3 of 3 items passed, 2688 s
        note: the deck ran on 336 of the die's 1680 windows; --seed draws others
        note: 272690 markers lie in 17 rules that stock blocks break too, and are not judged
  SIGNOFF PASS crs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

At the release bars both levels passed, the ``lock`` check comparing 23 locked files, the
testbench among them, and finding none missing or changed:

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  drc          3 of 3 items passed, 3679 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS crs_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS crs_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's DRC at its other draw (``signoff run --only drc --seed 1``) passed on the same layout:

::

  PASS  drc          3 of 3 items passed, 3311 s
        note: the deck ran on 336 of the die's 1680 windows; --seed draws others
        note: 269904 markers lie in 16 rules that stock blocks break too, and are not judged

Area and power against release 1.2
----------------------------------

``make measure-hold-hops`` ran on the layouts of this run and on those of release 1.2 (run
``release-06-signoff``, in that run's own build). Power is at SS on the workload, from sign-off's
power check. A level's own cells exclude the memories, and the top's the lanes.

============================================  ==============  ==============  ==============  ==============
Figure                                        Lane, 1.2       Lane, 1.3       Top, 1.2        Top, 1.3
============================================  ==============  ==============  ==============  ==============
Cells in the layout                           34,238          31,453          91,098          77,752
Hold buffers                                  5,514           2,676           23,560          9,908
Hold buffers driving a scan input alone       3,187           342             16,098          2,950
Hold buffer area                              433.4 um²       221.7 um²       1,806.1 um²     789.9 um²
Cell area                                     5,141.8 um²     4,935.4 um²     14,460.1 um²    13,484.8 um²
Leakage, SS                                   1.250 mW        1.249 mW        1.150 mW        1.299 mW
Power of the level's own cells, SS            27.74 mW        27.73 mW        19.72 mW        19.51 mW
Power, SS (the top with its lanes)            50.24 mW        50.23 mW        371.42 mW       371.14 mW
SLVT share                                    4.00%           4.59%           2.74%           4.70%
Wire length                                   242,275 um      244,945 um      1,255,720 um    1,329,170 um
============================================  ==============  ==============  ==============  ==============

The hold buffers fell by 51% in the lane and 58% at the top, those on scan inputs by 89% and 82%,
and cell area by 4.0% and 6.7%. The mean shift hop at FF now needs 1.1 ps (lane) and 3.1 ps (top)
of data delay, against 7.7 and 12.3 ps in release 1.2, because its two flops meet deeper in the
tree (skew 0.6 and 0.9 ps against 4.3 and 6.2 ps):

::

  crs_lane: 6956 shift hops at FF, 4 chain heads; mean slack 20.5 ps = clock to QN 33.8 + data 1.1 - hold 5.8 - uncertainty 8.0 - skew 0.6 ps (after -17.5 ps of CRPR)
  crs_top: 19936 shift hops at FF, 5 chain heads; mean slack 20.0 ps = clock to QN 32.3 + data 3.1 - hold 6.4 - uncertainty 8.0 - skew 0.9 ps (after -41.4 ps of CRPR)

The top's leakage rose by 13% and its SLVT share from 2.74% to 4.70%. Most of the new SLVT cells
come from placement, whose setup margin rose from 191 to 231 ps when the margins were derived
again: the placed top holds 4,954 SLVT cells against 2,456 in release 1.2, the framer's 1,884
against 1,258 and the port buffers 652 against 32 (counted in each
``3_place.def``). The routed top then has 134.3 ps of setup slack. The total power of the strip
fell by 0.28 mW and that of the top's own cells by 1.1%, so the leakage is outweighed, but it is
not recovered. A recovery of threshold voltage after global route, on paths with room to spare,
would need the stage margins derived again, and was not tried in this release. The top's wire
length rose by 5.8%, with the chains' new order and the new margins together; the two were not measured apart.

Worst points
------------

::

  crs_lane  setup  bus_bytes[5] (input port) -> u_record_buffer.capture_bytes[5]                       0.0812 slack (MET)
  crs_lane  hold   u_field_walker.field_tag[13] -> u_column_writer.room_history[0]                      0.0133 slack (MET)
  crs_top   setup  g_lane[0].u_lane (ring_out_data[50]) -> g_lane[4].u_lane (ring_in_data[50])         0.1343 slack (MET)
  crs_top   hold   u_gatherer.g_lane[6].g_entry[1].stored[88] -> u_gatherer.g_lane[6].g_entry[1].stored[124] 0.0123 slack (MET)
  crs_lane  drop/VDD  0.35333 % (at most 0.5), 2.23 mV at u_program_store.u_store.u_macro (116.024, 11.088)
  crs_lane  drop/VSS  0.45302 % (at most 0.5), 2.85 mV at u_program_store.u_store.u_macro (116.024, 10.704)
  crs_top   drop/VDD  0.52127 % (at most 2.5), 3.28 mV at clkbuf_12_3_0_core_clk (268.218, 102.6)
  crs_top   drop/VSS  0.51333 % (at most 2.5), 3.23 mV at clkbuf_12_3_0_core_clk (268.218, 102.33)

The project's scripts
---------------------

================================================  ======================  ======================
Measurement                                       crs_lane                crs_top
================================================  ======================  ======================
Stage slack against routed, place / tree / GRT    -32.4 / 5.1 / 8.3 ps    -6.2 / -63.8 / -35.0 ps
Long nets within 20% of extraction (95%)          89.05% (missed)         85.85% (missed)
Layer medians within 10%                          all, worst -3.6% (M3)   all, worst 4.9% (M2)
SLVT share (25%)                                  4.59%                   4.70%
Utilization (52%), channels (12 um)               49.08%                  11.904 um
================================================  ======================  ======================

``make signoff`` reports 18 steps passed and 2 failed, the two long-net correlations, which stand
in ``signoff/pending``. The top's stage slack now meets the target, so its pending row is removed.
Flat timing of the strip passed in both modes and three corners (func: setup +70.8 ps at SS in
each lane's converter, hold +2.7 ps at FF from ``rec_tdata[156]`` to
``u_framer.spare_data[156]``), and the core skew across the hierarchy is 70.3 ps at SS, 54.3 ps
at TT and 45.3 ps at FF (``make skew``). Scan shift through all 33 chains, each held flop by flop
to the chain file that the flow wrote, and the four-state runs of both final netlists passed.
The measurement self-test, now with the hold-hop script's bad inputs, passed.

The flat hold at the record input is thinner than the top's own because of where the port's
clock reference lies. The constraints time the stream ports against the register whose clock
arrival is nearest the mean of the level's registers. In the flat strip 48,762 of those 68,582
registers are the lanes', whose early arrival at FF averages 285.5 ps against 306.2 ps for the
top's own 19,813 (the flat run's ``arrivals.txt``), so the flat reference lies at 291.8 ps and the
top's sign-off takes ``u_gatherer.g_lane[3].capture_word[46]`` at 306.2 ps. The same path
therefore has about 14 ps more hold slack at the top alone, an estimate from the two arrivals
that no report of the top lists, since the top's worst hold is a shift hop in the gatherer.

``make handoff`` in the same clone wrote both levels' views (GDS, LEF, Liberty at SS, TT and FF,
each corner in a session of its own, netlist, SPEF, SDC by mode, with checksums).

Not run or not judged
---------------------

The drc deck ran on a fifth of each level's windows, as the command draws them, and the top's at
two draws. Sign-off's equivalence of the lane notes that 3 of its 21,859 compare points
(``u_column_writer.w_address[5]`` to ``[7]``) rest on 20,000 random cycles, not on a proof, as
in releases 1.1 and 1.2. The leakage rise at the top is recorded above and not recovered.

Sign-off's mutant check passed at both levels, and its draw of the top left two survivors, the
same two as in release 1.2:

::

  note: survivor 19 (all): rtl/common/crs_reset_sync.sv:22: u_ring_master.u_ring_reset_core.settled stuck at 1
  note: survivor 108 (control): rtl/lane/crs_field_walker.sv:539: the value after 'if (!core_srst_n) begin' stuck at 1, in the logic of g_lane[0].u_lane.u_field_walker.field_read

Survivor 108 is invisible at the ports (``runs/rtl-02-walker-mutant.rst``). Survivor 19 was not
recorded before, and it is a gap in the testbench. With the mutant, a ring reset alone no longer
clears the core side of the ring crossing. After an odd number of transfers the core then sees
the cleared request toggle as a new request and runs the held request again, because the ring
stop's held request is not reset. The strip testbench's ring resets do not show it, because a
second run of the last read, or of a write of the same value, leaves every register as it was.
A test that fails on it is a ring reset alone after an odd number of transfers whose last was a
write to a register that the strip changes afterwards, followed by a read of that register.

That test was tried on a scratch copy of the strip testbench, built in Verilator twice, from the
unchanged RTL and with the mutant (the core side's ring reset held inactive outside scan mode).
It runs the ``errors`` case's files in order, clears the strip's ``ERRORS`` after file 1
(``RDW``, the 129th transfer since reset), lets file 2, which needs no set-up transfer, set
``RDW`` again, pulses the ring reset alone and reads ``ERRORS``. The unchanged RTL passed, and the
mutant failed, its replayed clear having removed the error:

::

  probe: file 2 set strip errors 2 again; ring reset alone after 129 transfers
  BENCH FAIL ring_replay: probe: ERRORS after a ring reset alone: unit 0 register 00000103 reads 00000000, expected 00000002 (mask 00000007)

The mutant build passed the testbench's own ``reset_ring`` run, as sign-off's draw found. The
testbench is held as it stands for this release, so the test is not added to it, and the scratch
copy is not kept; the survivor stays open until the testbench takes that test.

``.ci/run`` from a clean clone of commit ``0bdd7af`` (the release commit and the documents of
this run) with an empty HOME passed: 20 passed, 0 failed, 1,253 s on an otherwise idle machine.
An earlier clone of ``26fc1ca`` passed the same 20 steps in 2,787 s while the top's ``--release``
run and its second DRC draw shared the machine.
