Integration notes
=================

These notes are for the chip team that places two strips, one per PCIe Gen5 x16
host port, between the host DMA block and the column encoder. The ports and
their rules are in :doc:`interface`, and the strip's plan in
:doc:`specification`.

Placement and power
-------------------

The strip is a hardened block of about 1,280 x 124 um (run ``top-19`` in
``runs/``, placed but not yet routed). The record input pins stand at the middle
of its north edge, facing the host DMA block, and the column output pins at the
middle of its south edge, facing the column encoder. The ring pins and
``ring_clk`` stand on the west edge, ``core_clk`` at the north center, and each
lane's scan pins on the north edge above that lane. The strip routes signals on
M1 to M7. M8 and M9 carry its supply mesh, which the chip feeds from the bump
array over the strip, each rail's bumps at a 50 um pitch. The IR-drop budget of
the strip is 3% of VDD per rail at SS, of which 0.5% is spent inside the lanes
and 2.5% in the top mesh.

Clocks and resets
-----------------

``core_clk`` runs at 1.0 GHz and ``ring_clk`` at 100 MHz, asynchronous to each
other. Both run at 100 MHz in scan shift. Both clocks must run while a reset is
asserted. Each reset must be held low for at least 40 ns, and either may be
asserted alone. A core reset clears the strip's registers, but the lanes'
program stores keep their contents. After a ring reset, the controller must wait
3 ``ring_clk`` cycles before it sends a request. After a core reset, requests are
answered with status 1 until 3 ``ring_clk`` cycles after ``core_rst_n`` rises.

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

The strip has 33 scan chains: four per lane on bits ``4k+3:4k`` of ``scan_in``
and ``scan_out``, four of its own on ``core_clk`` at bits 28 to 31 and one on
``ring_clk`` at bit 32. ``scan_en`` is also the test enable of every clock gate,
and ``scan_mode`` bypasses the reset synchronizers. The chains are stitched by
location after placement, so their lengths are in the run records.
