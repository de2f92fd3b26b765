Design review
=============

The plan was reviewed twice by readers who had no part in it and had only the
requirements and the plan. They worked concrete cases through it and reported
faults that they could show. Each row gives the failing case, its severity, the
fix now in :doc:`specification` and :doc:`interface`, and the testbench run
(``tb/crs_tb.sv``, by its ``+test`` name) or project run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - Fixed 296-byte records of 37 eight-byte fields, each started on a new
       beat, take 10 beats and give 59.2 bytes per cycle (80-byte records 53.3,
       100-byte 50), since every padded bus byte is lost.
     - high
     - Each side's stream is packed. A beat holding the end of one batch and the
       start of the next goes to both lanes, and the start byte travels in
       ``bus_info``.
     - ``workload`` (goal 63.0); ``scripts/rates.sh`` for 80 and 100 bytes
   * - DR-2
     - OCCURS 99 TIMES a group of three fields gives rows = 0, and OCCURS 512
       TIMES one field loses 511 of 512 values.
     - high
     - One column per occurrence, a fixed column count, one-record chunks for
       records of more than 256 values with the first column in the metadata,
       and an all-null start.
     - ``occurs`` (OCCURS 12, 300 and 512 values per record)
   * - DR-3
     - A count of 1 before OCCURS 0 TO 20 DEPENDING ON it let occurrences 2 and 3
       issue before the count was known, from bytes of the next field.
     - high
     - The walker stalls every field whose offset or existence depends on an
       unresolved count. Occurrences at or above the count are nulls without a
       read.
     - ``occurs`` (counts 0, 1, maximum, above maximum); the walker's 8-cycle
       assertion
   * - DR-4
     - 32-byte records need a new record every 4 cycles per lane, but a freed
       half was refilled about 7 cycles later, holding the strip to 46 bytes per
       cycle.
     - medium
     - A half takes a batch of consecutive records of up to 512 bytes, and
       credits return per free half. The rate for short records is stated.
     - ``scripts/rates.sh`` (32-byte records)
   * - DR-5
     - A header word per chunk made 86 columns drain 173 words for 172 values,
       capping the strip at 256/257 of its rate.
     - medium
     - Chunk metadata rides in ``link_user``, one link word per value.
     - ``workload``; every run checks each chunk's metadata
   * - DR-6
     - With lane 2 walking an 8 KB record and its other half full, the framer
       sent it the next batch because its empty slice showed ready, and the west
       bus stalled for about 1,000 cycles. The same path let beats into a lane in
       reset.
     - medium
     - A registered ``bus_credit`` per lane, low in reset. The framer starts a
       batch only against a credit.
     - ``rdw`` (8 KB records in one lane while the others run); ``reset_core``
   * - DR-7
     - A center of 40 x 120 um needed about 77% utilization for the staging
       queues, registers and the slices of lanes 3 and 4 alone.
     - high
     - Center about 96 um, strip about 1,065 x 124 um, top estimate up to 25,000
       cells.
     - First placement of ``crs_top`` (``runs/``)
   * - DR-8
     - A descriptor written as two ring words on consecutive ``ring_clk``
       cycles lost the second word, because the crossing takes the next word 2
       to 3 cycles later and the ring has no ready.
     - medium
     - The stop holds one request and passes a request that arrives while one is
       pending as busy. A descriptor is two 32-bit registers.
     - ``ring`` (back-to-back requests, busy and retry)
   * - DR-9
     - After one write both toggles stood at 1. A core reset alone cleared the
       core side, which then saw a new request and ran the write again. A ring
       reset alone made the core run a stale word.
     - high
     - Each raw reset is also synchronized into the other domain, either reset
       clears both sides of the crossing, and the stop answers with an error
       while the core is in reset.
     - ``reset_ring``, ``reset_core``, ``reset_both`` (after odd and even
       transfers), ``sweep`` (each reset swept over every cycle of a transfer)
   * - DR-10
     - LANES = 6 with lanes 0 to 3 west gave 32 bytes per cycle instead of 48;
       LANES = 7 gave 48 instead of 56.
     - medium
     - Lanes 0 to ceil(LANES/2) - 1 are west, and the rotation alternates sides
       in proportion.
     - ``scripts/rates.sh`` (LANES = 6 and 7)
   * - DR-11
     - Dealing records to whichever lane was free first made each chunk's row
       order depend on timing.
     - medium
     - A fixed rotation of batches, chunks that close at a batch end, and the
       first record's sequence number in the chunk metadata.
     - ``order`` (order rebuilt from the outputs alone)
   * - DR-12
     - A lane's SRAMs draw 22.5 mW in about 13,000 um², and a top mesh of that
       density measured 1.6 to 1.9% of drop with feeds under the bumps, at SS.
     - medium
     - 0.5% to the partition and 2.5% to the top, judged at SS, with each rail's
       bumps at a 50 um pitch.
     - Sign-off's ``ir`` check at both levels (``release-05-signoff``); until
       the lane's abstract gave its pins at the stacks (``lane-10-feeds``), an
       own analysis stood in at the top (``top-26-ir``)
   * - DR-13
     - An 8 KB record arrives in 128 cycles but leaves on one bus in 256, and the
       next record waits behind it, so the input rate falls to about 33 bytes per
       cycle.
     - medium
     - None within the requirements: the two 256-bit buses and an SRAM-free top
       are fixed. The specification states the rate curve.
     - ``scripts/rates.sh`` (1 KB and 8 KB records)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - SR-1
     - The lane sees ``link_ready`` a cycle late through its capture flop, so a
       plain valid/ready link either repeats a word or loses it when the column
       encoder stalls, or runs at half rate.
     - high
     - ``link_ready`` is permission for the next cycle. The lane sends only while
       its captured ready is high, and the gatherer takes every valid word and
       keeps room for those that can follow a fall of ready.
     - ``backpressure`` (random ``col_tready``)
   * - SR-2
     - A response that waits for an idle ring cycle never leaves when a
       controller keeps the ring full with retries.
     - medium
     - Passing traffic has priority, the response takes the first idle input
       cycle, and the controller leaves one idle cycle in every 16 at each stop.
     - ``tb/unit/crs_ring_tb.sv`` (15 of 16 input cycles busy); ``ring``
   * - SR-3
     - Disabling lanes that still hold records of file A and loading file B's
       program decodes A's records with B's layout, and the framer still holds
       credits of the disabled lanes.
     - high
     - Stopping is a drain: the framer stops at a batch boundary and hands back
       its credits with release batches, and program writes are refused until
       the lane is idle with ENABLE low.
     - ``ring`` (stop, drain and reprogram with records in flight)
   * - SR-4
     - A chunk of one value has one link word, too few to carry the metadata
       spread over a chunk's first words.
     - medium
     - All chunk metadata is carried with the first word, in 67 flag bits.
     - ``tb/unit/crs_column_writer_tb.sv`` (one column, one record a batch);
       every run checks the metadata on each chunk's first word
   * - SR-5
     - A core reset while a ring request is in the core side clears both sides of
       the crossing, and the controller waits forever for its answer.
     - medium
     - The stop keeps the request outside the state that a core reset clears and
       answers it once with an error. An interrupted write may have taken effect.
     - ``reset_core`` (core reset during a ring transfer), ``sweep``
   * - SR-6
     - Chunks of 256 and 1 values (a 257-field record), or 240, 240 and 20 (25
       records of 20 fields), leave the drain of one chunk waiting for the other,
       down to half a field per cycle.
     - medium
     - A batch's records, or a wide record's columns, are shared evenly over its
       chunks. A loss up to the difference in chunk sizes remains at batch ends
       and is stated with the rates.
     - ``occurs`` (300 values per record); ``tb/unit/crs_column_writer_tb.sv``
       (20 columns, 24 and 25 records a batch)

Review of the reshaped strip
----------------------------

The revision after the first full pass (the strip reshaped to about 8 to 1, the
top's grid redesigned and the reset bypass kept as cells) was reviewed in the
same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-14
     - An M8 strap 0.8 um wide dropping to a lane's 0.12 um M5 strap makes a
       stacked via whose M6 pad is 0.8 um tall, against 0.64 um allowed
       (M6.W.2), so every M8-to-M5 stack fails whatever the cut pitch, and a
       wider M8 for the IR drop makes it worse.
     - high
     - The M8 straps stay 1.6 um wide for their resistance, and every stack
       from M5 to M8 is capped at seven rows of cuts at 0.08 um (0.512 um, an
       M6 pad of 0.534 um). Each stack's cut pitch keeps the V6 spacing, and
       the IR estimate counts the smaller via arrays.
     - One crossing checked against the DRC rules before a full run, then
       sign-off's ``drc`` and ``ir`` checks of the top (run records
       ``top-24-grid``, ``top-26-ir``, ``lane-10-feeds`` and
       ``release-06-signoff``)
   * - DR-15
     - The revision counted seven channels and no height beyond the lanes:
       ``7 x 124.416 + 7 x 11.904 + 170.112 + 12 = 1,136.4`` um by 144.72 um is
       164,450 um², over the 163,000 um² goal.
     - medium
     - Five channels lie between neighbours (the center's width includes its
       two sides), so the strip is 1,112.544 x 144.72 um, 161,007 um² at 7.69
       to 1, derived in :doc:`specification` from the gridded lane.
     - ``make floorplan-check-outline`` in CI (both outlines and the aspect),
       seen to fail on ``tests/cases/crs_*_bad_outline.def``

Review of release 1.0
---------------------

Release 1.0 and the flow after it were reviewed in the same way, against the requirements'
targets and hand-off.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-16
     - The lane's abstract gave each supply net 23 M5 pins over the lane's
       whole height, but the strip feeds each only through its M8-to-M5
       stacks. The lane's drop check fed the pins along their length, so the
       M5 between stacks lay in neither analysis, and the top's check drew
       3.4 mA along 4 um of 0.12 um M5 on every pin and read about 6%.
     - medium
     - One definition (``scripts/lane_feeds.py``) gives the lane's sign-off
       feed points at the stacks' V5 cuts and cuts the abstract's supply pins
       to the landing areas. Fed there, the lane needs 0.408 um M5 straps to
       hold 0.5%. The top's check then reads each lane's current through its
       stacks, and its stand-in is removed.
     - Runs ``lane-10-feeds`` and ``release-05-signoff`` (sign-off's ``ir``
       at both levels); ``make feeds-check``, seen to fail on
       ``tests/cases/crs_lane_moved_feed.toml``
   * - DR-17
     - The setup margins by stage and the placement latencies were typed in
       from first-pass and single routed runs; the lane's global route was
       45.4 ps optimistic on ``u_record_buffer.capture_data[131]``, and one
       latency served both corners.
     - medium
     - ``make margins`` derives each level's margins, latencies and port skews
       from its routed layout into a generated ``margins.mk``. Two
       derivations did not converge, because the worst endpoints are paths
       that later stages rebuffer, and the first is kept. Placement sets the
       FF latencies for its hold repair and the SS ones for setup; with SS
       alone the top's placement added 5,300 hold buffers on the lanes'
       outputs and its tree stage missed the target by 3.2 ps.
     - Runs ``margins-01-derived`` (two iterations, before-and-after tables
       and the cost of larger margins) and ``top-28-hold-latency``;
       ``make measure`` in ``make signoff``
   * - DR-18
     - Global-route capacitance was within 20% of extraction on about 86% of
       the nets over 20 um at both levels, against 95%.
     - medium
     - None within this release: coupling to neighbours, which one value per
       layer cannot follow, is the largest cause, and three coupling-aimed
       attempts reached 89.47% at best. The item stays open with its figures.
     - Runs ``rc-01-misses-by-cause``, ``rc-02-release`` and
       ``release-06-signoff`` (``make rc-correlation``, ``make rc-split``)
   * - DR-19
     - Where a lane M5 strap crosses the end of a memory's M4 supply pin, the
       grid drew the whole 0.16 or 0.28 x 0.096 um crossing as the via's M4
       pad. The top's DRC reads the lane's memories without their pins, and a
       pad of 96 nm height and under 481 nm length breaks M4.W.3 by itself:
       166 markers at lane x = 27.096 and 75.696 um.
     - medium
     - Each such pad is cut to its cuts' height (24 nm), as the pads of full
       crossings are, by query in the grid stage's post script, so that it is
       legal without the pin around it and lies inside the pin.
     - One pin's 10 um cut through the flow's deck, then sign-off's ``drc`` of
       the top at two draws (runs ``lane-11-memory-pads`` and
       ``release-06-signoff``); ``make memory-pads-check``


Findings of the released layouts
--------------------------------

This row came from measuring the layouts of release 1.2, not from a reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-20
     - The chains were stitched by location before the clock tree existed, so
       consecutive flops often hung on different leaves, and a QN-to-SI hop
       with no logic needed delay to cover the uncommon clock path. Of the
       top's 23,560 hold buffers in release 1.2, 16,098 drove a scan input
       alone, and 3,187 of the lane's 5,514.
     - medium
     - The tree stage orders each chain again along the built tree before its
       hold repair, keeping the chain's flops, ends, ports and synchronizer
       pairs, and the top's stage margins were derived again from that
       layout. Hold buffers fell to 2,676 (lane) and 9,908 (top), cell area
       by 4.0% and 6.7%; the top's leakage rose by 13% with the larger
       margins.
     - ``make measure-hold-hops`` and ``make scan-shift`` (held to the chain
       file, seen to fail on swapped flops); runs ``top-29-scan-reorder``
       and ``release-07-signoff``


Findings of the change after release 1.3
----------------------------------------

These rows came from the change request for 8-byte UBIN values and from a surviving mutant of
release 1.3's sign-off, not from a reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-21
     - An 8-byte UBIN field holding ``80 00 00 00 00 00 00 00`` (2^63) was kept
       as its bit pattern, and the column encoder, which takes every value but
       CHAR as a signed 64-bit integer, read it as -2^63. Such a field as an
       occurs-depending-on count counted as 0 as a negative count, while its
       own word carried the negative value with no error.
     - medium
     - An 8-byte UBIN whose top bit is set is an overflow, as a ZONED or
       PACKED magnitude above 2^63 - 1 is: the word is null with the error
       flag and sets ``ERRORS.OVERFLOW``, and as a count it counts as 0. The
       converter's overflow test of bit 63 of its sum is enabled for an
       8-byte UBIN that is not null, by four gates added to the routed lane
       as an ECO (``eco/ubin_overflow``).
     - ``make eco-bench`` and ``make eco-bench-released`` (the changed
       cases pass on the change and fail on release 1.3's RTL); sign-off's
       ``equiv`` of the changed layout against the changed RTL, and against
       release 1.3's netlist, where it fails on the overflow enable alone;
       run ``eco-01-ubin-overflow``
   * - DR-22
     - With the core side's synchronized ring reset held inactive
       (``u_ring_master.u_ring_reset_core.settled`` stuck at 1), a ring reset
       alone after an odd number of transfers ran the held request again. The
       testbench's ring resets did not show it, because a second run of a read,
       or of a write of the same value, changes no register, so sign-off's
       mutant check of release 1.3 left the mutant as a survivor.
     - medium (testbench)
     - The ``errors`` run clears ``ERRORS.RDW`` as the last of an odd number
       of transfers, lets the next file set it again, pulses the ring reset
       alone for its minimum length and reads ``ERRORS``, which must still hold
       ``RDW``. The RTL does not change.
     - ``errors``; sign-off's mutant check at both levels (run
       ``tb-01-ring-replay``)

Findings of release 1.4's framer and hand-off
---------------------------------------------

These rows came from fault reports on release 1.4, not from a reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-23
     - Seven lanes of 200 columns, 638 fixed records of 72 bytes, RUN cleared
       right after the file's last beat while the framer waited for a credit:
       STATUS.IDLE read 1 with record 637 still in the framer, and after the
       next program was loaded it came out with 100 columns. A stop found no
       record in progress and ended at once, leaving the head and spare beats.
     - high
     - Beats taken while RUN is low are marked. Once RUN is low the framer
       looks at its head and deals every record that starts in a beat taken
       before, waiting for the credits that this needs, and the stop
       completes only when that look finds none.
     - ``framing`` (a stop after the file's last beat and four stops in
       mid-file)
   * - DR-24
     - Two full beats of 64-byte records, then a host pause and RUN cleared:
       STATUS.IDLE never read 1 and ``rec_tready`` stayed high, because a
       record that ends with its beat completed only when the next beat
       arrived. Eight 64-byte records filling a batch, then a pause: no word
       came out, since the batch closed only when the next record opened one.
     - high
     - Such a record completes in the next cycle whether or not a beat is
       waiting, and a fixed batch closes when its last record completes and
       the next cannot fit. ``rec_tready`` follows whether the record in
       progress still needs bytes not yet taken.
     - ``framing`` (records of 16, 32 and 64 bytes and RDW records of 16
       bytes at a pause and a stop; full batches of 64 to 512 bytes; a
       320-byte record at a stop)
   * - DR-25
     - An RDW file with a 190-byte record and then 41-byte records, the
       fourth beat holding one kept byte (the next RDW's third byte): ERRORS
       read 0x6 and only the first record came out, because the descriptor
       word was put together from two beats at most.
     - medium
     - The head takes the spare's kept bytes behind its own last bytes until
       the descriptor word is whole, over as many short beats as there are.
     - ``framing`` (seven forms with ``rec_tkeep`` 0, 0x1 and 0x3 after 189
       to 191 bytes)
   * - DR-26
     - The hand-off's constraint files began with a ``source`` of a file of
       this team's sign-off installation and set every port budget through
       a procedure that gives a reference pin only when a flow variable is
       set. Read alone they stopped at the first line, or timed the budgets
       from the clock's pin, about 0.5 ns away from the registers' arrival.
     - medium
     - ``make handoff`` writes each mode's constraints with the reference pin
       resolved on the final layout and named in the file, and no ``source``.
     - ``make handoff-sdc-check`` at both levels (seen to fail on the
       budgets counted from the clock's pin)
