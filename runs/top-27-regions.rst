Top, placement regions with the slices' read-out in the framer's band
=====================================================================

With the gatherer's capture flops anchored (the flow of ``8ad8482``), the top's placed setup slack
rested on the seed: 187.6, -128.4 and 170.7 ps at seeds 1 to 3 on the current flow, 316 ps apart.
At seed 2 the ring master's control logic had spread out, with 20 fF loads and 368 ps of slew.
The first attempt with regions (``top-25-regions``) held the seeds within 5.5 ps but overflowed
global route by 40,638 tracks at the bus slices of lanes 3 and 4.

Cause of the overflow
---------------------

The slices of lanes 3 and 4 held about 3,000 cells each, against 720 to 805 for the others.
Synthesis builds each side queue's read multiplexer into the first slice of its side, so about
2,300 of those cells were framer read-out logic with 4,197 input nets from ``u_framer.g_side``.
A first run gave these two slices strips sized to their area at 38% (20.6 um wide) and still
overflowed by 24,929 tracks, 20,704 of them horizontal, worst at (559.7, 94.6) um at 138%, on the
boundary between a slice and the framer's band. The strip's 59 um edge holds only about 2,500
horizontal tracks, so a wider box cannot take those nets.

Fix
---

``flow/scripts/strip_regions.tcl`` (commit ``d07b769``) puts the framer, ring master and gatherer
in bands across the center (framer 0.3 to 1.0 of its height below the record pins, ring master
0.25 to 0.3, gatherer 0 to 0.25 above the column pins), and each lane's slice in a channel-wide
strip beside its bus pins, held through global placement and removed before repair. A gate under
a slice's name whose inputs all come from one band, directly or through such gates, joins that
band. That moved 2,356 gates out of slice 3 and 2,291 out of slice 4 into the framer's band; the
two slices then held 729 and 726 cells at 22%, and the nets leaving them fell from 4,639 to 818.
The script prints each region's cells against its box and stops where a region is fuller than
``PLACE_DENSITY``. The anchors are gone.

Results
-------

Worst setup slack at the end of placement (``place_report.tcl`` in ``3_5_place_dp.log``), at 4
threads, with ``GLOBAL_PLACEMENT_ARGS=-random_seed N`` given on make's command line only:

=====  ===================  ==========================  ============================
Seed   Anchors (ps)         Wide slices (ps)            Regions, commit d07b769 (ps)
=====  ===================  ==========================  ============================
1      187.6                211.5                       221.5
2      -128.4               208.4                       208.1
3      170.7                208.3                       224.6
4                                                       212.4
5                                                       226.3
=====  ===================  ==========================  ============================

Seeds 1 to 3 lie 16.5 ps apart (18.2 ps over seeds 1 to 5), against 316 ps with the anchors.
Every seed's worst path is the framer's own 28-stage logic (``u_framer.rec_active`` to
``side_place[0][8]``), with loads of 16 fF or less; the spread comes from about 2.5% of wire load
along it.

=====================================  ================  ================  ===============
Through routing                        Regions, seed 3   Regions, seed 2   Anchors, seed 1
=====================================  ================  ================  ===============
Global route, tracks over capacity     56                73                299
Setup at global route (ps)             126.7             123.6             86.1
Routed setup (ps)                      133.5             144.2             89.1
Routed hold (ps)                       9.1               13.0              7.2
Router violations                      0                 0                 0
=====================================  ================  ================  ===============

The tracks over capacity are over the derated capacity, each with free tracks left and no edge
short (no GRT-0116), over the lanes at y 40 to 60 um, none in the center. The seed 3 column ran
through ``make final``; the others ran the flow's stages directly with the same settings. The
routed worst setup path carries three hold buffers (about 95 ps) that the tree stage's repair put
on a framer side-queue path.

The runs used the files of ``d07b769`` before their comments were last edited. Not run here:
sign-off of these layouts, which the release run does at 8 threads. The 16.5 ps
spread stands close to the 20 ps target, and the read-out rule assumes that synthesis keeps
building the multiplexers on the slice side, as it does now.
