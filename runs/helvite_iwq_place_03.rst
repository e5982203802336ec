.. ===========================================================================
.. helvite_iwq_place_03.rst    Stop registers held in edge strips
.. ===========================================================================

=============================
helvite_iwq placement, run 03
=============================

1 Change
========

Same inputs and floorplan as run 02. Every register that captures a fabric
input or drives a fabric output, 787 for each stop, was put into a region
20 um wide along its stop's die edge over the spine's height (1,574 on each
side). The region admits other cells too.

2 Result
========

Timing improved to a worst slack of +146 ps after repair, but global routing
of the placement failed badly: 13,994 tracks of overflow on 8,293 gcell
edges, against 14 in run 02.

::

    [INFO GRT-9011] Tightest area (681.7, 179.0) (684.0, 181.3) um: 205% of
    what detailed routing can fill; 0.7% of the die is above 100%.

The overflow lay in the two edge strips, from x = 12 to 20 um and from 681
to 688 um, all on the horizontal layers (M2 4,730, M4 4,485, M6 4,628). The
registers were packed against the strip's inner boundary, since their data
inputs pull them inward, and formed a wall about 8 um thick. Every commit
wire from the pair multiplexers ends in that wall, and every port wire
leaves it, so the gcells there carried 30 to 34 horizontal routes for 20 to
24 tracks.

Plain global placements of the same netlist with strips 20 and 40 um wide,
and 40 um wide with a 30% density cap, all overflowed by 7,700 to 25,000
tracks at the edges, against 800 at the keep-out without strips.

=====================  ==========  ==========  ==========
Run                    Slack (ps)  Overflow    Hold (ps)
=====================  ==========  ==========  ==========
02, no strips          +62.5       14          +56.8
03, 1,574 per side     +145.6      13,994      +59.8
=====================  ==========  ==========  ==========

3 Fix
=====

The 640 commit payload registers of each stop (``cmt_hdr``, ``cmt_data``,
``cmt_be``) are left to the placer in run 04. Only the stops' input
registers and their request, snoop response, credit and commit valid
registers, 147 for each stop, stay in the edge strips.
