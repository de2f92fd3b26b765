Rate of long records
====================

``scripts/rates.sh`` measured 49.10 bytes per cycle on 1,024-byte records, where the
specification predicted the lanes' 56. This run traced the lost cycles to the framer's side
queues and to the rotation's wrap, and measured the rate at more record lengths to check the
corrected curve.

What was run
------------

The rate testbench (``tb/crs_rates_tb.sv``), built as ``scripts/rates.sh`` builds it, ran on the
RTL of commit ``59ddaed`` with 7 lanes and with 8. With 7 lanes it gave the figures of the
specification's table at 512, 1,024 and 8,192 bytes. A copy of it also wrote, in each cycle, the
framer's input handshake, its decision state, the occupancy of both side queues and its grants,
and for each lane the walker's fetch, stall and issue, the record buffer's half states, the bus
credit and the link handshake. The further lengths used inputs made with the case generator's own
functions: ``rates_case`` up to 1,024 bytes, and for 2,048 and 4,096 bytes a group of 64-byte
elements built as its 8,192-byte layout is. The traced copy and those inputs are not kept in the
repository.

Where the cycles go at 1,024 bytes
----------------------------------

The measuring window (input beats 448 to 1,568 of 1,792) holds 70 records, 10 turns of the
rotation, in 1,460 cycles. Each lane issued 1,280 fields in it and waited 170 cycles for a
record. Its column writer never withheld room, and the framer never waited for a credit, so the
record buffer's halves, the line reads and the credit return cost nothing. The lanes were starved
by the input.

The input took no beat in 340 of the 1,460 cycles, 34 in each turn:

==============================================================================  ======  ========
Cycles without a beat                                                           Window  Per turn
==============================================================================  ======  ========
A record waits for room on its own side (2 per record)                          120     12
Lane 0's record waits for room on the side still full from lane 3's             140     14
The next record waits a cycle for room on the side of the batch just ended      70      7
The batch of lane 3 closes a cycle early, because lane 0's goes to that side    10      1
==============================================================================  ======  ========

A write into a side's queue needs two free entries, and the first beat leaves the queue two
cycles after its write. The trace shows the queue at 2 entries after a record's first beat,
growing by one entry a beat, and writes stopping at 15. A record that starts on an empty side
therefore streams in at 64 bytes per cycle for 14 beats (896 bytes), and each later beat takes
two cycles. At the end of the record, the next one waits a further cycle, because the framer
still holds the batch just ended, whose side is full.

With 7 lanes, the rotation deals lanes 0, 4, 1, 5, 2, 6 and 3, and lane 3 and the next turn's
lane 0 both stand on the west side. Lane 0's record starts with the west queue full and streams
in at 32 bytes per cycle almost throughout. The grants in one turn came 31 cycles apart after
lane 0, 19 after each of lanes 4, 1, 5, 2 and 6, and 20 after lane 3, 146 in all against the
lanes' 128.

Corrected curve
---------------

A record of ``L`` bytes (a multiple of 64, at least 896) takes ``L / 32 - 13`` cycles, and an
odd ``LANES`` adds 13 cycles in each turn. For 7 lanes that gives ``7 x L / (7 x L / 32 - 78)``
bytes per cycle, below the lanes' 56 from 896 bytes on, and for an even ``LANES`` it gives
``32 x L / (L - 416)``. Up to 832 bytes the curve is the lanes' bound of ``8 x LANES``.

==============  ===========  ===========  ===========  ===========
Record length   7 lanes,     7 lanes,     8 lanes,     8 lanes,
                curve        measured     curve        measured
==============  ===========  ===========  ===========  ===========
512             56           56.14        64           64.00
576             56           56.22
640             56           56.06
704             56           56.32
768             56           56.14
832             56           56.34
896             53.15        53.37        59.73        59.73
960             50.91        51.10
1,024           49.10        49.10        53.89        53.89
2,048           38.75        38.79        40.16        40.06
4,096           35.05        35.25
8,192           33.46        33.47        33.71        33.71
==============  ===========  ===========  ===========  ===========

The curve is within 0.6% of every measured figure. At 512 and 8,192 bytes the counts of the
traced copy confirm the two ends: at 512 bytes lane 0 issued a field in each of the window's
1,368 cycles, and at 8,192 bytes the lanes never lacked a free record buffer half, while the input
took no beat in 1,751 of 3,671 cycles, almost all of them for room on the record's own side.

The specification requires the full rate only for records of up to 512 bytes, and the strip
keeps it up to 832 bytes, so the shortfall is no design fault. The prediction of 56 at 1,024
bytes took the 16-beat queue to hold a whole 1,024-byte record and missed the rotation's wrap.
A deeper side queue would move the knee to longer records, at more than 256 flops for each beat
added on each side. Records of RDW files and layouts other than fixed 8-byte fields were not
measured.
