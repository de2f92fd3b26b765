Integration notes
=================

These notes are for the chip team that places two strips, one per PCIe Gen5 x16
host port, between the host DMA block and the column encoder. The ports and
their rules are in :doc:`interface`, and the strip's plan in
:doc:`specification`.

Placement and power
-------------------

The strip is a hardened block of 1,112.544 x 144.72 um (161,007 um², 7.69 to 1), whose
abstract, Liberty views and GDS ``make handoff`` writes to ``build/crs_top/handoff``. Its pins:

=======================  ================================  ==========  ===========================
Pins                     Edge                              Layers      Faces
=======================  ================================  ==========  ===========================
``rec_*``                north, over the center            M5, M7      host DMA block
``core_clk``             north, over the center            M5, M7      clock source
``col_*``                south, over the center            M5, M7      column encoder
``ring_*``, ring_clk     west                              M4, M6      the chip's register ring
``scan_in``, scan_out    north, above the lane they serve  M5, M7      test access
scan_en, scan_mode       north, over the center            M5, M7      test access
VDD, VSS                 straps over the whole strip       M9          bump array
=======================  ================================  ==========  ===========================

The strip routes signals on M1 to M7 and leaves M8 and M9 to its supply mesh (M8 1.6 um every
8.1 um per rail, M9 1.6 um every 6.25 um per rail). The chip must feed that mesh from a bump
array over the strip, each rail's bumps on a 50 um pitch with pads of about 16 um, so that every
pad covers two or three M9 straps of its rail; sign-off's feed points are those straps
(``signoff/crs_top.toml``, written by ``scripts/bumps.py``). Static IR drop is 3% of VDD per
rail at SS, 0.5% inside the lanes and 2.5% in the top mesh. The drop that the release run
measured in the top mesh (``runs/signoff.csv``) leaves the rest of the 2.5% for the chip's
package and bumps above the strip. The power of the workload at SS is in the same run; the
SRAMs in it count 4 mW (256x128), 2.5 mW (256x64) and 1.5 mW (128x64), and since their timing
and power views are typical only, power and drop are estimates.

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

The strip has 33 scan chains, shifted at 100 MHz with ``scan_en`` and ``scan_mode`` high:

==============  =============  =============  =========================================
Bits            Clock          Flops          Chain
==============  =============  =============  =========================================
4k+3 to 4k      core_clk       1,740 each     the four chains of lane k (k = 0 to 6)
28 to 31        core_clk       about 4,950    the strip's own core chains
32              ring_clk       130            the ring side of the ring master
==============  =============  =============  =========================================

The chains are stitched by location after placement, so their exact lengths follow the layout
and are printed by ``make scan-shift``. Every chain ends on a buffer of its own at its port.
``scan_en`` is also the test enable of every clock gate, and ``scan_mode`` bypasses the reset
synchronizers through a kept multiplexer, so that in scan mode the reset pins reach the flops
directly. Since ``SDFHx1`` has only ``QN``, a chain inverts where it holds an odd number of
flops and inverters; ``make scan-shift`` reports each chain's length and sense (release run: the
lanes' chains and chains 28 and 32 non-inverting, chains 29 to 31 inverting).

Slot 7 and the chunk metadata
-----------------------------

With LANES = 7, slot 7 of the column output has no lane: its data, keep and flag bits are
always zero, and the column encoder must ignore it. Every chunk's metadata (sequence number,
record count, first column and column count) rides in the flag bits of the chunk's first word;
the encoder must keep it with the chunk and rebuild the record order from the sequence numbers,
as :doc:`interface` describes.
