.. ===========================================================================
.. helvite_iwq_place_05.rst    Stop 1's pins split around stop 0's
.. ===========================================================================

=============================
helvite_iwq placement, run 05
=============================

1 Change
========

Same inputs as runs 02 to 04. On the west edge, stop 1's 787 pins were split
in two halves, one above stop 0's pins and one below the APB, reset and test
pins, so that the wires from column 1 reach the edge on both sides of the
keep-out. The flow was run again from the floorplan.

2 Result
========

The cut through the keep-out is now split between both bands, and the
global route's overflow fell from 37 to 12 tracks, all within the adjusted
capacity's margin. The tightest gcell is at 95% of what detailed routing can
fill, at the keep-out's west side (220.0, 132.2 um).

The cut through the keep-out's centre (x = 234.0 um) is given below, nets
crossing on each horizontal layer against the tracks of each band.

==========  ===============  ===============
Layer       Below (35 um)    Above (35 um)
==========  ===============  ===============
M2          230 of 975       141 of 975
M4          269 of 731       187 of 731
M6          165 of 548       106 of 548
All         664 (29%)        434 (19%)
==========  ===============  ===============

In run 04 the same cut carried 927 nets below the keep-out (41%, M4 49%)
and 177 above (8%).

Setup met with a worst slack of +140 ps after repair (TNS 0), hold at +61
ps with ideal clocks. The worst path is a commit header output whose payload
register the placer left 195 um from its pin::

    140.0  fab1_cmt_hdr[38] (195.4, 96.3) -> fab1_cmt_hdr[38] port, x 0, 9 cells

The worst path of each kind after repair is listed below (slack in ps).

==================================  ======  ==============================
Path                                Slack   Note
==================================  ======  ==============================
Commit payload, port output         +151.7  register 121 um from its pin
Broadcast register to partition     +342.4  spine centre to u_part_4, 15 cells
Partition response to merge         +535.5  u_part_0 to the spine centre
Request output                      +300.6  register in the edge strip
Snoop response output               +261.6  register in the edge strip
Snoop input                         +490.1  register in the edge strip
==================================  ======  ==============================

The floorplan check passed every item on the placed DEF.

3 Before and after
==================

======================  ==========  ==========  ==========
Figure                  Run 03      Run 04      Run 05
======================  ==========  ==========  ==========
Worst slack             +145.6 ps   +152.4 ps   +140.0 ps
Overflow (tracks)       13,994      37          12
Cut below keep-out      not taken   41%         29%
Cut above keep-out      not taken   8%          19%
Standard cell area      5,876.7     5,766.3     5,497.7 um2
======================  ==========  ==========  ==========

Not checked: hold after a clock tree, the fast corner, detailed routing.
