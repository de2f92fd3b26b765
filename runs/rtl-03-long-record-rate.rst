Rate of long records after the framer change
============================================

Commit ``f70f9dc`` changed the framer: a record that ends with its beat completes in that beat's
cycle, a fixed batch closes as soon as the next record cannot fit, and a batch left open while the
next record waits closes at once. ``scripts/rates.sh`` then measured 51.20 bytes per cycle on
1,024-byte records, where the specification's curve gave 49.1. This run counted the cycles again
and measured the rate at more record lengths to check the new curve.

What was run
------------

``scripts/rates.sh`` ran on the RTL of commit ``f70f9dc`` with ``RATES_JOBS=4``. All 12 figures
passed. A copy of the rate testbench (``tb/crs_rates_tb.sv``), built as ``scripts/rates.sh``
builds it, ran with 7 lanes and with 8, and wrote in each cycle the framer's input handshake, its
record and batch state, its rotation position and grants, the occupancy and room of both side
queues, the lanes' credits, and each lane's walker issue. The further lengths used inputs made with
the case generator's own functions: ``rates_case`` up to 1,024 bytes (its 1,024-byte input is the
one in ``tests/cases/rates_1024``), and from 1,344 to 4,096 bytes a group of 64-byte elements built
as its 8,192-byte layout is, with one column per field. The same inputs ran on the framer of the
parent commit, which differs from the one of ``f4ae289`` only in the reset of ``rec_tready``, for
the rates before the change. With 6 lanes the build of ``scripts/rates.sh`` measured the rate
without a trace. The traced copy and the inputs are not kept in the repository.

Where the cycles go at 1,024 bytes
----------------------------------

The measuring window holds 9 whole turns of the rotation, 63 records, in 1,260 cycles: 140 cycles
a turn for 112 input beats, against 146 before the change. Each lane issued 128 fields a turn and
no field in the other 12 cycles. The framer never waited for a credit, so the lanes were starved by
the input, as before.

The input took no beat in 28 cycles of each turn:

==============================================================================  ========
Cycles without a beat                                                           Per turn
==============================================================================  ========
A record waits for room on its own side (2 per record, lane 0's apart)          12
Lane 0's record waits for room in the west queue that lane 3's left full        1
Lane 0's record waits for room on its own side (15 beats after its first)       15
==============================================================================  ========

A record that starts on an empty side still streams in at 64 bytes per cycle for 14 beats (896
bytes), and each later beat takes two cycles. The record now completes in the cycle of its last
beat, and the next record, on the other side, takes its first beat in the cycle after. The cycle
in which the next record used to wait for the full side of the batch just ended is gone, so a
record of ``L`` bytes takes ``L / 32 - 14`` cycles. The grants in one turn come 31 cycles apart
after lane 0, 18 after each of lanes 4, 1, 5, 2 and 6, and 19 after lane 3, against 31, 19 and 20
before the change.

Lane 0's record, the second of two in a row on the west side, finds the queue full. It waits a
cycle for its first beat and takes two cycles for each later one, ``L / 32`` cycles in all, 14
more than another record. The trace shows the same counts at every length from 896 to 8,192
bytes: 14 cycles a turn for the wrap, and ``L / 64 - 14`` waits for room within each other record.
With 8 lanes the rotation has no wrap, and every record takes ``L / 32 - 14`` cycles.

New curve
---------

A turn of 7 records of ``L`` bytes (a multiple of 64, at least 896) takes ``7 x L / 32 - 84``
cycles, so the input takes ``7 x L / (7 x L / 32 - 84)`` bytes per cycle, which is the lanes' 56
at 896 bytes and below it for longer records. With an even ``LANES`` it takes ``32 x L / (L -
448)``, which reaches the lanes' ``8 x LANES`` at 896 bytes with 8 lanes and at 1,344 with 6.
Counted over the window's whole turns, the cycles match the curve exactly at every length traced.
The measured figures differ from it by up to 0.7%, because the window (input beats from a quarter
to seven eighths of the file) does not hold whole turns.

Rates of ``scripts/rates.sh`` with 7 lanes, before the change as listed in the specification at
commit ``f4ae289``:

==================  ==========  ==========
Record length       f4ae289     f70f9dc
==================  ==========  ==========
32                  31.71       31.71
64, 80, 128, 256    55.79 to    55.79 to
                    56.05       56.05
100                 53.87       53.84
296                 56.00       56.00
296, 6 lanes        47.98       47.97
296, 8 lanes        64.00       64.00
512                 56.14       56.14
1,024               49.10       51.20
8,192               33.47       33.59
==================  ==========  ==========

At 100 bytes the lanes issued a field in every cycle of the window's 21 whole turns after the
change, 65 cycles a turn, which is the lanes' bound of 53.85. The fall of 0.03 is the window's
phase; 53.87 before was above that bound. The 6-lane workload was not traced.

Further lengths:

==============  ===========  ===========  ===========  ===========  ===========  ===========
Record length   7 lanes,     7 lanes,     7 lanes,     8 lanes,     8 lanes,     6 lanes,
                curve        before       after        curve        after        after
==============  ===========  ===========  ===========  ===========  ===========  ===========
512             56           56.14        56.14        64           64.00
576             56           56.22        56.22
640             56           56.06        56.06
704             56           56.32        56.32
768             56           56.14        56.14
832             56           56.34        56.39
896             56           53.37        56.26        64           64.00
960             53.33        51.10        53.56
1,024           51.20        49.10        51.20        56.89        56.89        47.79
1,344           44.80                     44.84        48                        48.03
1,408           44.00                     43.85        46.93                     46.91
2,048           39.38        38.84        39.49        40.96        40.96        40.96
4,096           35.31        35.09        35.35        35.93        35.93        35.93
8,192           33.57        33.47        33.59        33.85        33.85        33.85
==============  ===========  ===========  ===========  ===========  ===========  ===========

The strip now keeps the lanes' rate up to 896 bytes with 7 lanes, against 832 before. At 2,048 and 4,096 bytes the inputs differ from those of ``rtl-02-long-record-rate``,
which were not kept, and the rates before the change differ from its figures (38.79 and 35.25) by
up to 0.5%. Records of RDW files, records that are not a multiple of 64 bytes, layouts other than
fixed 8-byte fields, and 6 lanes below 1,024 bytes were not measured. The column writer and the
record buffer were not traced; the lanes' idle cycles equal the turn less their fields.
