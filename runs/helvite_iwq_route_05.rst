.. ===========================================================================
.. helvite_iwq_route_05.rst    Partition scan inputs buffered in the spine
.. ===========================================================================

=========================================
helvite_iwq scan input buffers, run 05
=========================================

1 Cause and fix
===============

Sign-off run 01 read hold on ``scan_in[19]`` into ``u_part_4`` at +2.3 ps,
where the flow read +6.3 ps, and routing run 04 left ``scan_in[3]`` into
``u_part_0`` at +1.4 ps in the flow. Each runs from its port straight to
the partition pin, and hold repair padded none of them even once their
don't-touch mark was cleared. ``clock_tree_post.tcl`` now gives each of
the 32 partition scan inputs a ``BUFx2_ASAP7_75t_R`` in the spine's first
row beside its partition, so the net runs down over the partition on M7
and back. The flow was rerun from the clock tree.

2 Result
========

::

    Partition scan inputs buffered in the spine: 32
    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.

The three edges were over after the first global route; after repair and
the incremental routes none was reported.

==========================  ==========  ==========
Figure                      Run 04      Run 05
==========================  ==========  ==========
Setup WNS, func, slow       +9.5 ps     +55.1 ps
Hold WNS, func, fast        +1.4 ps     +9.7 ps
Hold WNS, func, slow        +36.1 ps    +35.7 ps
Router markers              0           0
Standard cell area          7,044.9     6,646.3 um2
==========================  ==========  ==========

Slacks are from one session a corner with the committed SDC and the flow's
SPEF. Sign-off run 02 read 131.2 ps of setup and 9.4 ps of hold on this
layout (helvite_iwq_signoff_01). Every hold endpoint keeps B0's extra 5 ps.

Clock tree of this database (``make top-clock-report``, the flow's SPEF):

=================================  ===============  ===============
Figure                             Slow             Fast
=================================  ===============  ===============
Top registers (6,219)              430.8 to 455.6   255.9 to 276.1
Top register mean and skew         445.6, 24.9      268.7, 20.2
Partition clock pins               211.7 to 225.7   134.8 to 146.1
Partitions' latest register        +0.3 to +16.3    +8.6 to +21.2
from the top's mean
pclk registers (57)                216.3 to 218.9   127.5 to 131.8
=================================  ===============  ===============

3 Not checked
=============

* The partitions' register mean, about 25 ps (slow) and 20 ps (fast)
  before their latest register, is taken from iwq_part_route_01, not from
  the views.
