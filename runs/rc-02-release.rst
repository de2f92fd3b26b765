Capacitance correlation of the release layouts
==============================================

``make rc-correlation`` and ``make rc-split`` of the release run (``release-02-signoff``, commit
``bee1b96``) compare the global-route wire capacitance of every net, with the set-up's per-layer
values fitted to this block's extraction, against the extraction of the routed layout.

Per layer
---------

=========  ==========================  ==========================
Layer      crs_lane median (nets)      crs_top median (nets)
=========  ==========================  ==========================
M2         -0.5% (9,213)               +4.1% (21,833)
M3         -0.5% (14,895)              +2.2% (34,927)
M4         +1.6% (5,057)               +3.9% (10,734)
M5         -0.5% (1,920)               +4.4% (4,234)
M6                                     +0.1% (7,541)
M7                                     +2.9% (2,701)
local      -1.2% (4,744)               -3.7% (9,488)
clock      +8.9% (456), not judged     +13.7% (3,209), not judged
=========  ==========================  ==========================

Every judged layer's median lies within 10%. Of the nets over 20 um, 86.43% (lane, 3,846 nets)
and 86.24% (top, 17,243 nets) lie within 20%, against 95%.

===========================================  ===============  ===============
Long nets within 20%                         crs_lane         crs_top
===========================================  ===============  ===============
Platform values (first pass)                 83.0%            74.4%
Per-layer values fitted to extraction        89.9%            81.7%
Release run of ``8ad8482`` (release-01)      86.43%           84.69%
Release run of ``bee1b96`` (this record)     86.43%           86.24%
===========================================  ===============  ===============

The lane is unchanged since ``release-01``. The top's share rose with the placement regions of
``top-27-regions``; what in the new placement raised it was not traced.

Misses by cause
---------------

::

  crs_lane: long nets (guide over 20 um): 3846, outside 20%: 522 (13.6%)
  cause            misses  share  over under blocks  error coupling neighbours off guide
  few neighbours      231  44.3%   231     0    116   +29%     0.22       0.04      0.38
  many neighbours      72  13.8%     0    72      8   -23%     0.69       0.72      0.83
  detour               86  16.5%    79     7      1   +32%     0.20       0.41      0.46
  estimate length      42   8.0%    32    10     12   +24%     0.40       0.26      0.55
  clock                91  17.4%    91     0      1   +26%     0.12       0.03      0.49

  crs_top: long nets (guide over 20 um): 17243, outside 20%: 2372 (13.8%)
  few neighbours      724  30.5%   724     0    199   +27%     0.27       0.02      0.68
  many neighbours     453  19.1%     0   453    117   -23%     0.72       0.67      0.44
  detour              209   8.8%   209     0     31   +27%     0.23       0.08      0.59
  layer change         72   3.0%    50    22     10   +25%     0.36       0.06      0.95
  estimate length     684  28.8%   672    12    220   +31%     0.59       0.08      0.49
  clock               230   9.7%   230     0      1   +24%     0.07       0.01      0.48

Coupling to neighbours stays the largest cause at both levels (58% of the lane's misses and 50%
of the top's): the estimate takes one capacitance per layer, while the detailed router leaves
free tracks beside many long wires (estimate 27 to 29% high) and bundles others (23% low), as
``rc-01-misses-by-cause`` found. At the top, the estimate's own length is the second cause (684
nets, 31% high, 220 of them over the lanes).
Layer changes and vias are rarely the largest term. The three attempts aimed at the coupling
(``rc-01-misses-by-cause``) reached 89.47% at best, so the target stays pending with this split.
