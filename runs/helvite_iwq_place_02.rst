.. ===========================================================================
.. helvite_iwq_place_02.rst    Stand-in top, free placement and scan
.. ===========================================================================

=============================
helvite_iwq placement, run 02
=============================

1 Inputs
========

Same provisional inputs as run 01 (stand-in netlist, generated partition
views, temporary SDC), with the stand-in synthesized again with registers
kept: 20,267 cells, 6,780 registers. The scan swap made 6,731 of them scan
flops, keeping 45 synchronizer first stages and the 4 reset synchronizer
flops. The top's chains 32 to 35 were stitched by location after a first
global placement (1,682 or 1,683 flops each). No placement guidance was
given to the spine logic.

2 Floorplan
===========

The die is 702.000 x 263.250 um. Partitions are 168 x 84 um, placed on a
0.432 um column grid (the common multiple of the site and the M3 and M5
pitches, so that their pins stay on the top's tracks), with channels of
9.984 um and a spine of 95.250 um. The keep-out spans 221.500 to 246.500 um
in x and 119.125 to 144.125 um in y. The pins per edge are listed below.

======  =====  ==================
Edge    Pins   Layers
======  =====  ==================
North   2,601  M5
South   2,600  M5
West    1,670  M4 954, M6 716
East    1,576  M4 900, M6 676
======  =====  ==================

3 Result
========

Setup met at the slow corner after the flow's timing repair, with a worst
slack of +62 ps and hold at +57 ps (ideal clocks). The worst paths run from
one snoop response credit counter through the round-robin snoop arbiter to
the four stops' snoop FIFOs, all within 40 um of the spine centre::

    62.5  s3_srsp_cnt[1] (345.9, 112.9) -> s0_fifo[0][10] (323.0, 117.2)
    94.9  fab2_req_addr[12] (428.6, 140.1) -> fab2_req_addr[12] port, east edge

The timing-driven placer put each pair multiplexer at its column's centre
(median x of 94, 272, 450 and 629 um) and the snoop arbiter at the spine
centre. It also drew the stops' registers inward: the median x of stop 1's
commit registers was 153 um and of stop 2's 553 um, about 150 um from their
pins, against the plan's "within about 30 um" (section 8). Their port paths
still met, with 95 ps or more.

Global routing of this placement (M2 to M7, adjustment 0.25, the ideal clock
routed as one net) ended with 14 tracks of overflow on 14 gcell edges, all
at the keep-out's west side and south-east corner (tightest 104% at 244.0,
118.6 um). The cut through the keep-out's centre carries 1,078 nets on 4,511
horizontal tracks of M2, M4 and M6 beside it (24%): M2 19%, M4 30%, M6 24%.

The floorplan check passed all its items on this placement.

=====================  ==========  =========
Step                   Slack (ps)  TNS (ps)
=====================  ==========  =========
Global placement       +42.1       0
Detailed placement     +40.5       0
Timing repair          +62.5       0
=====================  ==========  =========

4 Diagnosis
===========

Timing closes with the stops' registers wherever the placer wants them, but
two stops' registers sit 150 um from their pins, where the plan's snoop
latency table counts on them at the die edge. Run 03 holds them there.

Not checked: hold after a clock tree, the fast corner, the real partition
views and SDC.
