Integration notes
=================

These notes are for the chip team that places two strips, one per PCIe Gen5 x16
host port, between the host DMA block and the column encoder. The ports and
their rules are in :doc:`interface`, and the strip's plan in
:doc:`specification`. Figures are from the release run (``release-10-signoff``,
commit ``cd1ece8``) unless a row names another run.

Views
-----

``make handoff`` writes the strip's views to ``build/crs_top/handoff`` and the
lane's to ``build/crs_lane/handoff``:

==========================  ==============================================================
File                        Contents
==========================  ==============================================================
``LEVEL.gds``               Layout, lanes and SRAM abstracts merged
``LEVEL.lef``               Abstract with every pin on its edge and layer, supplies on M9
``LEVEL_SS.lib``            Timing of every port in the functional mode at SS, 0.63 V, 100 C
``LEVEL_TT.lib``            The same at TT
``LEVEL_FF.lib``            The same at FF
``LEVEL.v``                 Final netlist
``LEVEL.spef``              Extraction of the final layout, for all three corners
``LEVEL_func.sdc``          Constraints of the functional mode
``LEVEL_shift.sdc``         Constraints of scan shift
``SHA256SUMS``              Checksums of the files above
==========================  ==============================================================

Each Liberty view is written in a session of its own corner, from constraints without
driving cells, so the fast view carries the fast corner's delays. The kit has one set
of extraction rules, so one SPEF serves the three corners. Paths through the SRAMs rest
on their typical-only views, so the timing of those paths is an estimate at SS and FF.

The constraint files are SDC in Tcl, one file a mode for all three corners, and source
no other file. Each holds the level's constraints of its mode as sign-off timed them:
clocks propagated, the mode's case analysis, exceptions, drivers and loads, and every
port budget set with ``-reference_pin``, so that it counts from the clock's arrival at
the level's registers (see Clocks), not from the clock's pin. The reference pin of a
clock is the clock pin of the rising-edge register whose arrival, midway between early
and late, lies nearest the mean of all the clock's registers at SS, TT and FF together:
its largest distance of the three is the least. It is named in the file and changes
with the layout. Sign-off takes the pin nearest the mean at each corner alone, so port
slacks timed with these files differ from sign-off's by up to 2 ps; ``make
handoff-sdc-check`` holds every port group to that.

The lane in these views is release 1.3's layout with the 8-byte UBIN change
(:doc:`interface`, "Conversion") made as an ECO: four cells and the routes of their 14
nets, with the abstract unchanged. The strip is laid out over that lane, so its
netlist, extraction and timing views read the changed lane's.

Outline and pins
----------------

The strip is 1,112.544 x 144.72 um (161,007 um², 7.69 to 1). Its pins:

=======================  ===========================  ==========  ===========================
Pins                     Edge, x in um                Layers      Faces
=======================  ===========================  ==========  ===========================
``rec_*``                north, 596 to 666            M5, M7      host DMA block
``core_clk``             north, 583.3                 M5          clock source
``core_rst_n``           north, 619.3                 M5          reset source
``col_*``                south, 539 to 709            M5, M7      column encoder
``ring_*``, ring_clk     west                         M4, M6      the chip's register ring
``scan_in``, scan_out    north, above their lanes     M5, M7      test access
scan_en, scan_mode       north, 584 to 599            M5, M7      test access
VDD, VSS                 straps over the whole strip  M9          bump array
=======================  ===========================  ==========  ===========================

The strip routes signals on M1 to M7 and leaves M8 and M9 to its supply mesh. The
abstract also marks where its M1, M2 and M8 supply straps meet the outline; the chip
joins the strip on M9 only.

The lane's own abstract (``build/crs_lane/handoff/crs_lane.lef``) gives its VDD and VSS
pins only where the strip's M8 straps drop onto its 0.408 um M5 straps: 414 landing areas
on VDD and 391 on VSS, 0.56 um tall, on rows fixed by the lanes' south edge at y = 1.344
um in the strip. The lane is signed off fed at those places alone, so a parent that places
it elsewhere must land its stacks on the same rows or analyse the lane again.

Clocks
------

``core_clk`` enters at the north edge over the center and ``ring_clk`` at the west
edge. ``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other, and both run at 100 MHz in scan shift. The insertion delay of ``core_clk`` from
its pin to the clock pins of the strip's registers and SRAMs, lanes included, by flat
timing of the routed strip (``make skew``):

======  =============  ===========  ==========
Corner  Earliest (ps)  Latest (ps)  Skew (ps)
======  =============  ===========  ==========
SS      451.5          530.9        79.3
TT      334.2          395.1        60.9
FF      266.7          322.0        55.3
======  =============  ===========  ==========

Timed flat in the same way, with the port budgets counted from the register nearest the
mean arrival of all these pins, the strip meets setup by 70.8 ps at SS and hold by
12.8 ps at FF in both modes (``make flat-timing``). The hand-off constraints count the
budgets from the strip's own registers, whose mean lies later; the inputs meet hold
against both.

``ring_clk`` reaches the ring master's ring-side registers after 337 ps at SS, 264 ps at
TT and 221 ps at FF on average (sign-off's clock arrival figures). The Liberty views carry these latencies in their arcs to and from the ports, so the
chip's tree needs no other allowance for them.

Resets
------

Both clocks must run while a reset is asserted. Each reset must be held low for at
least 40 ns, and either may be asserted alone. A core reset clears the strip's
registers, but the lanes' program stores keep their contents; the lanes leave reset up
to 4 ``core_clk`` cycles after the center, and no lane returns a credit before then.
After a ring reset, the controller must wait 3 ``ring_clk`` cycles before it sends a
request. After a core reset, requests are answered with status 1 until 3 ``ring_clk``
cycles after ``core_rst_n`` rises. The two resets may be asserted and released in either order.

Power and drop
--------------

The workload's power at SS is 371.5 mW for the strip (50.2 mW in each lane,
of which the SRAMs count 42.3 mW), from sign-off's power check. The SRAMs count 4 mW
(256x128), 2.5 mW (256x64) and 1.5 mW (128x64), and since their views are typical only,
power and drop are estimates.

The chip must feed the mesh from a bump array over the strip, each rail's bumps on a 50
um pitch with pads of about 16 um. The analyses assume the array of
``scripts/bumps.py``: three rows at y = 22.36, 72.36 and 122.36 um, VDD bumps at x =
18.77 + 50k um and VSS bumps at x = 43.77 + 50k um (k = 0 to 21), 66 of each, and the
feed points are 1.6 um squares along each M9 strap under a pad
(``signoff/settings/crs_top.toml``). Static drop is 3% of VDD per rail at SS, 0.5% inside the
lanes and 2.5% in the top mesh, and the two analyses meet at the stacks' landing areas on
the lanes' straps:

==================================  ======
Part                                Worst
==================================  ======
Lane, by its own sign-off           0.45%
Top mesh, by its own sign-off       0.50%
==================================  ======

The package, the bumps and their pads lie in neither analysis and must fit in what is left.

Record and column streams
-------------------------

Both streams are AXI4-Stream with registered outputs. The record input takes 64
bytes per cycle, and ``rec_tlast`` ends a file. The strip retires 8 bytes of
record per lane per cycle on layouts with an 8-byte average field, 56 bytes per
cycle with its 7 lanes, so the host DMA block sees back-pressure above that
rate. The column encoder must accept one beat per cycle for full rate, and
rebuilds the record order from each slot's sequence numbers and chunk
metadata. Slot 7 of the column output is always empty.

Register ring
-------------

The strip is one stop of the chip's register ring. The controller addresses it
by hop count, retries a request that comes back as busy, and leaves at least one
idle cycle in every 16 at each stop, since a stop sends its response only in an
idle input cycle. A program is loaded as follows: clear RUN and wait for the
strip's STATUS.IDLE, clear each lane's ENABLE, write the descriptors (each as two
32-bit halves, the even address first), FIELDS and COLUMNS, set each lane's
ENABLE, then write MODE, RECLEN and RUN.

Scan
----

The strip has 33 scan chains, shifted at 100 MHz with ``scan_en`` and ``scan_mode``
high. The scan inputs have 40% and the outputs 45% of the 10 ns shift period outside
the strip; sign-off's shift mode meets them, with a worst setup slack of 0.55 ns at
SS and a worst hold slack of 10.8 ps at FF over all paths of the mode.

==============  =========  ================  =========================================
Bits            Clock      Flops             Chain
==============  =========  ================  =========================================
4k+3 to 4k      core_clk   1,740 each        the four chains of lane k (k = 0 to 6)
28 to 31        core_clk   4,952 to 4,953    the strip's own core chains
32              ring_clk   130               the ring side of the ring master
==============  =========  ================  =========================================

The chains are stitched by location after placement and ordered again along the built
clock tree before its hold repair. The flow writes each chain's order to
``scan_chains.txt`` in the level's reports, and ``make scan-shift`` shifts every chain of
the final netlists, prints each chain's length and sense, and holds its order to that file. Every chain
ends on a buffer of its own at its port. ``scan_en`` is also the test enable of every
clock gate, and ``scan_mode`` bypasses the reset synchronizers through a kept
multiplexer, so that in scan mode the reset pins reach the flops directly. Since
``SDFHx1`` has only ``QN``, a chain inverts where it holds an odd number of flops and
inverters (release run: the lanes' chains and chains 28 and 32 non-inverting, chains 29 to 31 inverting).

Slot 7 and the chunk metadata
-----------------------------

With LANES = 7, slot 7 of the column output has no lane: its data, keep and flag bits are
always zero, and the column encoder must ignore it. Every chunk's metadata (sequence number,
record count, first column and column count) rides in the flag bits of the chunk's first word;
the encoder must keep it with the chunk and rebuild the record order from the sequence numbers,
as :doc:`interface` describes.
