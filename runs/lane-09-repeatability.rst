Lane, repeatability at a pinned thread count
============================================

The record of ``lane-06`` said that the lane's global-route slack moved by about 20 ps between
runs of equal settings, which would make the stage-slack target impossible to judge. The flow
was run twice from synthesis to GDS at 4 threads, on commit ``160fae2`` (the first pass's
outline) and on ``2462a05`` (the reshaped lane), with ``build/crs_lane`` and the technology
set-up removed first, and each stage was also run twice from one saved input database.

Every stage gave the same database in both runs (sha1 of the saved ``.odb`` as the flow prints
it), and the same DEF, netlist, extraction, reports and stage-slack table:

=====================  ====================  ====================
Stage                  160fae2, runs 1 = 2   2462a05, runs 3 = 4
=====================  ====================  ====================
1_synth                031320ff591b822a76cc  031320ff591b822a76cc
2_floorplan (pdn)      99cbbf80605e9f093c27  c7e8580f8d46019ea84b
3_place (dp)           abca028058a1b8596ae7  47a2b0eea5dc86b11784
4_1_cts                e19083a014c5aba67dd3  f098c0d60d90abe773ef
5_1_grt                5352d50f89f3c52ec1e1  a73a5bcca87126646e3b
5_2_route              ac0d72689ba7c8222250  d8e58bce4c4ab7e3ff8b
6_1_fill               b28b7f22902f61c9fd16  500365d57dec92edb58f
=====================  ====================  ====================

The GDS differs only in its date fields. Placement, tree and global route at 1, 2 and 3 threads,
and with four threads on one core, gave the same databases as at 4 threads, and those equal the
8-thread runs of the same commits. ``make measure-stage-slack`` twice gave identical tables
(place -12.2, tree -34.7, global route 21.5 ps at ``160fae2``; 6.0, -54.0 and 11.7 ps at
``2462a05``). The project's own scripts iterate in database order or sorted, and no step has a
time limit.

So the flow repeats exactly, and no fix was needed. The earlier movement came from settings that
changed between the runs compared (the lane's tree buffer list and slew bound of ``53ead6d``
among them), not from the tools. Stage-slack figures are judged on single runs from here on.
