Top, placement regions from the center's data flow
==================================================

Placed slack of the top rested on a seed: the flow of commit ``f6794f5``, which holds the
gatherer's capture flops in the center through global placement, gave 49.8, 141.6 and
219.4 ps at seeds 1 to 3 (``GLOBAL_PLACEMENT_ARGS=-random_seed N``, given on make's command line
only), 169.6 ps apart. In the worst of them a framer side-queue flop had spilled into the channel
between lanes 2 and 3, and the path ran back into the center with 21 fF loads at 207 to 219 ps of
slew; about 3,200 framer cells stood in the channels.

A hook put the framer, ring master and gatherer in bands across the center (framer toward the
record pins in the north, gatherer toward the column pins in the south, the ring master between)
and each lane's bus slice in a channel-wide strip beside its bus pins, lanes 3 and 4 at the
center's edges, held through global placement and removed before repair. The placer and the
legalizer keep every cell outside a region's group out of its box, whatever the region's type, so
the regions could not stay through legalization. Worst setup slack at the end of placement:

=====  ======================  ===================
Seed   Anchors (``f6794f5``)   Regions
=====  ======================  ===================
1      49.8 ps                 236.2 ps
2      141.6 ps                238.7 ps
3      219.4 ps                233.2 ps
4      214.5 ps                235.7 ps
5      194.5 ps                227.8 ps
=====  ======================  ===================

Seeds 1 to 3 lay within 5.5 ps, and every module stood in its own zone. With the regions, the
worst path was the framer's own logic (``u_framer.rec_active`` to ``side_place``, about 30
levels, all within 12 x 24 um), and the port paths kept their slack.

The regions were committed at ``7ab1a17`` and failed in the first routed run of that commit: the
bus slices of lanes 3 and 4 hold about 3,000 cells each (against 720 to 805 for the others), and
in 11.9 um strips at the center's edges global route overflowed by 40,638 tracks, worst at
(709.1, 86.6) um at 168%. Commit ``8ad8482`` returns to the anchors. The target of three seeds
within 20 ps at placement is therefore open: the regions meet it at placement, and the slices of
lanes 3 and 4 need strips sized to their area inside the center before they can route. Neither
the clock tree nor routing was run with regions of that size.
