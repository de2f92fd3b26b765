Capacitance correlation, misses by cause
========================================

The global-route wire capacitance holds every layer's median within 2% of the extraction, but
only 85 to 89% of the nets over 20 um fall within 20%, against 95%. ``make rc-split`` takes each
long net outside the band, splits its error into five terms (the estimate's length against the
guide, detour of the route against the guide, the layer mix, vias beyond the usual, and the
extracted capacitance per um against the per-layer value) and names the largest. Clock nets are
counted apart, and the neighbour share is the part of a net's routed wire that has another net on
the next track.

On the reshaped lane (commit ``abe7795``, ``make rc-correlation`` 85.24%, medians -0.7 to
+1.9%):

::

  long nets (guide over 20 um): 3855, outside 20%: 569 (14.8%)
  cause            misses  share  over under blocks  error coupling neighbours off guide
  few neighbours      259  45.5%   259     0    119   +29%     0.25       0.04      0.38
  many neighbours      65  11.4%     0    65     14   -22%     0.71       0.70      0.67
  detour               91  16.0%    84     7      3   +30%     0.25       0.45      0.48
  layer change          0
  vias                  0
  estimate length      56   9.8%    47     9     11   +25%     0.49       0.25      0.57
  clock                98  17.2%    94     4      0   +25%     0.12       0.03      0.45

The first pass's top (``top-22-signoff``, 82.4% on a rerun of its estimates) splits alike:
few neighbours 1,184 (42.8%), estimate length 715, many neighbours 369, clock 316, detour 142,
layer change 43.

Cause
-----

The detailed router puts wires on every other track wherever it has room, in the lane's memory
pin channels and over the lanes on M6 at the top. The extraction then finds much less coupling
on those nets than the layer's one value assumes (median neighbour share 0.04), and the estimate
is 29% high; where wires run in full bundles (neighbour share 0.70) it is 22% low. Layer changes
and vias are almost never the largest term, although the median long net has about half of its
wire outside its guide. An offline fit of the routed length per layer times
``0.79 + 0.96 x neighbour share`` brings 99.0% (lane) and 98.2% (top) within 20%, which shows
that the coupling term is what one value per layer cannot follow; the neighbour share is known
only after detailed routing.

Attempts on the cause
---------------------

Each was run on the first pass's lane from its saved tree (``4_cts``), through detailed route
and extraction, at 4 threads:

=====================================================  ==============  =================  ==========
Run                                                    Within 20%      Setup / hold       Violations
=====================================================  ==============  =================  ==========
Unchanged                                              88.45%          +111.4 / +13.0 ps  0
The router's rule-based estimate at global route       89.47%          +115.0 / +13.9 ps  0
Detailed route without timing                          88.23%          +61.0 / +13.8 ps   0
Detailed route spreading off track                     88.45%          unchanged          0
Double spacing on 2,916 long nets at detailed route    87.76%          +96.6 / +14.1 ps   0
Double spacing on the long nets before global route    not finished    global route overflowed by 188,809 tracks
=====================================================  ==============  =================  ==========

The rule-based estimate lowers the few-neighbour misses from 218 to 143 and the clock misses from
100 to 14, but raises detour and estimate-length misses, and it moved the lane's global-route
stage slack from 21.5 to 23.7 ps; on the first pass's top its estimate alone reached 86.8%. None
reaches 95%, and it is not adopted. The target stays pending with the best figure (89.47%) and
this cause.
