Strip inputs' hold against the strip's own mean arrival, and wire values fitted again
====================================================================================

Release 1.5 (``release-09-signoff``) missed two of the project's figures on its strip: flat hold at
FF of -1.16 ps on ``rec_tdata[9]`` to ``u_framer.spare_data[9]``, and 84.84% of long nets within
20% of extraction, below release 1.4's 85.85%. This run, on commits ``b174894`` and ``13f3bfc``
with the lane of release 1.5 (its final DEF byte for byte that of the release), laid the strip out
again with one change for each.

Flat hold
---------

Flat timing takes the core-clock input budgets from the register nearest the mean arrival over
all 68,587 clock pins of the strip. The strip's own sign-off and its flow take the mean over the
top's 19,818 registers alone. In release 1.5 the lanes' registers arrived earlier than the top's
(means at FF 300 to 311 ps against 331.3 ps, from that run's flat arrivals), so the flat reference
was 17.6 ps earlier than the flow's, and every input held to the flow's 15 ps margin came out near
-2 ps flat. The hold buffers of the worst path stood there, sized for the top's reference::

  294.0  clock network delay (propagated)      <- flat reference, early
  364.4  data arrival time                     (input700, hold85863..85865)
  351.8  clock network delay at spare_data[9]
   -1.2  slack (VIOLATED)

The tree stage now counts the strip's mean arrival as flat timing does. Each lane's registers are
its clock pin's arrival plus their mean latency on the lane that the strip holds (6,967 registers,
219.4 ps at SS and 127.4 ps at FF, ``make register-latency LEVEL=crs_lane``, midway between early
and late as the budgets take it). The distance from that mean to the flow's reference at FF
becomes ``STRIP_HOLD_ADVANCE``, which ``constraints/crs_top.sdc`` subtracts from the core-clock
inputs' minimum delay in the flow alone, so the tree and global-route repairs hold the inputs
against the flat reference. Sign-off and the hand-off files read the same file without the figure.
The tree stage found 32.0 ps at SS and 14.0 ps at FF, and the repairs added 2,991 and 705 hold
buffers against 2,192 and 307 in release 1.5.

Long nets
---------

``make rc-split`` on release 1.5 put most long-net misses above extraction (2,081 over, 472
under), and ``make rc-correlation`` every layer's median 0.1 to 6.8% above it: the per-layer
values had been fitted to the layout of ``top-21-bounded-tree``, many layouts back. ``make
rc-derive`` fitted them again to release 1.5's extraction (75,159 nets,
``flow/tech/layer_rc_crs_top.tcl``; M2 0.1931 to 0.1770 fF/um, M4 0.1811 to 0.1737, M7 0.1638 to
0.1579, the rest within 2%). An experiment with the router's gcell-center estimate instead of its
default gave 68.76% on this layout and was not kept.

Results
-------

Flat timing, skew and correlation from ``make flat-timing``, ``make skew``, ``make
rc-correlation`` and ``make measure``; setup and hold from ``signoff run
signoff/crs_top_ubin_overflow.toml --only slack,electrical`` (both passed).

=====================================  ====================  ====================
Strip                                  release-09-signoff    this run
=====================================  ====================  ====================
Flat hold, FF                          -1.16 ps              +7.7 ps
Flat setup, SS                         +70.81 ps             +70.81 ps
Core skew, SS                          84.6 ps               75.9 ps
Long nets within 20%                   84.84%                86.19%
Setup / hold at sign-off's slack check +109.1 / +11.8 ps     +87.5 / +4.1 ps
Stage slack against routed             -12.5 / -41.3 / -15.6 39.8 / 32.4 / -10.8 ps
=====================================  ====================  ====================

The worst flat hold is now a framer register path (``q_open_step[0][4]`` to ``stored_seq_step[4]``,
+7.7 ps flat, +4.1 ps in the strip's sign-off). Stage slack at placement and tree missed the 20 ps
target: the 100 worst routed endpoints now include the links from lane 3 to the gatherer, which
placement timed with the lanes' clock pins at 345 ps (SS), where this tree put them at 389 ps. The
margins were derived again from this layout (``top-31-margins``).
