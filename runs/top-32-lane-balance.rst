Lanes' clock pins balanced after the tree
========================================

The tree of ``top-31-margins`` left the lanes' clock pins 34 ps apart at SS by the tree stage's
own estimate, and routing spread them to 43 ps, which core skew across the hierarchy takes in
full (94.23 ps against 100). ``flow/scripts/cts_post.tcl`` now reads each lane's clock pin arrival
at SS after the tree and puts ``BLOCK_CLOCK_DELAY_CELL`` (BUFx4, the smallest tree buffer) at the
pin of every lane that lies more than half a buffer before the latest, one at a time, until it
lies within half a buffer. The buffers stand at the pin, are legalized with the tree stage's own
placement and are kept from the repairs.

A first try, not committed, held the first lane to half of a zero step, so lane 1, 9 ps early,
took a buffer that it did not need; its routed pins lay 37 ps apart. The committed version
(``cd1ece8``) takes the earliest lane first, and its first buffer measures the step (24 ps at SS)
that the others are held to. Lanes 4, 5 and 6 took one buffer each::

  cts: g_lane[5].u_lane/core_clk 1 delay buffers, 8.6 ps before the latest block at SS
  cts: g_lane[6].u_lane/core_clk 1 delay buffers, -12.0 ps before the latest block at SS
  cts: g_lane[4].u_lane/core_clk 1 delay buffers, -12.0 ps before the latest block at SS
  cts: g_lane[3].u_lane/core_clk 0 delay buffers, 11.2 ps before the latest block at SS

Lane clock pins at SS, midway between early and late (ps):

==============================  =====  =====  =====  =====  =====  =====  =====  =======
Layout                          0      1      2      3      4      5      6      spread
==============================  =====  =====  =====  =====  =====  =====  =====  =======
top-31, tree stage estimate     287.2  278.2  282.2  276.0  274.2  253.4  273.7  33.8
top-31, routed                  263.9  255.7  260.5  249.7  249.7  220.8  233.7  43.1
this run, routed                264.0  256.0  260.9  249.9  275.0  246.9  259.9  28.1
==============================  =====  =====  =====  =====  =====  =====  =====  =======

Routing brings the far east lanes (5 and 6) 10 to 17 ps earlier than the others against the tree
stage's estimate, which the balance cannot see, so 28 ps remain.

=====================================  ====================  ====================
Strip                                  top-31                this run
=====================================  ====================  ====================
Core skew, SS / TT / FF                94.23 / 78.53 / 70.35 79.34 / 60.9 / 55.31 ps
Flat hold, FF                          +13.44 ps             +12.84 ps
Flat setup, SS                         +70.81 ps             +70.81 ps
Stage slack against routed             10.8 / -37.8 / -12.1  -1.4 / -34.4 / -11.6 ps
Long nets within 20%                   86.79%                86.66%
SLVT share                             6.14%                 5.90%
Setup / hold at sign-off's slack check +129.6 / +12.6 ps     +101.4 / +10.8 ps
Hold buffers, tree / global route      2,618 / 1,020         2,284 / 1,540
=====================================  ====================  ====================

Setup fell by 28 ps: the three delayed lanes launch their links to the gatherer later. The
strip's mean arrival now lies 20.6 ps (SS) and 7.4 ps (FF) before the flow's input reference,
against 28.3 and 11.9 ps, since the delayed lanes brought it nearer the top's registers. This
layout went to the release run (``release-10-signoff``).
