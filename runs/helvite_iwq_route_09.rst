.. ===========================================================================
.. helvite_iwq_route_09.rst    Top on the 52% outline, runs 09 to 14
.. ===========================================================================

===============================================
helvite_iwq layout on the 52% outline, run 09
===============================================

1 Change
========

The top was rebuilt from synthesis on the views of partition routing run
``iwq_part_route_06`` (165.24 x 84.78 um), with the spine, edge strips and
scripts unchanged (``make top-handoff NUM_CORES=8 TOP_THREADS=8``, about 7
minutes). The floorplan printed::

    [INFO FLW-0902] Die 690.120 x 268.920 um, partition 165.240 x 84.780 um,
                    channels 9.720 um, spine 95.040 um

The die is 185,587 um2 against the locked goal of 185,770 um2. The channels
are 9.720 um, because the partitions' columns stay on the 0.432 um grid that
keeps their pins on the top's M3 and M5 tracks (174.96 um is the widest such
pitch within 10 um channels). The supply sources were generated again for
this die (1,296 points).

2 Result and attempts
=====================

The flow's report gave setup +67.7 ps, hold +12.3 ps, no router marker and
one net over the top's own 110 ps transition limit (design review, R12)::

    load_slew29281/A                      110.00  110.94   -0.94 (VIOLATED)

The net runs from a buffer in the south edge strip at x = 274 um to the
spine straight above it. No top net crosses a partition, so the router took
it 66 um east to the channel between partitions 5 and 6, up the channel and
back west in the spine, about 225 um with no buffer, because the channels
have no rows. Placement and repair had measured it straight across the
partition. Three further attempts were routed and judged from the flow's
report, as the table below shows. Every run is deterministic: run 14 is run
09's settings again and gave the same figures.

====  ===================================================  =========  =========  ============  ===========
Run   Settings                                              Setup      Hold       Cell area     Nets over
                                                                                  (um2)         110 ps
====  ===================================================  =========  =========  ============  ===========
09    As committed                                          +67.7 ps   +12.3 ps   7,306.3       1 (110.9)
10    Repair keeps 5% of the slew limit (SLEW_MARGIN)       +59.6 ps   +11.7 ps   7,151.5       1 (113.5)
11    As 10, and each strip cell on a spine net moved to    +16.1 ps   +11.0 ps   7,497.1       0
      the nearest channel's foot ahead of global routing
12    As 11, without repair's closing pass                  -53.7 ps   +12.1 ps   7,508.7       0
13    Strip cells moved, no margin                          -7.4 ps    +10.2 ps   7,834.3       0
14    As 09                                                 +67.7 ps   +12.3 ps   7,306.3       1 (110.9)
====  ===================================================  =========  =========  ============  ===========

The margin did not reach the net, since repair could not place a buffer on
its route (RSZ-9430 named three such drivers). Moving the ten or eleven
strip cells of the nets between a strip and the spine to a channel's foot
cleared the transition, but after global routing the timing repair then
added 5,800 to 7,600 buffers and resized 12,000 to 16,000 cells on fabric
output paths that had met (chains of BUFx2 with 1 to 2 fF loads on
``fab0_req_addr`` and ``fab0_cmt_hdr``), and setup fell by 50 to 75 ps. Its
closing pass, which run 12 left out, was not the cause. Run 14's layout was
kept, and the one net is left to the B0 ECO, which holds every net to
110 ps. A0's own limit is 160 ps.

The sign-off figures of this layout are those of runs
``iwq_part_signoff_05`` and ``helvite_iwq_signoff_06``.
