Interface
=========

This page specifies what is seen at the ports and registers of ``crs_top`` and
``crs_lane``. It is complete enough to verify the strip from its ports, and the
reference model in ``model/`` follows it. Cycle numbers count ``core_clk``
rising edges unless a row names ``ring_clk``.

Conventions
-----------

Byte ``i`` of a data bus is bits ``8i+7:8i``, and byte 0 comes first in stream
order. Every multi-byte number inside a record is big-endian. A "beat" is one
transfer of a bus. Counts and lengths are in bytes unless a row says otherwise.

``LANES`` is the lane count of ``crs_top`` (7 in the release). Lanes 0 to
``W-1`` form the west side and lanes ``W`` to ``LANES-1`` the east side, with
``W = ceil(LANES/2)``.

crs_top ports
-------------

============================  =====  ==========  ==================================================
Port                          Dir    Clock       Function
============================  =====  ==========  ==================================================
core_clk                      in                 Core clock, 1.0 GHz
core_rst_n                    in     async       Core reset, active low
ring_clk                      in                 Ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n                    in     async       Ring reset, active low
rec_tvalid                    in     core_clk    Record input, AXI4-Stream slave
rec_tready                    out    core_clk
rec_tdata[511:0]              in     core_clk
rec_tkeep[63:0]               in     core_clk
rec_tlast                     in     core_clk    Last beat of a file
col_tvalid                    out    core_clk    Column output, AXI4-Stream master
col_tready                    in     core_clk
col_tdata[511:0]              out    core_clk    Slot ``k`` (bits ``64k+63:64k``) carries lane ``k``
col_tkeep[63:0]               out    core_clk    Bits ``8k+7:8k`` are all ones when slot ``k`` holds a word
col_tuser[8*67-1:0]           out    core_clk    Bits ``67k+66:67k`` are slot ``k``'s word flags (see `Word flags`_)
col_tlast                     out    core_clk    Some slot holds the last word of a file
ring_in_valid                 in     ring_clk    External ring input
ring_in_data[63:0]            in     ring_clk
ring_out_valid                out    ring_clk    External ring output
ring_out_data[63:0]           out    ring_clk
scan_en                       in                 Scan shift enable, also the clock gates' test enable
scan_mode                     in                 Scan mode, bypasses the reset synchronizers
scan_in[4*LANES+4:0]          in                 Scan chain inputs (see `Scan`_)
scan_out[4*LANES+4:0]         out                Scan chain outputs
============================  =====  ==========  ==================================================

The record and column interfaces follow AXI4-Stream: a beat transfers in a
cycle in which both valid and ready are high. Every output of the strip leaves
from a flop, and ``rec_tready`` and ``col_tvalid`` then pass through one AND gate
with the synchronized core reset (see `Resets`_).

crs_lane ports
--------------

Every input is captured by a flop next to its pin and every output leaves from a
flop.

============================  =====  ==================================================
Port                          Dir    Function
============================  =====  ==================================================
core_clk                      in     Core clock
core_srst_n                   in     Synchronous reset, active low
lane_id[2:0]                  in     Static lane index
bus_valid                     in     A beat for this lane
bus_ready                     out    High while the lane is out of reset
bus_data[255:0]               in     32 bytes of the side's packed stream
bus_first                     in     This lane's batch starts in this beat
bus_last                      in     This lane's batch ends in this beat
bus_bytes[5:0]                in     With ``bus_last``: the batch's end byte in the beat, exclusive (0 to 32)
bus_info[67:0]                in     Batch and record information (see `Lane bus`_)
bus_credit                    out    One-cycle pulse: one record buffer half is free
link_valid                    out    A column word for the gatherer
link_ready                    in     Permission to send in the next cycle (see `Lane link`_)
link_data[63:0]               out    Column value
link_user[66:0]               out    Word flags (see `Word flags`_)
ring_in_valid                 in     Internal ring input
ring_in_data[63:0]            in
ring_out_valid                out    Internal ring output
ring_out_data[63:0]           out
scan_en                       in     Scan shift enable
scan_mode                     in     Scan mode
scan_in[3:0]                  in     Scan chain inputs
scan_out[3:0]                 out    Scan chain outputs
============================  =====  ==================================================

Record framing
--------------

The input is a sequence of files. A file is a run of beats that ends with a beat
whose ``rec_tlast`` is high. Every beat but the last of a file must have all 64
``rec_tkeep`` bits high. The last beat has a contiguous run of low-order bits
high (1 to 64 bytes). A beat with any other ``rec_tkeep`` value sets
``ERRORS.KEEP`` and is taken as holding only its low-order contiguous run of kept
bytes.

The framer cuts each file into records by ``CONTROL.MODE``:

* Fixed mode: every record is ``RECLEN`` bytes long.
* RDW mode: a record starts with a four-byte record descriptor word. Bytes 0
  and 1 hold the record length ``LL`` (big-endian), which counts the RDW
  itself, and bytes 2 and 3 must be zero. The record handed to the lanes
  includes the RDW, so programs for RDW files place their first field at
  offset 4 or later.

A record of RDW mode is malformed when ``LL`` is below 16 or above 8,192, or when
bytes 2 and 3 are not zero. The framer then sets ``ERRORS.RDW`` and discards the
rest of the file up to its last beat. A file whose last beat ends inside a
record sets ``ERRORS.TRUNC``, and that partial record is discarded. When the cut
record would not have joined the open batch (``RECLEN``, or its complete RDW,
shows that it does not fit), that batch has already been dealt, and the file ends
with no ``file_end``. So does a file whose cut record or malformed RDW is framed
after a stop, with no complete record of the file between them, since the stop
has dealt the open batch. A file that ends inside an RDW sets ``ERRORS.TRUNC`` alone.
Discarded bytes never reach a lane.

Every complete record gets the next sequence number, a 32-bit count of records
framed since the core reset (the first is 0), which wraps.

Batches and lanes
-----------------

The framer groups consecutive records of one file into batches. A record joins
the open batch when the batch plus the record stays within 512 bytes, otherwise
it opens a new batch. A record longer than 512 bytes is a batch of its own. The
last record of a file closes its batch. In fixed mode a batch closes as soon as
the next record cannot fit. In RDW mode the framer learns that from the next
RDW or from the end of the file.

Batch ``b`` (counted from 0 after the core reset, release batches not counted, see
`Run, stop and drain`_) goes to lane ``ROT[b mod LANES]``. The rotation takes
the west and east lanes in turn, each side in increasing index:

=======  =====================================
LANES    Rotation
=======  =====================================
8        0, 4, 1, 5, 2, 6, 3, 7
7        0, 4, 1, 5, 2, 6, 3
6        0, 3, 1, 4, 2, 5
=======  =====================================

The framer starts a batch only against a credit of its lane, and it keeps this
order even when a later lane has credit and the next one has none.

Each side's bus is a continuous byte stream of 32-byte beats. A batch starts at
the byte after the end of the previous batch of its side, with two exceptions
that start it at byte 0 of the next beat: the beat already holds the start of
another batch, or the batch's start byte plus its length would exceed 8,192
(only a record longer than 8,160 bytes can do this). A beat that holds the end of
one batch and the start of the next is delivered to both lanes. The last beat of
a side's stream is sent with its unused tail once that side has no further batch
to start.

Lane bus
--------

The bus slice of each lane drives ``bus_valid`` for every beat that holds bytes
of this lane's batch, and for release batches. ``bus_info`` holds:

========  ===============  ====================================================
Bits      Field            Meaning
========  ===============  ====================================================
4:0       start_byte       With ``bus_first``: the batch's first byte in this beat
36:5      first_seq        With ``bus_first``: sequence number of the batch's first record
37        rec0_valid       A record of this lane's batch starts in this beat
51:38     rec0_length      Its length (16 to 8,192)
52        rec1_valid       A second record of this lane's batch starts in this beat
66:53     rec1_length      Its length
67        file_end         With ``bus_last``: the batch ends its file
========  ===============  ====================================================

Records of a batch are in stream order: ``rec0`` before ``rec1`` within a beat,
and beats in order. A beat holds at most two record starts, since records are at
least 16 bytes long. A release batch is one beat with ``bus_first`` and
``bus_last`` high, ``bus_bytes`` 0 and no record.

Beat ``j`` of a batch (``j`` = 0 at ``bus_first``) is written to line address
``j`` of the lane's free record buffer half: bytes 0 to 15 to the half's even
SRAM and bytes 16 to 31 to its odd SRAM. Byte ``x`` of the half is therefore byte
``x mod 32`` of beat ``x / 32``, and a record that starts at byte ``s`` of the
batch's first beat starts at half byte ``s``.

``bus_ready`` is low while the lane is in reset, and the slice then drops the
lane's beats. Beats reach a lane only against its credits, so a lane out of reset
never refuses one.

After its reset a lane with ``CONTROL.ENABLE`` set returns a credit for each
free half, at most one a cycle. A lane returns the credit of a half once the
walker has read the last field of that half's batch, and sends nothing while
``CONTROL.ENABLE`` is low.

Lane link
---------

The lane sends at most one column word a cycle. It raises ``link_valid`` in a
cycle only when ``link_ready`` was high in the cycle before, as captured by its
input flop. The gatherer takes every word with ``link_valid`` high, and it lowers
``link_ready`` early enough to keep room for every word that can follow. The
lane's words leave in the order described under `Columns and chunks`_.

Word flags
----------

Each link word and each column output slot carries 67 flag bits. The chunk
fields are valid on the word with ``chunk_first`` high, so a chunk of one word
carries all of its metadata.

========  ===============  ====================================================
Bits      Field            Meaning
========  ===============  ====================================================
0         null             The value is null (``link_data`` is then 0)
1         error            The value failed a check (see `Conversion`_)
2         chunk_first      First word of a chunk
3         chunk_last       Last word of a chunk
4         file_end         Last word of the last chunk of a file, except as
                           `Record framing`_ states
36:5      seq              Sequence number of the chunk's first record
45:37     records          Records in the chunk (1 to 256)
57:46     first_col        First column of the chunk
66:58     cols             Columns in the chunk (1 to 256)
========  ===============  ====================================================

Layout program
--------------

A lane's layout program is ``FIELDS`` descriptors (1 to 128) at program store
addresses 0 to ``FIELDS-1``, and it produces ``COLUMNS`` columns (1 to 4,095).
Each descriptor is 64 bits. Bits 21:19 give its kind:

====  =============  ==========================================================
Kind  Name           Meaning
====  =============  ==========================================================
0     CHAR           1 to 8 bytes, copied
1     ZONED          1 to 16 digits of EBCDIC zoned decimal
2     PACKED         1 to 10 bytes of packed decimal (at most 18 digits)
3     SBIN           1 to 8 bytes of two's complement binary
4     UBIN           1 to 8 bytes of unsigned binary
6     GROUP          Header of an occurs group
5, 7  (reserved)     Program error
====  =============  ==========================================================

Field descriptor (kinds 0 to 4):

========  ===============  ====================================================
Bits      Field            Meaning
========  ===============  ====================================================
13:0      position         Gap after the previous field's end (rule 0) or offset (rule 1)
14        rule             0: follows the previous field, 1: absolute
18:15     length           Length minus one (1 to 16 bytes)
21:19     kind             0 to 4
25:22     scale            Decimal scale of ZONED and PACKED (0 to 9); 0 for other kinds
26        count            The value is an occurs-depending-on count
38:27     column           Column of the value
63:39     (reserved)       0
========  ===============  ====================================================

Group descriptor (kind 6): the ``width`` descriptors after it form one element,
repeated ``occurs`` times.

========  ===============  ====================================================
Bits      Field            Meaning
========  ===============  ====================================================
13:0      element_length   Bytes of one element
14        odo              The occurrence count comes from a count field
21:19     kind             6
31:22     occurs           Maximum occurrences (1 to 1,023)
38:32     width            Descriptors in one element (1 to 127)
45:39     depending_on     Index of the count descriptor, with ``odo``
57:46     column_stride    Columns between one occurrence and the next
63:58     (reserved)       0
========  ===============  ====================================================

Walking a record
----------------

For each record the walker takes the descriptors in order and keeps ``end``, the
record offset after the last field taken (0 at the record's start).

* A field of rule 0 lies at ``end + position``, one of rule 1 at ``position``.
  Inside a group, both count from the element's start instead, and rule 0 does so
  only for the element's first field. The field's value goes to its column, and
  ``end`` becomes the field's offset plus its length.
* A group starts at ``end``. Its occurrence count ``n`` is ``occurs``, or with
  ``odo`` the value of the count field named by ``depending_on``, taken earlier in
  the same record (its last value, where a count field inside a group is taken
  once an occurrence). Element ``i`` starts at ``end + i * element_length``. For
  occurrence ``i`` below ``n`` each element field is taken as above, with column
  ``column + i * column_stride``. For ``i`` from ``n`` to ``occurs - 1`` each
  element field gives a null at that column and reads nothing. After the group,
  ``end`` is the group's start plus ``n * element_length``. A group whose
  ``occurs`` is 0 takes no occurrence, and its element fields write nothing.
* A count above ``occurs`` sets ``ERRORS.ODO``, the group runs with ``n =
  occurs``, and every word of that group carries the error flag. A count field
  whose own value failed a check counts as 0, and so does a negative count. An
  8-byte UBIN count whose top bit is set is such a failure (see `Conversion`_), so
  its group takes no occurrence and the count's own word is null with the error flag.
* A field that reaches past the record's end gives a null with the error flag,
  and sets ``ERRORS.BOUNDS``. ``end`` still moves past it.
* A group inside a group, an ``odo`` group whose ``depending_on`` names no count
  field taken before it in the record, a reserved kind, a length beyond the
  kind's limit, a scale above 9, a nonzero scale on CHAR, SBIN or UBIN, or a column at or above
  ``COLUMNS`` set ``ERRORS.PROGRAM``. Such a field gives a null with the error
  flag, except that a column at or above ``COLUMNS`` writes nothing. A field whose
  kind, length or scale is at fault reads nothing, so it never sets
  ``ERRORS.BOUNDS``, and a count field with such a fault is not taken. Every field
  moves ``end``, whether or not it is at fault. A field whose column is at or above
  ``COLUMNS`` is read and checked like any other and is taken as a count, but
  writes nothing. A count field that reaches past the record's end counts as 0.

A column that no field of a record writes stays null. A column written twice in
one record keeps the later value.

The walker takes one descriptor a cycle. A group header takes a cycle of its
own, and the walker stalls at an ``odo`` header until the count is resolved.
Moving to the next record or the next batch costs no cycle.

Count timing
------------

A count reaches the walker 8 cycles after the record buffer read of its line:

=====  ===================================================================
Cycle  Step
=====  ===================================================================
0      Record buffer read of the lines that hold the count field
1      Extraction of the field from the two-line window
2-5    Decimal conversion
6      Count limited to ``occurs`` and multiplied by ``element_length``
7      Added to the group's start, giving ``end`` after the group
8      The walker issues the group's first field, or the field after the group
=====  ===================================================================

An assertion in the walker checks the 8-cycle bound.

Conversion
----------

Every value is a signed 64-bit two's complement integer, except CHAR, whose bytes
are packed with the first byte most significant and zero-extended.

* ZONED: every byte's low nibble is a digit 0 to 9. Every byte but the last has
  zone nibble F. The last byte's zone nibble is the sign: A, C, E or F is
  positive and B or D negative.
* PACKED: each byte holds two nibbles, the last nibble is the sign (as for
  ZONED) and the others are digits. For a 10-byte field the first nibble must be
  0, which keeps it to 18 digits.
* ZONED and PACKED values are the digits' integer times ``10^scale``.
* SBIN is sign-extended and UBIN zero-extended.

A digit above 9, a zone other than F, a sign nibble below A, a ZONED or PACKED
value whose magnitude exceeds ``2^63 - 1``, or an 8-byte UBIN whose top bit is set
(a value above ``2^63 - 1``) is a check failure: the word is null with the error
flag. A digit above 9, a zone other than F, or a nonzero first nibble of a 10-byte
PACKED sets ``ERRORS.DIGIT``, a sign nibble below A sets ``ERRORS.SIGN``, and a
value with both faults sets both. ``ERRORS.OVERFLOW`` is judged only when the
digits and the sign are valid. UBIN of 1 to 7 bytes, SBIN and CHAR take every bit
pattern.

Release 1.3's lane RTL in ``rtl/`` keeps an 8-byte UBIN whose top bit is set as its
bit pattern, which the column encoder reads as a negative number, and the change
``eco/ubin_overflow``, applied to the routed lane as an ECO, gives the rule above.

Columns and chunks
------------------

The lane writes each batch's values into chunks and sends each chunk as
soon as it is complete. ``C`` is ``COLUMNS`` and ``n`` the batch's record count.

* ``C`` up to 256: each chunk holds up to ``R = floor(256 / C)`` whole records.
  The batch takes ``K = ceil(n / R)`` chunks, and the records are shared as
  evenly as possible: the first ``n mod K`` chunks hold ``floor(n / K) + 1``
  records and the rest ``floor(n / K)``. Every chunk has ``first_col`` 0 and
  ``cols`` equal to ``C``.
* ``C`` above 256: each record takes ``P = ceil(C / 256)`` chunks of one record.
  Its columns are shared as evenly as possible: the first ``C mod P`` chunks hold
  ``floor(C / P) + 1`` columns and the rest ``floor(C / P)``, in column order.

With ``C`` above 256 the program must produce each record's columns in
increasing order. A value for a column of a chunk that has already closed is
dropped.

A chunk's words leave column by column, and within a column record by record:
``cols * records`` words, each flagged as under `Word flags`_. A release batch
gives no chunk. Chunks leave in batch order and, inside a batch, in record and
column order. The last word of a chunk of a batch that ended its file has
``file_end`` high on the last chunk of that batch.

Column output
-------------

The gatherer holds a small queue for each lane. In every beat it sends, each
slot holds the oldest word of its lane's queue, or nothing. Words of one lane
keep their order. In which beat a word leaves, and which slots travel together,
depends on timing and is free. ``col_tlast`` is high on a beat whose slots hold a
word with ``file_end``. ``col_tdata`` is 0 and ``col_tuser`` is 0 in an empty
slot. Slots ``LANES`` and above stay empty.

Register ring
-------------

The external ring carries one 64-bit message a ``ring_clk`` cycle and has no
back-pressure. Each strip is one stop. A message has one of three kinds:

========  ===============  ====================================================
Bits      Field            Meaning
========  ===============  ====================================================
63:62     kind             0 request, 1 response, 2 busy, 3 reserved
61        write            1 write, 0 read
60:57     hop              Stops still to pass before the target
56:53     tag              The controller's tag, returned unchanged
52:49     unit             0 the strip's own registers, 1 to LANES lane ``unit-1``
48:46     status           In a response: 0 done, 1 error, 2 no such register
41:32     address          Register address
31:0      data             Write data, or read data in a response
========  ===============  ====================================================

Bits 45:42 are reserved and returned as received. A stop takes a request whose
hop is 0 and passes every other message on the next ``ring_clk`` cycle, with a
request's hop decreased by one. The stop holds one request at a time. A request
for it that arrives while one is pending is passed on unchanged except that its
kind becomes busy, and the controller retries it. Responses, busy messages and
reserved kinds pass unchanged.

The stop sends a response in the first cycle after it is ready in which
``ring_in_valid`` is low, so passing traffic always has priority. The controller
must therefore leave at least one idle cycle in every 16 consecutive cycles at
each stop's input. A response carries the request's write bit, tag, unit and
address, with hop 0.

Every access to an address that the unit does not have is answered with status 2.
A request for a unit above ``LANES`` is answered with status 2. The data field of
a response to a write is free.
An access that the unit refuses in its present state is answered with status 1
and changes nothing. While the core side of the strip is in reset every request
is answered with status 1. A request taken before a core reset that the core
has not answered is answered exactly once, with status 1. A write answered that
way may have taken effect.

Strip registers (unit 0)
~~~~~~~~~~~~~~~~~~~~~~~~

=======  ========  =====  =======  ==============================================
Address  Name      Type   Reset    Fields
=======  ========  =====  =======  ==============================================
0x100    CONTROL   rw     0        [0] RUN, [1] MODE (0 fixed, 1 RDW)
0x101    RECLEN    rw     0        [13:0] fixed record length, 16 to 8,192
0x102    STATUS    ro     1        [0] IDLE
0x103    ERRORS    rw1c   0        [0] TRUNC, [1] RDW, [2] KEEP
0x104    RECORDS   ro     0        Records dealt since the core reset. A record counts
                                   once the framer has dealt its last byte, which can be
                                   well after the byte was taken while the framer waits
                                   for a lane's credit.
0x105    LANES     ro     LANES    Lane count
=======  ========  =====  =======  ==============================================

Bits outside a register's fields are ignored on write and read as 0.

A write of MODE or RECLEN while RUN is set, a write of RUN with fixed mode and
RECLEN outside 16 to 8,192, or a write to a read-only register is refused
(status 1). A CONTROL write that clears RUN without changing MODE is always taken. STATUS.IDLE is high
when RUN is low, the framer is between batches, every staging queue is empty,
every credit dealt with a data batch is back at the framer and the gatherer is empty.

Lane registers (units 1 to LANES)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  ========  =====  ======  ==========================================
Address        Name      Type   Reset   Fields
=============  ========  =====  ======  ==========================================
0x000-0x0FF    PROGRAM   rw     (none)  Descriptor ``i``: bits 31:0 at ``2i``, bits 63:32 at ``2i+1``
0x100          CONTROL   rw     0       [0] ENABLE
0x101          FIELDS    rw     0       [7:0] descriptors in the program, 1 to 128
0x102          COLUMNS   rw     0       [11:0] columns, 1 to 4,095
0x103          STATUS    ro     1       [0] IDLE, [1] ENABLED (CONTROL.ENABLE)
0x104          ERRORS    rw1c   0       [0] BOUNDS, [1] DIGIT, [2] SIGN, [3] OVERFLOW, [4] ODO, [5] PROGRAM
0x105          RECORDS   ro     0       Records walked since the core reset
0x106          LANE_ID   ro     pin     [2:0] ``lane_id``
=============  ========  =====  ======  ==========================================

Bits outside a register's fields are ignored on write and read as 0.

``ERRORS.OVERFLOW`` is set by a ZONED or PACKED magnitude above ``2^63 - 1`` and by
an 8-byte UBIN whose top bit is set, in a value field or a count field alike (see
`Conversion`_). Like every ERRORS bit it stays set until a core reset or a ring
write with that bit at 1, and a write with the bit at 0 leaves it.

A write to PROGRAM at an even address is held in the lane. The write at the next
odd address stores the held bits and the new bits as one descriptor. A write at
an odd PROGRAM address that does not follow the even write of its own descriptor
stores an undefined low half. A PROGRAM read returns the stored descriptor's half. PROGRAM accesses, and writes to
FIELDS and COLUMNS, are taken only while the lane is idle with ENABLE low. A
write that sets ENABLE with FIELDS or COLUMNS out of range is refused. STATUS.IDLE is
high when no credit the lane has returned is still unused at the framer, both
halves are free, and no field or chunk word is in flight.

Run, stop and drain
-------------------

Software programs the strip as follows: clear RUN and wait for the strip's
STATUS.IDLE, clear every lane's ENABLE, write the programs and lane registers,
set every lane's ENABLE, then write MODE, RECLEN and RUN.

When RUN falls, the framer finishes the record and batch in progress, then holds
``rec_tready`` low. ``rec_tready`` falls one cycle after the beat that completes
the record in progress, so one more beat can be taken. Every record whose bytes
were all taken before RUN falls is dealt before the stop completes. The bytes of
the one more beat stay in the framer and are framed when RUN rises. Once stopped, the framer hands back the
credits it holds with release batches, one every 16 cycles, visiting the lanes
in rotation order, so that a lane whose ENABLE is low becomes idle. A lane with
ENABLE high returns such a credit at once, and the framer hands it back again
later. Release batches do not move the rotation, and when RUN rises dealing
resumes at the next position.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Ring write to PROGRAM, FIELDS or COLUMNS of a lane that is not idle or has ENABLE set
     - Refused with status 1, and nothing changes
   * - Ring write of ENABLE = 0 to a running lane
     - Taken. The lane returns no further credit and finishes every batch it has been dealt
   * - Program load while records are in flight
     - Refused with status 1 until the lane is idle with ENABLE low (see `Run, stop and drain`_)
   * - A lane's credit pulse and the start of a batch for that lane in the same cycle
     - Both count, so the framer's credit count for the lane is unchanged
   * - An error and a ring write that clears the same ERRORS bit in the same cycle
     - The error is kept
   * - Two requests for one stop, the second arriving while the first is pending
     - The second is passed on as busy
   * - Both resets together
     - As each alone. The ring stop passes and answers nothing until 2 ``ring_clk`` cycles after ``ring_rst_n`` rises, and answers with status 1 until 3 ``ring_clk`` cycles after ``core_rst_n`` rises

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through two-flop synchronizers at the top. Each raw reset is also synchronized
into the other clock's domain. Each must be held low for at least 40 ns (4
``ring_clk`` and 40 ``core_clk`` cycles) with both clocks running, alone or
together. This covers the synchronizers, the lane reset pipeline and the ring
crossing.

A core reset clears the framer, the buses, every lane, the gatherer, the strip
and lane registers and the core side of the ring crossing. The program store
keeps its contents, but FIELDS, COLUMNS and ENABLE return to 0. The core reset
reaches lane ``k`` through one flop per channel crossed, so the outer lanes leave
reset up to 4 cycles after the center. While the core is in reset the ring
stop answers requests with status 1, until 3 ``ring_clk`` cycles after
``core_rst_n`` rises.

A ring reset clears the ring stop and the core side of the crossing. A request
that the stop held is then dropped without an answer. A request already sent into
the strip completes there, and its answer is discarded. Data flow is not
affected.

During a reset and for 2 cycles of its clock after it rises, ``rec_tready``,
``col_tvalid``, ``bus_credit``, ``bus_ready`` and ``link_valid`` are low and the
ring stop neither passes nor answers messages. A reset takes effect at
the second edge of its clock after the pin falls. At the first edge the outputs
still show the state from before the reset, and after power-up they are
undefined there, so the neighbouring blocks ignore that cycle. ``rec_tready``
and ``col_tvalid`` are gated with the synchronized core reset, so they fall
right after that first edge.
``rec_tready`` stays low until RUN is set.

Scan
----

Scan is used in the ``shift`` mode at 100 MHz on both clocks. Each lane has four
chains on ``core_clk``. The strip's ``scan_in`` and ``scan_out`` bits
``4k+3:4k`` belong to lane ``k``, bits ``4*LANES+3:4*LANES`` are the strip's own
``core_clk`` chains and bit ``4*LANES+4`` is its ``ring_clk`` chain. In the RTL
the strip's own scan outputs and the lane's scan outputs are 0; the chains are
stitched after placement. ``scan_mode`` bypasses the reset synchronizers and
``scan_en`` is the test enable of every clock gate.
