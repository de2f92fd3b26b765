Coari-CRS specification
=======================

Coari-CRS is the copybook record shredder of the transaction-archive offload
processor. It takes EBCDIC archive records from the host DMA block at up to 64
bytes per cycle, splits each record into fields under a compiled layout program,
converts every field to a 64-bit value with a null flag, and hands the values to
the column encoder as columns. The chip carries two identical strips, one per
PCIe Gen5 x16 host port. This page is the plan of one strip: its levels, data
flow, clocks, floorplan and budgets. The ports, registers and protocols are
specified in :doc:`interface`, and the plan's review is kept in
:doc:`design_review`.

Levels and units
----------------

The strip is the hardened top level ``crs_top``. It holds the center logic and
``LANES`` copies of one hardened partition, ``crs_lane``. ``LANES`` is 7 (see
`Size and lane count`_). Lanes 0 to 3 stand west of the center and lanes 4 to 6
east of it. The partition takes no parameter, so every copy is the same layout,
and each copy reads its index from the static input ``lane_id``.

==========  =========================  ==================================================
Level       Unit                       Function
==========  =========================  ==================================================
crs_top     crs_framer                 Record boundaries, batches, rotation, packed side streams with a staging queue per side
crs_top     crs_bus_slice              Register slice of a side bus at each lane tap, with the lane's credit and reset flops
crs_top     crs_gatherer               One link word per lane per cycle into the lane's slot of the output beat
crs_top     crs_ring_master            External ring stop on ring_clk, the clock-domain crossing, strip registers and the internal ring master
crs_lane    crs_record_buffer          Bus capture, four 256x128 SRAMs as two halves of even and odd lines, record queue and credits
crs_lane    crs_program_store          One 128x64 SRAM with one descriptor per field
crs_lane    crs_field_walker           Field offsets and columns, one descriptor a cycle, with occurs and occurs-depending-on groups
crs_lane    crs_extractor              Aligns a field of up to 16 bytes from a two-line window
crs_lane    crs_decimal_converter      Zoned, packed, binary and character fields to 64 bits through a four-stage powers-of-ten array
crs_lane    crs_column_writer          Two 256x64 SRAM chunks in ping-pong with null and error bitmaps in flops, and the link drain
crs_lane    crs_ring_node              The lane's internal ring stop and its registers
==========  =========================  ==================================================

SRAMs, clock gates and synchronizers sit behind the wrappers ``crs_sram_256x128``,
``crs_sram_256x64``, ``crs_sram_128x64``, ``crs_clock_gate``, ``crs_sync`` and
``crs_reset_sync``. Every macro is single-port with a registered read of one
cycle.

==================  ==============  ========  ======================================
Macro               Size (um)       Per lane  Use
==================  ==============  ========  ======================================
fakeram_256x128     16.72 x 84.0    4         Record buffer: ping even, ping odd, pong even, pong odd
fakeram7_128x64     16.72 x 21.6    1         Program store
fakeram_256x64      16.72 x 42.0    2         Column chunks in ping-pong
==================  ==============  ========  ======================================

Seven lanes hold 49 macros. The kit has no simulation model for
fakeram7_128x64, and its models of the other two OR each write into the old word,
so the project keeps its own models of all three in ``sim/macros/``.

Data flow
---------

The framer accepts one 512-bit beat per cycle. It cuts records, groups
consecutive records into batches of at most 512 bytes (or one longer record),
and deals the batches to the lanes in a fixed rotation that alternates between
the west and the east side (lanes 0, 4, 1, 5, 2, 6 and 3, so that lanes 3 and 0
follow each other on the west side). Because the rotation is fixed, the record
order can be rebuilt from the lane outputs alone. Each side's bus is 256 bits
wide, so the two buses together carry exactly the 64 bytes of an input beat. No
bus byte can therefore be wasted, and each side's batches are packed into one
continuous byte stream in which a batch may start at any byte. A beat that holds
the end of one batch and the start of the next is delivered to both lanes. A
staging queue of 16 beats per side absorbs the difference between the input,
which fills one side at 64 bytes per cycle while a batch arrives, and the side
bus, which drains at 32. A 512-byte batch leaves 256 bytes (8 beats) in its
side's queue as it ends, so a queue of 8 beats is exactly full at every batch
end. Any cycle of latency then stalls the input, and a run of full batches fell
to 46.5 bytes per cycle in the framer's unit testbench. 16 beats is the next
size that the queue's byte addressing allows.

A lane returns a credit on ``bus_credit`` for each free record buffer half, and
the framer starts a batch only against a credit. A half holds 8 KB, so a record
of up to 8,192 bytes fits, and one longer than 8,160 bytes starts at byte 0 of a
bus beat. The lane walks a batch once it is complete, while the other half
receives the next one. It returns the half's credit as soon as the walker has read
the batch's last field, not when the columns have drained, so the round trip of
the credit is hidden behind the walk of the other half.

The walker issues one field per cycle. Its offset recurrence closes in one cycle.
The pipeline after it is: record buffer read 1 cycle, extraction 1, conversion
4, and the column writer's input queue. An occurs-depending-on count reaches the
walker 8 cycles after its line read (see :doc:`interface`, "Count timing").

The column writer fills one chunk SRAM while the other drains to the link at one
word per cycle. A chunk closes when its planned records are written, and the
records of a batch are shared evenly over its chunks. Drain and fill then take
about the same time, and neither stalls the other. The gatherer places lane
``k``'s word in slot ``k`` of the output beat.

Size and lane count
-------------------

The first synthesis counted 26,067 cells in ``crs_lane`` and 41,926 in the
center logic of ``crs_top`` with 8 lanes and 8-beat staging queues, against the
plan's 25,000 and 18,000. The center is larger than planned mainly because of
its register storage: the two staging queues and the input skid (about 7,300
registers in the framer), the bus slices (390 registers each) and the
gatherer's five-word queue per lane (about 5,400 registers). The lane count was
then set to the value within 6 to 8 that comes nearest the planned 218,000
cells in all:

=======  ========================  ============
LANES    Cells at first synthesis  From 218,000
=======  ========================  ============
6        193,798                   -11%
7        222,152                   +2%
8        250,600                   +15%
=======  ========================  ============

With 16-beat staging queues the center has 49,265 cells at 7 lanes, and the lane
26,329 on the present RTL, 233,600 in all. The throughput falls in proportion to the lanes, to 56 bytes per cycle.

Throughput
----------

A lane retires one field per cycle, so at an 8-byte average field it takes 8
bytes of record per cycle, and 7 lanes take 56. On the workload of fixed 296-byte
records of 37 fields, each batch is one record. A lane then needs exactly 37 cycles
a record, and the framer deals it a record every 37 cycles, so the design has
no slack at any stage. The goal in the sign-off limits, 63.0 bytes per cycle,
was set for 8 lanes and leaves 1.5% for start-up effects. In proportion, 7 lanes
must reach 55.1.

The rate against the record length, for fixed records of 8-byte fields, is
limited in three ways. The framer decides at most one record boundary per input
beat, so a record shorter than 64 bytes costs a whole cycle. A lane retires one
field per cycle, so the strip takes at most ``8 x LANES`` bytes per cycle. A
long record is limited by its side of the framer. A write into a side's queue
needs two free entries, and the queue passes its first beat on two cycles after
the write, so a record that starts on an empty side streams in at 64 bytes per
cycle for its first 14 input beats (896 bytes). Each later beat takes two
cycles. The record completes in the cycle of its last beat, and the next record,
on the other side, takes its first beat in the cycle after. A record of ``L``
bytes, a multiple of 64 and at least 896, therefore takes ``L / 32 - 14``
cycles. With an odd ``LANES``, the rotation sends two batches in a row to the
west side where it wraps from lane 3 to lane 0. The second of them waits a cycle
for room in the queue that the first left full, and each of its beats takes two
cycles, ``L / 32`` cycles in all, which costs 14 more cycles in each turn of
``LANES`` records. For 7 lanes the input takes ``7 x L / (7 x L / 32 - 84)``
bytes per cycle, which falls below the lanes' 56 for records longer than 896
bytes. With an even ``LANES`` it is ``32 x L / (L - 448)``.

The measured rates below come from ``scripts/rates.sh`` at commit ``f70f9dc``
with LANES = 7 (the 296-byte layout also at 6 and 8 lanes):

=================  ===========  ==========  ===============================================
Record length      Predicted    Measured    Limit
=================  ===========  ==========  ===============================================
32                 32           31.71       One record boundary per input beat
64, 80, 128, 256   56           55.79 to    Lanes
                                56.05
100                53.8         53.84       13 fields of 100 bytes: 7.7 bytes per lane cycle
296                56           56.00       Lanes (6 lanes: 47.97, 8 lanes: 64.00)
512                56           56.14       Lanes
1,024              51.2         51.20       Side queue and side bus, rotation wrap
8,192              33.6         33.59       Side queue and side bus, rotation wrap
=================  ===========  ==========  ===============================================

Run ``rtl-03-long-record-rate`` counts the cycles lost at 1,024 bytes and
measures further lengths from 576 to 4,096 bytes. Records of RDW files have the
same limits. A layout with occurs groups spends one extra cycle per group
header, and an occurs-depending-on group waits for its count. When a batch's
records do not divide evenly into chunks, the last chunk is smaller, and the
lane can lose up to the difference in chunk sizes at each batch end (about 4%
for 25 records of 20 fields).

Clocks and modes
----------------

==========  ==================  ==========  ==========  ================================================
Clock       Source              func        shift       Domain
==========  ==================  ==========  ==========  ================================================
core_clk    port, north center  1.0 GHz     100 MHz     All of crs_lane, framer, buses, gatherer, core side of the ring master
ring_clk    port, west edge     100 MHz     100 MHz     Ring side of the ring master
==========  ==================  ==========  ==========  ================================================

The clocks are asynchronous. There are two modes, ``func`` and ``shift``, with
full scan and clock gating. Every flop is a scan flop except the first stages of
the reset synchronizers, because ASAP7 scan flops have no asynchronous reset.
The raw reset clears that stage at once and reaches the logic only through the
second stage, so a reset takes effect at the second edge of its clock after the
pin falls.
Functional flops therefore use synchronous resets. Scan chains are separate per
clock, so no lockup latch is needed. The clock gates are ICG cells whose test
enable is ``scan_en``. ``scan_mode`` bypasses the reset synchronizers.

The only clock-domain crossings are in ``crs_ring_master``: the
request/acknowledge toggle handshake with held data, the two reset synchronizers
and the two cross-domain reset synchronizers. The partition has no crossing.

The core clock enters at the north center. Its trunk runs east and west along the
strip with buffers only in the center and the channels, and drives each
partition's clock pin on its inner edge. The SRAM clock pins hang on the register
tree of their partition. The top tree is balanced against the insertion delay of
the partition's timing view, so that skew between any two registers of the strip
is at most 100 ps.

The 100 ps are shared as follows. The partition's tree is built to 30 ps of skew
among its own registers, and the top's tree to 30 ps among its registers and the
partitions' clock pins, each balanced against the insertion delay that the
partition's view gives. The tree leaves the partitions' clock pins up to about 35 ps
apart at SS, so the tree stage then puts a clock buffer (about 24 ps at SS) at the pin
of each partition that lies more than half a buffer before the latest, until it lies
within half a buffer (run ``top-32-lane-balance``). The other 40 ps cover the difference
between the view's latency and the routed partition's, and the trunk's wire. The longest trunk branch
runs from the north center to lane 0's clock pin, about 494 um along the strip and
70 um down, against 578 um in the first pass, whose strip measured 87.8 ps
(``make skew``, run ``top-22-signoff``). The released strip measures 79.3 ps at SS,
60.9 ps at TT and 55.3 ps at FF, and the clock pins within each lane spread over 51.2 ps at SS (run
``release-10-signoff``).

Before the tree is built, placement times every core clock sink at the routed tree's
mean insertion delay, each clock gate's clock pin its median advance ahead of that,
each partition's clock pin at the top at its mean arrival there, and the ports at the
edges where the tree's port budgets will lie, about 25 to 70 ps to either side. An
ideal clock has one latency for every corner loaded, so placement repairs setup with
the SS values and sets the FF values while it repairs hold. The values are derived
by ``make margins`` from the routed layouts of ``signoff-03-after-release`` (partition)
and ``top-30-strip-reference`` (top):

.. list-table::
   :header-rows: 1

   * - Latency
     - Partition, SS
     - Partition, FF
     - Top, SS
     - Top, FF
   * - Registers' mean insertion delay
     - 233 ps
     - 136 ps
     - 668 ps
     - 385 ps
   * - Clock gate advance
     - 87 ps
     - 49 ps
     - 50 ps
     - 29 ps
   * - Partition clock pins at the top
     -
     -
     - 389 ps
     - 230 ps

With the SS values in both corners, a partition's outputs launched 118 ps early
against the top's registers at FF, and the top's placement took 16,927 hold buffers
instead of 11,617, some on its worst setup paths (run ``top-28-hold-latency``).

Port budgets count from the register nearest the mean arrival of the level's
registers. Flat timing of the strip takes that mean over the lanes' registers too,
and where they arrive earlier than the top's own, that reference comes earlier than
the one that the strip's own constraints find. The tree stage therefore computes the strip's mean, each lane counted as its clock pin's arrival plus
its registers' mean latency (6,967 registers, 219.4 ps at SS and 127.4 ps at FF, ``make
register-latency LEVEL=crs_lane``), and the flow repairs the hold of the core clock's
inputs against it (run ``top-30-strip-reference``).

Resets
------

Each reset must be held for 40 ns with both clocks running. The reset
synchronizer into the ring domain takes up to 3 ``ring_clk`` cycles (30 ns) to
show a reset, and the ring crossing must see both sides cleared before either is
released. The core reset reaches the outer lanes 4 cycles after the center. 40
ns covers both with one ring cycle of margin. :doc:`interface` gives what a
reset of each domain alone does.

Floorplan
---------

The strip lies between the host DMA block (north) and the column encoder
(south), about eight times as long as tall. Lanes 0 to 3 stand west of the center
logic and lanes 4 to 6 east of it, in one row, with 11.904 um channels between
neighbours. The west copies are placed mirrored (MY), so every copy's inner edge
faces the center, and all signal and clock pins of the partition lie on that
inner edge.

The outline follows from the partition. Its macros cover 7,383 um² (4 x 1,404.5,
2 x 702.2 and 361.2), and it holds about 5,300 um² of cells after the clock tree
(0.195 um² a cell at about 26,300 cells, not the plan's 0.15). At the 52%
utilization target that needs about 10,200 um² of free core, so the partition is
about 17,600 um². Its width is a multiple of 1.728 um, so that mirrored copies
stay on the top's M3 to M7 tracks, and its height a multiple of the 0.27 um row:

==============  ===========================  ============  ========  ============
Level           Outline                      Area          Aspect    Area goal
==============  ===========================  ============  ========  ============
crs_lane        124.416 x 142.02 um          17,670 um²    0.88      17,750 um²
crs_top         1,112.544 x 144.72 um        161,007 um²   7.69      163,000 um²
==============  ===========================  ============  ========  ============

The lane's area goal is the 52% outline, about 17,500 um², with 1.4% for
closure's buffers. The strip is ``7 x 124.416 + 5 x 11.904 + 170.112 + 12 =
1,112.544`` um wide: seven lanes, five channels between neighbours (the center's
width includes its own two sides), a center of 170.112 um and about 6 um at each
end for the ring pins' buffers. It is 144.72 um tall, the lanes' 142.02 um and
four rows above and below them. The center holds about 9,250 um² of placed cells,
38% of its area. The floorplan check (``make floorplan-check-outline``) holds
both outlines to their goals and the strip's aspect to between 7.2 and 8.8 to 1.

The first full pass built a strip of 1,279.6 x 124.2 um (10.3 to 1) from lanes of
145.2 x 121.5 um and a 192 um center (run ``top-22-signoff``). The reshape keeps
both areas and brings the end lanes closer to the center.

The framer sits at the north of the center next to the record pins, the gatherer
at the south next to the column pins, and the ring master between them. The ring
ports are on the west edge and run over the west lanes to the center. The scan
pins of each lane stand on the strip's north edge above that lane, because from
the north center the end lanes' scan outputs missed the 450 ps output budget of
the functional mode.

Placement regions hold this order through global placement, so that the result
does not rest on the placer's seed. The framer takes the north 70% of the
center's rows, the ring master the next 5% and the gatherer the south 25%, each
band a channel's width clear of the center's edges, and each lane's bus slice a
channel-wide strip beside its bus pins. Synthesis builds each side queue's read
multiplexer into the first slice of its side, so a gate under a slice whose
inputs all come from one band joins that band, and only the slice registers'
data cross into the slice. The regions are removed before repair
(``flow/scripts/strip_regions.tcl``, run ``top-27-regions``).

Each bus slice, each reset pipeline flop and each repeater of the links, credits,
ring and clock trunk stands in the channel next to the lane that it serves, or in
the center for lanes 3 and 4, since no top cell can stand over a partition. The
internal ring runs from the master through lanes 3, 2, 1 and 0, back to the
center, through lanes 4 to 6, and back, with one flop per stop.

The wire lengths that the budgets below rest on are measured along the strip
from the middle of the center, 624.4 um from the west end:

=================================  ===========  ===========
Run                                Reshaped     First pass
=================================  ===========  ===========
Center middle to lane 0's middle   556 um       652 um
Center middle to lane 0's pins     494 um       578 um
Center edge to lane 0's pins       409 um       482 um
Center middle to lane 6's pins     358 um       428 um
Strip height, north to south pins  145 um       124 um
=================================  ===========  ===========

Inside a partition the four record SRAMs stand in a row 14 um below the north
edge as two facing pairs, the even pair and the odd pair, flush with the outer
edge, with a 14 um pin channel inside each pair. The read select of each pair
(ping or pong) and its address multiplexers sit in that channel, which is an
exclusive placement region for them, and synthesis keeps the record buffer's
border so that the select stays a two-input multiplexer. Each channel is then
crossed by one write-data bus, one read-data bus and the addresses, about 280
nets. The write data enter the channel from the room above the row and the read
data leave it southward. With 10 um channels flush with the north edge, about 650
nets had to leave each channel southward through 367 tracks, and global routing
failed (run ``lane-05``).

The record bus pins stand on the north part of the inner edge (58% to 100% of
its height), where the room above the row leads the write data to both pairs.
The two chunk SRAMs stand upright 10.7 um from the inner edge, beside the record
row and level with it, with their pins toward the link pins, which take 28% to
58% of the edge. The ring, reset, lane number and scan pins take the south part,
next to the walker and the program store. The program store stands below the
record row at the outer edge. The walker, extractor and converter fill the 43 um
band south of the row, in data-flow order from the record row toward the chunk
SRAMs and the link pins; the taller lane gives this band 43 um instead of the
first pass's 23 um. Memories that stand side by side keep a 1 um gap, since their
M4 pin shapes reach their edges. Each SRAM keeps room for about five hold buffers
per input at its pins. Partition utilization is the standard-cell area (taps
included, fill excluded) over the core area less the macro footprints.

Routing layers are M1 to M5 in the partition and M1 to M7 at the top, whose buses
and links run over the partitions on M6 and M7. The partition's supply grid is M1
and M2 rails with M4 and M5 straps, pinned on M5. The top's grid is an M8 and M9
mesh, joined to the partitions' M5 straps by stacked vias and to its own rows by
M5 straps. It is fed from the bump array over the strip, each rail's bumps at a 50
um pitch, and the sign-off feed points lie on the M9 straps under each bump.

Supply grid
-----------

The top's grid carries the strip's whole current from the bumps to the partitions' M5 pins and
to its own rows. It is sized at the sign-off power of the first pass, 372 mW at SS (run
``top-22-signoff``), which is 0.59 A per rail at 0.63 V, or 2.3 W/mm² over the strip. Each
rail's bumps stand on a 50 um square pitch, the two rails alternating every 25 um along the strip
in three common rows, so the strip holds 66 bumps per rail and each carries 8.95 mA. The pads are
taken as 16 um wide. The top's share of the static drop is 2.5% of 0.63 V, 15.75 mV per rail,
and the partition's 0.5% comes on top of it.

M8 and M9 are taken at 0.4 ohm per square, the value of sign-off's drop check. The extraction
rules give 0.34 and 0.36 ohm per square, so the grid is sized on the safe side.

=====  ==========  ============  ==============  ===================================
Layer  Width (um)  Spacing (um)  Pitch per rail  Sheet resistance per rail
=====  ==========  ============  ==============  ===================================
M9     1.6         1.0           6.25 um         0.4 x 6.25 / 1.6 = 1.56 ohm/sq in y
M8     1.6         1.0           8.1 um          0.4 x 8.1 / 1.6 = 2.03 ohm/sq in x
M5     0.12        0.072         5.4 um          the top's own rows
=====  ==========  ============  ==============  ===================================

The 1.0 um spacing between a VDD and a VSS strap is the technology LEF's spacing for straps 1 um
and wider. Seen from one bump, the mesh acts as a sheet of ``sqrt(1.56 x 2.03) = 1.78`` ohm/sq
that gives up its current evenly over the bump's 50 x 50 um. A bump's pad contacts each M9 strap
of its rail that it covers over the pad's 16 um, so the feed is taken as a 1.6 x 16 um patch on
each of two or three straps, about a disc of 4 um radius, in a cell of equal area (radius 28.2
um): ``I R / 2 pi x (ln(28.2 / 4) - 1/2) = 3.7`` mV, or 0.59%. A feed of one 1.6 um square a
strap (radius 0.8 um) would see 7.8 mV by the same estimate. In the routed strip the project's
own analysis of run ``top-26-ir`` read 9.1 mV (1.44%) with one square a strap and 6.3 mV (1.00%)
with the squares along the pad. The first pass's grid (M8 0.8 um every 10.8 um, M9 1.6 um every 25 um) is a sheet of 5.81
ohm/sq and gives 25 mV (4.0%) with one square a strap.

The strip's drop per rail is the lane's share plus the top's share, each from its own analysis,
which meet at the stacks' landing areas on the lanes' M5 straps:

=====================================================  =================  =================
Part of the path                                       Analysis           Budget
=====================================================  =================  =================
Package, bumps and their pads                          neither            outside the strip
M9 and M8 mesh, stacks from M8 to the lanes' M5 pins   top's drop check   2.5%
Lane's M5 straps from the stacks, its rails and cells  lane's drop check  0.5%
=====================================================  =================  =================

The lane's own check feeds the lane only at the V5 cuts of the stacks that the strip drops onto
its M5 straps, seven points a stack, and the lane's abstract gives each supply net pin shapes
only at those landing areas, 0.56 um tall over each crossing. Both come from one definition,
``scripts/lane_feeds.py``, which reads the top's M8 straps (``PDN_STRAPS``), the lanes' south edge
in the strip (``LANE_ROW_Y``), the stacks' cut pitch and rows (``PDN_MACRO_CONNECTS``) and the
lane's M5 straps. It writes the feed points of ``signoff/settings/crs_lane.toml`` and cuts the abstract's
pins when the views are written; ``make feeds-check`` holds the configuration to it. The west
copies are mirrored in x alone, so they take their stacks on the same rows. Each lane takes 414
stacks on VDD and 391 on VSS, since the lowest VSS strap of the mesh lies below the lanes.

Fed only there, the lane's 0.12 um M5 straps read 0.59% on VDD and 0.77% on VSS, at the program
store, whose current enters the straps over about 2.5 um of its 0.096 um M4 pins and then runs
up to 4 um along the straps to the nearest stack (run ``lane-10-feeds``). The lane's straps are
therefore 0.408 um wide, a width that the kit allows on M5, at the same 5.4 um pitch, so that the
number of stacks and their share of the top's M6 tracks stay as they are. The stacks onto them
hold 7 x 5 cuts on each of V5, V6 and V7. Straps of 0.216 um were not enough (0.65%), and twice
the straps at 0.12 um (0.41%) would double the stacks.

Sign-off's drop check of the top takes a hardened block as one load on its pin shapes. With the
abstract's pins at the landing areas, its current file shows each lane's whole current (79.7 mA
on VDD) entering the mesh through that lane's stacks, as in the strip, and the check reads 0.55%
on VDD and 0.73% on VSS on the layouts of run ``signoff-03-after-release`` (run ``lane-10-feeds``).
With pins along the whole strap it had drawn the lane's current at one row in the middle of them,
through about 4 um of 0.12 um M5 a pin, and read about 6% whatever the mesh (run ``top-26-ir``).
The project's own analysis that stood in for it then (``make ir-partitions``) is removed.

A stacked via from an M8 strap down to an M5 strap has an M6 pad as tall as its cut array, and
M6 may be no taller than 0.64 um (M6.W.2). The M8 straps stay 1.6 um wide for their resistance,
and every stack from M5 to M8 is capped at seven rows of cuts at 0.08 um: the array is then
0.512 um and its M6 pad 0.534 um. A stack onto a lane's 0.408 um strap has 7 x 5 cuts on each of
V5, V6 and V7, and one onto the top's own 0.12 um straps seven. A lane takes about 400 stacks
per net from the M8 straps that cross it, about 0.2 mA a stack. The M8 to M9 crossings hold
14 x 14 cuts. One crossing of each kind was run through the flow's DRC deck in a 14 um clip
before the whole run, on an east lane and on a mirrored west lane, with only rules of a stock block's classes in the inner 10 um (run
``lane-10-feeds``).

====  =========  ==============  ========  ============
Cut   Size (nm)  Spacing (deck)  Pitch     Spacing left
====  =========  ==============  ========  ============
V5    24 x 32    33 nm           0.08 um   48 nm
V6    32 x 32    45 nm           0.08 um   48 nm
V7    32 x 32    45 nm           0.08 um   48 nm
V8    40 x 40    57 nm           0.114 um  74 nm
====  =========  ==============  ========  ============

Over a partition, ``2 x 0.534 / 8.1 = 13%`` of the M6 tracks run into a stack at each pin of its
net, against 14% for the first pass's grid. Narrower M8 straps of 0.544 um, which need no cap on
their stacks, reach the same drop only at about twice the straps and stacks (every 3.6 to 4.3 um,
25 to 30% of the M6 tracks), by the router's static analysis on the first pass's floorplan.
With M9 every 6.25 um per rail, every 16 um pad covers two or three straps of its rail wherever
the array stands. Sign-off's feed points are 1.6 um squares along those straps, one every 1.6 um
over the pad, written into ``signoff/settings/crs_top.toml`` by ``scripts/bumps.py`` from the M9 entry of
``PDN_STRAPS`` and the outline; it stops if a bump has no strap of its rail under its pad.

Budgets
-------

==========================  ========================================================================
Item                        Budget
==========================  ========================================================================
Period                      1,000 ps at SS, 0.63 V, 100 C; 30 ps setup and 8 ps hold uncertainty; 5% OCV; hold also at FF
SRAM read                   218 ps clock to output in the typical-only view, derated 10% to 240 ps, leaves about 650 ps of logic after setup and uncertainty
Strip ports                 Input delay 400 ps on records, output delay 450 ps on columns, ring ports 5 ns
Partition edge              A top path from its flop to a partition port crosses at most about 500 um of buffered M6 or M7 wire (lane 0's link to the gatherer, 494 um), about 250 ps
Partition ports             Input and output delay 600 ps at the partition, leaving 370 ps inside it for the flop next to each pin
Occurs-depending-on count   8 cycles from the count's line read to the first offset that uses it
Skew                        100 ps between any two core_clk registers of the strip
Static IR drop              3% of VDD per rail in all, at SS: 0.5% to the partition and 2.5% to the top
SRAM power                  4 mW (256x128), 2.5 mW (256x64), 1.5 mW (128x64)
Cells                       crs_lane about 25,000 and crs_top about 18,000 instances, corrected after the first synthesis
Threshold voltage           SLVT at most 25% of the cells at each level; LVT unrestricted
Throughput                  8 x LANES bytes of record per cycle on fixed layouts at an 8-byte average field, for records of 64 to 512 bytes
==========================  ========================================================================

The partition port budget follows from the partition edge. A top path leaves its
flop about 50 ps after the clock, crosses at most 250 ps of wire and repeaters
(about 0.5 ps per um of buffered M6 or M7 wire over 494 um), and meets the
partition pin before 300 ps. The partition's input delay of 600 ps leaves that
path 300 ps of margin for clock skew between the levels and for detours; the
first pass's 578 um left 250 ps. The same holds for outputs in the other direction. Most top paths are
much shorter, since each lane's bus slice stands in the channel next to it.

Technology set-up
-----------------

``make tech`` writes each level's set-up from the installed ASAP7 platform at build time
(``flow/tech/make_tech.tcl``, into ``build/tech/LEVEL``). It only bars cells or tightens rules:

======================  =================================================================
Item                    Set-up
======================  =================================================================
Dont-use cells          The platform's list (``*x1p*``, ``*xp*``), ``DFFHQx4`` and
                        ``DFFLQx4``, which have no scan twin, every ICG (the clock-gate
                        wrapper instantiates its own) and the scan flops, which the scan
                        swap places after the floorplan. Synthesis also bars the RVT and
                        SLVT cells, so that it maps in LVT alone
Clock cells             LVT buffers from x4 to x12; the lane's tree drops x4 and x5
SLVT cap                25% of the cells at each level; repair swaps the cells with most
                        slack back to LVT where the cap is passed (``slvt_cap.tcl``)
Layer limits            Signals M2 to M5 in the lane and M2 to M7 at the top, clocks from
                        M4; the platform's global-route adjustment is kept
Per-layer RC            The larger of the platform's and the extraction rules' resistance;
                        capacitance and via values fitted to this block's extraction
                        (``flow/tech/layer_rc_LEVEL.tcl``, written by
                        ``scripts/measure/derive_rc.py``) come last and replace the
                        platform's; M8 and M9 take the rules' resistance
======================  =================================================================

Verification
------------

The RTL is frozen at commit ``0da8fbc``. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit.

The reference model (``model/crs_model.py``) follows :doc:`interface`, and
generates the test inputs and expected outputs in ``tests/cases/``. The
self-checking testbench ``tb/crs_tb.sv`` drives the strip at its ports, acts as
the ring controller and compares every column slot's word stream with the model.
Its runs, and the rates measured by ``scripts/rates.sh``, are listed in
``runs/``. The partition is tested where it stands, inside the strip's
testbench.

Release 1.3's lane RTL in ``rtl/`` keeps an 8-byte UBIN whose top bit is set as
its bit pattern, and the change ``eco/ubin_overflow``, applied to the routed lane
as an ECO, makes it an overflow (see :doc:`interface`, "Conversion"). Both designs
build from one checkout. The change's RTL, model, generator, test cases and
testbench checks are one patch, ``eco/ubin_overflow/change.patch``, which ``make
eco-source`` applies to a copy of the sources in ``build/eco/ubin_overflow/source/``.
The target fails when a hunk does not apply exactly, or when the copy's generator
does not write the copy's cases. The model and cases in the checkout keep release
1.3's rule.

==========================  ==================================================================
Target                      Runs
==========================  ==================================================================
``eco-source``              The copy with the patch applied, and its cases generated again
``eco-bench``               The testbench on the copy, every run and extra input passing
``eco-bench-released``      The copy's testbench and cases on release 1.3's RTL
==========================  ==================================================================

On release 1.3's RTL every run whose cases the change alters must fail with a
mismatch on an 8-byte UBIN word that should be an overflow, and every other run
must pass. ``designs/crs_lane_ubin_overflow.json`` and
``designs/crs_top_ubin_overflow.json`` give sign-off the copy's RTL, testbench,
model and cases.
