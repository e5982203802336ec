.. ===========================================================================
.. helvite_iwq_place_04.rst    Only stop control registers in the strips
.. ===========================================================================

=============================
helvite_iwq placement, run 04
=============================

1 Change
========

Same inputs and floorplan as runs 02 and 03. The edge strips of 20 um now
hold only the stops' input registers and their request, snoop response,
credit and commit valid registers: 147 for each stop, 294 on each side. The
640 commit payload registers of each stop are placed freely.

2 Result
========

Setup met with a worst slack of +152 ps after the flow's timing repair, and
global routing ended with 37 tracks of overflow on 35 gcell edges, all
within the adjusted capacity's margin ("all have free tracks"). The strips
no longer congest. The overflow sits at the keep-out's west side and below
it (x 218 to 246 um, y 102 to 119 um).

The cut through the keep-out is lopsided. Below the keep-out it carries 927
nets on 2,254 horizontal tracks (41%, M4 49%), above it 177 nets (8%). Stop
1's pins fill the lower part of the west edge, so the 787 wires from column
1 to the west edge all pass under the keep-out.

The worst paths are now commit outputs from payload registers that the
placer left near the column centres, such as stop 2's::

    152.4  fab2_cmt_hdr[5] (440.9, 147.2) -> fab2_cmt_hdr[5] port, x 702
    168.6  fab1_cmt_data[505] (152.3, 104.8) -> fab1_cmt_data[505] port, x 0

=====================  ==========  ==========  ==========
Run                    Slack (ps)  Overflow    Hold (ps)
=====================  ==========  ==========  ==========
02, no strips          +62.5       14          +56.8
03, 1,574 per side     +145.6      13,994      +59.8
04, 294 per side       +152.4      37          +56.5
=====================  ==========  ==========  ==========

3 Fix
=====

Run 05 splits stop 1's west-edge pins in two halves, one above and one
below stop 0's, so that its wires pass the keep-out on both sides.
